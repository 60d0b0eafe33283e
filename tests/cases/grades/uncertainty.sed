# the faster grade with a tighter setup uncertainty
s/^set_clock_uncertainty -setup 20 /set_clock_uncertainty -setup 15 /
