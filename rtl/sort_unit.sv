// Sort decision
module sort_unit
  import scampi_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        soft_reset_start,
  input  logic                        soft_reset,
  input  logic                        test_mode,
  input  logic                        scan_en,
  input  logic [GATES-1:0]            gate_mask,
  input  logic                        mask_valid,
  input  logic [RULES-1:0][GATES-1:0] rule_require,
  input  logic [RULES-1:0][GATES-1:0] rule_veto,
  input  rule_t [RULES-1:0]           rules,
  output logic                        sort_valid,
  output logic                        sort_left,
  output logic                        sort_right,
  output logic [7:0]                  sort_tag,
  output logic                        busy
);

  // mask_valid comes 71 cycles after params_strobe, from the edge scan and gate_combine
  localparam int MASK_CYCLE = PARAMS_CYCLE + 71;
  localparam int HOLD_CYCLES = SORT_LATENCY - 1 - MASK_CYCLE;
  localparam int COUNT_BITS = $clog2(HOLD_CYCLES + 1);

  // test_mode has no use here
  logic unused_test_mode;

  logic gated_clk;
  logic [RULES-1:0] match;
  logic found;
  logic found_right;
  logic [7:0] found_tag;
  logic decision_left;
  logic decision_right;
  logic [7:0] decision_tag;
  logic [COUNT_BITS-1:0] hold_count;
  logic release_decision;

  assign unused_test_mode = test_mode;

  // match every rule
  always_comb begin
    for (int rule = 0; rule < RULES; rule++) begin
      match[rule] = rules[rule].enable & ((gate_mask & rule_require[rule]) == rule_require[rule]) & ((gate_mask & rule_veto[rule]) == '0);
    end
  end

  // take the first match
  always_comb begin
    found = 1'b0;
    found_right = 1'b0;
    found_tag = '0;
    for (int rule = RULES - 1; rule >= 0; rule--) begin
      if (match[rule]) begin
        found = 1'b1;
        found_right = rules[rule].right;
        found_tag = rules[rule].tag;
      end
    end
  end

  // hold the decision
  clock_gate u_clock_gate (
    .clk(clk),
    .enable(mask_valid),
    .scan_en(scan_en),
    .gclk(gated_clk)
  );

  always_ff @(posedge gated_clk) begin
    decision_left <= found & ~found_right;
    decision_right <= found & found_right;
    decision_tag <= found_tag;
  end

  // count to the release
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hold_count <= '0;
    end else if (soft_reset) begin
      hold_count <= '0;
    end else if (mask_valid) begin
      hold_count <= COUNT_BITS'(HOLD_CYCLES);
    end else if (hold_count != '0) begin
      hold_count <= hold_count - 1'b1;
    end
  end

  assign release_decision = hold_count == COUNT_BITS'(1);

  // Drive the sort port. The port registers take the soft reset one cycle
  // early, from the CONTROL write that starts it, so that the port is low in
  // the reset's first cycle too.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sort_valid <= 1'b0;
      sort_left <= 1'b0;
      sort_right <= 1'b0;
      sort_tag <= '0;
    end else if (soft_reset_start || soft_reset) begin
      sort_valid <= 1'b0;
      sort_left <= 1'b0;
      sort_right <= 1'b0;
      sort_tag <= '0;
    end else begin
      sort_valid <= release_decision;
      sort_left <= release_decision & decision_left;
      sort_right <= release_decision & decision_right;
      sort_tag <= release_decision ? decision_tag : 8'd0;
    end
  end

  assign busy = mask_valid | (hold_count != '0) | sort_valid;

endmodule
