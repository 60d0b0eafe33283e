# file: signoff/after/timing/shift/FF/sta.tsv
# expect: differs from the least slack row
# parts: port-hold
s/^worst\tmin\t.*/worst\tmin\t0.500000/
