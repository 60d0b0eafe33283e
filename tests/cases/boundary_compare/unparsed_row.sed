# file: signoff/after/timing/func/FF/sta.tsv
# expect: unparsed line: Warning
# parts: port-hold
3i\
Warning: parasitics not annotated on 12 nets
