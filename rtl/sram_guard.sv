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

  // compare read data against the solid background
  always_ff @(posedge clk) begin
    bist_fail <= bist_check & (dout_q != {WIDTH{bist_expect}});
  end

endmodule
