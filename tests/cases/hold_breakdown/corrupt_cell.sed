# file: reports/fast_shift.txt
0,/^cell\t/s/^\(cell\t[^\t]*\t[^\t]*\t\)[^\t]*/\1slack/
