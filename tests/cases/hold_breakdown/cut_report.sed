# file: reports/slow_func.txt
# expect: report cut short
/^end report$/d
