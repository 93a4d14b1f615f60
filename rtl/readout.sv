// Readout FIFO and port
module readout (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        soft_reset,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic        fifo_claim,
  input  logic        fifo_write,
  input  logic [15:0] fifo_data,
  input  logic        fifo_last,
  output logic        fifo_room,
  output logic        fifo_last_sent,
  input  logic        rd_clk,
  input  logic        rst_n_pin,
  input  logic        rd_ready,
  output logic        rd_valid,
  output logic        rd_last,
  output logic [15:0] rd_data
);

  localparam int DEPTH = 16;
  localparam int POINTER_BITS = 5;

  // core side
  logic                    flush_request;
  logic                    flush_done;
  logic                    fifo_open;
  logic                    write_enable;
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] write_next;
  logic [POINTER_BITS-1:0] write_gray;
  logic [POINTER_BITS-1:0] claim_pointer;
  logic [POINTER_BITS-1:0] read_gray_seen;
  logic [POINTER_BITS-1:0] read_pointer_seen;
  logic [POINTER_BITS-1:0] claimed_entries;
  logic                    last_toggle_seen;
  logic                    last_toggle_before;
  logic [DEPTH-1:0]        entry_clk;
  logic [16:0]             storage [DEPTH];

  // readout side
  logic                    rd_rst_n;
  logic                    port_reset_n;
  logic                    rd_port_rst_n;
  logic                    flush_seen;
  logic [POINTER_BITS-1:0] write_gray_seen;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [POINTER_BITS-1:0] read_next;
  logic [POINTER_BITS-1:0] read_gray;
  logic                    empty;
  logic                    flush_ack;
  logic                    last_toggle;

  // The flush is a four-phase handshake with the readout side. The request
  // rises when the soft reset starts and stays up until the readout side has
  // emptied the FIFO. Writes and claims resume only once the acknowledge has
  // fallen again, so no stale word can meet a new drain. The soft reset lasts
  // 16 cycles, so the last write pointer has long reached the readout side
  // before an acknowledge can end the request.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flush_request <= 1'b0;
    end else begin
      flush_request <= soft_reset | (flush_request & ~flush_done);
    end
  end

  sync_bit u_flush_done_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(flush_ack),
    .q(flush_done)
  );

  assign fifo_open = ~flush_request & ~flush_done & ~soft_reset;
  assign write_enable = fifo_write & fifo_open;
  assign write_next = write_pointer + 5'd1;

  // The write pointer survives the soft reset because a Gray pointer may only
  // step by one. The readout side catches up with it instead.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      write_gray <= '0;
    end else if (write_enable) begin
      write_pointer <= write_next;
      write_gray <= write_next ^ (write_next >> 1);
    end
  end

  // reserve four entries for each word read from a bank
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      claim_pointer <= '0;
    end else if (!fifo_open) begin
      claim_pointer <= write_pointer;
    end else if (fifo_claim) begin
      claim_pointer <= claim_pointer + 5'd4;
    end
  end

  // bring the read pointer over and count the claimed entries
  for (genvar i = 0; i < POINTER_BITS; i++) begin : g_read_sync
    sync_bit u_sync (
      .clk(clk),
      .rst_n(rst_n),
      .d(read_gray[i]),
      .q(read_gray_seen[i])
    );
  end

  always_comb begin
    read_pointer_seen[POINTER_BITS-1] = read_gray_seen[POINTER_BITS-1];
    for (int i = POINTER_BITS - 2; i >= 0; i--) begin
      read_pointer_seen[i] = read_pointer_seen[i+1] ^ read_gray_seen[i];
    end
  end

  assign claimed_entries = claim_pointer - read_pointer_seen;
  assign fifo_room = fifo_open & (claimed_entries <= 5'(DEPTH - 4));

  // write each entry on its own gated clock
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    clock_gate u_gate (
      .clk(clk),
      .enable(write_enable & (write_pointer[3:0] == 4'(i))),
      .scan_en(scan_en),
      .gclk(entry_clk[i])
    );

    logic [16:0] entry;

    always_ff @(posedge entry_clk[i]) begin
      entry <= {fifo_last, fifo_data};
    end

    assign storage[i] = entry;
  end

  // report the transfer of each final word as a pulse
  sync_bit u_last_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(last_toggle),
    .q(last_toggle_seen)
  );

  // This flop extends the synchronizer and keeps only rst_n, so that a soft
  // reset cannot fake an edge of the toggle.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_toggle_before <= 1'b0;
    end else begin
      last_toggle_before <= last_toggle_seen;
    end
  end

  assign fifo_last_sent = last_toggle_seen ^ last_toggle_before;

  // readout clock reset
  reset_sync u_rd_reset (
    .clk(rd_clk),
    .rst_n(rst_n_pin),
    .test_mode(test_mode),
    .rst_n_out(rd_rst_n)
  );

  // The port's own reset clears rd_valid and rd_last as soon as either soft
  // reset starts, without waiting for the flush to reach this side. It is
  // asserted at once by rst_n or the soft reset and released through two
  // rd_clk edges. In test mode it is rst_n alone.
  assign port_reset_n = rst_n_pin & (test_mode | ~soft_reset);

  reset_sync u_rd_port_reset (
    .clk(rd_clk),
    .rst_n(port_reset_n),
    .test_mode(test_mode),
    .rst_n_out(rd_port_rst_n)
  );

  sync_bit u_flush_sync (
    .clk(rd_clk),
    .rst_n(rd_rst_n),
    .d(flush_request),
    .q(flush_seen)
  );

  for (genvar i = 0; i < POINTER_BITS; i++) begin : g_write_sync
    sync_bit u_sync (
      .clk(rd_clk),
      .rst_n(rd_rst_n),
      .d(write_gray[i]),
      .q(write_gray_seen[i])
    );
  end

  assign empty = (read_gray == write_gray_seen);
  assign read_next = read_pointer + 5'd1;

  // During a flush the port drops rd_valid and steps the read pointer up to
  // the write pointer one entry at a time, which keeps it a Gray pointer.
  // While the port's reset holds rd_valid low, words are taken from the FIFO
  // and dropped in the same way.
  always_ff @(posedge rd_clk or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      rd_data <= '0;
      read_pointer <= '0;
      read_gray <= '0;
      flush_ack <= 1'b0;
      last_toggle <= 1'b0;
    end else begin
      flush_ack <= flush_seen & empty;
      if (rd_valid & rd_ready & rd_last) begin
        last_toggle <= ~last_toggle;
      end
      if (flush_seen) begin
        if (!empty) begin
          read_pointer <= read_next;
          read_gray <= read_next ^ (read_next >> 1);
        end
      end else if ((!rd_valid | rd_ready) & !empty) begin
        rd_data <= storage[read_pointer[3:0]][15:0];
        read_pointer <= read_next;
        read_gray <= read_next ^ (read_next >> 1);
      end
    end
  end

  always_ff @(posedge rd_clk or negedge rd_port_rst_n) begin
    if (!rd_port_rst_n) begin
      rd_valid <= 1'b0;
      rd_last <= 1'b0;
    end else if (flush_seen) begin
      rd_valid <= 1'b0;
      rd_last <= 1'b0;
    end else if ((!rd_valid | rd_ready) & !empty) begin
      rd_valid <= 1'b1;
      rd_last <= storage[read_pointer[3:0]][16];
    end else if (rd_ready) begin
      rd_valid <= 1'b0;
      rd_last <= 1'b0;
    end
  end

endmodule
