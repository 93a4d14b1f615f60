// I/O supply pad model for simulation
module sg13g2_IOPadIOVdd ();
endmodule
