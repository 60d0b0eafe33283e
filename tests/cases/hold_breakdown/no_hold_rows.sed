# file: signoff/shift/FF/sta.tsv
/^slack\tmin\thold\t/d
