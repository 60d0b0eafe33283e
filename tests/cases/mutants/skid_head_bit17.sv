// bit 17 of fine group 0's read skid head held at 0, the register bit of mutant 3 in the
// sign-off command's draw
module skid_head_bit17;
  initial force colobus_me_tb.dut.u_search.group[0].u_group.u_skid.head[17] = 1'b0;
endmodule

bind colobus_me_tb skid_head_bit17 u_skid_head_bit17 ();
