# the netlist loses its endmodule, so the simulator builds nothing and the run gives no verdict
/^endmodule/d
