// Gate hierarchy
module gate_combine
  import scampi_pkg::*;
(
  input  logic                             clk,
  input  logic                             rst_n,
  input  logic                             soft_reset,
  input  logic                             test_mode,
  input  logic                             scan_en,
  input  logic [EDGE_UNITS-1:0][GATES-1:0] parity,
  input  logic                             parity_valid,
  input  logic [GATES-1:0][GATES-1:0]      ancestors,
  output logic [GATES-1:0]                 gate_mask,
  output logic                             mask_valid
);

  // test_mode has no use here
  logic unused_test_mode;

  logic gated_clk;
  logic [GATES-1:0] inside_gate;
  logic [GATES-1:0] mask;

  assign unused_test_mode = test_mode;

  // combine the units' parity
  always_comb begin
    inside_gate = '0;
    for (int unit = 0; unit < EDGE_UNITS; unit++) begin
      inside_gate = inside_gate ^ parity[unit];
    end
  end

  // require every ancestor
  always_comb begin
    for (int gate = 0; gate < GATES; gate++) begin
      mask[gate] = inside_gate[gate] & ((inside_gate & ancestors[gate]) == ancestors[gate]);
    end
  end

  // hold the mask until the next event
  clock_gate u_clock_gate (
    .clk(clk),
    .enable(parity_valid),
    .scan_en(scan_en),
    .gclk(gated_clk)
  );

  always_ff @(posedge gated_clk) begin
    gate_mask <= mask;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mask_valid <= 1'b0;
    end else if (soft_reset) begin
      mask_valid <= 1'b0;
    end else begin
      mask_valid <= parity_valid;
    end
  end

endmodule
