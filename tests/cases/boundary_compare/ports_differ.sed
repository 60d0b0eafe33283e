# file: signoff/after/timing/func/FF/sta.tsv signoff/after/timing/shift/FF/sta.tsv
# expect: ports differ between the layouts: cb_tdata[0], cb_tdata[999]
# parts: port-hold
s/^port\tcb_tdata\[0\]\t/port\tcb_tdata[999]\t/
