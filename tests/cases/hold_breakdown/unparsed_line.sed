# file: reports/fast_func.txt
# expect: unparsed line: endpoint pin
/^section endpoints/a\
endpoint pin
