# file: signoff/after/timing/func/FF/sta.tsv
# expect: unparsed slack row
# parts: port-hold
0,/^slack\tmin\toutput hold\t/{/^slack\tmin\toutput hold\t/s/\t[^\t]*$//}
