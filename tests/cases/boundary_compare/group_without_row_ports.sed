# file: signoff/after/timing/func/FF/sta.tsv
# expect: port group rq_* has no ports
# parts: port-hold
/^port\t/s/^port\trq_/port\txq_/
