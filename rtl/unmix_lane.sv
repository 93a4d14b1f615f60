// Unmixing multiply-accumulate lane
module unmix_lane (
  input  logic        clk,
  input  logic        result_clk,
  input  logic [15:0] x,
  input  logic [15:0] coefficient,
  input  logic        partial_first,
  output logic [23:0] result
);

  localparam logic [37:0] GROUP_START = 38'h30_0010_0000;

  logic [15:0] operand_x;
  logic [15:0] sign_row;
  logic [16:0][31:0] rows;
  logic [31:0] tree_sum;
  logic [31:0] tree_carry;
  logic [31:0] partial_sum;
  logic [31:0] partial_carry;
  logic [37:0] addend;
  logic [37:0] sum_wide;
  logic [37:0] carry_wide;
  logic [37:0] merged_sum;
  logic [37:0] merged_carry;
  logic [37:0] accumulator;
  logic [37:0] accumulator_next;

  // Each lane keeps its own copy of the word, to hold the fanout of every
  // bit to the sixteen rows of one lane.
  always_ff @(posedge clk) begin
    operand_x <= x;
  end

  // partial product rows of the word times the coefficient
  for (genvar bit_index = 0; bit_index < 15; bit_index++) begin : g_rows
    assign rows[bit_index] = 32'(operand_x & {16{coefficient[bit_index]}}) << bit_index;
  end

  // The coefficient's sign bit weighs -2^15. Its row enters inverted, and the
  // constant 2^15 - 2^31 that this leaves out of every product is added for
  // all 32 steps at once when a row group starts (GROUP_START is 32 times it,
  // modulo 2^38). Every row is then positive and the tree is exact in 32 bits.
  assign sign_row = ~(operand_x & {16{coefficient[15]}});
  assign rows[15] = 32'(sign_row) << 15;
  assign rows[16] = '0;

  // multiply, first stage: reduce the rows to sum and carry
  carry_save_tree #(.WIDTH(32)) u_tree (
    .rows(rows),
    .sum(tree_sum),
    .carry(tree_carry)
  );

  always_ff @(posedge clk) begin
    partial_sum <= tree_sum;
    partial_carry <= tree_carry;
  end

  // multiply, second stage: add into the accumulator, restarting on the
  // first step of a row group
  assign addend = partial_first ? GROUP_START : accumulator;
  assign sum_wide = {6'd0, partial_sum};
  assign carry_wide = {6'd0, partial_carry};
  assign merged_sum = addend ^ sum_wide ^ carry_wide;
  assign merged_carry = ((addend & sum_wide) | (addend & carry_wide) | (sum_wide & carry_wide)) << 1;
  assign accumulator_next = merged_sum + merged_carry;

  always_ff @(posedge clk) begin
    accumulator <= accumulator_next;
  end

  // keep the row result, scaled by 2^-14
  always_ff @(posedge result_clk) begin
    result <= accumulator_next[37:14];
  end

endmodule
