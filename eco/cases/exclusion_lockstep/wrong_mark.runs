test=ties
test=config
test=reset_refill
test=reset_packet,seed=3
test=reset_twice,seed=4
test=backpressure
test=reset_idle
