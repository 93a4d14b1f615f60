// Unmixing lanes and coefficient store
module unmix
  import scampi_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic                            soft_reset,
  input  logic                            test_mode,
  input  logic                            scan_en,
  input  logic                            event_start,
  input  logic                            event_abort,
  output logic [4:0]                      buffer_index,
  input  logic [15:0]                     buffer_word,
  input  logic                            coef_win_req,
  input  logic                            coef_win_write,
  input  logic [8:0]                      coef_win_addr,
  input  logic [31:0]                     coef_win_wdata,
  output logic                            coef_win_done,
  output logic [31:0]                     coef_win_rdata,
  input  logic                            bist_en,
  input  logic                            bist_men,
  input  logic                            bist_wen,
  input  logic                            bist_ren,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [9:0]                      bist_addr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                            bist_data,
  input  logic                            bist_check,
  output logic                            bist_fail,
  output logic                            result_valid,
  output logic [LANES-1:0][23:0]          results,
  output logic                            busy
);

  localparam logic [COEF_ADDR_BITS-1:0] LAST_STEP = COEF_ADDR_BITS'(COEF_WORDS - 1);

  logic [COEF_ADDR_BITS-1:0] window_word;
  logic window_half;

  logic read_enable;
  logic window_access;
  logic window_write;
  logic window_wait;
  logic [COEF_ADDR_BITS-1:0] ram_address;
  logic [COEF_BITS-1:0] ram_data;
  logic [COEF_BITS-1:0] ram_mask;
  logic [COEF_BITS-1:0] ram_read;
  logic ram_enable;
  logic ram_read_enable;

  logic read_valid;
  logic operand_valid;
  logic operand_first;
  logic operand_last;
  logic partial_valid;
  logic partial_first;
  logic partial_last;
  logic lane_clk;
  logic result_clk;

  // map the window offset to a word and half
  if (LANES == 4) begin : g_window_halves
    assign window_word = {coef_win_addr[8:6], coef_win_addr[4:0]};
    assign window_half = coef_win_addr[5];
  end else begin : g_window_words
    assign window_word = coef_win_addr;
    assign window_half = 1'b0;
  end

  // step through the coefficient words, one per cycle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_enable <= 1'b0;
    end else if (soft_reset) begin
      read_enable <= 1'b0;
    end else if (event_start) begin
      read_enable <= 1'b1;
    end else if (event_abort || ram_address == LAST_STEP) begin
      read_enable <= 1'b0;
    end
  end

  // Window accesses come only while the lanes are idle, so they share the
  // functional port. They are kept out of the soft reset, so that a request
  // from the register file is always answered.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_access <= 1'b0;
      window_write <= 1'b0;
      window_wait <= 1'b0;
      coef_win_done <= 1'b0;
    end else begin
      window_access <= coef_win_req;
      window_write <= coef_win_req & coef_win_write;
      window_wait <= window_access;
      coef_win_done <= window_wait;
    end
  end

  // address, data and mask at the macro
  always_ff @(posedge clk) begin
    if (coef_win_req) begin
      ram_address <= window_word;
    end else if (event_start) begin
      ram_address <= '0;
    end else if (read_enable) begin
      ram_address <= ram_address + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    ram_data <= {(LANES / 2){coef_win_wdata}};
  end

  for (genvar half = 0; half < LANES / 2; half++) begin : g_mask
    always_ff @(posedge clk) begin
      ram_mask[32 * half +: 32] <= {32{window_half == 1'(half)}};
    end
  end

  assert property (@(posedge clk) !(coef_win_req && busy));

  assign ram_enable = read_enable | window_access;
  assign ram_read_enable = read_enable | (window_access & ~window_write);

  sram_coef u_coef_ram (
    .clk(clk),
    .test_mode(test_mode),
    .men(ram_enable),
    .wen(window_write),
    .ren(ram_read_enable),
    .addr(ram_address),
    .din(ram_data),
    .bm(ram_mask),
    .dout_q(ram_read),
    .bist_en(bist_en),
    .bist_men(bist_men),
    .bist_wen(bist_wen),
    .bist_ren(bist_ren),
    .bist_addr(bist_addr[COEF_ADDR_BITS-1:0]),
    .bist_data(bist_data),
    .bist_check(bist_check),
    .bist_fail(bist_fail)
  );

  // select the window half of the read word
  if (LANES == 4) begin : g_read_halves
    logic access_half;
    logic wait_half;
    logic done_half;

    always_ff @(posedge clk) begin
      access_half <= window_half;
      wait_half <= access_half;
      done_half <= wait_half;
    end

    assign coef_win_rdata = done_half ? ram_read[63:32] : ram_read[31:0];
  end else begin : g_read_words
    assign coef_win_rdata = ram_read;
  end

  // step flags, alongside the macro read and the multiplier stages
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      operand_valid <= 1'b0;
      partial_valid <= 1'b0;
      result_valid <= 1'b0;
    end else if (soft_reset) begin
      read_valid <= 1'b0;
      operand_valid <= 1'b0;
      partial_valid <= 1'b0;
      result_valid <= 1'b0;
    end else begin
      read_valid <= read_enable;
      operand_valid <= read_valid;
      partial_valid <= operand_valid;
      result_valid <= partial_valid & partial_last;
    end
  end

  always_ff @(posedge clk) begin
    buffer_index <= ram_address[4:0];
    operand_first <= (buffer_index == 5'd0);
    operand_last <= (buffer_index == 5'd31);
    partial_first <= operand_first;
    partial_last <= operand_last;
  end

  // Clock the lanes only while a step is in flight. The accumulator may take
  // a stray value in the cycles around a group, which the next first step
  // overwrites.
  clock_gate u_lane_gate (
    .clk(clk),
    .enable(read_valid || operand_valid || partial_valid || soft_reset),
    .scan_en(scan_en),
    .gclk(lane_clk)
  );

  // hold the row results for the scaler
  clock_gate u_result_gate (
    .clk(clk),
    .enable((partial_valid && partial_last) || soft_reset),
    .scan_en(scan_en),
    .gclk(result_clk)
  );

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    unmix_lane u_lane (
      .clk(lane_clk),
      .result_clk(result_clk),
      .x(buffer_word),
      .coefficient(ram_read[16 * lane +: 16]),
      .partial_first(partial_first),
      .result(results[lane])
    );
  end

  assign busy = read_enable | read_valid | operand_valid | partial_valid | result_valid;

endmodule
