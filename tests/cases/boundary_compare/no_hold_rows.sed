# file: signoff/after/timing/func/FF/sta.tsv
# expect: no 'slack min hold' rows
# parts: port-hold
/^slack\tmin\thold\t/d
