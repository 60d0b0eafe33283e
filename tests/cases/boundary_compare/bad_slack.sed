# file: signoff/after/timing/shift/FF/sta.tsv
# expect: not a number: -
# parts: port-hold
0,/^slack\tmin\thold\t/s/^\(slack\tmin\thold\t[^\t]*\t\)[^\t]*/\1-/
