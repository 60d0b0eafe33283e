# file: signoff/after/report.json
# expect: no item port_skew/func/TT/clk
# parts: clocks
s#port_skew/func/TT/clk#port_skew/func/TT/gated#
