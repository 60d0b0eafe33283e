# file: reports/slow_func.txt
/^end report$/d
