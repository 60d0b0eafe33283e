# file: reports/fast_flow.txt
/^section gates/,/^end gates/d
