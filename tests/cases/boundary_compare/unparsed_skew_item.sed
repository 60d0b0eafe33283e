# file: signoff/before/report.json
# expect: unparsed item port_skew/func/SS/clk
# parts: clocks
/"text": "[0-9.]* ns (at most 0.03365)/s/ ns (at most/ (at most/
