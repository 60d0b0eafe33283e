module colobus_me ();
endmodule
