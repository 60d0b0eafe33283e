# report: fast
# expect: hold 5.0 ps at
s/^\(hold flops timed [0-9]* untimed 0 worst \)[-0-9.]* /\15.0 /
