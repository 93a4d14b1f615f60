// Register file and SPI request server
module regfile
  import scampi_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 rst_n,
  input  logic                                 scan_en,

  // SPI handshake
  input  logic                                 req_toggle,
  input  logic [7:0]                           hold_command,
  input  logic [15:0]                          hold_address,
  input  logic [31:0]                          hold_data,
  output logic                                 ack_toggle,
  output logic [31:0]                          answer_data,
  output logic [7:0]                           answer_status,

  // soft resets and run
  output logic                                 core_reset_start,
  output logic                                 core_soft_reset,
  output logic                                 readout_soft_reset,
  output logic                                 running,

  // coefficient window
  output logic                                 coef_win_req,
  output logic                                 coef_win_write,
  output logic [8:0]                           coef_win_addr,
  output logic [31:0]                          coef_win_wdata,
  input  logic                                 coef_win_done,
  input  logic [31:0]                          coef_win_rdata,

  // edge window
  output logic [EDGE_UNITS-1:0]                edge_win_req,
  output logic                                 edge_win_write,
  output logic [6:0]                           edge_win_addr,
  output logic [31:0]                          edge_win_wdata,
  input  logic [EDGE_UNITS-1:0]                edge_win_done,
  input  logic [EDGE_UNITS-1:0][31:0]          edge_win_rdata,

  // commands
  output logic                                 swap_start,
  output logic                                 drain_start,
  output logic                                 bist_start,

  // configuration
  output logic [PARAMS-1:0][15:0]              scale_gain,
  output logic [PARAMS-1:0][4:0]               scale_shift,
  output logic [PARAMS-1:0]                    scale_log,
  output logic [PARAMS-1:0][23:0]              scale_offset,
  output logic [GATES-1:0][GATES-1:0]          ancestors,
  output logic [RULES-1:0][GATES-1:0]          rule_require,
  output logic [RULES-1:0][GATES-1:0]          rule_veto,
  output rule_t [RULES-1:0]                    rules,
  output descriptor_t [DESCRIPTORS-1:0]        descriptors,
  output logic [DESCRIPTORS-1:0][BIN_BITS-1:0] hist_base,

  // status
  input  logic                                 front_busy,
  input  logic                                 gating_busy,
  input  logic                                 hist_busy,
  input  logic                                 clearing,
  input  logic                                 drain_busy,
  input  logic                                 active_set,
  input  logic                                 idle_set_drained,
  input  logic                                 swap_pending,
  input  logic                                 swap_done,
  input  logic                                 drain_done,
  input  logic                                 drain_aborted,
  input  logic                                 bist_busy,
  input  logic                                 bist_done,
  input  logic [MACROS-1:0]                    bist_fail,

  // event counts
  input  logic [31:0]                          events_accepted,
  input  logic [31:0]                          events_early,
  input  logic [31:0]                          events_broken,
  input  logic [31:0]                          words_stray
);

  localparam int FLAG_BITS = 7;
  localparam int CORE_COUNT_BITS = $clog2(CORE_RESET_CYCLES);
  localparam int READOUT_COUNT_BITS = $clog2(READOUT_RESET_CYCLES);

  // first entry of each group within its 32-address block
  localparam int REQUIRE_FIRST = int'(A_RULE_REQUIRE[4:0]);
  localparam int VETO_FIRST = int'(A_RULE_VETO[4:0]);
  localparam int RULE_FIRST = int'(A_RULE_CONTROL[4:0]);
  localparam int DESC_FIRST = int'(A_HIST_DESC[4:0]);
  localparam int BASE_FIRST = int'(A_HIST_BASE[4:0]);

  typedef enum logic [2:0] {
    SERVE_WAIT = 3'd0,
    SERVE_DECODE = 3'd1,
    SERVE_SELECT = 3'd5,
    SERVE_EXECUTE = 3'd2,
    SERVE_WINDOW = 3'd3,
    SERVE_ANSWER = 3'd4
  } serve_state_t;

  typedef enum logic [1:0] {
    LOCK_OFF,
    LOCK_START,
    LOCK_BIST,
    LOCK_CLEAR
  } lock_state_t;

  serve_state_t serve_state;
  lock_state_t  lock_state;

  logic        req_sync;
  logic        request_pending;
  logic [7:0]  request_command;
  logic [15:0] request_address;
  logic [31:0] request_data;
  logic [31:0] index_select;

  logic command_read;
  logic command_write;
  logic address_valid;
  logic region_small;
  logic region_scale;
  logic region_offset;
  logic region_ancestors;
  logic region_require;
  logic region_veto;
  logic region_rule;
  logic region_desc;
  logic region_base;
  logic region_coef;
  logic region_edge;
  logic small_valid;

  logic execute;
  logic access_error;
  logic window_access;
  logic window_start;
  logic window_refused;
  logic control_write;
  logic flags_write;
  logic command_access;
  logic command_multiple;
  logic swap_request;
  logic drain_request;
  logic bist_request;
  logic sets_free;
  logic swap_allowed;
  logic drain_allowed;
  logic bist_allowed;
  logic command_refused;
  logic readout_reset_start;
  logic [7:0] execute_status;

  logic [1:0]  window_unit;
  logic        window_done;
  logic [31:0] window_rdata;

  logic control_run;
  logic [CORE_COUNT_BITS-1:0]    core_reset_count;
  logic [READOUT_COUNT_BITS-1:0] readout_reset_count;
  logic clear_expected;
  logic bist_lock;
  logic idle;
  logic [FLAG_BITS-1:0] flags;
  logic [FLAG_BITS-1:0] flags_set;
  logic [FLAG_BITS-1:0] flags_clear;

  logic [PARAMS-1:0] write_scale;
  logic [PARAMS-1:0] write_offset;
  logic [GATES-1:0] write_ancestors;
  logic [RULES-1:0] write_require;
  logic [RULES-1:0] write_veto;
  logic [RULES-1:0] write_rule;
  logic [DESCRIPTORS-1:0] write_desc;
  logic [DESCRIPTORS-1:0] write_base;

  logic [31:0] status_value;
  logic [31:0] small_value;
  logic [21:0] scale_value;
  logic [23:0] offset_value;
  logic [31:0] ancestors_value;
  logic [31:0] require_value;
  logic [31:0] veto_value;
  rule_t       rule_value;
  descriptor_t desc_value;
  logic [BIN_BITS-1:0] base_value;

  logic [31:0] small_pick;
  logic [21:0] scale_pick;
  logic [23:0] offset_pick;
  logic [31:0] ancestors_pick;
  logic [31:0] require_pick;
  logic [31:0] veto_pick;
  rule_t       rule_pick;
  descriptor_t desc_pick;
  logic [BIN_BITS-1:0] base_pick;
  logic [31:0] read_value;

  // synchronize the request toggle
  sync_bit u_req_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(req_toggle),
    .q(req_sync)
  );

  assign request_pending = req_sync ^ ack_toggle;

  // Take the holding registers only in the cycle after the synchronized
  // toggle shows the request. They are held stable by the SPI side until
  // ack_toggle is seen there, so they need no synchronizer.
  always_ff @(posedge clk) begin
    if (serve_state == SERVE_WAIT && request_pending) begin
      request_command <= hold_command;
      request_address <= hold_address;
      request_data <= hold_data;
    end
  end

  // decode the request
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      command_read <= 1'b0;
      command_write <= 1'b0;
      region_small <= 1'b0;
      region_scale <= 1'b0;
      region_offset <= 1'b0;
      region_ancestors <= 1'b0;
      region_require <= 1'b0;
      region_veto <= 1'b0;
      region_rule <= 1'b0;
      region_desc <= 1'b0;
      region_base <= 1'b0;
      region_coef <= 1'b0;
      region_edge <= 1'b0;
      index_select <= '0;
    end else if (serve_state == SERVE_DECODE) begin
      command_read <= (request_command == CMD_READ);
      command_write <= (request_command == CMD_WRITE);
      region_small <= (request_address[15:4] == A_ID[15:4]);
      region_scale <= (request_address[15:5] == A_SCALE[15:5]);
      region_offset <= (request_address[15:5] == A_OFFSET[15:5]);
      region_ancestors <= (request_address[15:5] == A_ANCESTORS[15:5]);
      region_require <= (request_address[15:3] == A_RULE_REQUIRE[15:3]);
      region_veto <= (request_address[15:3] == A_RULE_VETO[15:3]);
      region_rule <= (request_address[15:3] == A_RULE_CONTROL[15:3]);
      region_desc <= (request_address[15:4] == A_HIST_DESC[15:4]);
      region_base <= (request_address[15:4] == A_HIST_BASE[15:4]);
      region_coef <= (request_address[15:9] == A_COEF_WINDOW[15:9]);
      region_edge <= (request_address[15:9] == A_EDGE_WINDOW[15:9]);
      index_select <= 32'(1) << request_address[4:0];
    end
  end

  // list the used addresses of the first block
  assign small_valid = index_select[A_ID[4:0]] | index_select[A_CONTROL[4:0]] | index_select[A_STATUS[4:0]]
                     | index_select[A_FLAGS[4:0]] | index_select[A_COMMAND[4:0]] | index_select[A_BIST_FAIL[4:0]]
                     | index_select[A_EVENTS_ACCEPTED[4:0]] | index_select[A_EVENTS_EARLY[4:0]]
                     | index_select[A_EVENTS_BROKEN[4:0]] | index_select[A_WORDS_STRAY[4:0]];

  assign address_valid = (region_small & small_valid) | region_scale | region_offset | region_ancestors
                       | region_require | region_veto | region_rule | region_desc | region_base
                       | region_coef | region_edge;

  // idle and running
  assign running = control_run & ~clearing & ~clear_expected & ~bist_lock;
  assign idle = ~running & ~front_busy & ~gating_busy & ~hist_busy & ~clearing & ~clear_expected
              & ~bist_busy & ~bist_lock & ~core_soft_reset;

  // judge the request in the execute cycle
  assign execute = (serve_state == SERVE_EXECUTE);
  assign access_error = ~(command_read | command_write) | ~address_valid;
  assign window_access = region_coef | region_edge;
  assign window_start = execute & ~access_error & window_access & idle;
  assign window_refused = execute & ~access_error & window_access & ~idle;

  assign control_write = execute & command_write & region_small & index_select[A_CONTROL[4:0]];
  assign flags_write = execute & command_write & region_small & index_select[A_FLAGS[4:0]];
  assign command_access = command_write & region_small & index_select[A_COMMAND[4:0]];
  // more than one bit set anywhere in the word
  assign command_multiple = |(request_data & (request_data - 32'd1));

  assign swap_request = execute & command_access & ~command_multiple & request_data[COMMAND_SWAP];
  assign drain_request = execute & command_access & ~command_multiple & request_data[COMMAND_DRAIN];
  assign bist_request = execute & command_access & ~command_multiple & request_data[COMMAND_BIST];

  // Accept commands as the counter sets allow. A drain or a swap waits for
  // no drain, counter clear, BIST or core soft reset (clear_expected covers
  // that reset). A drain is also refused during the readout soft reset, in
  // which the histogram unit would drop its start; a swap is not.
  assign sets_free = ~drain_busy & ~clearing & ~clear_expected & ~bist_busy & ~bist_lock;
  assign drain_allowed = sets_free & ~readout_soft_reset;
  assign swap_allowed = sets_free & idle_set_drained & ~swap_pending;
  assign bist_allowed = idle & ~drain_busy;
  assign command_refused = (swap_request & ~swap_allowed) | (drain_request & ~drain_allowed)
                         | (bist_request & ~bist_allowed);

  // pick the status byte
  always_comb begin
    if (access_error | (command_access & command_multiple)) begin
      execute_status = STATUS_ERROR;
    end else if ((window_access & ~idle) | command_refused) begin
      execute_status = STATUS_BUSY;
    end else begin
      execute_status = STATUS_OK;
    end
  end

  // serve the request and answer
  assign window_unit = request_address[8:7];
  assign window_done = region_coef ? coef_win_done : edge_win_done[window_unit];
  assign window_rdata = region_coef ? coef_win_rdata : edge_win_rdata[window_unit];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      serve_state <= SERVE_WAIT;
      ack_toggle <= 1'b0;
    end else begin
      case (serve_state)
        SERVE_WAIT: begin
          if (request_pending) begin
            serve_state <= SERVE_DECODE;
          end
        end
        SERVE_DECODE: begin
          serve_state <= SERVE_SELECT;
        end
        SERVE_SELECT: begin
          serve_state <= SERVE_EXECUTE;
        end
        SERVE_EXECUTE: begin
          if (window_start) begin
            serve_state <= SERVE_WINDOW;
          end else begin
            serve_state <= SERVE_ANSWER;
          end
        end
        SERVE_WINDOW: begin
          if (window_done) begin
            serve_state <= SERVE_ANSWER;
          end
        end
        default: begin
          ack_toggle <= ~ack_toggle;
          serve_state <= SERVE_WAIT;
        end
      endcase
    end
  end

  // The answer registers have no reset. They change only while a request is
  // served, and the SPI side reads them only after ack_toggle has flipped.
  always_ff @(posedge clk) begin
    if (execute) begin
      answer_data <= read_value;
      answer_status <= execute_status;
    end else if (serve_state == SERVE_WINDOW && window_done) begin
      answer_data <= window_rdata;
      answer_status <= STATUS_OK;
    end
  end

  // drive the memory windows
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      coef_win_req <= 1'b0;
      edge_win_req <= '0;
    end else begin
      coef_win_req <= window_start & region_coef;
      for (int n = 0; n < EDGE_UNITS; n++) begin
        edge_win_req[n] <= window_start & region_edge & (window_unit == 2'(n));
      end
    end
  end

  assign coef_win_write = command_write;
  assign coef_win_addr = request_address[8:0];
  assign coef_win_wdata = request_data;
  assign edge_win_write = command_write;
  assign edge_win_addr = request_address[6:0];
  assign edge_win_wdata = request_data;

  // pulse the accepted commands
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      swap_start <= 1'b0;
      drain_start <= 1'b0;
      bist_start <= 1'b0;
    end else begin
      swap_start <= swap_request & swap_allowed;
      drain_start <= drain_request & drain_allowed;
      bist_start <= bist_request & bist_allowed;
    end
  end

  // CONTROL.RUN
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      control_run <= 1'b0;
    end else if (control_write) begin
      control_run <= request_data[CONTROL_RUN];
    end
  end

  assign core_reset_start = control_write & request_data[CONTROL_CORE_RESET];
  assign readout_reset_start = control_write & request_data[CONTROL_READOUT_RESET];

  // time the core soft reset
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      core_soft_reset <= 1'b0;
      core_reset_count <= '0;
    end else if (core_reset_start) begin
      core_soft_reset <= 1'b1;
      core_reset_count <= '0;
    end else if (core_soft_reset) begin
      core_reset_count <= core_reset_count + 1'b1;
      if (core_reset_count == CORE_COUNT_BITS'(CORE_RESET_CYCLES - 1)) begin
        core_soft_reset <= 1'b0;
      end
    end
  end

  // time the readout soft reset
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      readout_soft_reset <= 1'b0;
      readout_reset_count <= '0;
    end else if (readout_reset_start) begin
      readout_soft_reset <= 1'b1;
      readout_reset_count <= '0;
    end else if (readout_soft_reset) begin
      readout_reset_count <= readout_reset_count + 1'b1;
      if (readout_reset_count == READOUT_COUNT_BITS'(READOUT_RESET_CYCLES - 1)) begin
        readout_soft_reset <= 1'b0;
      end
    end
  end

  // Hold RUNNING and IDLE low from a reset until the counter clear that
  // follows it has been seen. The histogram unit raises clearing a few cycles
  // after its reset ends, and nothing may start in between.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clear_expected <= 1'b1;
    end else if (core_reset_start || core_soft_reset) begin
      clear_expected <= 1'b1;
    end else if (lock_state == LOCK_BIST && !bist_busy) begin
      clear_expected <= 1'b1;
    end else if (clearing) begin
      clear_expected <= 1'b0;
    end
  end

  // Lock out events from an accepted BIST start until the counter clear after
  // it has ended. A soft reset that stops BIST leads to the same clear.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lock_state <= LOCK_OFF;
    end else begin
      case (lock_state)
        LOCK_OFF: begin
          if (bist_request && bist_allowed) begin
            lock_state <= LOCK_START;
          end
        end
        LOCK_START: begin
          if (core_soft_reset) begin
            lock_state <= LOCK_CLEAR;
          end else if (bist_busy) begin
            lock_state <= LOCK_BIST;
          end
        end
        LOCK_BIST: begin
          if (core_soft_reset || !bist_busy) begin
            lock_state <= LOCK_CLEAR;
          end
        end
        default: begin
          if (!clear_expected && !clearing) begin
            lock_state <= LOCK_OFF;
          end
        end
      endcase
    end
  end

  assign bist_lock = (lock_state != LOCK_OFF);

  // FLAGS, where a set from the core wins over a clear from the host
  assign flags_set[FLAG_SWAP_REFUSED] = swap_request & ~swap_allowed;
  assign flags_set[FLAG_DRAIN_REFUSED] = drain_request & ~drain_allowed;
  assign flags_set[FLAG_BIST_REFUSED] = bist_request & ~bist_allowed;
  assign flags_set[FLAG_WINDOW_REFUSED] = window_refused;
  assign flags_set[FLAG_DRAIN_ABORTED] = drain_aborted;
  assign flags_set[FLAG_DRAIN_DONE] = drain_done;
  assign flags_set[FLAG_SWAP_DONE] = swap_done;
  assign flags_clear = flags_write ? request_data[FLAG_BITS-1:0] : '0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flags <= '0;
    end else begin
      flags <= (flags & ~flags_clear) | flags_set;
    end
  end

  // decode one write enable for each configuration register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_scale <= '0;
      write_offset <= '0;
      write_ancestors <= '0;
      write_require <= '0;
      write_veto <= '0;
      write_rule <= '0;
      write_desc <= '0;
      write_base <= '0;
    end else begin
      write_scale <= {PARAMS{execute & command_write & region_scale}} & index_select[PARAMS-1:0];
      write_offset <= {PARAMS{execute & command_write & region_offset}} & index_select[PARAMS-1:0];
      write_ancestors <= {GATES{execute & command_write & region_ancestors}} & index_select[GATES-1:0];
      write_require <= {RULES{execute & command_write & region_require}} & index_select[REQUIRE_FIRST +: RULES];
      write_veto <= {RULES{execute & command_write & region_veto}} & index_select[VETO_FIRST +: RULES];
      write_rule <= {RULES{execute & command_write & region_rule}} & index_select[RULE_FIRST +: RULES];
      write_desc <= {DESCRIPTORS{execute & command_write & region_desc}} & index_select[DESC_FIRST +: DESCRIPTORS];
      write_base <= {DESCRIPTORS{execute & command_write & region_base}} & index_select[BASE_FIRST +: DESCRIPTORS];
    end
  end

  // SCALE and OFFSET
  for (genvar p = 0; p < PARAMS; p++) begin : g_scale
    config_register #(.WIDTH(22)) u_scale (
      .clk(clk),
      .rst_n(rst_n),
      .scan_en(scan_en),
      .write(write_scale[p]),
      .data({request_data[24], request_data[20:16], request_data[15:0]}),
      .value({scale_log[p], scale_shift[p], scale_gain[p]})
    );

    config_register #(.WIDTH(24)) u_offset (
      .clk(clk),
      .rst_n(rst_n),
      .scan_en(scan_en),
      .write(write_offset[p]),
      .data(request_data[23:0]),
      .value(scale_offset[p])
    );
  end

  // ANCESTORS
  for (genvar g = 0; g < GATES; g++) begin : g_ancestors
    config_register #(.WIDTH(32)) u_ancestors (
      .clk(clk),
      .rst_n(rst_n),
      .scan_en(scan_en),
      .write(write_ancestors[g]),
      .data(request_data),
      .value(ancestors[g])
    );
  end

  // RULE_REQUIRE, RULE_VETO and RULE_CONTROL
  for (genvar r = 0; r < RULES; r++) begin : g_rule
    config_register #(.WIDTH(32)) u_require (
      .clk(clk),
      .rst_n(rst_n),
      .scan_en(scan_en),
      .write(write_require[r]),
      .data(request_data),
      .value(rule_require[r])
    );

    config_register #(.WIDTH(32)) u_veto (
      .clk(clk),
      .rst_n(rst_n),
      .scan_en(scan_en),
      .write(write_veto[r]),
      .data(request_data),
      .value(rule_veto[r])
    );

    config_register #(.WIDTH($bits(rule_t))) u_control (
      .clk(clk),
      .rst_n(rst_n),
      .scan_en(scan_en),
      .write(write_rule[r]),
      .data({request_data[15:8], request_data[1], request_data[0]}),
      .value(rules[r])
    );
  end

  // HIST_DESC, whose fields sit as in the register, and HIST_BASE
  for (genvar d = 0; d < DESCRIPTORS; d++) begin : g_descriptor
    config_register #(.WIDTH($bits(descriptor_t))) u_desc (
      .clk(clk),
      .rst_n(rst_n),
      .scan_en(scan_en),
      .write(write_desc[d]),
      .data(request_data[$bits(descriptor_t)-1:0]),
      .value(descriptors[d])
    );

    config_register #(.WIDTH(BIN_BITS)) u_base (
      .clk(clk),
      .rst_n(rst_n),
      .scan_en(scan_en),
      .write(write_base[d]),
      .data(request_data[BIN_BITS-1:0]),
      .value(hist_base[d])
    );
  end

  // STATUS
  always_comb begin
    status_value = '0;
    status_value[STATUS_IDLE] = idle;
    status_value[STATUS_RUNNING] = running;
    status_value[STATUS_CLEARING] = clearing;
    status_value[STATUS_BIST_BUSY] = bist_busy;
    status_value[STATUS_DRAIN_BUSY] = drain_busy;
    status_value[STATUS_ACTIVE_SET] = active_set;
    status_value[STATUS_IDLE_SET_DRAINED] = idle_set_drained;
    status_value[STATUS_SWAP_PENDING] = swap_pending;
    status_value[STATUS_BIST_DONE] = bist_done;
    status_value[STATUS_BIST_PASS] = bist_done & ~(|bist_fail);
  end

  // read the first block
  always_comb begin
    small_value = {32{index_select[A_ID[4:0]]}} & CHIP_ID;
    small_value |= {32{index_select[A_CONTROL[4:0]]}} & {29'h0, readout_soft_reset, core_soft_reset, control_run};
    small_value |= {32{index_select[A_STATUS[4:0]]}} & status_value;
    small_value |= {32{index_select[A_FLAGS[4:0]]}} & {{(32 - FLAG_BITS){1'b0}}, flags};
    small_value |= {32{index_select[A_BIST_FAIL[4:0]]}} & {{(32 - MACROS){1'b0}}, bist_fail};
    small_value |= {32{index_select[A_EVENTS_ACCEPTED[4:0]]}} & events_accepted;
    small_value |= {32{index_select[A_EVENTS_EARLY[4:0]]}} & events_early;
    small_value |= {32{index_select[A_EVENTS_BROKEN[4:0]]}} & events_broken;
    small_value |= {32{index_select[A_WORDS_STRAY[4:0]]}} & words_stray;
  end

  // read the configuration groups by the one-hot index
  always_comb begin
    scale_value = '0;
    offset_value = '0;
    ancestors_value = '0;
    for (int k = 0; k < PARAMS; k++) begin
      scale_value |= {22{index_select[k]}} & {scale_log[k], scale_shift[k], scale_gain[k]};
      offset_value |= {24{index_select[k]}} & scale_offset[k];
    end
    for (int k = 0; k < GATES; k++) begin
      ancestors_value |= {GATES{index_select[k]}} & ancestors[k];
    end
  end

  always_comb begin
    require_value = '0;
    veto_value = '0;
    rule_value = '0;
    for (int r = 0; r < RULES; r++) begin
      require_value |= {GATES{index_select[REQUIRE_FIRST + r]}} & rule_require[r];
      veto_value |= {GATES{index_select[VETO_FIRST + r]}} & rule_veto[r];
      rule_value |= {$bits(rule_t){index_select[RULE_FIRST + r]}} & rules[r];
    end
  end

  always_comb begin
    desc_value = '0;
    base_value = '0;
    for (int d = 0; d < DESCRIPTORS; d++) begin
      desc_value |= {$bits(descriptor_t){index_select[DESC_FIRST + d]}} & descriptors[d];
      base_value |= {BIN_BITS{index_select[BASE_FIRST + d]}} & hist_base[d];
    end
  end

  // register one entry per group, then pick the group when executing
  always_ff @(posedge clk) begin
    if (serve_state == SERVE_SELECT) begin
      small_pick <= small_value;
      scale_pick <= scale_value;
      offset_pick <= offset_value;
      ancestors_pick <= ancestors_value;
      require_pick <= require_value;
      veto_pick <= veto_value;
      rule_pick <= rule_value;
      desc_pick <= desc_value;
      base_pick <= base_value;
    end
  end

  assign read_value = ({32{region_small}} & small_pick)
                    | ({32{region_scale}} & {7'h0, scale_pick[21], 3'h0, scale_pick[20:0]})
                    | ({32{region_offset}} & {8'h0, offset_pick})
                    | ({32{region_ancestors}} & ancestors_pick)
                    | ({32{region_require}} & require_pick)
                    | ({32{region_veto}} & veto_pick)
                    | ({32{region_rule}} & {16'h0, rule_pick.tag, 6'h0, rule_pick.right, rule_pick.enable})
                    | ({32{region_desc}} & {{(32 - $bits(descriptor_t)){1'b0}}, desc_pick})
                    | ({32{region_base}} & {{(32 - BIN_BITS){1'b0}}, base_pick});

endmodule
