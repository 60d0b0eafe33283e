# report: slow
# expect: no slew line
/^slew /d
