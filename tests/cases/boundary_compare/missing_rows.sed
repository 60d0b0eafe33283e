# file: signoff/after/timing/shift/FF/sta.tsv
# expect: no sign-off rows for shift at FF
# parts: port-hold
# remove
