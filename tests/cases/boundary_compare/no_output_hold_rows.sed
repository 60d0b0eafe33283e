# file: signoff/before/timing/shift/FF/sta.tsv
# expect: no 'slack min output hold' rows
# parts: port-hold
/^slack\tmin\toutput hold\t/d
