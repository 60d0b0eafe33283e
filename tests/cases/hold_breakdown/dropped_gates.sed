# file: reports/fast_flow.txt
# expect: no section gates
/^section gates/,/^end gates/d
