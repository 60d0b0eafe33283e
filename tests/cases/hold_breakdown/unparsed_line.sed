# file: reports/fast_func.txt
/^section endpoints/a\
endpoint pin
