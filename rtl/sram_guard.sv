// SRAM enable guard and BIST compare
module sram_guard #(
  parameter int WIDTH = 64
) (
  input  logic             clk,
  input  logic             test_mode,
  input  logic             men,
  input  logic             bist_en,
  input  logic             bist_men,
  input  logic             bist_check,
  input  logic             bist_expect,
  input  logic [WIDTH-1:0] dout_q,
  output logic             macro_bist_en,
  output logic             macro_men,
  output logic             macro_bist_men,
  output logic             bist_fail
);

  logic bist_en_d1;
  logic bist_en_d2;
  logic dout_zeros;
  logic dout_ones;
  logic check_zeros;
  logic check_ones;

  // register the BIST select at the macro
  always_ff @(posedge clk) begin
    macro_bist_en <= bist_en;
    bist_en_d1 <= macro_bist_en;
    bist_en_d2 <= bist_en_d1;
  end

  // Keep both enables low on the edge before, at and after each change of
  // A_BIST_EN, as the macro datasheet requires. BIST accesses are only passed
  // once the select has been steady for three edges.
  assign macro_men = men & ~test_mode & ~bist_en & ~macro_bist_en & ~bist_en_d1 & ~bist_en_d2;
  assign macro_bist_men = bist_men & ~test_mode & bist_en & macro_bist_en & bist_en_d1 & bist_en_d2;

  // Compare in two steps so that the wide reduction sees only dout_q. The
  // expected value is shared by every macro and reaches each one through a
  // single gate, then the solid-background test follows one edge later.
  always_ff @(posedge clk) begin
    dout_zeros <= (dout_q == '0);
    dout_ones <= (dout_q == '1);
    check_zeros <= bist_check & ~bist_expect;
    check_ones <= bist_check & bist_expect;
  end

  always_ff @(posedge clk) begin
    bist_fail <= (check_zeros & ~dout_zeros) | (check_ones & ~dout_ones);
  end

endmodule
