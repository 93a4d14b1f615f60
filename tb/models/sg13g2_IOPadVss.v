// Core ground pad model for simulation
module sg13g2_IOPadVss ();
endmodule
