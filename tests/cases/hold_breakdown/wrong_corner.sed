# file: reports/fast_func.txt
# expect: does not name func at fast
1s/^view func fast /view func slow /
