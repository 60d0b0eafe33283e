s/\.enable      (in_valid | (count != 2'd0) | reset),/.enable      ((count != 2'd0) | reset),/
