# file: reports/fast_func.txt
1s/^view func fast /view func slow /
