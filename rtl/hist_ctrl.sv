// Histogram unit
module hist_ctrl
  import scampi_pkg::*;
(
  input  logic                                    clk,
  input  logic                                    rst_n,
  input  logic                                    soft_reset,
  input  logic                                    test_mode,
  input  logic                                    scan_en,
  input  logic [PARAMS-1:0][CHANNEL_BITS-1:0]     params_held,
  input  logic                                    params_strobe,
  input  logic [GATES-1:0]                        gate_mask,
  input  logic                                    mask_valid,
  input  descriptor_t [DESCRIPTORS-1:0]           descriptors,
  input  logic [DESCRIPTORS-1:0][BIN_BITS-1:0]    hist_base,
  input  logic                                    swap_start,
  input  logic                                    drain_start,
  input  logic                                    clear_start,
  input  logic                                    readout_soft_reset,
  output logic                                    clearing,
  output logic                                    hist_busy,
  output logic                                    drain_busy,
  output logic                                    active_set,
  output logic                                    idle_set_drained,
  output logic                                    swap_pending,
  output logic                                    swap_done,
  output logic                                    drain_done,
  output logic                                    drain_aborted,
  input  logic [7:0]                              bist_en,
  input  logic [7:0]                              bist_men,
  input  logic [7:0]                              bist_check,
  input  logic                                    bist_wen,
  input  logic                                    bist_ren,
  input  logic [9:0]                              bist_addr,
  input  logic                                    bist_data,
  output logic [7:0]                              bist_fail,
  output logic                                    fifo_claim,
  output logic                                    fifo_write,
  output logic [15:0]                             fifo_data,
  output logic                                    fifo_last,
  input  logic                                    fifo_room,
  input  logic                                    fifo_last_sent
);

  // bin address sequence
  logic                    address_busy;
  logic [5:0]              address_step;
  logic                    scan_valid;
  logic [4:0]              scan_index;
  logic [CHANNEL_BITS-1:0] scan_channel;
  logic                    shift_enable;
  logic [3:0]              shift_step;
  logic                    address_finish;

  // bin fields of the descriptors, held for one event
  logic                               descriptor_clk;
  logic [DESCRIPTORS-1:0]             held_two_d;
  logic [DESCRIPTORS-1:0][4:0]        held_param_x;
  logic [DESCRIPTORS-1:0][4:0]        held_param_y;
  logic [DESCRIPTORS-1:0][3:0]        held_bits_x;
  logic [DESCRIPTORS-1:0][3:0]        held_bits_y;

  // event hits
  logic [BIN_BITS-1:0]                  descriptor_bin [DESCRIPTORS];
  logic                                 event_pending;
  logic [DESCRIPTORS-1:0]               hits_new;
  logic [DESCRIPTORS-1:0]               hits_pending;
  logic [DESCRIPTORS-1:0]               hits_taken;
  logic                                 issue_phase;
  logic [DESCRIPTORS-1:0]               bank_hits [BANKS];
  logic [DESCRIPTORS-1:0]               bank_pick [BANKS];
  logic [BANKS-1:0]                     hit_valid;
  logic [9:0]                           hit_word [BANKS];
  logic [BANKS-1:0]                     hit_half;
  logic [BANKS-1:0]                     update_busy;
  logic [63:0]                          bank_data [BANKS];

  // counter clear
  logic        clear_active;
  logic [12:0] clear_count;
  logic        clear_write;
  logic        clear_last;
  logic [7:0]  clear_select;

  // set exchange
  logic swap_allowed;
  logic swap_now;

  // drain engine
  logic            drain_stop;
  logic            drain_accept;
  logic            drain_finish;
  logic            drain_issue;
  logic            drain_gate_enable;
  logic            drain_clk;
  logic [11:0]     drain_index;
  logic            drain_issued_all;
  logic [1:0]      drain_spacing;
  logic [3:0]      drain_read;
  logic [9:0]      drain_address;
  logic [1:0]      issue_bank;
  logic            issue_last;
  logic [2:0]      return_valid;
  logic [2:0][1:0] return_bank;
  logic [2:0]      return_last;
  logic            serial_valid;
  logic [1:0]      serial_count;
  logic            serial_last;
  logic [63:0]     serial_word;
  logic            drain_pushed;

  // Scan the held parameters over one shared bus, one a cycle, then let the
  // generators shift their offsets in together. The bins are ready 51 cycles
  // after params_strobe, well before the event's gate mask.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      address_busy <= 1'b0;
      address_step <= '0;
      scan_valid <= 1'b0;
      shift_enable <= 1'b0;
      address_finish <= 1'b0;
    end else if (soft_reset) begin
      address_busy <= 1'b0;
      address_step <= '0;
      scan_valid <= 1'b0;
      shift_enable <= 1'b0;
      address_finish <= 1'b0;
    end else begin
      if (params_strobe) begin
        address_busy <= 1'b1;
        address_step <= '0;
      end else if (address_busy) begin
        address_step <= address_step + 6'd1;
        if (address_step == 6'd48) begin
          address_busy <= 1'b0;
        end
      end
      scan_valid <= address_busy & ~address_step[5];
      shift_enable <= address_busy & (address_step[5:4] == 2'b10);
      address_finish <= address_busy & (address_step == 6'd48);
    end
  end

  // present one parameter a cycle
  always_ff @(posedge clk) begin
    scan_index <= address_step[4:0];
    scan_channel <= params_held[address_step[4:0]];
    shift_step <= address_step[3:0];
  end

  // The generators read their descriptor's bin fields over some 50 cycles,
  // so each event uses one copy of them, taken in the cycle of params_strobe
  // before the first scan. A descriptor written meanwhile then gives the old
  // or the new value of each field, never a mix within one field. The base,
  // the enable and the gate are each read in a single cycle.
  clock_gate u_descriptor_gate (
    .clk(clk),
    .enable(params_strobe),
    .scan_en(scan_en),
    .gclk(descriptor_clk)
  );

  always_ff @(posedge descriptor_clk) begin
    for (int d = 0; d < DESCRIPTORS; d++) begin
      held_two_d[d] <= descriptors[d].two_d;
      held_param_x[d] <= descriptors[d].param_x;
      held_param_y[d] <= descriptors[d].param_y;
      held_bits_x[d] <= descriptors[d].bits_x;
      held_bits_y[d] <= descriptors[d].bits_y;
    end
  end

  // bin generators
  hist_addr u_hist_addr0 (
    .clk(clk),
    .scan_valid(scan_valid),
    .scan_index(scan_index),
    .scan_channel(scan_channel),
    .shift_enable(shift_enable),
    .shift_step(shift_step),
    .finish(address_finish),
    .two_d(held_two_d[0]),
    .param_x(held_param_x[0]),
    .param_y(held_param_y[0]),
    .bits_x(held_bits_x[0]),
    .bits_y(held_bits_y[0]),
    .base(hist_base[0]),
    .bin(descriptor_bin[0])
  );

  hist_addr u_hist_addr1 (
    .clk(clk),
    .scan_valid(scan_valid),
    .scan_index(scan_index),
    .scan_channel(scan_channel),
    .shift_enable(shift_enable),
    .shift_step(shift_step),
    .finish(address_finish),
    .two_d(held_two_d[1]),
    .param_x(held_param_x[1]),
    .param_y(held_param_y[1]),
    .bits_x(held_bits_x[1]),
    .bits_y(held_bits_y[1]),
    .base(hist_base[1]),
    .bin(descriptor_bin[1])
  );

  hist_addr u_hist_addr2 (
    .clk(clk),
    .scan_valid(scan_valid),
    .scan_index(scan_index),
    .scan_channel(scan_channel),
    .shift_enable(shift_enable),
    .shift_step(shift_step),
    .finish(address_finish),
    .two_d(held_two_d[2]),
    .param_x(held_param_x[2]),
    .param_y(held_param_y[2]),
    .bits_x(held_bits_x[2]),
    .bits_y(held_bits_y[2]),
    .base(hist_base[2]),
    .bin(descriptor_bin[2])
  );

  hist_addr u_hist_addr3 (
    .clk(clk),
    .scan_valid(scan_valid),
    .scan_index(scan_index),
    .scan_channel(scan_channel),
    .shift_enable(shift_enable),
    .shift_step(shift_step),
    .finish(address_finish),
    .two_d(held_two_d[3]),
    .param_x(held_param_x[3]),
    .param_y(held_param_y[3]),
    .bits_x(held_bits_x[3]),
    .bits_y(held_bits_y[3]),
    .base(hist_base[3]),
    .bin(descriptor_bin[3])
  );

  hist_addr u_hist_addr4 (
    .clk(clk),
    .scan_valid(scan_valid),
    .scan_index(scan_index),
    .scan_channel(scan_channel),
    .shift_enable(shift_enable),
    .shift_step(shift_step),
    .finish(address_finish),
    .two_d(held_two_d[4]),
    .param_x(held_param_x[4]),
    .param_y(held_param_y[4]),
    .bits_x(held_bits_x[4]),
    .bits_y(held_bits_y[4]),
    .base(hist_base[4]),
    .bin(descriptor_bin[4])
  );

  hist_addr u_hist_addr5 (
    .clk(clk),
    .scan_valid(scan_valid),
    .scan_index(scan_index),
    .scan_channel(scan_channel),
    .shift_enable(shift_enable),
    .shift_step(shift_step),
    .finish(address_finish),
    .two_d(held_two_d[5]),
    .param_x(held_param_x[5]),
    .param_y(held_param_y[5]),
    .bits_x(held_bits_x[5]),
    .bits_y(held_bits_y[5]),
    .base(hist_base[5]),
    .bin(descriptor_bin[5])
  );

  hist_addr u_hist_addr6 (
    .clk(clk),
    .scan_valid(scan_valid),
    .scan_index(scan_index),
    .scan_channel(scan_channel),
    .shift_enable(shift_enable),
    .shift_step(shift_step),
    .finish(address_finish),
    .two_d(held_two_d[6]),
    .param_x(held_param_x[6]),
    .param_y(held_param_y[6]),
    .bits_x(held_bits_x[6]),
    .bits_y(held_bits_y[6]),
    .base(hist_base[6]),
    .bin(descriptor_bin[6])
  );

  hist_addr u_hist_addr7 (
    .clk(clk),
    .scan_valid(scan_valid),
    .scan_index(scan_index),
    .scan_channel(scan_channel),
    .shift_enable(shift_enable),
    .shift_step(shift_step),
    .finish(address_finish),
    .two_d(held_two_d[7]),
    .param_x(held_param_x[7]),
    .param_y(held_param_y[7]),
    .bits_x(held_bits_x[7]),
    .bits_y(held_bits_y[7]),
    .base(hist_base[7]),
    .bin(descriptor_bin[7])
  );

  hist_addr u_hist_addr8 (
    .clk(clk),
    .scan_valid(scan_valid),
    .scan_index(scan_index),
    .scan_channel(scan_channel),
    .shift_enable(shift_enable),
    .shift_step(shift_step),
    .finish(address_finish),
    .two_d(held_two_d[8]),
    .param_x(held_param_x[8]),
    .param_y(held_param_y[8]),
    .bits_x(held_bits_x[8]),
    .bits_y(held_bits_y[8]),
    .base(hist_base[8]),
    .bin(descriptor_bin[8])
  );

  hist_addr u_hist_addr9 (
    .clk(clk),
    .scan_valid(scan_valid),
    .scan_index(scan_index),
    .scan_channel(scan_channel),
    .shift_enable(shift_enable),
    .shift_step(shift_step),
    .finish(address_finish),
    .two_d(held_two_d[9]),
    .param_x(held_param_x[9]),
    .param_y(held_param_y[9]),
    .bits_x(held_bits_x[9]),
    .bits_y(held_bits_y[9]),
    .base(hist_base[9]),
    .bin(descriptor_bin[9])
  );

  hist_addr u_hist_addr10 (
    .clk(clk),
    .scan_valid(scan_valid),
    .scan_index(scan_index),
    .scan_channel(scan_channel),
    .shift_enable(shift_enable),
    .shift_step(shift_step),
    .finish(address_finish),
    .two_d(held_two_d[10]),
    .param_x(held_param_x[10]),
    .param_y(held_param_y[10]),
    .bits_x(held_bits_x[10]),
    .bits_y(held_bits_y[10]),
    .base(hist_base[10]),
    .bin(descriptor_bin[10])
  );

  hist_addr u_hist_addr11 (
    .clk(clk),
    .scan_valid(scan_valid),
    .scan_index(scan_index),
    .scan_channel(scan_channel),
    .shift_enable(shift_enable),
    .shift_step(shift_step),
    .finish(address_finish),
    .two_d(held_two_d[11]),
    .param_x(held_param_x[11]),
    .param_y(held_param_y[11]),
    .bits_x(held_bits_x[11]),
    .bits_y(held_bits_y[11]),
    .base(hist_base[11]),
    .bin(descriptor_bin[11])
  );

  hist_addr u_hist_addr12 (
    .clk(clk),
    .scan_valid(scan_valid),
    .scan_index(scan_index),
    .scan_channel(scan_channel),
    .shift_enable(shift_enable),
    .shift_step(shift_step),
    .finish(address_finish),
    .two_d(held_two_d[12]),
    .param_x(held_param_x[12]),
    .param_y(held_param_y[12]),
    .bits_x(held_bits_x[12]),
    .bits_y(held_bits_y[12]),
    .base(hist_base[12]),
    .bin(descriptor_bin[12])
  );

  hist_addr u_hist_addr13 (
    .clk(clk),
    .scan_valid(scan_valid),
    .scan_index(scan_index),
    .scan_channel(scan_channel),
    .shift_enable(shift_enable),
    .shift_step(shift_step),
    .finish(address_finish),
    .two_d(held_two_d[13]),
    .param_x(held_param_x[13]),
    .param_y(held_param_y[13]),
    .bits_x(held_bits_x[13]),
    .bits_y(held_bits_y[13]),
    .base(hist_base[13]),
    .bin(descriptor_bin[13])
  );

  hist_addr u_hist_addr14 (
    .clk(clk),
    .scan_valid(scan_valid),
    .scan_index(scan_index),
    .scan_channel(scan_channel),
    .shift_enable(shift_enable),
    .shift_step(shift_step),
    .finish(address_finish),
    .two_d(held_two_d[14]),
    .param_x(held_param_x[14]),
    .param_y(held_param_y[14]),
    .bits_x(held_bits_x[14]),
    .bits_y(held_bits_y[14]),
    .base(hist_base[14]),
    .bin(descriptor_bin[14])
  );

  hist_addr u_hist_addr15 (
    .clk(clk),
    .scan_valid(scan_valid),
    .scan_index(scan_index),
    .scan_channel(scan_channel),
    .shift_enable(shift_enable),
    .shift_step(shift_step),
    .finish(address_finish),
    .two_d(held_two_d[15]),
    .param_x(held_param_x[15]),
    .param_y(held_param_y[15]),
    .bits_x(held_bits_x[15]),
    .bits_y(held_bits_y[15]),
    .base(hist_base[15]),
    .bin(descriptor_bin[15])
  );

  // qualify each descriptor with its gate
  always_comb begin
    for (int d = 0; d < DESCRIPTORS; d++) begin
      hits_new[d] = descriptors[d].enable & (~descriptors[d].gate_enable | gate_mask[descriptors[d].gate]);
    end
  end

  // pick the first pending hit of each bank
  for (genvar i = 0; i < BANKS; i++) begin : g_pick
    logic [BIN_BITS-1:0] picked_bin;

    always_comb begin
      for (int d = 0; d < DESCRIPTORS; d++) begin
        bank_hits[i][d] = hits_pending[d] & (descriptor_bin[d][2:1] == i);
      end
    end

    assign bank_pick[i] = bank_hits[i] & (~bank_hits[i] + 16'd1);

    always_comb begin
      picked_bin = '0;
      for (int d = 0; d < DESCRIPTORS; d++) begin
        picked_bin = picked_bin | (descriptor_bin[d] & {BIN_BITS{bank_pick[i][d]}});
      end
    end

    // hand the hit to the engine
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        hit_valid[i] <= 1'b0;
      end else if (soft_reset) begin
        hit_valid[i] <= 1'b0;
      end else begin
        hit_valid[i] <= issue_phase & (|bank_hits[i]);
      end
    end

    always_ff @(posedge clk) begin
      hit_word[i] <= picked_bin[12:3];
      hit_half[i] <= picked_bin[0];
    end
  end

  assign hits_taken = bank_pick[0] | bank_pick[1] | bank_pick[2] | bank_pick[3];

  // Hits leave on every second cycle only. The engines rely on that spacing
  // to keep reads and writes on alternate cycles and to forward from the
  // one write that can still be pending.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_phase <= 1'b0;
      event_pending <= 1'b0;
      hits_pending <= '0;
    end else if (soft_reset) begin
      issue_phase <= 1'b0;
      event_pending <= 1'b0;
      hits_pending <= '0;
    end else begin
      issue_phase <= ~issue_phase;
      if (params_strobe) begin
        event_pending <= 1'b1;
      end else if (mask_valid) begin
        event_pending <= 1'b0;
      end
      if (mask_valid) begin
        hits_pending <= hits_new;
      end else if (issue_phase) begin
        hits_pending <= hits_pending & ~hits_taken;
      end
    end
  end

  assign hist_busy = params_strobe | event_pending | (|hits_pending) | (|hit_valid) | (|update_busy);

  // clear one macro at a time, A0 B0 A1 B1 and so on
  assign clearing = clear_active;
  assign clear_write = clear_active & ~soft_reset;
  assign clear_last = clear_write & (clear_count == 13'(CLEAR_CYCLES - 1));

  always_comb begin
    for (int m = 0; m < 2 * BANKS; m++) begin
      clear_select[m] = clear_write & (clear_count[12:10] == 3'(m));
    end
  end

  // The clear flag resets high, so the clear runs as soon as any reset ends.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clear_active <= 1'b1;
      clear_count <= '0;
    end else if (soft_reset) begin
      clear_active <= 1'b1;
      clear_count <= '0;
    end else if (clear_start) begin
      clear_active <= 1'b1;
      clear_count <= '0;
    end else if (clear_active) begin
      clear_count <= clear_count + 13'd1;
      if (clear_last) begin
        clear_active <= 1'b0;
      end
    end
  end

  // exchange the sets between two events' updates
  assign swap_allowed = idle_set_drained & ~drain_busy & ~clear_active & ~swap_pending;
  assign swap_now = swap_pending & ~hist_busy;

  // Accept, finish and abort drains. The register file refuses a drain
  // during a drain, a counter clear and either soft reset, so a start that
  // it answered OK always passes this guard.
  assign drain_stop = soft_reset | readout_soft_reset;
  assign drain_accept = drain_start & ~drain_busy & ~clear_active & ~drain_stop;
  assign drain_finish = drain_busy & drain_pushed & fifo_last_sent & ~drain_stop;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active_set <= 1'b0;
      idle_set_drained <= 1'b0;
      swap_pending <= 1'b0;
      swap_done <= 1'b0;
      drain_busy <= 1'b0;
      drain_done <= 1'b0;
      drain_aborted <= 1'b0;
    end else if (soft_reset) begin
      active_set <= 1'b0;
      idle_set_drained <= 1'b0;
      swap_pending <= 1'b0;
      swap_done <= 1'b0;
      drain_busy <= 1'b0;
      drain_done <= 1'b0;
      drain_aborted <= drain_busy;
    end else begin
      swap_done <= swap_now;
      drain_done <= drain_finish;
      drain_aborted <= readout_soft_reset & drain_busy;
      if (clear_last) begin
        active_set <= 1'b0;
        idle_set_drained <= 1'b1;
      end else if (swap_now) begin
        active_set <= ~active_set;
        idle_set_drained <= 1'b0;
      end else if (drain_finish) begin
        idle_set_drained <= 1'b1;
      end else if (readout_soft_reset & drain_busy) begin
        idle_set_drained <= 1'b0;
      end
      if (swap_now) begin
        swap_pending <= 1'b0;
      end else if (swap_start & swap_allowed) begin
        swap_pending <= 1'b1;
      end
      if (readout_soft_reset) begin
        drain_busy <= 1'b0;
      end else if (drain_accept) begin
        drain_busy <= 1'b1;
      end else if (drain_finish) begin
        drain_busy <= 1'b0;
      end
    end
  end

  // clock the drain engine only while a drain runs or a reset clears it
  assign drain_gate_enable = drain_busy | drain_start | drain_stop;

  clock_gate u_drain_gate (
    .clk(clk),
    .enable(drain_gate_enable),
    .scan_en(scan_en),
    .gclk(drain_clk)
  );

  // Read a word only when the FIFO has room for its four halves. A drain
  // accepted while a swap is pending waits for the swap, so that it empties
  // the set that the swap makes idle.
  assign drain_issue = drain_busy & ~drain_issued_all & ~swap_pending & fifo_room & (drain_spacing == 2'd0) & ~drain_stop;
  assign fifo_claim = |drain_read;

  // walk the bins, one word of one bank every fourth cycle at most
  always_ff @(posedge drain_clk or negedge rst_n) begin
    if (!rst_n) begin
      drain_index <= '0;
      drain_issued_all <= 1'b0;
      drain_spacing <= '0;
      drain_read <= '0;
      return_valid <= '0;
      serial_valid <= 1'b0;
      serial_count <= '0;
      drain_pushed <= 1'b0;
    end else if (drain_stop | drain_accept) begin
      drain_index <= '0;
      drain_issued_all <= 1'b0;
      drain_spacing <= '0;
      drain_read <= '0;
      return_valid <= '0;
      serial_valid <= 1'b0;
      serial_count <= '0;
      drain_pushed <= 1'b0;
    end else begin
      drain_read <= drain_issue ? (4'b0001 << drain_index[1:0]) : 4'b0000;
      if (drain_issue) begin
        drain_index <= drain_index + 12'd1;
        drain_spacing <= 2'd3;
        if (&drain_index) begin
          drain_issued_all <= 1'b1;
        end
      end else if (drain_spacing != 2'd0) begin
        drain_spacing <= drain_spacing - 2'd1;
      end
      return_valid <= {return_valid[1:0], |drain_read};
      if (return_valid[2]) begin
        serial_valid <= 1'b1;
        serial_count <= '0;
      end else if (serial_valid) begin
        serial_count <= serial_count + 2'd1;
        if (serial_count == 2'd3) begin
          serial_valid <= 1'b0;
        end
      end
      if (fifo_last) begin
        drain_pushed <= 1'b1;
      end
    end
  end

  // track the bank of each read and split its word into halves
  always_ff @(posedge drain_clk) begin
    if (drain_issue) begin
      drain_address <= drain_index[11:2];
      issue_bank <= drain_index[1:0];
      issue_last <= &drain_index;
    end
    return_bank <= {return_bank[1:0], issue_bank};
    return_last <= {return_last[1:0], issue_last};
    if (return_valid[2]) begin
      serial_word <= bank_data[return_bank[2]];
      serial_last <= return_last[2];
    end else if (serial_valid) begin
      serial_word <= {16'd0, serial_word[63:16]};
    end
  end

  assign fifo_write = serial_valid;
  assign fifo_data = serial_word[15:0];
  assign fifo_last = serial_valid & serial_last & (serial_count == 2'd3);

  // bank engines
  hist_bank u_hist_bank0 (
    .clk(clk),
    .rst_n(rst_n),
    .soft_reset(soft_reset),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .active_set(active_set),
    .hit_valid(hit_valid[0]),
    .hit_word(hit_word[0]),
    .hit_half(hit_half[0]),
    .drain_read(drain_read[0]),
    .drain_address(drain_address),
    .clear_a(clear_select[0]),
    .clear_b(clear_select[1]),
    .clear_address(clear_count[9:0]),
    .drain_data(bank_data[0]),
    .update_busy(update_busy[0]),
    .bist_en(bist_en[1:0]),
    .bist_men(bist_men[1:0]),
    .bist_check(bist_check[1:0]),
    .bist_wen(bist_wen),
    .bist_ren(bist_ren),
    .bist_addr(bist_addr),
    .bist_data(bist_data),
    .bist_fail(bist_fail[1:0])
  );

  hist_bank u_hist_bank1 (
    .clk(clk),
    .rst_n(rst_n),
    .soft_reset(soft_reset),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .active_set(active_set),
    .hit_valid(hit_valid[1]),
    .hit_word(hit_word[1]),
    .hit_half(hit_half[1]),
    .drain_read(drain_read[1]),
    .drain_address(drain_address),
    .clear_a(clear_select[2]),
    .clear_b(clear_select[3]),
    .clear_address(clear_count[9:0]),
    .drain_data(bank_data[1]),
    .update_busy(update_busy[1]),
    .bist_en(bist_en[3:2]),
    .bist_men(bist_men[3:2]),
    .bist_check(bist_check[3:2]),
    .bist_wen(bist_wen),
    .bist_ren(bist_ren),
    .bist_addr(bist_addr),
    .bist_data(bist_data),
    .bist_fail(bist_fail[3:2])
  );

  hist_bank u_hist_bank2 (
    .clk(clk),
    .rst_n(rst_n),
    .soft_reset(soft_reset),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .active_set(active_set),
    .hit_valid(hit_valid[2]),
    .hit_word(hit_word[2]),
    .hit_half(hit_half[2]),
    .drain_read(drain_read[2]),
    .drain_address(drain_address),
    .clear_a(clear_select[4]),
    .clear_b(clear_select[5]),
    .clear_address(clear_count[9:0]),
    .drain_data(bank_data[2]),
    .update_busy(update_busy[2]),
    .bist_en(bist_en[5:4]),
    .bist_men(bist_men[5:4]),
    .bist_check(bist_check[5:4]),
    .bist_wen(bist_wen),
    .bist_ren(bist_ren),
    .bist_addr(bist_addr),
    .bist_data(bist_data),
    .bist_fail(bist_fail[5:4])
  );

  hist_bank u_hist_bank3 (
    .clk(clk),
    .rst_n(rst_n),
    .soft_reset(soft_reset),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .active_set(active_set),
    .hit_valid(hit_valid[3]),
    .hit_word(hit_word[3]),
    .hit_half(hit_half[3]),
    .drain_read(drain_read[3]),
    .drain_address(drain_address),
    .clear_a(clear_select[6]),
    .clear_b(clear_select[7]),
    .clear_address(clear_count[9:0]),
    .drain_data(bank_data[3]),
    .update_busy(update_busy[3]),
    .bist_en(bist_en[7:6]),
    .bist_men(bist_men[7:6]),
    .bist_check(bist_check[7:6]),
    .bist_wen(bist_wen),
    .bist_ren(bist_ren),
    .bist_addr(bist_addr),
    .bist_data(bist_data),
    .bist_fail(bist_fail[7:6])
  );

endmodule
