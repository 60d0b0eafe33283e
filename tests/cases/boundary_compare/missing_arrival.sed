# file: signoff/after/report.json
# expect: no figure clock_arrival_clk_shift_FF_ns
# parts: clocks
s/clock_arrival_clk_shift_FF_ns/clock_arrival_clk_shift_XX_ns/
