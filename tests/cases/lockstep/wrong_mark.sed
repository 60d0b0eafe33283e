# fine group 1 takes the exclusion mark of reference 0 in place of its own
s/^\(        fine_penalty\[1\]\[p\] <= \)record_penalty\[1\];$/\1(\&record_penalty[0]) ? 16'hFFFF : (\&record_penalty[1]) ? 16'hFFFE : record_penalty[1];/
