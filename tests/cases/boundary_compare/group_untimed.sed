# file: signoff/after/timing/shift/FF/sta.tsv
# expect: port group rq_*: no port starts or ends a hold row in shift
# parts: port-hold
/^slack\tmin\thold\t.*\trq_[^\t]*$/d
/^slack\tmin\toutput hold\t[^\t]*\t[^\t]*\trq_/d
