// Histogram bank engine
module hist_bank (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        soft_reset,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic        active_set,
  input  logic        hit_valid,
  input  logic [9:0]  hit_word,
  input  logic        hit_half,
  input  logic        drain_read,
  input  logic [9:0]  drain_address,
  input  logic        clear_a,
  input  logic        clear_b,
  input  logic [9:0]  clear_address,
  output logic [63:0] drain_data,
  output logic        update_busy,
  input  logic [1:0]  bist_en,
  input  logic [1:0]  bist_men,
  input  logic [1:0]  bist_check,
  input  logic        bist_wen,
  input  logic        bist_ren,
  input  logic [9:0]  bist_addr,
  input  logic        bist_data,
  output logic [1:0]  bist_fail
);

  // update pipeline, one stage per cycle after the hit
  logic       read_valid;
  logic [9:0] read_word;
  logic       read_half;
  logic       read_forward;
  logic       hold_valid;
  logic [9:0] hold_word;
  logic       hold_half;
  logic       hold_forward;
  logic       modify_valid;
  logic [9:0] modify_word;
  logic       modify_half;
  logic       modify_forward;
  logic       write_valid;
  logic       drain_zero;
  logic       local_active_set;

  // macro pin registers, index 0 for set A and 1 for set B
  logic [1:0]  macro_enable;
  logic [1:0]  macro_write;
  logic [1:0]  macro_read;
  logic [9:0]  macro_address [2];
  logic [31:0] write_value [2];
  logic [1:0]  write_mask [2];
  logic [1:0]  capture;
  logic [2:0]  bist_history [2];
  logic [1:0]  gate_enable;
  logic [1:0]  macro_clk;
  logic [1:0]  sram_clk;
  logic [63:0] dout_a;
  logic [63:0] dout_b;

  // read, forward and increment
  logic [63:0] active_data;
  logic [31:0] stored_count;
  logic [31:0] in_flight;
  logic [31:0] old_count;
  logic [31:0] ones_below;
  logic [31:0] zero_above;
  logic [31:0] new_count;

  // Two hits are always issued an even number of cycles apart, so the only
  // write that can still be pending at a read is that of the hit two cycles
  // earlier, which sits in the hold stage when the new hit arrives.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      read_forward <= 1'b0;
      hold_valid <= 1'b0;
      hold_forward <= 1'b0;
      modify_valid <= 1'b0;
      modify_forward <= 1'b0;
      write_valid <= 1'b0;
      drain_zero <= 1'b0;
    end else if (soft_reset) begin
      read_valid <= 1'b0;
      read_forward <= 1'b0;
      hold_valid <= 1'b0;
      hold_forward <= 1'b0;
      modify_valid <= 1'b0;
      modify_forward <= 1'b0;
      write_valid <= 1'b0;
      drain_zero <= 1'b0;
    end else begin
      read_valid <= hit_valid;
      read_forward <= hit_valid & hold_valid & (hit_word == hold_word) & (hit_half == hold_half);
      hold_valid <= read_valid;
      hold_forward <= read_forward;
      modify_valid <= hold_valid;
      modify_forward <= hold_forward;
      write_valid <= modify_valid;
      drain_zero <= drain_read;
    end
  end

  // Keep a local copy of the active set to spare its fanout the long wire.
  // The copy lags by one cycle, which is harmless because no update or drain
  // access is in flight at a swap and none reaches the engine in the next cycle.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      local_active_set <= 1'b0;
    end else if (soft_reset) begin
      local_active_set <= 1'b0;
    end else begin
      local_active_set <= active_set;
    end
  end

  // carry the counter address along
  always_ff @(posedge clk) begin
    read_word <= hit_word;
    read_half <= hit_half;
    hold_word <= read_word;
    hold_half <= read_half;
    modify_word <= hold_word;
    modify_half <= hold_half;
  end

  // select the counter from the active macro or the value in flight
  assign active_data = local_active_set ? dout_b : dout_a;
  assign stored_count = modify_half ? active_data[63:32] : active_data[31:0];
  assign in_flight = local_active_set ? write_value[1] : write_value[0];
  assign old_count = modify_forward ? in_flight : stored_count;

  // Add one and stop at all ones. A bit flips when every bit below it is one
  // and some bit at or above it is zero. Both conditions are built as prefix
  // trees to keep this loop short.
  always_comb begin
    ones_below = {old_count[30:0], 1'b1};
    zero_above = ~old_count;
    for (int level = 0; level < 5; level++) begin
      ones_below = ones_below & ((ones_below << (1 << level)) | ((32'd1 << (1 << level)) - 32'd1));
      zero_above = zero_above | (zero_above >> (1 << level));
    end
    new_count = old_count ^ (ones_below & zero_above);
  end

  assign update_busy = read_valid | hold_valid | modify_valid | write_valid;
  assign drain_data = local_active_set ? dout_a : dout_b;

  // drive the macro pins of both sets
  for (genvar s = 0; s < 2; s++) begin : g_set
    logic is_active;
    logic update_write;
    logic update_read;
    logic idle_read;
    logic idle_zero;
    logic clear;

    assign is_active = (local_active_set == s[0]);
    assign update_write = is_active & modify_valid;
    assign update_read = is_active & hit_valid;
    assign idle_read = ~is_active & drain_read;
    assign idle_zero = ~is_active & drain_zero;
    assign clear = (s == 0) ? clear_a : clear_b;

    // request one access a cycle
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        macro_enable[s] <= 1'b0;
        macro_write[s] <= 1'b0;
        macro_read[s] <= 1'b0;
        capture[s] <= 1'b0;
      end else if (soft_reset) begin
        macro_enable[s] <= 1'b0;
        macro_write[s] <= 1'b0;
        macro_read[s] <= 1'b0;
        capture[s] <= 1'b0;
      end else begin
        macro_enable[s] <= update_write | update_read | idle_read | idle_zero | clear;
        macro_write[s] <= update_write | idle_zero | clear;
        macro_read[s] <= update_read | idle_read;
        capture[s] <= macro_enable[s] & macro_read[s];
      end
    end

    // address, data and half mask of the access
    always_ff @(posedge clk) begin
      if (update_write) begin
        macro_address[s] <= modify_word;
        write_value[s] <= new_count;
        write_mask[s] <= modify_half ? 2'b10 : 2'b01;
      end else if (update_read) begin
        macro_address[s] <= hit_word;
      end else if (idle_read) begin
        macro_address[s] <= drain_address;
      end else if (idle_zero) begin
        write_value[s] <= 32'd0;
        write_mask[s] <= 2'b11;
      end else if (clear) begin
        macro_address[s] <= clear_address;
        write_value[s] <= 32'd0;
        write_mask[s] <= 2'b11;
      end
    end

    // Hold the macro clock open for three edges after BIST ends so that the
    // guard's select pipeline returns to functional mode. The reset value
    // does the same after power-up, before the counter clear starts.
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        bist_history[s] <= 3'b111;
      end else if (soft_reset) begin
        bist_history[s] <= 3'b111;
      end else begin
        bist_history[s] <= {bist_history[s][1:0], bist_en[s]};
      end
    end

    // clock the macro only for accesses, captures and BIST
    assign gate_enable[s] = macro_enable[s] | capture[s] | bist_en[s] | (|bist_history[s]) | soft_reset;

    clock_gate u_gate (
      .clk(clk),
      .enable(gate_enable[s]),
      .scan_en(scan_en),
      .gclk(macro_clk[s])
    );

    // The macro has a gate of its own, so that the layout can clock it
    // early without taking the set's registers along.
    clock_gate u_macro_gate (
      .clk(clk),
      .enable(gate_enable[s]),
      .scan_en(scan_en),
      .gclk(sram_clk[s])
    );
  end

  // counter macros
  sram_count u_count_a (
    .clk(macro_clk[0]),
    .macro_clk(sram_clk[0]),
    .test_mode(test_mode),
    .men(macro_enable[0]),
    .wen(macro_write[0]),
    .ren(macro_read[0]),
    .addr(macro_address[0]),
    .din({write_value[0], write_value[0]}),
    .bm({{32{write_mask[0][1]}}, {32{write_mask[0][0]}}}),
    .dout_q(dout_a),
    .bist_en(bist_en[0]),
    .bist_men(bist_men[0]),
    .bist_wen(bist_wen),
    .bist_ren(bist_ren),
    .bist_addr(bist_addr),
    .bist_data(bist_data),
    .bist_check(bist_check[0]),
    .bist_fail(bist_fail[0])
  );

  sram_count u_count_b (
    .clk(macro_clk[1]),
    .macro_clk(sram_clk[1]),
    .test_mode(test_mode),
    .men(macro_enable[1]),
    .wen(macro_write[1]),
    .ren(macro_read[1]),
    .addr(macro_address[1]),
    .din({write_value[1], write_value[1]}),
    .bm({{32{write_mask[1][1]}}, {32{write_mask[1][0]}}}),
    .dout_q(dout_b),
    .bist_en(bist_en[1]),
    .bist_men(bist_men[1]),
    .bist_wen(bist_wen),
    .bist_ren(bist_ren),
    .bist_addr(bist_addr),
    .bist_data(bist_data),
    .bist_check(bist_check[1]),
    .bist_fail(bist_fail[1])
  );

endmodule
