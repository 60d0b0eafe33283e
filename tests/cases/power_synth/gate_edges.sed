s/^\(GATE colobus_me_tb\.dut\.u_search\.u_broadcast\.u_gate\.u_cell\.u_activity cycles [0-9]*\) edges [0-9]*/\1 edges 1/
