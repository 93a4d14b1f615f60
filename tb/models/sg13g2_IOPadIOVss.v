// I/O ground pad model for simulation
module sg13g2_IOPadIOVss ();
endmodule
