# file: signoff/shift/FF/sta.tsv
# expect: no 'slack min hold' rows
/^slack\tmin\thold\t/d
