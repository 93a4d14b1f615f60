// Parameter scaler and held parameter set
module scale
  import scampi_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  rst_n,
  input  logic                                  soft_reset,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                                  test_mode,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                                  scan_en,
  input  logic                                  result_valid,
  input  logic [LANES-1:0][23:0]                results,
  input  logic [PARAMS-1:0][15:0]               scale_gain,
  input  logic [PARAMS-1:0][4:0]                scale_shift,
  input  logic [PARAMS-1:0]                     scale_log,
  input  logic [PARAMS-1:0][23:0]               scale_offset,
  output logic [PARAMS-1:0][CHANNEL_BITS-1:0]   params_held,
  output logic                                  params_strobe,
  output logic                                  busy
);

  localparam int LANE_BITS = $clog2(LANES);

  // The last value of an event is written into the staging set at edge
  // EVENT_CYCLES - 23 + LANES after its last word, so the copy is padded
  // out to give params_strobe in cycle PARAMS_CYCLE.
  localparam int COPY_DELAY = PARAMS_CYCLE - EVENT_CYCLES + 21 - LANES;
  localparam int COPY_BITS = COPY_DELAY + 1;

  logic [LANE_BITS-1:0] feed_lane;
  logic feed_valid;
  logic [4:0] feed_index;
  logic [4:0] select_index;
  logic signed [23:0] feed_value;
  logic signed [23:0] config_offset;
  logic config_log;
  logic [15:0] config_gain;
  logic [4:0] config_shift;
  logic signed [24:0] offset_sum;

  logic s1_valid;
  logic [4:0] s1_index;
  logic [23:0] s1_value;
  logic s1_log;
  logic [15:0] s1_gain;
  logic [4:0] s1_shift;
  logic [4:0] leading;
  logic [4:0] fraction;
  logic [23:0] log_value;

  logic s2_valid;
  logic [4:0] s2_index;
  logic [23:0] s2_value;
  logic [15:0] s2_gain;
  logic [4:0] s2_shift;

  logic [16:0][39:0] gain_rows;
  logic [39:0] tree_sum;
  logic [39:0] tree_carry;

  logic s3_valid;
  logic [4:0] s3_index;
  logic [39:0] s3_sum;
  logic [39:0] s3_carry;
  logic [4:0] s3_shift;

  logic s4_valid;
  logic [4:0] s4_index;
  logic [39:0] s4_product;
  logic [4:0] s4_shift;

  logic [39:0] shifted;
  logic [CHANNEL_BITS-1:0] channel;
  logic set_written;
  logic [COPY_BITS-1:0] copy_pipe;
  logic copy;
  logic held_clk;
  logic [PARAMS-1:0][CHANNEL_BITS-1:0] staging;

  // feed the lane results one per cycle
  assign feed_valid = result_valid | (feed_lane != '0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      feed_lane <= '0;
    end else if (soft_reset) begin
      feed_lane <= '0;
    end else if (feed_valid) begin
      feed_lane <= feed_lane + 1'b1;
    end
  end

  // Values arrive in parameter order, 0 to 31 in every event, so a counter
  // gives the index and the wrap at 32 realigns it for the next event.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      feed_index <= '0;
    end else if (soft_reset) begin
      feed_index <= '0;
    end else if (feed_valid) begin
      feed_index <= feed_index + 5'd1;
    end
  end

  // Select the configuration of the next value a cycle ahead, to keep the
  // 32-way selects off the stage paths.
  assign select_index = feed_valid ? feed_index + 5'd1 : feed_index;

  always_ff @(posedge clk) begin
    config_offset <= scale_offset[select_index];
    config_log <= scale_log[select_index];
    config_gain <= scale_gain[select_index];
    config_shift <= scale_shift[select_index];
  end

  // stage 1: add the offset and limit at zero
  assign feed_value = results[feed_lane];
  assign offset_sum = feed_value + config_offset;

  // The sum of two 24-bit two's complement values stays below 2^24 - 1,
  // so only the lower limit needs logic.
  always_ff @(posedge clk) begin
    s1_index <= feed_index;
    s1_value <= offset_sum[24] ? 24'd0 : offset_sum[23:0];
    s1_log <= config_log;
    s1_gain <= config_gain;
    s1_shift <= config_shift;
  end

  // stage 2: optional log, 32 times the leading one position plus five bits
  always_comb begin
    leading = '0;
    for (int position = 1; position < 24; position++) begin
      if (s1_value[position]) begin
        leading = 5'(position);
      end
    end
  end

  assign fraction = 5'({s1_value, 5'd0} >> leading);
  assign log_value = {14'd0, leading, fraction};

  always_ff @(posedge clk) begin
    s2_index <= s1_index;
    s2_value <= s1_log ? log_value : s1_value;
    s2_gain <= s1_gain;
    s2_shift <= s1_shift;
  end

  // stage 3: gain, reduced to sum and carry
  for (genvar bit_index = 0; bit_index < 16; bit_index++) begin : g_gain_rows
    assign gain_rows[bit_index] = 40'(s2_value & {24{s2_gain[bit_index]}}) << bit_index;
  end

  assign gain_rows[16] = '0;

  carry_save_tree #(.WIDTH(40)) u_gain_tree (
    .rows(gain_rows),
    .sum(tree_sum),
    .carry(tree_carry)
  );

  always_ff @(posedge clk) begin
    s3_index <= s2_index;
    s3_sum <= tree_sum;
    s3_carry <= tree_carry;
    s3_shift <= s2_shift;
  end

  // stage 4: complete the product
  always_ff @(posedge clk) begin
    s4_index <= s3_index;
    s4_product <= s3_sum + s3_carry;
    s4_shift <= s3_shift;
  end

  // stage 5: shift, limit to 1,023 and write the staging set
  assign shifted = s4_product >> s4_shift;
  assign channel = (shifted[39:10] != '0) ? '1 : shifted[9:0];

  for (genvar param = 0; param < PARAMS; param++) begin : g_staging
    logic staging_clk;
    logic [CHANNEL_BITS-1:0] staged;

    clock_gate u_gate (
      .clk(clk),
      .enable((s4_valid && s4_index == 5'(param)) || soft_reset),
      .scan_en(scan_en),
      .gclk(staging_clk)
    );

    always_ff @(posedge staging_clk) begin
      staged <= channel;
    end

    assign staging[param] = staged;
  end

  // stage valid flags and the copy into the held set
  assign set_written = s4_valid && s4_index == 5'(PARAMS - 1);
  assign copy = copy_pipe[COPY_DELAY];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
      s2_valid <= 1'b0;
      s3_valid <= 1'b0;
      s4_valid <= 1'b0;
      copy_pipe <= '0;
      params_strobe <= 1'b0;
    end else if (soft_reset) begin
      s1_valid <= 1'b0;
      s2_valid <= 1'b0;
      s3_valid <= 1'b0;
      s4_valid <= 1'b0;
      copy_pipe <= '0;
      params_strobe <= 1'b0;
    end else begin
      s1_valid <= feed_valid;
      s2_valid <= s1_valid;
      s3_valid <= s2_valid;
      s4_valid <= s3_valid;
      copy_pipe <= COPY_BITS'({copy_pipe, set_written});
      params_strobe <= copy;
    end
  end

  clock_gate u_held_gate (
    .clk(clk),
    .enable(copy || soft_reset),
    .scan_en(scan_en),
    .gclk(held_clk)
  );

  always_ff @(posedge held_clk) begin
    params_held <= staging;
  end

  assign busy = feed_valid | s1_valid | s2_valid | s3_valid | s4_valid | (copy_pipe != '0) | params_strobe;

endmodule
