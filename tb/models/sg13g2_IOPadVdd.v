// Core supply pad model for simulation
module sg13g2_IOPadVdd ();
endmodule
