# file: reports/fast_shift.txt
# expect: not a number: slack
0,/^cell\t/s/^\(cell\t[^\t]*\t[^\t]*\t\)[^\t]*/\1slack/
