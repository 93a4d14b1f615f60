// 1024x64 SRAM wrapper
module sram_count (
  input  logic        clk,
  input  logic        macro_clk,
  input  logic        test_mode,
  input  logic        men,
  input  logic        wen,
  input  logic        ren,
  input  logic [9:0]  addr,
  input  logic [63:0] din,
  input  logic [63:0] bm,
  output logic [63:0] dout_q,
  input  logic        bist_en,
  input  logic        bist_men,
  input  logic        bist_wen,
  input  logic        bist_ren,
  input  logic [9:0]  bist_addr,
  input  logic        bist_data,
  input  logic        bist_check,
  output logic        bist_fail
);

  logic [63:0] dout;
  logic macro_bist_en;
  logic macro_men;
  logic macro_bist_men;

  sram_guard #(.WIDTH(64)) u_guard (
    .clk(clk),
    .test_mode(test_mode),
    .men(men),
    .bist_en(bist_en),
    .bist_men(bist_men),
    .bist_check(bist_check),
    .bist_expect(bist_data),
    .dout_q(dout_q),
    .macro_bist_en(macro_bist_en),
    .macro_men(macro_men),
    .macro_bist_men(macro_bist_men),
    .bist_fail(bist_fail)
  );

  RM_IHPSG13_1P_1024x64_c2_bm_bist u_macro (
    .A_CLK(macro_clk),
    .A_MEN(macro_men),
    .A_WEN(wen),
    .A_REN(ren),
    .A_ADDR(addr),
    .A_DIN(din),
    .A_DLY(1'b1),
    .A_DOUT(dout),
    .A_BM(bm),
    .A_BIST_CLK(macro_clk),
    .A_BIST_EN(macro_bist_en),
    .A_BIST_MEN(macro_bist_men),
    .A_BIST_WEN(bist_wen),
    .A_BIST_REN(bist_ren),
    .A_BIST_ADDR(bist_addr),
    .A_BIST_DIN({64{bist_data}}),
    .A_BIST_BM({64{1'b1}})
  );

  // capture read data at the macro pins
  always_ff @(posedge clk) begin
    dout_q <= dout;
  end

endmodule
