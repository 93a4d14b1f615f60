// Tristate output pad model for simulation
module sg13g2_IOPadTriOut16mA (
  output pad,
  input  c2p,
  input  c2p_en
);

  // release the pad while the enable is low
  assign pad = c2p_en ? c2p : 1'bz;

endmodule
