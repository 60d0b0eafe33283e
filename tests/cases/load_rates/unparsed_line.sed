/u_refill\.u_quarter\.u_rate_pair /s/ registers / regs /
