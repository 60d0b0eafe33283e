/u_refill\.u_quarter\.u_rate_sum /s/cycles \([0-9]*\)/cycles 1\1/
