# deliberate test bug: the window-row gate of every SAD array ignores the stall
s/\.enable      ((window_advance & ~stall) | reset),/.enable      (window_advance | reset),/
