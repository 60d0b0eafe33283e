# deliberate test bug: the read skid's gate carries the stall, so a read that lands in a stall is lost
s/\.enable      (in_valid | (count != 2'd0) | reset),/.enable      (((in_valid | (count != 2'd0)) \& ~stall) | reset),/
