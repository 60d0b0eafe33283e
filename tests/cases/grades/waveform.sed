# the clock given a waveform, which the slower grade does not have
s/-period 625 \[get_ports clk\]/-period 625 -waveform {0 300} [get_ports clk]/
