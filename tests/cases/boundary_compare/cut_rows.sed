# file: signoff/after/timing/func/FF/sta.tsv
# expect: rows cut short
# parts: port-hold
/^end$/d
