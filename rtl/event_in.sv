// Event port and event buffer
module event_in
  import scampi_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        soft_reset,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic        test_mode,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        scan_en,
  input  logic [15:0] ev_data,
  input  logic        ev_valid,
  input  logic        ev_first,
  input  logic        running,
  output logic [31:0] events_accepted,
  output logic [31:0] events_early,
  output logic [31:0] events_broken,
  output logic [31:0] words_stray,
  output logic        event_start,
  output logic        event_abort,
  input  logic [4:0]  buffer_index,
  output logic [15:0] buffer_word,
  output logic        busy
);

  localparam int AGE_BITS = $clog2(EVENT_CYCLES + 1);
  localparam logic [AGE_BITS-1:0] AGE_FREE = AGE_BITS'(EVENT_CYCLES);
  localparam logic [AGE_BITS-1:0] AGE_ACCEPTED = AGE_BITS'(EVENT_WORDS);

  logic [15:0] port_data;
  logic port_valid;
  logic port_first;
  logic reset_tail;

  logic word_valid;
  logic first_word;
  logic next_word;
  logic spacing_ok;
  logic early;
  logic broken;
  logic complete;
  logic stray;

  logic in_event;
  logic in_candidate;
  logic [4:0] word_count;
  logic [AGE_BITS-1:0] age;

  logic buffer_write;
  logic [4:0] write_index;
  logic [EVENT_WORDS-1:0][15:0] buffer;

  // port registers, fed straight from the pads
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port_valid <= 1'b0;
      port_first <= 1'b0;
    end else begin
      port_valid <= ev_valid;
      port_first <= ev_first;
    end
  end

  always_ff @(posedge clk) begin
    port_data <= ev_data;
  end

  // The port registers take no soft reset, so that nothing stands between
  // them and the pads. The word sampled on the last reset edge is dropped here.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reset_tail <= 1'b0;
    end else begin
      reset_tail <= soft_reset;
    end
  end

  // classify the word in the port register
  assign word_valid = port_valid & ~reset_tail;
  assign first_word = word_valid & port_first;
  assign next_word = word_valid & ~port_first;
  assign spacing_ok = (age == AGE_FREE);

  assign event_start = first_word & running & spacing_ok;
  assign early = first_word & running & ~spacing_ok;
  assign broken = in_candidate & (first_word | ~word_valid);
  assign complete = in_candidate & next_word & (word_count == 5'd31);
  assign stray = next_word & ~in_event;
  assign event_abort = broken;

  // track the event on the port
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_event <= 1'b0;
      in_candidate <= 1'b0;
      word_count <= '0;
    end else if (soft_reset) begin
      in_event <= 1'b0;
      in_candidate <= 1'b0;
      word_count <= '0;
    end else if (first_word) begin
      in_event <= 1'b1;
      in_candidate <= event_start;
      word_count <= 5'd1;
    end else if (next_word && in_event) begin
      word_count <= word_count + 5'd1;
      if (word_count == 5'd31) begin
        in_event <= 1'b0;
        in_candidate <= 1'b0;
      end
    end else if (!word_valid) begin
      in_event <= 1'b0;
      in_candidate <= 1'b0;
    end
  end

  // time since the first word of the last accepted event
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      age <= AGE_FREE;
    end else if (soft_reset) begin
      age <= AGE_FREE;
    end else if (complete) begin
      age <= AGE_ACCEPTED;
    end else if (age != AGE_FREE) begin
      age <= age + 1'b1;
    end
  end

  assign busy = in_candidate;

  // drop and acceptance counts
  event_counter u_accepted (
    .clk(clk),
    .rst_n(rst_n),
    .soft_reset(soft_reset),
    .increment(complete),
    .count(events_accepted)
  );

  event_counter u_early (
    .clk(clk),
    .rst_n(rst_n),
    .soft_reset(soft_reset),
    .increment(early),
    .count(events_early)
  );

  event_counter u_broken (
    .clk(clk),
    .rst_n(rst_n),
    .soft_reset(soft_reset),
    .increment(broken),
    .count(events_broken)
  );

  event_counter u_stray (
    .clk(clk),
    .rst_n(rst_n),
    .soft_reset(soft_reset),
    .increment(stray),
    .count(words_stray)
  );

  // write the words of a candidate event into the buffer
  assign buffer_write = event_start | (in_candidate & next_word);
  assign write_index = first_word ? 5'd0 : word_count;

  for (genvar word = 0; word < EVENT_WORDS; word++) begin : g_buffer
    logic word_clk;
    logic [15:0] word_data;

    clock_gate u_gate (
      .clk(clk),
      .enable((buffer_write && write_index == 5'(word)) || soft_reset),
      .scan_en(scan_en),
      .gclk(word_clk)
    );

    always_ff @(posedge word_clk) begin
      word_data <= port_data;
    end

    assign buffer[word] = word_data;
  end

  // read port for the lanes
  assign buffer_word = buffer[buffer_index];

endmodule
