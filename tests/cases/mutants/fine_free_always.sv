// every fine read marked as the last read of its row, so that the refill unit writes second-fetch
// words behind the reads of the running pass
module fine_free_always;
  initial force colobus_me_tb.dut.u_search.u_control.record_free[1] = 1'b1;
endmodule

bind colobus_me_tb fine_free_always u_fine_free_always ();
