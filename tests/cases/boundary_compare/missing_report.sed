# file: signoff/before/report.json
# expect: no report.json
# parts: clocks
# remove
