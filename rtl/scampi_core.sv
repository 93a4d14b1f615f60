// SCAMPI-SRT core
module scampi_core
  import scampi_pkg::*;
(
  input  logic        ev_clk,
  input  logic [15:0] ev_data,
  input  logic        ev_valid,
  input  logic        ev_first,
  output logic        sort_clk,
  output logic        sort_valid,
  output logic        sort_left,
  output logic        sort_right,
  output logic [7:0]  sort_tag,
  input  logic        rd_clk,
  input  logic        rd_ready,
  output logic        rd_valid,
  output logic        rd_last,
  output logic [15:0] rd_data,
  input  logic        spi_sclk,
  input  logic        spi_cs_n,
  input  logic        spi_mosi,
  output logic        spi_miso,
  output logic        spi_miso_enable,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [3:0]  scan_in,
  output logic [3:0]  scan_out
);

  logic clk;
  logic core_rst_n;
  logic core_reset_start;
  logic core_soft_reset;
  logic readout_soft_reset;
  logic running;

  // configuration
  logic [PARAMS-1:0][15:0] scale_gain;
  logic [PARAMS-1:0][4:0] scale_shift;
  logic [PARAMS-1:0] scale_log;
  logic [PARAMS-1:0][23:0] scale_offset;
  logic [GATES-1:0][GATES-1:0] ancestors;
  logic [RULES-1:0][GATES-1:0] rule_require;
  logic [RULES-1:0][GATES-1:0] rule_veto;
  rule_t [RULES-1:0] rules;
  descriptor_t [DESCRIPTORS-1:0] descriptors;
  logic [DESCRIPTORS-1:0][BIN_BITS-1:0] hist_base;

  // SPI handshake
  logic req_toggle;
  logic [7:0] hold_command;
  logic [15:0] hold_address;
  logic [31:0] hold_data;
  logic ack_toggle;
  logic [31:0] answer_data;
  logic [7:0] answer_status;

  // memory windows
  logic coef_win_req;
  logic coef_win_write;
  logic [8:0] coef_win_addr;
  logic [31:0] coef_win_wdata;
  logic coef_win_done;
  logic [31:0] coef_win_rdata;
  logic [EDGE_UNITS-1:0] edge_win_req;
  logic edge_win_write;
  logic [6:0] edge_win_addr;
  logic [31:0] edge_win_wdata;
  logic [EDGE_UNITS-1:0] edge_win_done;
  logic [EDGE_UNITS-1:0][31:0] edge_win_rdata;

  // memory BIST
  logic [MACROS-1:0] bist_en;
  logic [MACROS-1:0] bist_men;
  logic [MACROS-1:0] bist_check;
  logic [MACROS-1:0] bist_fail;
  logic bist_wen;
  logic bist_ren;
  logic [9:0] bist_addr;
  logic bist_data;
  logic bist_start;
  logic bist_busy;
  logic bist_done;
  logic [MACROS-1:0] bist_result;
  logic bist_finished;

  // front end
  logic event_start;
  logic event_abort;
  logic [4:0] buffer_index;
  logic [15:0] buffer_word;
  logic result_valid;
  logic [LANES-1:0][23:0] results;
  logic [PARAMS-1:0][CHANNEL_BITS-1:0] params_held;
  logic params_strobe;
  logic event_busy;
  logic unmix_busy;
  logic scale_busy;
  logic [31:0] events_accepted;
  logic [31:0] events_early;
  logic [31:0] events_broken;
  logic [31:0] words_stray;

  // gating
  logic [EDGE_UNITS-1:0][GATES-1:0] parity;
  logic [EDGE_UNITS-1:0] parity_valid;
  logic [EDGE_UNITS-1:0] edge_busy;
  logic [GATES-1:0] gate_mask;
  logic mask_valid;
  logic sort_busy;

  // histogram and drain
  logic swap_start;
  logic drain_start;
  logic clearing;
  logic hist_busy;
  logic drain_busy;
  logic active_set;
  logic idle_set_drained;
  logic swap_pending;
  logic swap_done;
  logic drain_done;
  logic drain_aborted;
  logic fifo_claim;
  logic fifo_write;
  logic [15:0] fifo_data;
  logic fifo_last;
  logic fifo_room;
  logic fifo_last_sent;

  // core clock and reset
  assign clk = ev_clk;

  reset_sync u_core_reset (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .rst_n_out(core_rst_n)
  );

  // forward the core clock from a branch beside the sort registers
  clock_gate u_sort_clock (
    .clk(clk),
    .enable(1'b1),
    .scan_en(scan_en),
    .gclk(sort_clk)
  );

  // scan chains are stitched in the layout
  assign scan_out = 4'b0000;

  // SPI and registers
  spi_slave u_spi_slave (
    .spi_sclk(spi_sclk),
    .spi_cs_n(spi_cs_n),
    .spi_mosi(spi_mosi),
    .rst_n_pin(rst_n),
    .test_mode(test_mode),
    .spi_miso(spi_miso),
    .spi_miso_enable(spi_miso_enable),
    .req_toggle(req_toggle),
    .hold_command(hold_command),
    .hold_address(hold_address),
    .hold_data(hold_data),
    .ack_toggle(ack_toggle),
    .answer_data(answer_data),
    .answer_status(answer_status)
  );

  regfile u_regfile (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .req_toggle(req_toggle),
    .hold_command(hold_command),
    .hold_address(hold_address),
    .hold_data(hold_data),
    .ack_toggle(ack_toggle),
    .answer_data(answer_data),
    .answer_status(answer_status),
    .core_reset_start(core_reset_start),
    .core_soft_reset(core_soft_reset),
    .readout_soft_reset(readout_soft_reset),
    .running(running),
    .coef_win_req(coef_win_req),
    .coef_win_write(coef_win_write),
    .coef_win_addr(coef_win_addr),
    .coef_win_wdata(coef_win_wdata),
    .coef_win_done(coef_win_done),
    .coef_win_rdata(coef_win_rdata),
    .edge_win_req(edge_win_req),
    .edge_win_write(edge_win_write),
    .edge_win_addr(edge_win_addr),
    .edge_win_wdata(edge_win_wdata),
    .edge_win_done(edge_win_done),
    .edge_win_rdata(edge_win_rdata),
    .swap_start(swap_start),
    .drain_start(drain_start),
    .bist_start(bist_start),
    .scale_gain(scale_gain),
    .scale_shift(scale_shift),
    .scale_log(scale_log),
    .scale_offset(scale_offset),
    .ancestors(ancestors),
    .rule_require(rule_require),
    .rule_veto(rule_veto),
    .rules(rules),
    .descriptors(descriptors),
    .hist_base(hist_base),
    .front_busy(event_busy | unmix_busy | scale_busy),
    .gating_busy((|edge_busy) | sort_busy),
    .hist_busy(hist_busy),
    .clearing(clearing),
    .drain_busy(drain_busy),
    .active_set(active_set),
    .idle_set_drained(idle_set_drained),
    .swap_pending(swap_pending),
    .swap_done(swap_done),
    .drain_done(drain_done),
    .drain_aborted(drain_aborted),
    .bist_busy(bist_busy),
    .bist_done(bist_done),
    .bist_fail(bist_result),
    .events_accepted(events_accepted),
    .events_early(events_early),
    .events_broken(events_broken),
    .words_stray(words_stray)
  );

  // memory BIST
  mbist u_mbist (
    .clk(clk),
    .rst_n(core_rst_n),
    .soft_reset(core_soft_reset),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .start(bist_start),
    .bist_fail(bist_fail),
    .bist_en(bist_en),
    .bist_men(bist_men),
    .bist_check(bist_check),
    .bist_wen(bist_wen),
    .bist_ren(bist_ren),
    .bist_addr(bist_addr),
    .bist_data(bist_data),
    .busy(bist_busy),
    .done(bist_done),
    .fail(bist_result),
    .finished(bist_finished)
  );

  // event input, lanes and scaler
  event_in u_event_in (
    .clk(clk),
    .rst_n(core_rst_n),
    .soft_reset(core_soft_reset),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .ev_data(ev_data),
    .ev_valid(ev_valid),
    .ev_first(ev_first),
    .running(running),
    .events_accepted(events_accepted),
    .events_early(events_early),
    .events_broken(events_broken),
    .words_stray(words_stray),
    .event_start(event_start),
    .event_abort(event_abort),
    .buffer_index(buffer_index),
    .buffer_word(buffer_word),
    .busy(event_busy)
  );

  unmix u_unmix (
    .clk(clk),
    .rst_n(core_rst_n),
    .soft_reset(core_soft_reset),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .event_start(event_start),
    .event_abort(event_abort),
    .buffer_index(buffer_index),
    .buffer_word(buffer_word),
    .coef_win_req(coef_win_req),
    .coef_win_write(coef_win_write),
    .coef_win_addr(coef_win_addr),
    .coef_win_wdata(coef_win_wdata),
    .coef_win_done(coef_win_done),
    .coef_win_rdata(coef_win_rdata),
    .bist_en(bist_en[MACRO_COEF]),
    .bist_men(bist_men[MACRO_COEF]),
    .bist_wen(bist_wen),
    .bist_ren(bist_ren),
    .bist_addr(bist_addr),
    .bist_data(bist_data),
    .bist_check(bist_check[MACRO_COEF]),
    .bist_fail(bist_fail[MACRO_COEF]),
    .result_valid(result_valid),
    .results(results),
    .busy(unmix_busy)
  );

  scale u_scale (
    .clk(clk),
    .rst_n(core_rst_n),
    .soft_reset(core_soft_reset),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .result_valid(result_valid),
    .results(results),
    .scale_gain(scale_gain),
    .scale_shift(scale_shift),
    .scale_log(scale_log),
    .scale_offset(scale_offset),
    .params_held(params_held),
    .params_strobe(params_strobe),
    .busy(scale_busy)
  );

  // edge units
  edge_unit #(.UNIT(0)) u_edge0 (
    .clk(clk),
    .rst_n(core_rst_n),
    .soft_reset(core_soft_reset),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .params_held(params_held),
    .params_strobe(params_strobe),
    .win_req(edge_win_req[0]),
    .win_write(edge_win_write),
    .win_addr(edge_win_addr),
    .win_wdata(edge_win_wdata),
    .win_done(edge_win_done[0]),
    .win_rdata(edge_win_rdata[0]),
    .bist_en(bist_en[MACRO_EDGE0+0]),
    .bist_men(bist_men[MACRO_EDGE0+0]),
    .bist_wen(bist_wen),
    .bist_ren(bist_ren),
    .bist_addr(bist_addr[5:0]),
    .bist_data(bist_data),
    .bist_check(bist_check[MACRO_EDGE0+0]),
    .bist_fail(bist_fail[MACRO_EDGE0+0]),
    .parity(parity[0]),
    .parity_valid(parity_valid[0]),
    .busy(edge_busy[0])
  );

  edge_unit #(.UNIT(1)) u_edge1 (
    .clk(clk),
    .rst_n(core_rst_n),
    .soft_reset(core_soft_reset),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .params_held(params_held),
    .params_strobe(params_strobe),
    .win_req(edge_win_req[1]),
    .win_write(edge_win_write),
    .win_addr(edge_win_addr),
    .win_wdata(edge_win_wdata),
    .win_done(edge_win_done[1]),
    .win_rdata(edge_win_rdata[1]),
    .bist_en(bist_en[MACRO_EDGE0+1]),
    .bist_men(bist_men[MACRO_EDGE0+1]),
    .bist_wen(bist_wen),
    .bist_ren(bist_ren),
    .bist_addr(bist_addr[5:0]),
    .bist_data(bist_data),
    .bist_check(bist_check[MACRO_EDGE0+1]),
    .bist_fail(bist_fail[MACRO_EDGE0+1]),
    .parity(parity[1]),
    .parity_valid(parity_valid[1]),
    .busy(edge_busy[1])
  );

  edge_unit #(.UNIT(2)) u_edge2 (
    .clk(clk),
    .rst_n(core_rst_n),
    .soft_reset(core_soft_reset),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .params_held(params_held),
    .params_strobe(params_strobe),
    .win_req(edge_win_req[2]),
    .win_write(edge_win_write),
    .win_addr(edge_win_addr),
    .win_wdata(edge_win_wdata),
    .win_done(edge_win_done[2]),
    .win_rdata(edge_win_rdata[2]),
    .bist_en(bist_en[MACRO_EDGE0+2]),
    .bist_men(bist_men[MACRO_EDGE0+2]),
    .bist_wen(bist_wen),
    .bist_ren(bist_ren),
    .bist_addr(bist_addr[5:0]),
    .bist_data(bist_data),
    .bist_check(bist_check[MACRO_EDGE0+2]),
    .bist_fail(bist_fail[MACRO_EDGE0+2]),
    .parity(parity[2]),
    .parity_valid(parity_valid[2]),
    .busy(edge_busy[2])
  );

  edge_unit #(.UNIT(3)) u_edge3 (
    .clk(clk),
    .rst_n(core_rst_n),
    .soft_reset(core_soft_reset),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .params_held(params_held),
    .params_strobe(params_strobe),
    .win_req(edge_win_req[3]),
    .win_write(edge_win_write),
    .win_addr(edge_win_addr),
    .win_wdata(edge_win_wdata),
    .win_done(edge_win_done[3]),
    .win_rdata(edge_win_rdata[3]),
    .bist_en(bist_en[MACRO_EDGE0+3]),
    .bist_men(bist_men[MACRO_EDGE0+3]),
    .bist_wen(bist_wen),
    .bist_ren(bist_ren),
    .bist_addr(bist_addr[5:0]),
    .bist_data(bist_data),
    .bist_check(bist_check[MACRO_EDGE0+3]),
    .bist_fail(bist_fail[MACRO_EDGE0+3]),
    .parity(parity[3]),
    .parity_valid(parity_valid[3]),
    .busy(edge_busy[3])
  );

  // gate hierarchy and sort
  gate_combine u_gate_combine (
    .clk(clk),
    .rst_n(core_rst_n),
    .soft_reset(core_soft_reset),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .parity(parity),
    .parity_valid(parity_valid[0]),
    .ancestors(ancestors),
    .gate_mask(gate_mask),
    .mask_valid(mask_valid)
  );

  sort_unit u_sort_unit (
    .clk(clk),
    .rst_n(core_rst_n),
    .soft_reset_start(core_reset_start),
    .soft_reset(core_soft_reset),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .gate_mask(gate_mask),
    .mask_valid(mask_valid),
    .rule_require(rule_require),
    .rule_veto(rule_veto),
    .rules(rules),
    .sort_valid(sort_valid),
    .sort_left(sort_left),
    .sort_right(sort_right),
    .sort_tag(sort_tag),
    .busy(sort_busy)
  );

  // histograms and drain
  hist_ctrl u_hist_ctrl (
    .clk(clk),
    .rst_n(core_rst_n),
    .soft_reset(core_soft_reset),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .params_held(params_held),
    .params_strobe(params_strobe),
    .gate_mask(gate_mask),
    .mask_valid(mask_valid),
    .descriptors(descriptors),
    .hist_base(hist_base),
    .swap_start(swap_start),
    .drain_start(drain_start),
    .clear_start(bist_finished),
    .readout_soft_reset(readout_soft_reset),
    .clearing(clearing),
    .hist_busy(hist_busy),
    .drain_busy(drain_busy),
    .active_set(active_set),
    .idle_set_drained(idle_set_drained),
    .swap_pending(swap_pending),
    .swap_done(swap_done),
    .drain_done(drain_done),
    .drain_aborted(drain_aborted),
    .bist_en(bist_en[MACROS-1:MACRO_COUNT0]),
    .bist_men(bist_men[MACROS-1:MACRO_COUNT0]),
    .bist_check(bist_check[MACROS-1:MACRO_COUNT0]),
    .bist_wen(bist_wen),
    .bist_ren(bist_ren),
    .bist_addr(bist_addr),
    .bist_data(bist_data),
    .bist_fail(bist_fail[MACROS-1:MACRO_COUNT0]),
    .fifo_claim(fifo_claim),
    .fifo_write(fifo_write),
    .fifo_data(fifo_data),
    .fifo_last(fifo_last),
    .fifo_room(fifo_room),
    .fifo_last_sent(fifo_last_sent)
  );

  readout u_readout (
    .clk(clk),
    .rst_n(core_rst_n),
    .soft_reset(core_soft_reset | readout_soft_reset),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .fifo_claim(fifo_claim),
    .fifo_write(fifo_write),
    .fifo_data(fifo_data),
    .fifo_last(fifo_last),
    .fifo_room(fifo_room),
    .fifo_last_sent(fifo_last_sent),
    .rd_clk(rd_clk),
    .rst_n_pin(rst_n),
    .rd_ready(rd_ready),
    .rd_valid(rd_valid),
    .rd_last(rd_last),
    .rd_data(rd_data)
  );

endmodule
