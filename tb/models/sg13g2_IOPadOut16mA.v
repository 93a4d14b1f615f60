// Output pad model for simulation
module sg13g2_IOPadOut16mA (
  output pad,
  input  c2p
);

  assign pad = c2p;

endmodule
