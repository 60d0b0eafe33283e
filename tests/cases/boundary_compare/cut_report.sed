# file: signoff/after/report.json
# expect: cannot read the report
# parts: clocks
$d
