// SCAMPI-SRT chip testbench
`timescale 1ns / 1ps

// Delays follow the period plusargs, so their values are not constants.
// verilator lint_off ZERODLY

module scampi_tb;
  import scampi_tb_pkg::*;

  // run settings
  string test_name = "workload";
  int seed = 1;
  real period = 10.0;
  real rd_period = 20.013;
  localparam real SPI_PERIOD = 50.0;
  int lanes = 4;
  int event_cycles = 256;
  int sort_latency = 316;
  int idle_limit = 416;

  // chip pins
  logic ev_clk;
  logic [15:0] ev_data;
  logic ev_valid;
  logic ev_first;
  wire sort_clk;
  wire sort_valid;
  wire sort_left;
  wire sort_right;
  wire [7:0] sort_tag;
  logic rd_clk;
  logic rd_ready;
  wire rd_valid;
  wire rd_last;
  wire [15:0] rd_data;
  logic spi_sclk;
  logic spi_cs_n;
  logic spi_mosi;
  wire spi_miso;
  logic rst_n;
  logic test_mode;
  logic scan_en;
  logic [3:0] scan_in;
  wire [3:0] scan_out;

  scampi_chip dut (
    .ev_clk(ev_clk),
    .ev_data(ev_data),
    .ev_valid(ev_valid),
    .ev_first(ev_first),
    .sort_clk(sort_clk),
    .sort_valid(sort_valid),
    .sort_left(sort_left),
    .sort_right(sort_right),
    .sort_tag(sort_tag),
    .rd_clk(rd_clk),
    .rd_ready(rd_ready),
    .rd_valid(rd_valid),
    .rd_last(rd_last),
    .rd_data(rd_data),
    .spi_sclk(spi_sclk),
    .spi_cs_n(spi_cs_n),
    .spi_mosi(spi_mosi),
    .spi_miso(spi_miso),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // A weak pull on MISO shows whether the pad drives it: the sampled value
  // follows the pull only while the pad floats.
  logic miso_pull = 1'b0;
  assign (weak0, weak1) spi_miso = miso_pull;

  chip_model model = new();

  // error reporting
  function automatic void fail(string message);
    bench_log::fail(message);
  endfunction

  function automatic void note(string message);
    bench_log::note(message);
  endfunction

  function automatic void check(bit condition, string message);
    if (!condition) bench_log::fail(message);
  endfunction

  // Clocks

  bit core_clock_on = 1;

  // hold ev_clk low while core_clock_on is clear
  initial begin
    ev_clk = 1'b0;
    #1.37;
    forever begin
      #(period / 2.0);
      if (core_clock_on) ev_clk = 1'b1;
      #(period / 2.0);
      ev_clk = 1'b0;
    end
  end

  // run rd_clk slightly off 20 ns so that its phase walks against ev_clk
  real rd_pause = 0.0;

  initial begin
    rd_clk = 1'b0;
    #6.91;
    forever begin
      #(rd_period / 2.0);
      rd_clk = ~rd_clk;

      // hold rd_clk low once for rd_pause, which sets its phase
      if (!rd_clk && rd_pause > 0.0) begin
        #(rd_pause);
        rd_pause = 0.0;
      end
    end
  end

  function automatic real cycles_ns(real cycles);
    return cycles * period;
  endfunction

  task automatic wait_until(real target);
    if (target > $realtime) #(target - $realtime);
  endtask

  task automatic wait_cycles(int cycles);
    repeat (cycles) @(posedge ev_clk);
  endtask

  // Event port driver

  // sample time of the word driven last
  real driven_sample_time;

  // change the inputs on the falling edge, inside the window the interface allows
  task automatic drive_word(bit valid, bit first, logic [15:0] data);
    @(negedge ev_clk);
    driven_sample_time = $realtime + period / 2.0;
    ev_valid = valid;
    ev_first = first;
    ev_data = data;
  endtask

  function automatic event_words_t random_words();
    event_words_t words;
    for (int i = 0; i < EVENT_WORDS; i++) words[i] = 16'($urandom);
    return words;
  endfunction

  // Requests to the port driver: an event's first words, idle cycles or stray words
  localparam int PORT_EVENT = 0;
  localparam int PORT_IDLE = 1;
  localparam int PORT_STRAY = 2;
  int port_kind;
  int port_count;
  event_words_t port_words;
  bit port_pending = 0;
  event port_done;
  real last_first_sample;

  task automatic port_request(int kind, int count, event_words_t words);
    port_kind = kind;
    port_count = count;
    port_words = words;
    port_pending = 1;
    @(port_done);
  endtask

  task automatic send_event(event_words_t words, int length = EVENT_WORDS);
    port_request(PORT_EVENT, length, words);
  endtask

  task automatic send_idle(int cycles);
    port_request(PORT_IDLE, cycles, port_words);
  endtask

  task automatic send_stray(int words);
    port_request(PORT_STRAY, words, port_words);
  endtask

  initial begin : port_driver
    int kind;
    int count;
    event_words_t words;
    forever begin
      wait (port_pending);
      port_pending = 0;
      kind = port_kind;
      count = port_count;
      words = port_words;
      for (int i = 0; i < count; i++) begin
        if (kind == PORT_EVENT) begin
          drive_word(1'b1, i == 0, words[i]);
          if (i == 0) last_first_sample = driven_sample_time;
        end else begin
          drive_word(kind == PORT_STRAY, 1'b0, 16'($urandom));
        end
      end
      -> port_done;
    end
  end

  // Background stream of random events at stream_spacing cycles. Tests wait
  // for its progress on one event rather than each on its own expression,
  // because Verilator evaluates every distinct wait of the bench in each step.
  event stream_progress;
  bit stream_stop = 0;
  bit stream_active = 0;
  int stream_spacing = 256;
  int stream_sent = 0;
  real stream_first_times[$];

  // Words of the next events, 32 each, random once the queue is empty. The
  // queue holds single words, because a queue of whole events was popped
  // out of order in the bench's simulator (Verilator 5.046).
  logic [15:0] stream_words[$];

  task automatic event_stream(int count);
    stream_active = 1;
    stream_stop = 0;
    stream_sent = 0;
    stream_first_times.delete();
    while (!stream_stop && (count < 0 || stream_sent < count)) begin
      int spacing;
      event_words_t words;
      spacing = stream_spacing;
      words = random_words();
      if (stream_words.size() >= EVENT_WORDS) begin
        for (int i = 0; i < EVENT_WORDS; i++) words[i] = stream_words.pop_front();
      end
      send_event(words);
      stream_first_times.push_back(last_first_sample);
      stream_sent++;
      -> stream_progress;
      send_idle(spacing - EVENT_WORDS);
    end
    stream_active = 0;
    -> stream_progress;
  endtask

  task automatic stop_stream();
    stream_stop = 1;
    while (stream_active) @(stream_progress);
  endtask

  // Event port monitor and acceptance rules

  bit monitor_running = 0;
  bit capture_mode = 0;
  int word_index = 0;
  int ignore_words = 0;
  bit ignoring_stopped = 0;
  event_words_t current_words;
  real current_first = 0.0;
  real last_accepted_first = -1.0e9;
  int event_number = 0;
  int predicted_accepted = 0;
  int predicted_early = 0;
  int predicted_broken = 0;
  int predicted_stray = 0;
  bit stray_known = 1;

  event_record accepted_events[$];
  event_record pending[$];
  event_record captured[$];

  function automatic event_record make_record(real last_time);
    event_record record;
    record = new();
    record.number = event_number++;
    record.first_time = current_first;
    record.last_time = last_time;
    record.decision_time = last_time + cycles_ns(sort_latency);
    record.words = current_words;
    model.evaluate(current_words);
    record.right = model.right;
    record.left = model.left;
    record.tag = model.tag;
    record.decision = model.decision_word();
    record.channels = model.channel_word();
    record.predictable = model.predictable;
    record.reason = model.unpredictable_reason;
    record.hits = model.hits;
    return record;
  endfunction

  function automatic void accept(event_record record);
    if (!record.predictable) fail($sformatf("the scoreboard cannot predict event %0d: %s", record.number, record.reason));
    predicted_accepted++;
    last_accepted_first = record.first_time;
    pending.push_back(record);
    accepted_events.push_back(record);
  endfunction

  function automatic void monitor_event_port(real now);
    if (!ev_valid) begin
      if (word_index > 0 && !capture_mode) predicted_broken++;
      word_index = 0;
      ignore_words = 0;
    end else if (ev_first) begin
      if (word_index > 0 && !capture_mode) predicted_broken++;
      word_index = 0;
      ignore_words = 0;
      if (capture_mode || (monitor_running && now - last_accepted_first > cycles_ns(event_cycles) - period / 2.0)) begin
        word_index = 1;
        current_first = now;
        current_words[0] = ev_data;
      end else begin
        if (monitor_running) predicted_early++;
        ignore_words = EVENT_WORDS - 1;
        ignoring_stopped = !monitor_running;
      end
    end else if (word_index > 0) begin
      current_words[word_index] = ev_data;
      word_index++;
      if (word_index == EVENT_WORDS) begin
        word_index = 0;
        if (capture_mode) captured.push_back(make_record(now));
        else accept(make_record(now));
      end
    end else if (ignore_words > 0) begin
      ignore_words--;
      if (ignoring_stopped) stray_known = 0;
    end else begin
      // Count stray words in a capture window too. The chip counts them
      // whether or not it runs, and the port stays valid on the last word
      // after the capture stream stops.
      predicted_stray++;
    end
  endfunction

  // judge the pins only once the power-up reset has acted
  bit monitors_on = 0;

  always @(posedge ev_clk) begin
    if (monitors_on) monitor_event_port($realtime);
  end

  // Sort port monitor

  logic sample_valid;
  logic sample_left;
  logic sample_right;
  logic [7:0] sample_tag;
  int decisions_seen = 0;
  real first_decision_time = 0.0;
  real last_decision_time = 0.0;
  int latency_min = 1 << 30;
  int latency_max = -1;
  int latency_errors = 0;
  int sorted_left = 0;
  int sorted_right = 0;
  bit scan_out_reported = 0;
  real observed_times[$];
  logic [9:0] observed_values[$];

  // time at which sort_valid rose last, for the first decision's report
  real valid_rise_time;

  always @(posedge sort_valid) begin
    valid_rise_time <= $realtime;
  end

  always @(negedge sort_clk) begin
    sample_valid <= sort_valid;
    sample_left <= sort_left;
    sample_right <= sort_right;
    sample_tag <= sort_tag;
  end

  function automatic void monitor_sort_port(real now);
    event_record record;
    int latency;
    if (sample_valid) begin
      while (pending.size() > 0 && pending[0].optional && pending[0].decision_time < now - period / 2.0) void'(pending.pop_front());
      if (decisions_seen == 0) first_decision_time = now;
      last_decision_time = now;
      decisions_seen++;
      if (pending.size() == 0 || (capture_mode && pending[0].decision_time > now + period / 2.0)) begin
        if (capture_mode) begin
          observed_times.push_back(now);
          observed_values.push_back({sample_right, sample_left, sample_tag});
        end else begin
          fail($sformatf("decision (right %0d left %0d tag %0d) with no accepted event", sample_right, sample_left, sample_tag));
        end
      end else begin
        record = pending.pop_front();
        latency = int'((now - record.last_time) / period);
        if (latency_max < 0) begin
          note($sformatf("first decision: last word sampled at %0.2f ns, sort_valid rose at %0.2f ns, sampled at %0.2f ns, %0d cycles",
                         record.last_time, valid_rise_time, now, latency));
        end
        if (latency < latency_min) latency_min = latency;
        if (latency > latency_max) latency_max = latency;
        if (latency != sort_latency) begin
          latency_errors++;
          if (latency_errors == 1) fail($sformatf("event %0d decided %0d cycles after its last word, the interface gives %0d (reported once)", record.number, latency, sort_latency));
        end
        if (record.predictable && {sample_right, sample_left, sample_tag} != {record.right, record.left, record.tag}) begin
          fail($sformatf("event %0d: right %0d left %0d tag %0d at the pins, scoreboard right %0d left %0d tag %0d (mask %h)",
                         record.number, sample_right, sample_left, sample_tag, record.right, record.left, record.tag, record.decision[47:16]));
        end
      end
    end else if (sample_left || sample_right || sample_tag != 0) begin
      fail("sort outputs not low between decisions");
    end
    if (sample_valid) begin
      if (sample_right) sorted_right++;
      else if (sample_left) sorted_left++;
    end
    if (scan_out != 4'h0 && !scan_out_reported) begin
      fail($sformatf("scan_out %h outside scan, 0 expected", scan_out));
      scan_out_reported = 1;
    end
    while (pending.size() > 0 && now > pending[0].decision_time + cycles_ns(8)) begin
      record = pending.pop_front();
      if (!record.optional) fail($sformatf("no decision for event %0d (first word at %0.1f ns)", record.number, record.first_time));
    end
  endfunction

  always @(posedge sort_clk) begin
    if (monitors_on) monitor_sort_port($realtime);
  end

  // Readout port monitor and rd_ready driver

  int ready_percent = 100;
  bit drain_open = 0;
  int drain_count = 0;
  logic [15:0] drain_data[DRAIN_WORDS];
  bit drain_last[DRAIN_WORDS];
  logic [31:0] drained[BINS];
  real quiet_from = 1.0e18;
  real quiet_until = 0.0;
  logic hold_valid = 0;
  logic hold_ready = 0;
  logic hold_last = 0;
  logic [15:0] hold_data = 0;
  logic read_valid;
  logic read_last;
  logic [15:0] read_data;

  // each word taken into drain_data
  event drain_progress;

  // sample the outputs and change rd_ready on the falling edge
  always @(negedge rd_clk) begin
    read_valid <= rd_valid;
    read_last <= rd_last;
    read_data <= rd_data;
    rd_ready <= ($urandom_range(99) < ready_percent);
  end

  function automatic void monitor_readout(real now);
    if (read_valid && now > quiet_from && now < quiet_until) fail("rd_valid high while the readout is in reset");
    if (hold_valid && !hold_ready && read_valid && (read_data != hold_data || read_last != hold_last)) fail("rd_data or rd_last changed while rd_ready was low");
    // A soft reset can clear rd_valid between the sample and the edge, so it
    // must still be high at the edge for a transfer.
    if (read_valid && rd_valid && rd_ready) begin
      if (!drain_open) fail($sformatf("readout word %h outside a drain", read_data));
      else if (drain_count >= DRAIN_WORDS) fail("more than 16,384 words in one drain");
      else begin
        drain_data[drain_count] = read_data;
        drain_last[drain_count] = read_last;
        drain_count++;
        -> drain_progress;
      end
    end
    hold_valid = read_valid;
    hold_ready = rd_ready;
    hold_last = read_last;
    hold_data = read_data;
  endfunction

  always @(posedge rd_clk) begin
    if (monitors_on) monitor_readout($realtime);
  end

  // SPI host

  real spi_bit23_time = 0.0;
  real spi_bit55_time = 0.0;
  int frames = 0;

  // Frames are served by one host process, so that each call site stays small.
  logic [7:0] spi_request_command;
  logic [15:0] spi_request_address;
  logic [31:0] spi_request_data;
  bit spi_request_early;
  bit spi_request_pending = 0;
  int spi_end_bit = 55;
  logic [31:0] spi_answer;
  logic [7:0] spi_status;
  event spi_done;

  task automatic spi_frame(input logic [7:0] command, input logic [15:0] address, input logic [31:0] data,
                           input bit early_rise, output logic [31:0] answer, output logic [7:0] status);
    spi_request_command = command;
    spi_request_address = address;
    spi_request_data = data;
    spi_request_early = early_rise;
    spi_request_pending = 1;
    @(spi_done);
    answer = spi_answer;
    status = spi_status;
  endtask

  initial begin : spi_host
    logic [7:0] command;
    logic [15:0] address;
    logic [31:0] data;
    bit early_rise;
    logic [31:0] answer;
    logic [7:0] status;
    logic [71:0] outgoing;
    logic [71:0] incoming;
    logic sample_low;
    logic sample_high;
    bit driven_early;
    bit floating;
    forever begin
      wait (spi_request_pending);
      spi_request_pending = 0;
      command = spi_request_command;
      address = spi_request_address;
      data = spi_request_data;
      early_rise = spi_request_early;
      outgoing = {command, address, 48'd0};
      if (command != SPI_READ) outgoing[47:16] = data;
      incoming = '0;
      driven_early = 0;
      floating = 0;
      frames++;
      spi_cs_n = 1'b0;
      for (int n = 0; n < 72; n++) begin
        spi_mosi = outgoing[71 - n];

        // Check with the pull reversed that MISO floats at bit 0 and is driven
        // from bit 1 on. Its enable is a register set by rising edge 0.
        if (n == 0 || n == 1 || n == 31 || n == 55 || n == 71) begin
          #(SPI_PERIOD / 2.0 - 1.0);
          miso_pull = 1'b0;
          #0.5;
          sample_low = spi_miso;
          miso_pull = 1'b1;
          #0.5;
          sample_high = spi_miso;
          if (n == 0) begin
            if (sample_low !== 1'b0 || sample_high !== 1'b1) driven_early = 1;
          end else if (sample_low != sample_high) begin
            floating = 1;
          end
        end else begin
          #(SPI_PERIOD / 2.0);
        end

        // sample MISO in the step of the rising edge, before the chip sees it
        incoming[71 - n] = spi_miso;
        spi_sclk = 1'b1;
        if (n == 23) spi_bit23_time = $realtime;
        if (n == 55) spi_bit55_time = $realtime;
        #(SPI_PERIOD / 2.0);
        spi_sclk = 1'b0;
        if (early_rise && n == spi_end_bit) break;
      end
      spi_cs_n = 1'b1;
      spi_mosi = 1'($urandom);
      if (driven_early) fail($sformatf("MISO driven at bit 0 of a frame to %h", address));
      if (floating) fail($sformatf("MISO not driven during a frame to %h", address));

      // check that MISO floats while spi_cs_n is high
      #5.0;
      miso_pull = 1'b0;
      #0.1;
      sample_low = spi_miso;
      miso_pull = 1'b1;
      #0.1;
      sample_high = spi_miso;
      if (sample_low !== 1'b0 || sample_high !== 1'b1) fail("MISO driven while spi_cs_n is high");
      #(SPI_PERIOD - 5.2 + real'($urandom_range(7000)) / 1000.0);

      answer = '0;
      status = early_rise ? ANSWER_NOT_SEEN : incoming[7:0];
      if (command == SPI_READ) begin
        answer = incoming[39:8];
        if (incoming[70:40] != 0) fail($sformatf("MISO not 0 in bits 1 to 31 of a read of %h", address));
        if (status == ANSWER_NONE && answer != 0) fail($sformatf("read of %h without response returned data %h", address, answer));
      end else if (command == SPI_WRITE) begin
        if (incoming[70:8] != 0) fail($sformatf("MISO not 0 in bits 1 to 63 of a write to %h", address));
      end
      spi_answer = answer;
      spi_status = status;
      -> spi_done;
    end
  end

  // The power-up clear is left to run while configuration registers are
  // written, and waited for before any other access.
  bit power_up_pending = 0;

  task automatic power_up_clear(logic [15:0] address);
    if (!power_up_pending || (model.is_config(address) && !model.is_window(address)) || address == REG_ID) return;
    power_up_pending = 0;
    wait_status(CLEARING, 1'b0, cycles_ns(3 * CLEAR_CYCLES), "counter clear after power-up");
    reg_read_check(REG_STATUS, (32'h1 << IDLE) | (32'h1 << IDLE_SET_DRAINED), "STATUS after power-up");
  endtask

  task automatic reg_write_status(logic [15:0] address, logic [31:0] data, output logic [7:0] status);
    logic [31:0] unused_answer;
    power_up_clear(address);
    spi_frame(SPI_WRITE, address, data, 0, unused_answer, status);
    if (status == ANSWER_OK && model.is_config(address)) model.write(address, data);
  endtask

  task automatic reg_write(logic [15:0] address, logic [31:0] data);
    logic [7:0] status;
    reg_write_status(address, data, status);
    if (status != ANSWER_OK) fail($sformatf("write of %h to %h answered %h", data, address, status));
  endtask

  task automatic reg_write_expect(logic [15:0] address, logic [31:0] data, logic [7:0] expected, string what);
    logic [7:0] status;
    reg_write_status(address, data, status);
    if (status != expected) fail($sformatf("%s: write of %h to %h answered %h, expected %h", what, data, address, status, expected));
  endtask

  task automatic reg_read_status(logic [15:0] address, output logic [31:0] value, output logic [7:0] status);
    power_up_clear(address);
    spi_frame(SPI_READ, address, 32'h0, 0, value, status);
  endtask

  task automatic reg_read(logic [15:0] address, output logic [31:0] value);
    logic [7:0] status;
    reg_read_status(address, value, status);
    if (status != ANSWER_OK) fail($sformatf("read of %h answered %h", address, status));
  endtask

  task automatic reg_read_check(logic [15:0] address, logic [31:0] expected, string what);
    logic [31:0] value;
    reg_read(address, value);
    if (value != expected) fail($sformatf("%s: %h reads %h, expected %h", what, address, value, expected));
  endtask

  task automatic read_status(output logic [31:0] value);
    reg_read(REG_STATUS, value);
  endtask

  task automatic wait_status(int bit_index, bit level, real timeout_ns, string what);
    logic [31:0] value;
    real deadline;
    deadline = $realtime + timeout_ns;
    forever begin
      read_status(value);
      if (value[bit_index] == level) return;
      if ($realtime > deadline) begin
        fail($sformatf("%s: STATUS bit %0d not %0d after %0.1f us (STATUS %h)", what, bit_index, level, timeout_ns / 1000.0, value));
        return;
      end
    end
  endtask

  // Drains that run behind later steps of the run. A test queues a drain with
  // the checks to make when it ends, and the steps after it keep the readout
  // port, swaps and DRAIN_DONE clear of it until finish_drains() has run.
  localparam int JOB_SET = 0;
  localparam int JOB_BACKPRESSURE = 1;
  localparam int JOB_CASE = 2;
  localparam int JOB_CARRY = 3;

  typedef struct {
    int kind;
    int ready;
    int epoch;
    string what;
  } drain_job_t;

  drain_job_t drain_jobs[$];
  drain_job_t job;
  bit job_active = 0;
  bit job_checking = 0;
  bit job_busy_checked = 0;
  real job_start = 0.0;

  // read FLAGS, check the bits named in expected_set are set, and clear them
  task automatic check_flags(logic [31:0] expected_set, string what);
    logic [31:0] value;
    reg_read(REG_FLAGS, value);
    if ((value & expected_set) != expected_set) fail($sformatf("%s: FLAGS %h, expected bits %h set", what, value, expected_set));

    // A drain that ran behind other steps clears only its own bits, and those
    // steps leave DRAIN_DONE set for it, so that each sees the flags it checks.
    if (job_checking) value &= expected_set;
    else if (job_active && !expected_set[DRAIN_DONE]) value[DRAIN_DONE] = 1'b0;
    reg_write(REG_FLAGS, value);
  endtask

  // Scoreboard bookkeeping of counter sets

  real swap_times[$];
  bit epoch_drained[int];

  // Counter words that the counter macros' simulation model loads at
  // preload_ns (the back door of the counters run). Each set holds them
  // until its first drain.
  string preload_path = "";
  int preload_ns = 0;
  logic [63:0] preload_words[1024];
  logic [31:0] preloaded[BINS];
  bit preload_live[2] = '{0, 0};

  // BIST in which the coefficient and edge macro models read a stuck bit
  int fault_bist = 0;

  function automatic void counters_cleared();
    accepted_events.delete();
    swap_times.delete();
    epoch_drained.delete();
  endfunction

  function automatic void event_counters_cleared();
    predicted_accepted = 0;
    predicted_early = 0;
    predicted_broken = 0;
    predicted_stray = 0;
    stray_known = 1;
  endfunction

  // epochs that the event's hits may have gone to, from the swap rule
  function automatic void epoch_range(event_record record, output int low, output int high);
    low = 0;
    high = 0;
    foreach (swap_times[s]) begin
      if (record.decision_time >= swap_times[s]) high++;
      if (record.decision_time > swap_times[s] + cycles_ns(event_cycles)) low++;
    end
    if (record.set_epoch >= 0) begin
      low = record.set_epoch;
      high = record.set_epoch;
    end
  endfunction

  // Compare drained[] with the set that was active in the given epoch. An
  // event at a swap boundary may be in either epoch, so each choice is tried
  // and the matching one is kept.
  function automatic bit check_drained_epoch(int epoch, string what);
    int unsigned expected[BINS];
    int unsigned trial[BINS];
    int choices[$];
    int low;
    int high;
    int mismatches;
    longint total;
    for (int b = 0; b < BINS; b++) expected[b] = (epoch >= 0 && preload_live[epoch % 2]) ? preloaded[b] : 0;
    if (epoch >= 0) preload_live[epoch % 2] = 0;
    if (epoch >= 0 && !epoch_drained.exists(epoch)) begin
      foreach (accepted_events[k]) begin
        epoch_range(accepted_events[k], low, high);
        if (low == high && low == epoch) begin
          foreach (accepted_events[k].hits[h]) begin
            if (expected[accepted_events[k].hits[h]] != 32'hFFFFFFFF) expected[accepted_events[k].hits[h]]++;
          end
        end else if (low != high && (low == epoch || high == epoch)) begin
          choices.push_back(k);
        end
      end
    end
    if (choices.size() > 3) begin
      fail($sformatf("%s: %0d events at swap boundaries, the interface allows one a swap", what, choices.size()));
      return 0;
    end
    for (int combination = 0; combination < (1 << choices.size()); combination++) begin
      trial = expected;
      foreach (choices[c]) begin
        if (combination[c]) begin
          foreach (accepted_events[choices[c]].hits[h]) begin
            if (trial[accepted_events[choices[c]].hits[h]] != 32'hFFFFFFFF) trial[accepted_events[choices[c]].hits[h]]++;
          end
        end
      end
      mismatches = 0;
      for (int b = 0; b < BINS; b++) if (drained[b] != trial[b]) mismatches++;
      if (mismatches == 0) begin
        foreach (choices[c]) begin
          epoch_range(accepted_events[choices[c]], low, high);
          accepted_events[choices[c]].set_epoch = combination[c] ? epoch : (low == epoch ? high : low);
          note($sformatf("%s: swap boundary event %0d counted in %s set", what, accepted_events[choices[c]].number,
                         combination[c] ? "this" : "the other"));
        end
        total = 0;
        for (int b = 0; b < BINS; b++) total += longint'(drained[b]);
        note($sformatf("%s: all 8,192 counters match the scoreboard (%0d counts)", what, total));
        if (epoch >= 0) epoch_drained[epoch] = 1;
        return 1;
      end
    end
    mismatches = 0;
    for (int b = 0; b < BINS; b++) begin
      if (drained[b] != expected[b]) begin
        mismatches++;
        if (mismatches <= 5) fail($sformatf("%s: bin %0d drained %0d, scoreboard %0d", what, b, drained[b], expected[b]));
      end
    end
    fail($sformatf("%s: %0d counters differ from the scoreboard with every choice of boundary event", what, mismatches));
    if (epoch >= 0) epoch_drained[epoch] = 1;
    return 0;
  endfunction

  // Counters of an epoch without and with the events at its boundaries
  function automatic void set_contents(int epoch, output int unsigned definite[BINS], output int unsigned possible[BINS]);
    int low;
    int high;
    for (int b = 0; b < BINS; b++) begin
      definite[b] = 0;
      possible[b] = 0;
    end
    foreach (accepted_events[k]) begin
      epoch_range(accepted_events[k], low, high);
      if (low == epoch && high == epoch) begin
        foreach (accepted_events[k].hits[h]) definite[accepted_events[k].hits[h]]++;
      end
      if (low <= epoch && high >= epoch) begin
        foreach (accepted_events[k].hits[h]) possible[accepted_events[k].hits[h]]++;
      end
    end
  endfunction

  // words of an aborted drain must still be the counters' own halves
  function automatic void check_prefix(int received, int unsigned definite[BINS], int unsigned possible[BINS], string what);
    int bad;
    bad = 0;
    for (int w = 0; w < received; w++) begin
      if (drain_data[w] != (w % 2 != 0 ? definite[w / 2][31:16] : definite[w / 2][15:0])
          && drain_data[w] != (w % 2 != 0 ? possible[w / 2][31:16] : possible[w / 2][15:0])) begin
        bad++;
        if (bad <= 5) fail($sformatf("%s: word %0d is %h, scoreboard %h", what, w, drain_data[w], w % 2 != 0 ? definite[w / 2][31:16] : definite[w / 2][15:0]));
      end
    end
    note($sformatf("%s: %0d words checked", what, received));
  endfunction

  // Drains

  task automatic drain_begin(logic [7:0] expected, string what);
    logic [7:0] status;
    drain_count = 0;
    drain_open = 1;
    quiet_from = 1.0e18;
    reg_write_status(REG_COMMAND, 32'h1 << DRAIN, status);
    if (status != expected) fail($sformatf("%s: DRAIN answered %h, expected %h", what, status, expected));
    if (status != ANSWER_OK) drain_open = 0;
  endtask

  // wait for the whole drain and turn its words into counters
  task automatic drain_finish(real timeout_ns, string what);
    real deadline;
    int lasts;
    deadline = $realtime + timeout_ns;
    while (drain_count < DRAIN_WORDS && $realtime < deadline) #(rd_period * 16);
    if (drain_count < DRAIN_WORDS) fail($sformatf("%s: drain gave %0d of 16,384 words in %0.1f us", what, drain_count, timeout_ns / 1000.0));
    #(rd_period * 40);
    drain_open = 0;
    lasts = 0;
    for (int w = 0; w < drain_count; w++) if (drain_last[w]) lasts++;
    if (drain_count == DRAIN_WORDS && (!drain_last[DRAIN_WORDS - 1] || lasts != 1)) fail($sformatf("%s: rd_last on %0d words, expected on word 16,384 only", what, lasts));
    for (int b = 0; b < BINS; b++) drained[b] = {drain_data[2 * b + 1], drain_data[2 * b]};
    note($sformatf("%s: drain of %0d words done", what, drain_count));
  endtask

  real drain_timeout_ns;

  // checks of a drain that has begun
  task automatic drain_check_set(int epoch, string what);
    drain_finish(drain_timeout_ns, what);
    drain_judge_set(epoch, what);
  endtask

  // checks of a drain whose words are in
  task automatic drain_judge_set(int epoch, string what);
    logic [31:0] value;
    void'(check_drained_epoch(epoch, what));
    reg_read(REG_STATUS, value);
    check(!value[DRAIN_BUSY] && value[IDLE_SET_DRAINED], $sformatf("%s: STATUS %h after the drain, expected DRAIN_BUSY clear and IDLE_SET_DRAINED set", what, value));
    check_flags(32'h1 << DRAIN_DONE, what);
  endtask

  task automatic drain_and_check(int epoch, string what);
    drain_begin(ANSWER_OK, what);
    drain_check_set(epoch, what);
  endtask

  task automatic check_drain_busy();
    logic [31:0] value;
    reg_read(REG_STATUS, value);
    check(value[DRAIN_BUSY] && !value[IDLE_SET_DRAINED], $sformatf("STATUS %h during a drain", value));
  endtask

  task automatic queue_drain(int kind, int ready, int epoch, string what);
    drain_job_t next;
    next.kind = kind;
    next.ready = ready;
    next.epoch = epoch;
    next.what = what;
    drain_jobs.push_back(next);
  endtask

  task automatic start_drain_job();
    job = drain_jobs.pop_front();
    job_active = 1;
    job_busy_checked = 0;
    ready_percent = job.ready;
    drain_begin(ANSWER_OK, job.what);
    job_start = $realtime;
  endtask

  // Make the checks of the running drain once its words are in, or at once
  // when wait_end is set, then start the next queued one.
  task automatic service_drains(bit wait_end = 0);
    if (job_active && job.kind == JOB_BACKPRESSURE && !job_busy_checked && (wait_end || $realtime >= job_start + 20000.0)) begin
      wait_until(job_start + 20000.0);
      check_drain_busy();
      job_busy_checked = 1;
    end
    if (job_active && (wait_end || drain_count >= DRAIN_WORDS)) finish_drain_job();
    if (!job_active && drain_jobs.size() > 0) start_drain_job();
  endtask

  task automatic finish_drains();
    while (job_active || drain_jobs.size() > 0) service_drains(1);
  endtask

  // swap sets and wait until the swap has taken effect
  task automatic swap_sets(string what);
    logic [7:0] status;
    logic [31:0] value;
    bit old_set;
    old_set = swap_times.size() % 2 == 1;
    reg_write_status(REG_COMMAND, 32'h1 << SWAP, status);
    if (status != ANSWER_OK) begin
      fail($sformatf("%s: SWAP answered %h", what, status));
      return;
    end
    swap_times.push_back(spi_bit55_time);
    for (int poll = 0; poll < 20; poll++) begin
      reg_read(REG_STATUS, value);
      if (!value[SWAP_PENDING]) break;
    end
    check(!value[SWAP_PENDING] && value[ACTIVE_SET] != old_set, $sformatf("%s: STATUS %h after the swap", what, value));
    check_flags(32'h1 << SWAP_DONE, what);
  endtask

  function automatic int current_epoch();
    return swap_times.size();
  endfunction

  // Configuration

  task automatic set_run(bit run);
    reg_write(REG_CONTROL, {31'd0, run});
    if (run) begin
      wait_status(RUNNING, 1'b1, 2000.0, "RUN set");
      monitor_running = 1;
    end else begin
      monitor_running = 0;
      wait_status(IDLE, 1'b1, 20000.0, "RUN cleared");
    end
  endtask

  // Bulk configuration raises CS_N half a period after the data, as the
  // interface allows, and so receives no status. The load is checked
  // afterwards through FLAGS and by reading back a sample.
  int bulk_writes = 0;

  task automatic bulk_write(logic [15:0] address, logic [31:0] data);
    logic [31:0] unused_answer;
    logic [7:0] unused_status;
    power_up_clear(address);
    spi_frame(SPI_WRITE, address, data, 1, unused_answer, unused_status);
    model.write(address, data);
    bulk_writes++;
  endtask

  task automatic check_bulk(string what);
    logic [31:0] value;
    logic [15:0] address;
    bit known;
    reg_read(REG_FLAGS, value);
    check(!value[WINDOW_REFUSED], $sformatf("%s: FLAGS %h, a window write was refused", what, value));
    for (int k = 0; k < 6; k++) begin
      case (k % 3)
        0: address = COEF_WINDOW + 16'($urandom_range(511));
        1: address = EDGE_WINDOW + 16'($urandom_range(511));
        default: address = REG_SCALE + 16'($urandom_range(143));
      endcase
      value = model.expected_read(address, known);
      if (known) reg_read_check(address, value, {what, " read back"});
    end
    note($sformatf("%s: %0d writes with CS_N raised early so far, sample read back", what, bulk_writes));
  endtask

  // read back every configuration register against the shadow
  task automatic read_back_config(string what);
    bit unused_known;
    for (int a = int'(REG_SCALE); a < int'(REG_HIST_BASE) + 16; a++) begin
      if (model.is_config(16'(a)) && !(a >= int'(REG_RULE_CONTROL) + 8 && a < int'(REG_HIST_DESC))) begin
        reg_read_check(16'(a), model.expected_read(16'(a), unused_known), what);
      end
    end
    note($sformatf("%s: every configuration register read back", what));
  endtask

  // write the whole coefficient matrix: M[j][i], rows in pairs
  task automatic write_coefficients(logic signed [15:0] matrix[32][32]);
    for (int k = 0; k < 16; k++) begin
      for (int i = 0; i < 32; i++) bulk_write(COEF_WINDOW + 16'(32 * k + i), {matrix[2 * k + 1][i], matrix[2 * k][i]});
    end
  endtask

  // Make channels 2k and 2k + 1 the event's words 2k and 2k + 1, before scaling
  task automatic write_identity_pair(int k);
    for (int i = 0; i < 32; i++) begin
      bulk_write(COEF_WINDOW + 16'(32 * k + i), (i == 2 * k) ? 32'h0000_4000 : (i == 2 * k + 1) ? 32'h4000_0000 : 32'h0);
    end
  endtask

  task automatic write_edge(int unit, int index, logic [63:0] word);
    bulk_write(EDGE_WINDOW + 16'(128 * unit + 2 * index), word[31:0]);
    bulk_write(EDGE_WINDOW + 16'(128 * unit + 2 * index + 1), word[63:32]);
  endtask

  // verilator lint_off UNUSEDSIGNAL
  function automatic logic [63:0] make_edge(int x0, int y0, int x1, int y1, int gate, int param_x, int param_y);
    logic [63:0] word;
    word = '0;
    word[10:0] = 11'(x0);
    word[21:11] = 11'(y0);
    word[32:22] = 11'(x1);
    word[43:33] = 11'(y1);
    word[48:44] = 5'(gate);
    word[53:49] = 5'(param_x);
    word[58:54] = 5'(param_y);
    word[59] = 1'b1;
    return word;
  endfunction
  // verilator lint_on UNUSEDSIGNAL

  function automatic int clamp_vertex(int value);
    if (value < 0) return 0;
    if (value > 1024) return 1024;
    return value;
  endfunction

  // Random configuration: near-identity unmixing, 32 quadrilaterals with one
  // edge in each unit, nested children, eight rules and sixteen descriptors.
  task automatic load_random_config();
    logic signed [15:0] matrix[32][32];
    int direction_x[4] = '{100, 0, -100, 0};
    int direction_y[4] = '{0, 100, 0, -100};
    int center_x[32];
    int center_y[32];
    int radius[32];
    int pair_x[32];
    int pair_y[32];
    int parent[32];
    logic [31:0] ancestor_mask[32];
    int vertex_x[5];
    int vertex_y[5];
    logic [31:0] word;
    logic [3:0] kx;
    logic [3:0] ky;

    // unmixing matrix
    for (int j = 0; j < 32; j++) begin
      for (int i = 0; i < 32; i++) begin
        matrix[j][i] = (i == j) ? 16'(16384 + $urandom_range(2048) - 1024) : 16'($urandom_range(1024) - 512);
      end
    end
    // scaling, the top eight channels in log mode
    for (int j = 0; j < 32; j++) begin
      if (j >= 24) word = {7'd0, 1'b1, 3'd0, 5'd8, 16'($urandom_range(460, 380))};
      else word = {7'd0, 1'b0, 3'd0, 5'd10, 16'($urandom_range(10, 6))};
      bulk_write(REG_SCALE + 16'(j), word);
      bulk_write(REG_OFFSET + 16'(j), 32'(24'($urandom_range(40000) - 20000)));
    end

    // gate tree and polygons
    for (int g = 0; g < 32; g++) begin
      parent[g] = (g > 0 && $urandom_range(2) == 0) ? int'($urandom_range(g - 1)) : -1;
      ancestor_mask[g] = '0;
      if (parent[g] >= 0) begin
        ancestor_mask[g] = ancestor_mask[parent[g]] | (32'h1 << parent[g]);
        pair_x[g] = pair_x[parent[g]];
        pair_y[g] = pair_y[parent[g]];
        center_x[g] = center_x[parent[g]] + int'($urandom_range(60)) - 30;
        center_y[g] = center_y[parent[g]] + int'($urandom_range(60)) - 30;
        radius[g] = radius[parent[g]] * 7 / 10;
      end else begin
        pair_x[g] = int'($urandom_range(23));
        pair_y[g] = (pair_x[g] + 1 + int'($urandom_range(22))) % 24;
        center_x[g] = int'($urandom_range(500, 150));
        center_y[g] = int'($urandom_range(500, 150));
        radius[g] = int'($urandom_range(450, 200));
      end
      bulk_write(REG_ANCESTORS + 16'(g), ancestor_mask[g]);
    end
    note("write the coefficient window");
    write_coefficients(matrix);
    note("write the edge window");
    for (int g = 0; g < 32; g++) begin
      for (int k = 0; k < 4; k++) begin
        int reach;
        int skew;
        reach = radius[g] * int'($urandom_range(100, 60));
        skew = int'($urandom_range(80)) - 40;
        vertex_x[k] = clamp_vertex(center_x[g] + reach * direction_x[k] / 10000 + skew * direction_y[k] / 100);
        vertex_y[k] = clamp_vertex(center_y[g] + reach * direction_y[k] / 10000 + skew * direction_x[k] / 100);
      end
      vertex_x[4] = vertex_x[0];
      vertex_y[4] = vertex_y[0];
      for (int k = 0; k < 4; k++) begin
        int slot;
        slot = int'($urandom_range(1));
        write_edge((g + k) % 4, 2 * g + slot, make_edge(vertex_x[k], vertex_y[k], vertex_x[k + 1], vertex_y[k + 1], g, pair_x[g], pair_y[g]));
        bulk_write(EDGE_WINDOW + 16'(128 * ((g + k) % 4) + 2 * (2 * g + 1 - slot) + 1), 32'h0);
      end
    end

    // rules on gates without parents, which are hit most often
    for (int r = 0; r < 8; r++) begin
      int required;
      int vetoed;
      required = int'($urandom_range(31));
      while (parent[required] >= 0) required = int'($urandom_range(31));
      vetoed = (required + 1 + int'($urandom_range(30))) % 32;
      bulk_write(REG_RULE_REQUIRE + 16'(r), 32'h1 << required);
      bulk_write(REG_RULE_VETO + 16'(r), $urandom_range(1) != 0 ? 32'h1 << vetoed : 32'h0);
      bulk_write(REG_RULE_CONTROL + 16'(r), {16'd0, 8'($urandom_range(255, 1)), 6'd0, 1'($urandom), 1'b1});
    end

    // descriptors, even ones one-dimensional and odd ones two-dimensional
    for (int d = 0; d < 16; d++) begin
      word = '0;
      word[0] = 1'b1;
      word[1] = d[0];
      word[6:2] = 5'($urandom_range(31));
      word[11:7] = 5'($urandom_range(31));
      kx = d[0] ? 4'($urandom_range(6)) : 4'($urandom_range(10));
      ky = d[0] ? 4'($urandom_range(6)) : 4'd0;
      word[15:12] = kx;
      word[19:16] = ky;
      word[20] = 1'($urandom);
      word[25:21] = 5'($urandom_range(31));
      bulk_write(REG_HIST_DESC + 16'(d), word);
      bulk_write(REG_HIST_BASE + 16'(d), 32'($urandom_range(8191)));
    end
    check_bulk("random configuration");
  endtask

  // Descriptors whose bins need no channel: one-dimensional with no bits, so
  // the bin is the base.
  task automatic load_fixed_bins(int bases[16]);
    for (int d = 0; d < 16; d++) begin
      reg_write(REG_HIST_DESC + 16'(d), 32'h1);
      reg_write(REG_HIST_BASE + 16'(d), 32'(bases[d]));
    end
  endtask

  // write a configuration register unless the shadow holds the value already
  task automatic config_write(logic [15:0] address, logic [31:0] data);
    bit known;
    if (model.expected_read(address, known) != data || !known) reg_write(address, data);
  endtask

  // disable the rules that an earlier test of the run left enabled
  task automatic rules_off();
    for (int r = 0; r < RULES; r++) config_write(REG_RULE_CONTROL + 16'(r), 32'h0);
  endtask

  // Check the event counters against the acceptance rules
  task automatic check_event_counters(string what);
    logic [31:0] value;
    reg_read(REG_EVENTS_ACCEPTED, value);
    check(value == 32'(predicted_accepted), $sformatf("%s: EVENTS_ACCEPTED %0d, expected %0d", what, value, predicted_accepted));
    reg_read(REG_EVENTS_EARLY, value);
    check(value == 32'(predicted_early), $sformatf("%s: EVENTS_EARLY %0d, expected %0d", what, value, predicted_early));
    reg_read(REG_EVENTS_BROKEN, value);
    check(value == 32'(predicted_broken), $sformatf("%s: EVENTS_BROKEN %0d, expected %0d", what, value, predicted_broken));
    reg_read(REG_WORDS_STRAY, value);
    if (stray_known) check(value == 32'(predicted_stray), $sformatf("%s: WORDS_STRAY %0d, expected %0d", what, value, predicted_stray));
    note($sformatf("%s: counters accepted %0d early %0d broken %0d stray %0d%s", what, predicted_accepted, predicted_early,
                   predicted_broken, predicted_stray, stray_known ? "" : " (stray not judged)"));
  endtask

  // wait until every accepted event has been decided
  task automatic wait_decisions();
    real last;
    last = $realtime;
    foreach (pending[k]) if (pending[k].decision_time > last) last = pending[k].decision_time;
    wait_until(last + cycles_ns(12));
  endtask

  task automatic print_latency();
    if (latency_errors > 0) fail($sformatf("%0d decisions off the interface's sort latency of %0d cycles", latency_errors, sort_latency));
    if (latency_max < 0) fail("no decision seen, so no sort latency");
    else if (latency_min != latency_max) fail($sformatf("sort latency ranges from %0d to %0d cycles", latency_min, latency_max));
    $display("FIGURE sort_latency_cycles %0d", latency_max);
  endtask

  // Resets

  // Bookkeeping for a reset of the core that starts between from and to:
  // decisions due after it are lost, and the counters are cleared after it.
  function automatic void core_reset_started(real from, real to);
    event_record kept[$];
    foreach (pending[k]) begin
      if (pending[k].decision_time < from) kept.push_back(pending[k]);
      else if (pending[k].decision_time <= to + period) begin
        pending[k].optional = 1;
        kept.push_back(pending[k]);
      end
    end
    pending = kept;
    monitor_running = 0;
    word_index = 0;
    ignore_words = 0;
    counters_cleared();
    event_counters_cleared();
    last_accepted_first = -1.0e9;
  endfunction

  // no readout word may pass once the reset has reached the port
  function automatic void readout_reset_started(real to);
    quiet_from = to;
    quiet_until = 1.0e18;
  endfunction

  real rst_release = 0.0;

  task automatic pulse_rst_n(real length_ns);
    real fall;
    fall = $realtime;
    rst_release = fall + length_ns;
    rst_n = 1'b0;
    core_reset_started(fall, fall);
    readout_reset_started(fall + rd_period);
    model.reset_registers();
    #(length_ns);
    rst_n = 1'b1;
  endtask

  // Resolve the events of a capture window: the first accepted event must have
  // its first word between earliest and latest, and later ones follow the
  // spacing rule.
  task automatic resolve_capture(real earliest, real latest, string what);
    int matched[$];
    int found;
    real previous;
    bit first_found;
    wait_until($realtime + cycles_ns(sort_latency + 40));
    capture_mode = 0;
    foreach (observed_times[o]) begin
      found = -1;
      foreach (captured[c]) begin
        if (observed_times[o] > captured[c].decision_time - period / 2.0 && observed_times[o] < captured[c].decision_time + period / 2.0) found = c;
      end
      if (found < 0) begin
        fail($sformatf("%s: decision at %0.1f ns matches no event sent", what, observed_times[o]));
      end else begin
        matched.push_back(found);
        if (captured[found].predictable && observed_values[o] != {captured[found].right, captured[found].left, captured[found].tag}) begin
          fail($sformatf("%s: event decided %h, scoreboard %h", what, observed_values[o], {captured[found].right, captured[found].left, captured[found].tag}));
        end
      end
    end
    if (matched.size() == 0) begin
      fail($sformatf("%s: no event accepted after the reset", what));
    end else begin
      first_found = 0;
      previous = 0.0;
      foreach (captured[c]) begin
        bit should;
        bit was;
        was = 0;
        foreach (matched[m]) if (matched[m] == c) was = 1;
        if (!first_found) should = was;
        else should = captured[c].first_time - previous > cycles_ns(event_cycles) - period / 2.0;
        if (was && !first_found) begin
          first_found = 1;
          if (captured[c].first_time < earliest || captured[c].first_time > latest) begin
            fail($sformatf("%s: first event accepted with its first word at %0.1f ns, expected between %0.1f and %0.1f ns",
                           what, captured[c].first_time, earliest, latest));
          end else begin
            note($sformatf("%s: first event accepted %0.0f cycles after the earliest allowed start", what, (captured[c].first_time - earliest) / period));
          end
        end
        if (first_found && was != should) fail($sformatf("%s: event with first word at %0.1f ns %s", what, captured[c].first_time, was ? "accepted but early" : "not accepted"));
        if (was) begin
          previous = captured[c].first_time;
          predicted_accepted++;
          last_accepted_first = captured[c].first_time;
          if (!captured[c].predictable) fail($sformatf("%s: scoreboard cannot predict: %s", what, captured[c].reason));
          accepted_events.push_back(captured[c]);
        end else if (first_found) begin
          predicted_early++;
        end
      end
    end
    captured.delete();
    observed_times.delete();
    observed_values.delete();
    monitor_running = 1;
  endtask

  // Tests

  task automatic test_workload();
    logic [31:0] value;
    real mean;
    note("load a random configuration: 32 gates over four units, 8 rules, 16 descriptors");
    load_random_config();
    set_run(1);
    note("send 150 random events back to back");
    fork
      event_stream(150);
    join_none
    while (stream_sent < 8) @(stream_progress);
    note("swap the sets while events flow");
    swap_sets("workload swap");
    note("drain set A while events flow, and read back the configuration meanwhile");
    drain_begin(ANSWER_OK, "workload drain of set A");
    read_back_config("workload configuration during the events");
    drain_finish(drain_timeout_ns, "workload drain of set A");
    void'(check_drained_epoch(0, "workload drain of set A"));
    reg_read(REG_STATUS, value);
    check(!value[DRAIN_BUSY] && value[IDLE_SET_DRAINED], $sformatf("workload drain of set A: STATUS %h after the drain", value));
    check_flags(32'h1 << DRAIN_DONE, "workload drain of set A");

    // Drain set B while the last events still flow, so that the readout
    // streams through the whole run. The events after this swap are checked
    // by their decisions alone.
    note("swap again and drain set B while events flow");
    swap_sets("workload second swap");
    drain_begin(ANSWER_OK, "workload drain of set B");
    check(stream_active, "workload: the events ended before the drain of set B began");
    drain_finish(drain_timeout_ns, "workload drain of set B");
    void'(check_drained_epoch(1, "workload drain of set B"));
    check_flags(32'h1 << DRAIN_DONE, "workload drain of set B");
    while (stream_active) @(stream_progress);
    wait_decisions();
    set_run(0);
    check(decisions_seen == 150, $sformatf("R1 held parameter set: %0d decisions for 150 events", decisions_seen));
    check_event_counters("workload");
    begin
      int with_gates;
      int gate_bits;
      with_gates = 0;
      gate_bits = 0;
      foreach (accepted_events[k]) begin
        if (accepted_events[k].decision[47:16] != 0) with_gates++;
        gate_bits += $countones(accepted_events[k].decision[47:16]);
      end
      note($sformatf("workload: %0d of %0d events inside some gate, %0d gate bits set in all", with_gates, accepted_events.size(), gate_bits));
      note($sformatf("workload: first event channels %h, mask %h", accepted_events[0].channels, accepted_events[0].decision[47:16]));
    end
    $display("FIGURE lanes %0d", lanes);
    mean = (last_decision_time - first_decision_time) / period / real'(decisions_seen - 1);
    if (mean == real'(int'(mean))) $display("FIGURE event_cycles %0d", int'(mean));
    else $display("FIGURE event_cycles %0.2f", mean);
    print_latency();
    reg_read(REG_STATUS, value);
    note($sformatf("R1 held parameter set: every decision of 150 back-to-back events and the counters of both drains checked, STATUS %h", value));
  endtask

  // directed cases of the reference model
  logic [47:0] case_config[2048];
  logic [15:0] case_events[8256];
  logic [319:0] case_params[256];
  logic [47:0] case_decisions[256];

  function automatic bit file_exists(string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0) return 0;
    $fclose(handle);
    return 1;
  endfunction

  // hist.hex of the case whose drain is still streaming
  logic [31:0] case_hist_drained[BINS];
  string drained_case = "";
  int drained_epoch = -1;

  // compare the drain of the previous case once it has finished
  task automatic finish_case_drain();
    int bad;
    if (drained_case == "") return;
    drain_finish(drain_timeout_ns, {"case ", drained_case});
    bad = 0;
    for (int b = 0; b < BINS; b++) begin
      if (drained[b] != case_hist_drained[b]) begin
        bad++;
        if (bad <= 5) fail($sformatf("case %s: bin %0d drained %0d, model %0d", drained_case, b, drained[b], case_hist_drained[b]));
      end
    end
    note($sformatf("case %s: drained counters against the model, %0d bins differ", drained_case, bad));
    void'(check_drained_epoch(drained_epoch, {"case ", drained_case, " scoreboard"}));
    check_flags(32'h1 << DRAIN_DONE, {"case ", drained_case});
    drained_case = "";
  endtask

  task automatic finish_drain_job();
    logic [31:0] value;
    job_checking = 1;
    case (job.kind)
      JOB_CASE: finish_case_drain();
      JOB_CARRY: finish_carry_drain();
      JOB_BACKPRESSURE: begin
        drain_finish(drain_timeout_ns * 3.0, job.what);
        void'(check_drained_epoch(job.epoch, job.what));
        reg_read(REG_STATUS, value);
        check(!value[DRAIN_BUSY] && value[IDLE_SET_DRAINED], $sformatf("STATUS %h after a drain", value));
        check_flags(32'h1 << DRAIN_DONE, job.what);
      end
      default: drain_check_set(job.epoch, job.what);
    endcase
    job_checking = 0;
    job_active = 0;
    ready_percent = 100;
  endtask

  // One case of the reference model. Its writes set every configuration
  // register, every coefficient and the valid half of every edge word, so a
  // case needs no reset before it; a write that repeats the value already
  // held is skipped. Its counters go to a set that was drained, and that set
  // is drained while the next case or the next test loads.
  task automatic run_case(string name);
    string prefix;
    int writes;
    int count;
    int skipped;
    int bad;
    int first_event;
    logic [15:0] address;
    logic [31:0] data;
    logic [31:0] known_value;
    bit known;
    event_words_t words;
    prefix = {"tests/cases/", name};
    if (!file_exists({prefix, ".cfg.hex"}) || !file_exists({prefix, ".events.hex"}) || !file_exists({prefix, ".params.hex"})
        || !file_exists({prefix, ".decisions.hex"}) || !file_exists({prefix, ".hist.hex"})) begin
      fail($sformatf("case %s: a case file is missing in tests/cases", name));
      return;
    end
    foreach (case_config[k]) case_config[k] = '0;
    foreach (case_events[k]) case_events[k] = '0;
    $readmemh({prefix, ".cfg.hex"}, case_config);
    $readmemh({prefix, ".events.hex"}, case_events);
    $readmemh({prefix, ".params.hex"}, case_params);
    $readmemh({prefix, ".decisions.hex"}, case_decisions);
    writes = int'(case_config[0]);
    count = int'(case_events[0]);
    note($sformatf("case %s: %0d writes, %0d events", name, writes, count));
    if (writes > 2047 || count > 256) begin
      fail($sformatf("case %s: more writes or events than the bench holds", name));
      return;
    end

    skipped = 0;
    for (int k = 1; k <= writes; k++) begin
      if (k % 16 == 0) service_drains();
      address = case_config[k][47:32];
      data = case_config[k][31:0];
      known_value = model.expected_read(address, known);
      if (!model.is_config(address)) fail($sformatf("case %s: write to %h outside the configuration", name, address));
      else if (known && known_value == data) skipped++;
      else bulk_write(address, data);
    end
    check_bulk({"case ", name});
    note($sformatf("case %s: configuration written, %0d writes skipped as unchanged", name, skipped));

    // Count into the active set while the drain of the idle one goes on.
    service_drains();
    set_run(1);
    first_event = accepted_events.size();
    for (int e = 0; e < count; e++) begin
      for (int i = 0; i < EVENT_WORDS; i++) words[i] = case_events[1 + EVENT_WORDS * e + i];
      send_event(words);
      send_idle(event_cycles - EVENT_WORDS);
    end
    wait_decisions();
    set_run(0);

    // scoreboard against the reference model
    check(accepted_events.size() - first_event == count, $sformatf("case %s: %0d events accepted of %0d", name, accepted_events.size() - first_event, count));
    bad = 0;
    for (int e = 0; e < count && first_event + e < accepted_events.size(); e++) begin
      if (accepted_events[first_event + e].channels != case_params[e]) begin
        bad++;
        if (bad <= 4) begin
          for (int j = 0; j < CHANNELS; j++) begin
            if (accepted_events[first_event + e].channels[10 * j +: 10] != case_params[e][10 * j +: 10]) begin
              fail($sformatf("case %s event %0d channel %0d: scoreboard %0d, model %0d", name, e, j,
                             accepted_events[first_event + e].channels[10 * j +: 10], case_params[e][10 * j +: 10]));
            end
          end
        end
      end
      if (accepted_events[first_event + e].decision != case_decisions[e]) begin
        bad++;
        if (bad <= 8) fail($sformatf("case %s event %0d: scoreboard decision %h, model %h", name, e, accepted_events[first_event + e].decision, case_decisions[e]));
      end
    end
    note($sformatf("case %s: scoreboard channels, masks and decisions against the model, %0d differences", name, bad));

    // swap to a drained set and drain this case's set
    finish_drains();
    $readmemh({prefix, ".hist.hex"}, case_hist_drained);
    drained_case = name;
    drained_epoch = current_epoch();
    swap_sets({"case ", name});
    queue_drain(JOB_CASE, 100, drained_epoch, {"case ", name});
    service_drains();
  endtask

  // The last case's drain is left to the next test of the run, or to the end.
  task automatic test_cases();
    string names[4] = '{"geometry", "histogram", "scaling", "random"};
    foreach (names[n]) run_case(names[n]);
    note("end channels: the geometry case holds the full square with channels 0 and 1,023 on both axes");
    print_latency();
  endtask

  // BIST, its refusals and its lock
  task automatic test_bist();
    logic [31:0] value;
    real started;
    int accepted_before;
    note("the datasheet rule on A_BIST_EN is not visible at the pins and is asserted at the macros elsewhere");

    note("BIST start refused while running");
    set_run(1);
    reg_write_expect(REG_COMMAND, 32'h1 << BIST, ANSWER_BUSY, "R4 BIST while running");
    check_flags(32'h1 << BIST_REFUSED, "R4 BIST while running");
    set_run(0);

    // end the stalled drain with a readout soft reset rather than wait for it
    note("BIST start refused during a drain");
    ready_percent = 0;
    drain_begin(ANSWER_OK, "drain before BIST");
    #(2000.0);
    reg_write_expect(REG_COMMAND, 32'h1 << BIST, ANSWER_BUSY, "BIST during a drain");
    check_flags(32'h1 << BIST_REFUSED, "BIST during a drain");
    reg_write(REG_CONTROL, 32'h1 << READOUT_RESET);
    readout_reset_started(spi_bit55_time + 8 * SPI_PERIOD + 5 * rd_period);
    ready_percent = 100;
    #(1000.0);
    drain_open = 0;
    check(drain_count == 0, $sformatf("%0d words passed with rd_ready low", drain_count));
    check_flags(32'h1 << DRAIN_ABORTED, "drain before BIST aborted");

    note("BIST lock: core soft reset during BIST");
    reg_write_expect(REG_COMMAND, 32'h1 << BIST, ANSWER_OK, "BIST start before the core soft reset");
    model.lose_memories();
    #(real'($urandom_range(20000, 5000)));
    reg_read(REG_STATUS, value);
    check(value[BIST_BUSY], $sformatf("STATUS %h during BIST", value));
    reg_write(REG_CONTROL, 32'h1 << CORE_RESET);
    core_reset_started(spi_bit55_time, spi_bit55_time + 8 * SPI_PERIOD + cycles_ns(SOFT_RESET_CYCLES));
    reg_read(REG_STATUS, value);
    check(!value[BIST_BUSY] && value[CLEARING], $sformatf("STATUS %h after the core soft reset during BIST, expected BIST stopped and CLEARING", value));
    wait_status(CLEARING, 1'b0, 200000.0, "clear after the core soft reset during BIST");
    reg_read(REG_STATUS, value);
    check(value[IDLE] && !value[BIST_BUSY] && !value[BIST_DONE], $sformatf("STATUS %h after the clear, expected IDLE and no BIST_DONE", value));
    reg_read_check(REG_BIST_FAIL, 32'h0, "BIST_FAIL after the core soft reset during BIST");
    reg_write_expect(REG_COMMAND, 32'h1 << SWAP, ANSWER_OK, "BIST lock: swap after the core soft reset during BIST");
    check_flags(32'h1 << SWAP_DONE, "BIST lock: swap after the core soft reset during BIST");

    // The coefficient and edge macro models read bit 0 as 1 throughout the
    // second BIST of the run (+sram_fault_bist=2). The counter macros have no
    // fault, so BIST_FAIL must name exactly the five faulty macros.
    note("BIST with a stuck read bit in the coefficient and edge macros");
    check(fault_bist == 2, $sformatf("the bist test needs +sram_fault_bist=2 for its faulty BIST, found %0d", fault_bist));
    reg_write_expect(REG_COMMAND, 32'h1 << BIST, ANSWER_OK, "BIST start with injected faults");
    started = spi_bit55_time;
    model.lose_memories();
    reg_read(REG_STATUS, value);
    check(value[BIST_BUSY] && !value[BIST_DONE], $sformatf("STATUS %h after the start of the faulty BIST", value));

    // Make the register tests of the spi test here, since they need neither
    // the memories nor the ports. They end about 700 us into the run, before
    // the BIST window of make power-windows, which begins at 1,000 us.
    if (later_test("spi")) begin
      bench_log::test_name = "spi";
      test_spi_registers();
      bench_log::test_name = "bist";
    end
    wait_until(started + cycles_ns(BIST_CYCLES - 1000));
    wait_status(BIST_BUSY, 1'b0, cycles_ns(2 * BIST_CYCLES), "BIST with injected faults");
    wait_status(CLEARING, 1'b0, cycles_ns(3 * CLEAR_CYCLES), "clear after the faulty BIST");
    reg_read(REG_STATUS, value);
    check(value[IDLE] && value[BIST_DONE] && !value[BIST_PASS], $sformatf("STATUS %h after the faulty BIST, expected IDLE and BIST_DONE without BIST_PASS", value));
    reg_read_check(REG_BIST_FAIL, 32'h0000_001F, "BIST_FAIL after the faulty BIST, coefficient and edge macros only");
    counters_cleared();

    note("start BIST on all 13 macros");
    reg_write_expect(REG_COMMAND, 32'h1 << BIST, ANSWER_OK, "BIST start");
    started = spi_bit55_time;
    model.lose_memories();
    reg_read(REG_STATUS, value);
    check(value[BIST_BUSY] && !value[IDLE] && !value[RUNNING], $sformatf("STATUS %h after the BIST start", value));

    note("BIST lock: second start, drain, swap and window refused; RUN stays ineffective");
    reg_write_expect(REG_COMMAND, 32'h1 << BIST, ANSWER_BUSY, "BIST lock second start");
    reg_write_expect(REG_COMMAND, 32'h1 << DRAIN, ANSWER_BUSY, "BIST lock drain");
    reg_write_expect(REG_COMMAND, 32'h1 << SWAP, ANSWER_BUSY, "BIST lock swap");
    reg_write_expect(COEF_WINDOW, 32'h0, ANSWER_BUSY, "BIST lock window write");
    check_flags((32'h1 << BIST_REFUSED) | (32'h1 << DRAIN_REFUSED) | (32'h1 << SWAP_REFUSED) | (32'h1 << WINDOW_REFUSED), "BIST lock");
    reg_write(REG_CONTROL, 32'h1 << RUN);
    accepted_before = predicted_accepted;
    fork
      event_stream(-1);
    join_none
    forever begin
      reg_read(REG_STATUS, value);
      check(!value[RUNNING], $sformatf("BIST lock: RUNNING set during BIST (STATUS %h)", value));
      if (!value[BIST_BUSY]) break;
      if ($realtime - started > cycles_ns(3 * BIST_CYCLES)) begin
        fail("BIST still busy after three times its stated length");
        break;
      end
      #(5000.0);
    end
    stop_stream();
    note($sformatf("BIST ended after %0.0f core cycles", ($realtime - started) / period));
    check(value[CLEARING], $sformatf("no counter clear after BIST (STATUS %h)", value));
    reg_write_expect(REG_COMMAND, 32'h1 << DRAIN, ANSWER_BUSY, "BIST lock drain during the clear after BIST");
    reg_write_expect(REG_COMMAND, 32'h1 << SWAP, ANSWER_BUSY, "BIST lock swap during the clear after BIST");
    check_flags((32'h1 << DRAIN_REFUSED) | (32'h1 << SWAP_REFUSED), "BIST lock during the clear");
    forever begin
      reg_read(REG_STATUS, value);
      if (!value[CLEARING]) break;
      check(!value[RUNNING], $sformatf("BIST lock: RUNNING set during the clear after BIST (STATUS %h)", value));
      if ($realtime - started > cycles_ns(3 * BIST_CYCLES + 3 * CLEAR_CYCLES)) begin
        fail("counter clear after BIST does not end");
        break;
      end
    end
    check(value[RUNNING], $sformatf("BIST lock: RUNNING not set after the clear with RUN set (STATUS %h)", value));
    check(value[BIST_DONE] && value[BIST_PASS], $sformatf("BIST_DONE and BIST_PASS not set (STATUS %h)", value));
    reg_read_check(REG_BIST_FAIL, 32'h0, "BIST pass after a faulty BIST");
    check(predicted_accepted == accepted_before, "bench error: events predicted during the BIST lock");
    reg_read(REG_EVENTS_ACCEPTED, value);
    check(value == 32'(accepted_before), $sformatf("BIST lock: %0d events accepted during BIST, none expected", value - 32'(accepted_before)));
    event_counters_cleared();
    reg_read(REG_EVENTS_ACCEPTED, value);
    predicted_accepted = int'(value);
    reg_read(REG_EVENTS_EARLY, value);
    predicted_early = int'(value);
    reg_read(REG_EVENTS_BROKEN, value);
    predicted_broken = int'(value);
    reg_read(REG_WORDS_STRAY, value);
    predicted_stray = int'(value);
    stray_known = 1;
    counters_cleared();
    set_run(0);

    // The later tests of the run load the memories they use, and the cases
    // load both windows whole. Drain the idle set behind them to show that
    // the clear after BIST emptied it.
    reg_read(REG_STATUS, value);
    if (!value[IDLE_SET_DRAINED]) note("the idle set does not count as drained after the clear that follows BIST");
    queue_drain(JOB_SET, 100, -1, "idle set after BIST, all zero after the clear");
  endtask

  // SPI framing, handshake and register rules
  bit spi_registers_done = 0;

  task automatic test_spi();
    if (!spi_registers_done) test_spi_registers();
    test_spi_handshake();
  endtask

  // register access, unused bits and answers to unknown requests
  task automatic test_spi_registers();
    logic [31:0] value;
    logic [7:0] status;
    logic [15:0] unknown_addresses[11] = '{16'h0006, 16'h0007, 16'h000C, 16'h00FF, 16'h0178, 16'h01A0, 16'h0FFF, 16'h1200, 16'h2200, 16'h3000, 16'hFFFF};
    logic [7:0] unknown_commands[4] = '{8'h00, 8'h01, 8'h0B, 8'hFF};

    note("register access at 20 MHz and unused bits");
    reg_read_check(REG_ID, {PROJECT_CODE, 8'(lanes)}, "ID");
    reg_write(REG_ID, 32'h0);
    reg_read_check(REG_ID, {PROJECT_CODE, 8'(lanes)}, "ID after a write to a read-only register");
    reg_write(REG_SCALE, 32'hFFFF_FFFF);
    reg_read_check(REG_SCALE, SCALE_BITS, "SCALE unused bits");
    reg_write(REG_OFFSET + 5, 32'hFFFF_FFFF);
    reg_read_check(REG_OFFSET + 5, OFFSET_BITS, "OFFSET unused bits");
    reg_write(REG_RULE_CONTROL + 3, 32'hFFFF_FFFF);
    reg_read_check(REG_RULE_CONTROL + 3, RULE_CONTROL_BITS, "RULE_CONTROL unused bits");
    reg_write(REG_HIST_DESC + 9, 32'hFFFF_FFFF);
    reg_read_check(REG_HIST_DESC + 9, HIST_DESC_BITS, "HIST_DESC unused bits");
    reg_write(REG_HIST_BASE + 15, 32'hFFFF_FFFF);
    reg_read_check(REG_HIST_BASE + 15, HIST_BASE_BITS, "HIST_BASE unused bits");
    reg_read_check(REG_COMMAND, 32'h0, "COMMAND reads 0");

    // A register whose clock gate opened on other requests would take their
    // data, so each one gets its own pattern and is read after all of them.
    note("ANCESTORS: distinct patterns written, then all read back");
    for (int g = 0; g < 32; g++) bulk_write(REG_ANCESTORS + 16'(g), 32'hA5C3_0F96 ^ (32'h0101_0101 * 32'(g + 1)));
    for (int g = 0; g < 32; g++) begin
      reg_read_check(REG_ANCESTORS + 16'(g), 32'hA5C3_0F96 ^ (32'h0101_0101 * 32'(g + 1)), "ANCESTORS read back after all writes");
    end

    note("R2 CS_N rising half a period after the last data bit of a write");
    for (int k = 0; k < 4; k++) begin
      logic [31:0] written;
      written = $urandom;
      spi_frame(SPI_WRITE, REG_RULE_REQUIRE + 16'(k), written, 1, value, status);
      model.write(REG_RULE_REQUIRE + 16'(k), written);
      reg_read_check(REG_RULE_REQUIRE + 16'(k), written, "R2 write with CS_N raised early");
    end

    note("unknown commands and addresses give ERROR");
    foreach (unknown_commands[c]) begin
      spi_frame(unknown_commands[c], REG_ID, 32'h0, 0, value, status);
      check(status == ANSWER_ERROR, $sformatf("command %h answered %h, expected ERROR", unknown_commands[c], status));
    end
    foreach (unknown_addresses[a]) begin
      reg_read_status(unknown_addresses[a], value, status);
      check(status == ANSWER_ERROR, $sformatf("read of unknown address %h answered %h", unknown_addresses[a], status));
      reg_write_status(unknown_addresses[a], 32'hFFFF_FFFF, status);
      check(status == ANSWER_ERROR, $sformatf("write to unknown address %h answered %h", unknown_addresses[a], status));
    end
    spi_registers_done = 1;
  endtask

  // stale answers, requests with ev_clk stopped, COMMAND and FLAGS rules
  task automatic test_spi_handshake();
    logic [31:0] value;
    logic [7:0] status;
    logic [31:0] status_before;
    logic [31:0] flags_before;
    logic [31:0] two_bits[7] = '{(32'h1 << SWAP) | (32'h1 << DRAIN), (32'h1 << SWAP) | (32'h1 << 31), (32'h1 << SWAP) | (32'h1 << 3),
                                (32'h1 << DRAIN) | (32'h1 << 16), (32'h1 << DRAIN) | (32'h1 << 31), (32'h1 << SWAP) | (32'h1 << 7),
                                (32'h1 << 3) | (32'h1 << 31)};

    note("SPI stale answer: reads with ev_clk stopped");
    reg_write(REG_RULE_VETO, 32'h1234_5678);
    wait_cycles(2);
    #(period * 0.2);
    core_clock_on = 0;
    #(1000.0);
    reg_read_status(REG_ID, value, status);
    check(status == ANSWER_NONE && value == 0, $sformatf("SPI stale answer: read of ID with ev_clk stopped answered %h with %h", status, value));
    reg_read_status(REG_RULE_VETO, value, status);
    check(status == ANSWER_NONE && value == 0, $sformatf("SPI stale answer: second read with ev_clk stopped answered %h with %h", status, value));
    core_clock_on = 1;
    #(1000.0);
    reg_read_check(REG_RULE_VETO, 32'h1234_5678, "SPI stale answer: first read after ev_clk restarts");
    reg_read_check(REG_ID, {PROJECT_CODE, 8'(lanes)}, "SPI stale answer: second read after ev_clk restarts");

    note("write with ev_clk stopped is carried out once it runs again");
    wait_cycles(2);
    #(period * 0.2);
    core_clock_on = 0;
    reg_write_status(REG_RULE_VETO + 1, 32'hCAFE_F00D, status);
    check(status == ANSWER_NONE, $sformatf("write with ev_clk stopped answered %h", status));
    reg_read_status(REG_RULE_VETO + 1, value, status);
    check(status == ANSWER_NONE && value == 0, $sformatf("SPI stale answer: read behind an unanswered write answered %h with %h", status, value));
    core_clock_on = 1;
    #(1000.0);
    model.write(REG_RULE_VETO + 1, 32'hCAFE_F00D);
    reg_read_check(REG_RULE_VETO + 1, 32'hCAFE_F00D, "write held while ev_clk was stopped");

    // An unknown command is handed over at bit 55 as a write is, so a frame
    // that ends before bit 55 leaves no request behind it.
    note("unknown odd command ended before bit 55 with ev_clk stopped: no request left behind");
    wait_cycles(2);
    #(period * 0.2);
    core_clock_on = 0;
    spi_end_bit = 40;
    spi_frame(8'h01, REG_RULE_VETO + 16'd2, 32'hFFFF_FFFF, 1, value, status);
    spi_frame(8'h0B, REG_RULE_VETO + 16'd2, 32'hFFFF_FFFF, 1, value, status);
    spi_end_bit = 55;
    reg_write_status(REG_RULE_VETO + 2, 32'h0BAD_F00D, status);
    check(status == ANSWER_NONE, $sformatf("write with ev_clk stopped answered %h", status));
    core_clock_on = 1;
    #(1000.0);
    model.write(REG_RULE_VETO + 2, 32'h0BAD_F00D);
    reg_read_check(REG_RULE_VETO + 2, 32'h0BAD_F00D, "write after unknown odd commands ended before bit 55");

    // Finish the drains that earlier tests of the run left behind, because
    // the checks below read DRAIN_BUSY, swap the sets and clear every flag.
    finish_drains();

    // SWAP or DRAIN alone would be accepted here, so a word carried out in
    // part shows in STATUS and FLAGS.
    note("COMMAND with two bits gives ERROR, listed or not, and changes nothing");
    reg_read(REG_STATUS, status_before);
    check(status_before[IDLE] && status_before[IDLE_SET_DRAINED] && !status_before[DRAIN_BUSY],
          $sformatf("bench setup: STATUS %h before the COMMAND checks, expected IDLE and IDLE_SET_DRAINED", status_before));
    reg_read(REG_FLAGS, flags_before);
    foreach (two_bits[c]) begin
      reg_write_expect(REG_COMMAND, two_bits[c], ANSWER_ERROR, "COMMAND with two bits");
      reg_read(REG_STATUS, value);
      check(value == status_before, $sformatf("COMMAND %h with two bits changed STATUS from %h to %h", two_bits[c], status_before, value));
    end
    reg_write_expect(REG_COMMAND, 32'h1 << 9, ANSWER_OK, "COMMAND with one unlisted bit");
    reg_read(REG_STATUS, value);
    check(value == status_before, $sformatf("COMMAND with one unlisted bit changed STATUS from %h to %h", status_before, value));
    reg_read_check(REG_FLAGS, flags_before, "FLAGS after the COMMAND checks");

    note("write 1 to clear FLAGS");
    reg_write(REG_COMMAND, 32'h1 << SWAP);
    swap_times.push_back(spi_bit55_time);
    #(1000.0);
    reg_write_expect(REG_COMMAND, 32'h1 << SWAP, ANSWER_BUSY, "SWAP with the idle set not drained");
    set_run(1);
    reg_write_expect(EDGE_WINDOW, 32'h0, ANSWER_BUSY, "window write while running");
    reg_read_status(COEF_WINDOW, value, status);
    check(status == ANSWER_BUSY, $sformatf("window read while running answered %h", status));
    set_run(0);
    reg_read(REG_FLAGS, value);
    check(value == ((32'h1 << SWAP_REFUSED) | (32'h1 << WINDOW_REFUSED) | (32'h1 << SWAP_DONE)), $sformatf("FLAGS %h, expected SWAP_REFUSED, WINDOW_REFUSED and SWAP_DONE", value));
    reg_write(REG_FLAGS, 32'h0);
    reg_read_check(REG_FLAGS, value, "FLAGS after writing 0");
    reg_write(REG_FLAGS, 32'h1 << SWAP_REFUSED);
    reg_read_check(REG_FLAGS, value & ~(32'h1 << SWAP_REFUSED), "FLAGS after clearing SWAP_REFUSED");
    reg_write(REG_FLAGS, 32'hFFFF_FFFF);
    reg_read_check(REG_FLAGS, 32'h0, "FLAGS after clearing all");

    // Drain the set that the swap left idle behind the next test, as every
    // other test that swaps does, so that the next swap of the run is accepted.
    queue_drain(JOB_SET, 100, current_epoch() - 1, "spi, idle set after the swap");
    service_drains();
    note("MISO was checked floating at bit 0 of every frame and with spi_cs_n high after it");
  endtask

  // memory windows, refusals around RUN and the IDLE limit
  task automatic test_windows();
    logic [31:0] value;
    logic [7:0] status;
    logic [15:0] address;
    int bases[16];
    real run_fall;
    real target;
    logic [15:0] window_addresses[16];
    bit unused_known;

    // The rules are disabled, so the decisions do not depend on the memories,
    // and only the window words that the test touches are written.
    note("sixteen descriptors on bank 1 of distinct words, window words written and read back while IDLE");
    service_drains();
    rules_off();
    for (int d = 0; d < 16; d++) bases[d] = 8 * (100 + 7 * d) + 2 + (d % 2);
    load_fixed_bins(bases);
    for (int k = 0; k < 16; k++) begin
      window_addresses[k] = (k % 2 != 0) ? EDGE_WINDOW + 16'(32 * k + 9) : COEF_WINDOW + 16'(32 * k + 7);
      reg_write(window_addresses[k], $urandom);
    end
    for (int k = 0; k < 16; k++) begin
      reg_read_check(window_addresses[k], model.expected_read(window_addresses[k], unused_known), "window read while IDLE");
    end

    note("R3 window access refused while running");
    set_run(1);
    fork
      event_stream(-1);
    join_none
    for (int k = 0; k < 4; k++) begin
      address = window_addresses[$urandom_range(15)];
      reg_write_expect(address, 32'hDEAD_BEEF, ANSWER_BUSY, "R3 window write while running");
      reg_read_status(address, value, status);
      check(status == ANSWER_BUSY, $sformatf("R3 window read while running answered %h", status));
    end
    check_flags(32'h1 << WINDOW_REFUSED, "R3 window while running");

    // Clear RUN three cycles after an event's first word with CS_N raised
    // early, so that the next frame follows as soon as the interface allows.
    for (int round = 0; round < 3; round++) begin
      while (stream_first_times.size() == 0) @(stream_progress);
      target = stream_first_times[$] + cycles_ns(3 * event_cycles + 3);
      wait_until(target - 2775.0);
      spi_frame(SPI_WRITE, REG_CONTROL, 32'h0, 1, value, status);
      run_fall = spi_bit55_time;
      monitor_running = 0;
      stream_stop = 1;
      if (round == 0) begin
        note("R3 window write in the cycles just after RUN falls");
        reg_write_expect(window_addresses[1], 32'hDEAD_BEEF, ANSWER_BUSY, "R3 window write just after RUN falls");
        note($sformatf("R3 window write served about %0.0f cycles after the RUN write", (spi_bit55_time - run_fall) / period));
      end else if (round == 1) begin
        note("R3 window read in the cycles just after RUN falls");
        reg_read_status(window_addresses[0], value, status);
        check(status == ANSWER_BUSY, $sformatf("R3 window read %0.0f cycles after RUN fell answered %h", (spi_bit23_time - run_fall) / period, status));
      end else begin
        note("IDLE limit: STATUS read 1,024/LANES + 160 cycles after RUN falls");
        target = run_fall + 8 * SPI_PERIOD + cycles_ns(idle_limit) + period;
        wait_until(target - 1175.0);
        reg_read(REG_STATUS, value);
        check(value[IDLE], $sformatf("IDLE limit: IDLE not set %0.0f cycles after the RUN write (STATUS %h)", (spi_bit23_time - run_fall) / period, value));
      end
      while (stream_active) @(stream_progress);
      wait_status(IDLE, 1'b1, 20000.0, "IDLE after RUN falls");
      reg_read_check(REG_CONTROL, 32'h0, "CONTROL after RUN written with CS_N raised early");
      if (round < 2) begin
        check_flags(32'h1 << WINDOW_REFUSED, "R3 window just after RUN falls");
        set_run(1);
        fork
          event_stream(-1);
        join_none
      end
    end
    wait_decisions();

    note("window contents untouched by the refused accesses");
    for (int k = 0; k < 16; k++) begin
      address = window_addresses[k];
      reg_read_check(address, model.expected_read(address, unused_known), "window after refusals");
    end
    check_event_counters("windows");
    finish_drains();
    swap_sets("windows");
    queue_drain(JOB_SET, 100, current_epoch() - 1, "windows, sixteen hits on one bank");
    service_drains();
    print_latency();
  endtask

  // acceptance rules of the event port
  task automatic test_events();
    real start;
    logic [31:0] value;
    int first;
    // The rule needs no gate, so the edge window is left unloaded, and every
    // accepted event is sorted right with its tag. Gain alone fixes channel 1
    // at 1,023 and channel 2 at 0 for the two-dimensional descriptors.
    note("one rule without gates, descriptors on fixed bins and on channels 1 and 2");
    service_drains();
    first = accepted_events.size();
    rules_off();
    config_write(REG_RULE_REQUIRE, 32'h0);
    config_write(REG_RULE_VETO, 32'h0);
    config_write(REG_SCALE + 2, 32'h0);
    reg_write(REG_SCALE + 1, {16'd0, 16'hFFFF});
    reg_write(REG_OFFSET + 1, 32'h007F_FFFF);
    reg_write(REG_RULE_CONTROL, 32'h0000_5A03);
    for (int d = 0; d < 16; d++) begin
      reg_write(REG_HIST_DESC + 16'(d), (d < 8) ? 32'h1 : (32'h1 | (32'h1 << 1) | (32'd1 << 2) | (32'd2 << 7) | (32'd3 << 12) | (32'd3 << 16)));
      reg_write(REG_HIST_BASE + 16'(d), 32'(40 * d));
    end
    set_run(1);
    for (int e = 0; e < 4; e++) begin
      send_event(random_words());
      send_idle(event_cycles - EVENT_WORDS);
    end
    wait_decisions();
    for (int k = first; k < accepted_events.size(); k++) begin
      check(accepted_events[k].channels[19:10] == 1023 && accepted_events[k].channels[29:20] == 0,
            "bench setup does not give channels 1,023 and 0");
      check(accepted_events[k].right && accepted_events[k].tag == 8'h5A, "scoreboard does not sort right with tag 5A");
    end

    note($sformatf("event spacing with drops: %0d, %0d and %0d cycles from the last accepted event",
                   event_cycles - 1, event_cycles, event_cycles + 1));
    send_event(random_words());
    send_idle(event_cycles - 1 - EVENT_WORDS);
    send_event(random_words());
    send_idle(event_cycles - EVENT_WORDS);
    send_event(random_words());
    send_idle(event_cycles - EVENT_WORDS);
    send_event(random_words());
    send_idle(event_cycles + 1 - EVENT_WORDS);
    send_event(random_words());
    send_idle(event_cycles);

    note("early event, and spacing measured from the last accepted event");
    send_event(random_words());
    send_idle(200 - EVENT_WORDS);
    send_event(random_words());
    send_idle(event_cycles + 10 - 200 - EVENT_WORDS);
    send_event(random_words());
    send_idle(event_cycles);

    note("event spacing with drops: a broken event does not restart the interval");
    send_event(random_words(), 10);
    send_idle(30);
    send_event(random_words());
    send_idle(event_cycles);

    note("valid dropping on word 32 and on word 2");
    send_event(random_words(), 31);
    send_idle(event_cycles);
    send_event(random_words(), 1);
    send_idle(event_cycles);

    note("repeated first-word marker on word 21 and word 6: the marked word starts a new event");
    send_event(random_words(), 20);
    send_event(random_words());
    send_idle(event_cycles);
    send_event(random_words(), 5);
    send_event(random_words());
    send_idle(event_cycles);

    note("stray words");
    send_stray(5);
    send_idle(3);
    send_stray(1);
    send_idle(event_cycles);

    note($sformatf("event spacing with drops: events at %0d-cycle spacing, every second one sorted", event_cycles / 2));
    for (int e = 0; e < 16; e++) begin
      send_event(random_words());
      send_idle(event_cycles / 2 - EVENT_WORDS);
    end
    send_idle(event_cycles);

    note("event spacing with drops: events at 200-cycle spacing");
    for (int e = 0; e < 8; e++) begin
      send_event(random_words());
      send_idle(200 - EVENT_WORDS);
    end
    send_idle(event_cycles);
    wait_decisions();
    check_event_counters("event spacing with drops");

    note("RUN cleared during an event: the event completes, later ones are ignored");
    start = $realtime;
    fork
      begin
        wait_until(start + 2775.0 - cycles_ns(12));
        send_event(random_words());
        send_idle(event_cycles - EVENT_WORDS);
        send_event(random_words());
        send_idle(event_cycles - EVENT_WORDS);
        send_event(random_words());
        send_idle(8);
      end
    join_none
    reg_write(REG_CONTROL, 32'h0);
    check(spi_bit55_time > last_first_sample, "bench timing: RUN cleared before the event's first word");
    monitor_running = 0;
    wait_decisions();
    wait_status(IDLE, 1'b1, 20000.0, "IDLE after RUN cleared during an event");

    note("events while RUNNING is low are ignored and not counted");
    for (int e = 0; e < 3; e++) begin
      send_event(random_words());
      send_idle(event_cycles - EVENT_WORDS);
    end
    wait_decisions();
    check_event_counters("events while RUNNING is low");
    set_run(1);
    for (int e = 0; e < 2; e++) begin
      send_event(random_words());
      send_idle(event_cycles - EVENT_WORDS);
    end
    wait_decisions();
    check_event_counters("events after RUN set again");
    reg_read(REG_STATUS, value);
    check(value[RUNNING], $sformatf("STATUS %h, RUNNING expected", value));
    print_latency();
  endtask

  // counters that the model gives for the carry case's set A
  logic [31:0] carry_counters[BINS];

  // Carries and saturation, from counters that the counter macros' model
  // loads at preload_ns. The descriptors are written during the power-up
  // clear, and nothing touches the counter macros from the STATUS read that
  // shows the clear ended until the load.
  task automatic test_carry();
    string prefix;
    int writes;
    int count;
    int bad;
    real loaded;
    event_words_t words;
    prefix = "tests/cases/carry";
    if (preload_path == "" || preload_ns <= 0) begin
      fail("the counters run needs +counter_preload and +counter_preload_ns for the macro model");
      return;
    end
    if (!file_exists(preload_path) || !file_exists({prefix, ".cfg.hex"}) || !file_exists({prefix, ".events.hex"})
        || !file_exists({prefix, ".hist.hex"})) begin
      fail("carry case: a case file is missing in tests/cases");
      return;
    end
    foreach (preload_words[w]) preload_words[w] = '0;
    foreach (case_config[k]) case_config[k] = '0;
    foreach (case_events[k]) case_events[k] = '0;
    $readmemh(preload_path, preload_words);
    $readmemh({prefix, ".cfg.hex"}, case_config);
    $readmemh({prefix, ".events.hex"}, case_events);
    $readmemh({prefix, ".hist.hex"}, carry_counters);

    // bin b is half b[0] of word b[12:3] in every bank
    for (int b = 0; b < BINS; b++) preloaded[b] = b[0] ? preload_words[b / 8][63:32] : preload_words[b / 8][31:0];

    note("carry case: descriptors on fixed bins, written during the power-up clear");
    writes = int'(case_config[0]);
    for (int k = 1; k <= writes; k++) bulk_write(case_config[k][47:32], case_config[k][31:0]);
    check_bulk("carry case");
    reg_read_check(REG_STATUS, (32'h1 << IDLE) | (32'h1 << IDLE_SET_DRAINED), "carry case: STATUS before the load");
    loaded = real'(preload_ns);
    check(spi_bit23_time < loaded - cycles_ns(8), $sformatf("bench timing: the clear was seen ended at %0.1f us, after the load at %0.1f us",
                                                             spi_bit23_time / 1000.0, loaded / 1000.0));
    wait_until(loaded + cycles_ns(4));
    preload_live = '{1, 1};
    note($sformatf("carry case: every counter macro loaded from %s by its model", preload_path));

    note("carry case: drain set B as loaded while events count into set A");
    set_run(1);
    drain_begin(ANSWER_OK, "carry case: set B as loaded");
    count = int'(case_events[0]);
    for (int e = 0; e < count; e++) begin
      for (int i = 0; i < EVENT_WORDS; i++) words[i] = case_events[1 + EVENT_WORDS * e + i];
      send_event(words);
      send_idle(event_cycles - EVENT_WORDS);
    end
    wait_decisions();
    set_run(0);
    drain_finish(drain_timeout_ns, "carry case: set B as loaded");
    bad = 0;
    for (int b = 0; b < BINS; b++) begin
      if (drained[b] != preloaded[b]) begin
        bad++;
        if (bad <= 5) fail($sformatf("carry case: set B bin %0d drained %h, loaded %h", b, drained[b], preloaded[b]));
      end
    end
    preload_live[1] = 0;
    note($sformatf("carry case: set B drained as loaded, high halves included, %0d bins differ", bad));
    check_flags(32'h1 << DRAIN_DONE, "carry case: set B as loaded");

    note("carry case: swap and drain set A after carries, saturation and forwarded hits");
    swap_sets("carry case");
    queue_drain(JOB_CARRY, 100, 0, "carry case: set A");
    service_drains();
  endtask

  // compare the carry case's set A with the model once its drain has ended
  task automatic finish_carry_drain();
    int bad;
    drain_finish(drain_timeout_ns, "carry case: set A");
    bad = 0;
    for (int b = 0; b < BINS; b++) begin
      if (drained[b] != carry_counters[b]) begin
        bad++;
        if (bad <= 5) fail($sformatf("carry case: set A bin %0d drained %h, model %h, loaded %h", b, drained[b], carry_counters[b], preloaded[b]));
      end
    end
    note($sformatf("carry case: set A against the model, %0d bins differ", bad));
    void'(check_drained_epoch(0, "carry case: set A against the scoreboard"));
    check_flags(32'h1 << DRAIN_DONE, "carry case: set A");
  endtask

  // counter updates, swap rules and drain backpressure
  task automatic test_counters();
    int bases[16] = '{100, 100, 100, 100, 101, 101, 101, 101, 8, 16, 24, 32, 40, 48, 56, 64};
    logic [31:0] value;
    test_carry();

    note("four descriptors on one counter, four on its neighbour, eight on one bank");
    load_fixed_bins(bases);
    finish_drains();
    set_run(1);
    fork
      event_stream(24);
    join_none

    note("swap during an event's updates");
    while (stream_first_times.size() < 6) @(stream_progress);
    wait_until(stream_first_times[5] + cycles_ns(EVENT_WORDS - 1 + sort_latency + 3) - 2775.0);
    swap_sets("swap during updates");
    reg_write_expect(REG_COMMAND, 32'h1 << SWAP, ANSWER_BUSY, "swap with the idle set undrained");
    check_flags(32'h1 << SWAP_REFUSED, "swap with the idle set undrained");

    note("drain with rd_ready held low for 40 us");
    ready_percent = 0;
    drain_begin(ANSWER_OK, "drain under backpressure");
    #(4000.0);
    reg_write_expect(REG_COMMAND, 32'h1 << SWAP, ANSWER_BUSY, "swap during a drain");
    reg_write_expect(REG_COMMAND, 32'h1 << DRAIN, ANSWER_BUSY, "drain during a drain");
    check_flags((32'h1 << SWAP_REFUSED) | (32'h1 << DRAIN_REFUSED), "refusals during a drain");
    reg_read(REG_STATUS, value);
    check(value[DRAIN_BUSY] && !value[IDLE_SET_DRAINED], $sformatf("STATUS %h during a stalled drain", value));
    #(30000.0);
    check(drain_count == 0, $sformatf("%0d words passed with rd_ready low", drain_count));
    ready_percent = 100;
    drain_finish(drain_timeout_ns, "drain under backpressure");
    void'(check_drained_epoch(current_epoch() - 1, "drain under backpressure, no word lost, consecutive hits on one counter"));
    check_flags(32'h1 << DRAIN_DONE, "drain under backpressure");
    while (stream_active) @(stream_progress);
    wait_decisions();
    set_run(0);
    check_event_counters("counters");
    note("consecutive hits on one counter: set B held four hits a counter in each of the events before the swap");

    // Both sets were read and cleared in the carry case, and set B has been
    // drained again above, so this drain shows set A's clear.
    note("set A after its drain in the carry case: high halves cleared");
    swap_sets("counters, last");
    drain_and_check(current_epoch() - 1, "set A counts from zero after its drain in the carry case");
    print_latency();
  endtask

  // full drains with random backpressure
  task automatic test_drain();
    logic [31:0] descriptor;
    logic [31:0] base;

    // Coefficient rows 0 and 1 are the identity, so channels 0 and 1 are
    // the event's first two words over 64. Every descriptor is
    // two-dimensional on them with two y bits or more, the axes swapped in
    // the odd ones, so that each address generator shifts in several bits
    // of both channels. The last two share a bin.
    note("sixteen two-dimensional descriptors on channels 0 and 1, random bits and bases");
    service_drains();
    rules_off();
    write_identity_pair(0);
    bulk_write(REG_SCALE, {11'd0, 5'd6, 16'd1});
    bulk_write(REG_SCALE + 1, {11'd0, 5'd6, 16'd1});
    check_bulk("drain configuration");
    for (int d = 0; d < 16; d++) begin
      if (d < 15) begin
        descriptor = 32'h3 | (d % 2 != 0 ? (32'd1 << 2) : (32'd1 << 7));
        descriptor |= (32'($urandom_range(6)) << 12) | (32'($urandom_range(6, 2)) << 16);
        base = 32'($urandom_range(8191));
      end
      reg_write(REG_HIST_DESC + 16'(d), descriptor);
      reg_write(REG_HIST_BASE + 16'(d), base);
    end
    set_run(1);
    for (int e = 0; e < 8; e++) begin
      send_event(random_words());
      send_idle(event_cycles - EVENT_WORDS);
    end
    wait_decisions();
    set_run(0);
    finish_drains();
    swap_sets("drain");

    // The two drains run behind the next test of the run, or at its end.
    note("drain the set with rd_ready high 60% of cycles, then drain it again at 85%: all zero");
    queue_drain(JOB_BACKPRESSURE, 60, current_epoch() - 1, "drain at 60%");
    queue_drain(JOB_SET, 85, current_epoch() - 1, "second drain of the same set");
    service_drains();
    print_latency();
  endtask

  // Settle what an earlier test of the run left behind. Its queued drains are
  // finished with their checks, because the reset would abort them and the
  // swap of the traffic would be refused while one runs.
  task automatic settle_earlier_test();
    if (job_active || drain_jobs.size() > 0) note("finish the drains that the earlier test left running");
    finish_drains();
    rules_off();
    if (monitor_running) set_run(0);
  endtask

  function automatic string set_name(int epoch);
    return epoch % 2 == 0 ? "A" : "B";
  endfunction

  // light traffic for the reset runs: fixed bins, no rules
  task automatic start_traffic(int words_before);
    int bases[16];
    for (int d = 0; d < 16; d++) bases[d] = 3 + 517 * d;
    load_fixed_bins(bases);
    set_run(1);
    stream_spacing = event_cycles;
    fork
      event_stream(-1);
    join_none
    while (stream_sent < 3) @(stream_progress);
    swap_sets("traffic");
    drain_begin(ANSWER_OK, "traffic drain");
    while (drain_count < words_before) @(drain_progress);
  endtask

  // events at 32-cycle spacing across the end of the counter clear
  task automatic capture_first_event(real earliest, real latest, string what);
    stop_stream();
    wait_until(earliest - cycles_ns(200));
    capture_mode = 1;
    stream_spacing = EVENT_WORDS;
    fork
      event_stream(-1);
    join_none
    wait_until(latest + cycles_ns(300));
    stop_stream();
    stream_spacing = event_cycles;
    resolve_capture(earliest, latest, what);
  endtask

  // check the configuration shadow against the chip
  task automatic check_config_kept(string what);
    bit unused_known;
    for (int d = 0; d < 16; d++) begin
      reg_read_check(REG_HIST_DESC + 16'(d), model.expected_read(REG_HIST_DESC + 16'(d), unused_known), what);
      reg_read_check(REG_HIST_BASE + 16'(d), model.expected_read(REG_HIST_BASE + 16'(d), unused_known), what);
    end
  endtask

  task automatic test_reset_core();
    logic [31:0] value;
    real t55;
    int received;
    int unsigned aborted_definite[BINS];
    int unsigned aborted_possible[BINS];
    settle_earlier_test();
    note("core soft reset with events flowing, a drain streaming and SPI frames in progress");
    start_traffic(3000);
    set_contents(current_epoch() - 1, aborted_definite, aborted_possible);
    reg_write(REG_CONTROL, (32'h1 << RUN) | (32'h1 << CORE_RESET));
    t55 = spi_bit55_time;
    core_reset_started(t55, t55 + 8 * SPI_PERIOD + cycles_ns(SOFT_RESET_CYCLES));
    readout_reset_started(t55 + 8 * SPI_PERIOD + 4 * rd_period + rd_period);
    reg_read(REG_STATUS, value);
    received = drain_count;
    check(value[CLEARING] && !value[RUNNING] && !value[DRAIN_BUSY], $sformatf("R5 STATUS %h after the core soft reset, expected CLEARING", value));
    #(2000.0);
    check(drain_count == received, "R5 words transferred after the core soft reset");
    drain_open = 0;
    note($sformatf("R5 %0d words of the aborted drain before rd_valid fell", received));
    for (int w = 0; w < received; w++) begin
      if (drain_last[w]) fail("R5 rd_last in the aborted drain");
    end
    check_flags(32'h1 << DRAIN_ABORTED, "R5 drain aborted");
    check_prefix(received, aborted_definite, aborted_possible, "R5 words before the core soft reset");
    reg_read_check(REG_CONTROL, 32'h1 << RUN, "CONTROL after the core soft reset");
    reg_read_check(REG_EVENTS_ACCEPTED, 32'h0, "event counters cleared");
    reg_write_expect(REG_COMMAND, 32'h1 << DRAIN, ANSWER_BUSY, "drain during the counter clear");
    check_flags(32'h1 << DRAIN_REFUSED, "drain during the counter clear");

    note("first event as soon as RUNNING allows");
    capture_first_event(t55 + cycles_ns(SOFT_RESET_CYCLES + CLEAR_CYCLES), t55 + 8 * SPI_PERIOD + cycles_ns(SOFT_RESET_CYCLES + CLEAR_CYCLES + EVENT_WORDS + 4), "core reset");

    // read the configuration back while the next events flow
    fork
      event_stream(20);
    join_none
    check_config_kept("configuration kept by the core soft reset");
    reg_read(REG_STATUS, value);
    check(value == ((32'h1 << RUNNING) | (32'h1 << IDLE_SET_DRAINED)), $sformatf("STATUS %h after the clear, expected RUNNING and IDLE_SET_DRAINED", value));
    while (stream_active) @(stream_progress);
    wait_decisions();
    set_run(0);
    check_event_counters("after the core soft reset");
    note("first drain after the reset: set A holds only events after it");
    swap_sets("after the core soft reset");
    drain_and_check(0, "set A holds only events after the core soft reset");
    note("the core soft reset during BIST is checked by the bist test");
    print_latency();
  endtask

  // run or stop ev_clk some cycles after bit 55 of the frame that starts now
  task automatic clock_at_bit55(bit running, real cycles);
    fork
      begin
        #(2775.0 + cycles_ns(cycles));
        core_clock_on = running;
      end
    join_none
  endtask

  // Start the readout soft reset and stop ev_clk nine cycles after the
  // write's bit 55, with some ten of the reset's cycles still to run.
  task automatic readout_reset_stopped();
    clock_at_bit55(1'b0, 9.0);
    reg_write(REG_CONTROL, 32'h1 << READOUT_RESET);
  endtask

  // wait out the reset, then check that no drain runs and the refusal is flagged
  task automatic check_drain_refused(string what);
    logic [31:0] value;
    #(1000.0);
    reg_read(REG_STATUS, value);
    check(!value[DRAIN_BUSY], $sformatf("%s: STATUS %h, DRAIN_BUSY set", what, value));
    check_flags(32'h1 << DRAIN_REFUSED, what);
  endtask

  task automatic test_reset_readout();
    logic [31:0] value;
    real t55;
    int received;
    int lost;
    int aborted_epoch;
    int unsigned definite[BINS];
    int unsigned possible[BINS];
    settle_earlier_test();
    note("readout soft reset with events flowing, a drain streaming and SPI frames in progress");
    start_traffic(5000);
    aborted_epoch = current_epoch() - 1;
    reg_write(REG_CONTROL, (32'h1 << RUN) | (32'h1 << READOUT_RESET));
    t55 = spi_bit55_time;
    readout_reset_started(t55 + 8 * SPI_PERIOD + 4 * rd_period + rd_period);
    reg_read(REG_STATUS, value);
    received = drain_count;
    check(value[RUNNING] && !value[DRAIN_BUSY] && !value[IDLE_SET_DRAINED], $sformatf("STATUS %h after the readout soft reset", value));
    #(1000.0);
    check(drain_count == received, "words transferred after the readout soft reset");
    drain_open = 0;
    for (int w = 0; w < received; w++) begin
      if (drain_last[w]) fail("rd_last in the aborted drain");
    end
    check_flags(32'h1 << DRAIN_ABORTED, "drain aborted by the readout soft reset");
    set_contents(aborted_epoch, definite, possible);
    check_prefix(received, definite, possible, "words before the readout soft reset");
    reg_write_expect(REG_COMMAND, 32'h1 << SWAP, ANSWER_BUSY, "swap after an aborted drain");
    check_flags(32'h1 << SWAP_REFUSED, "swap after an aborted drain");
    reg_read_check(REG_CONTROL, 32'h1 << RUN, "CONTROL after the readout soft reset");
    check_config_kept("configuration kept by the readout soft reset");

    // The words sent before the abort were read and cleared. Of the rest, the
    // ones lost in the FIFO are zero and every other counter is intact.
    note("first drain after the readout reset");
    drain_begin(ANSWER_OK, "drain after the readout reset");
    drain_finish(drain_timeout_ns, "drain after the readout reset");
    lost = 0;
    for (int b = 0; b < BINS; b++) begin
      if (2 * b + 1 < received) begin
        if (drained[b] != 0) fail($sformatf("bin %0d sent before the abort drains again as %0d", b, drained[b]));
      end else if (drained[b] != definite[b] && drained[b] != possible[b]) begin
        if (drained[b] == 0) lost++;
        else fail($sformatf("bin %0d drains as %0d after the abort, scoreboard %0d", b, drained[b], definite[b]));
      end
    end
    note($sformatf("%0d counters were in flight at the abort", lost));
    check_flags(32'h1 << DRAIN_DONE, "drain after the readout reset");
    epoch_drained[aborted_epoch] = 1;
    stop_stream();
    wait_decisions();
    set_run(0);
    check_event_counters("events through the readout soft reset");
    swap_sets("after the readout reset");
    drain_and_check(current_epoch() - 1, {"set ", set_name(current_epoch() - 1), " after the readout reset"});

    // ev_clk runs again at the command's bit 55, so that the command is
    // served inside the reset's 16 core cycles.
    note("DRAIN and SWAP served in the readout soft reset, with ev_clk stopped during the reset");
    readout_reset_stopped();
    clock_at_bit55(1'b1, 0.0);
    drain_begin(ANSWER_BUSY, "drain served in the readout soft reset");
    check_drain_refused("drain served in the readout soft reset");
    readout_reset_stopped();
    clock_at_bit55(1'b1, 0.0);
    swap_sets("swap served in the readout soft reset");

    note("DRAIN frame sent whole with ev_clk stopped in the readout soft reset, served when it runs again");
    readout_reset_stopped();
    drain_begin(ANSWER_NONE, "drain frame with ev_clk stopped");
    core_clock_on = 1;
    check_drain_refused("drain frame with ev_clk stopped, served in the readout soft reset");
    print_latency();
  endtask

  // rst_n in mid-traffic, then in each cycle of a read's handshake
  task automatic test_reset_chip();
    logic [31:0] value;
    logic [7:0] status;
    real fall;
    logic [31:0] written;
    bit config_read;
    settle_earlier_test();
    note("rst_n with events flowing, a drain streaming and a read in progress");
    start_traffic(2000);
    fork
      begin
        #(1500.0);
        fall = $realtime;
        pulse_rst_n(100.0);
      end
    join_none
    reg_read_status(REG_STATUS, value, status);
    check(status == ANSWER_NONE || status == ANSWER_OK, $sformatf("read across rst_n answered %h", status));
    drain_open = 0;
    stream_stop = 1;
    note("first SPI frame after rst_n");
    reg_read_check(REG_ID, {PROJECT_CODE, 8'(lanes)}, "first frame after rst_n");
    reg_read_check(REG_CONTROL, 32'h0, "CONTROL after rst_n");
    reg_write(REG_CONTROL, 32'h1 << RUN);
    reg_read(REG_STATUS, value);
    check(value[CLEARING] && !value[RUNNING] && !value[DRAIN_BUSY], $sformatf("STATUS %h after rst_n", value));
    reg_read_check(REG_FLAGS, 32'h0, "FLAGS after rst_n");
    reg_read_check(REG_EVENTS_ACCEPTED, 32'h0, "EVENTS_ACCEPTED after rst_n");
    while (stream_active) @(stream_progress);

    // read the configuration back during the clear, which the capture waits out
    note("first event after rst_n as soon as RUNNING allows");
    config_read = 0;
    fork
      begin
        check_config_kept("configuration at reset values after rst_n");
        config_read = 1;
      end
    join_none
    capture_first_event(fall + 100.0 + cycles_ns(CLEAR_CYCLES), fall + 100.0 + cycles_ns(CLEAR_CYCLES + 4 + EVENT_WORDS + 4), "rst_n");
    while (!config_read) #(period);
    reg_read(REG_STATUS, value);
    check(value == ((32'h1 << RUNNING) | (32'h1 << IDLE_SET_DRAINED)), $sformatf("STATUS %h after the clear", value));
    set_run(0);
    begin
      int bases[16];
      for (int d = 0; d < 16; d++) bases[d] = 5 + 300 * d;
      load_fixed_bins(bases);
    end
    set_run(1);
    event_stream(12);
    wait_decisions();
    set_run(0);
    check_event_counters("after rst_n");
    note("first drain after rst_n: set A holds only events after it");
    swap_sets("after rst_n");
    drain_and_check(0, "set A holds only events after rst_n");

    note("SPI stale answer: a read while rst_n is held low");
    reg_write(REG_RULE_VETO + 16'd2, 32'h600D_CAFE);
    fork
      pulse_rst_n(5000.0);
    join_none
    #(100.0);
    reg_read_status(REG_RULE_VETO + 16'd2, value, status);
    check(status == ANSWER_NONE && value == 0, $sformatf("SPI stale answer: read during rst_n answered %h with %h", status, value));
    wait_until(rst_release);
    reg_read_check(REG_RULE_VETO + 16'd2, 32'h0, "first read after a long rst_n");

    note("SPI stale answer: rst_n of 100 ns in each cycle of a read's handshake");
    for (int k = 0; k < 44; k++) begin
      written = $urandom;
      reg_write(REG_RULE_VETO + 16'd2, written);
      fork
        begin
          #(1175.0 - 50.0 + 10.0 * k);
          pulse_rst_n(100.0);
        end
      join_none
      reg_read_status(REG_RULE_VETO + 16'd2, value, status);
      check((status == ANSWER_OK && value == written) || (status == ANSWER_NONE && value == 0),
            $sformatf("SPI stale answer: rst_n at %0.0f ns after bit 23 gave status %h data %h (written %h)", -50.0 + 10.0 * k, status, value, written));
      reg_read_check(REG_RULE_VETO + 16'd2, 32'h0, "R2 read after rst_n in the handshake");
    end
    wait_status(CLEARING, 1'b0, 200000.0, "clear after the last rst_n");
    reg_read_check(REG_STATUS, (32'h1 << IDLE) | (32'h1 << IDLE_SET_DRAINED), "STATUS after the handshake resets");
    print_latency();
  endtask

  // all resets together at their minimum lengths
  task automatic test_reset_all();
    logic [31:0] value;
    logic [7:0] status;
    int state;
    settle_earlier_test();
    state = int'($urandom_range(3));
    note($sformatf("random start state %0d from seed %0d", state, seed));
    if (state == 0 || state == 1) begin
      start_traffic(int'($urandom_range(4000, 20)));
    end else if (state == 2) begin
      ready_percent = 0;
      start_traffic(0);
      #(real'($urandom_range(20000, 100)));
    end else begin
      reg_write(REG_COMMAND, 32'h1 << BIST);
      model.lose_memories();
      reg_write(REG_CONTROL, 32'h1 << RUN);
      fork
        event_stream(-1);
      join_none
      #(real'($urandom_range(200000, 1000)));
    end

    note("all resets together from the start state");
    fork
      begin
        #(2775.0 + real'($urandom_range(400)));
        pulse_rst_n(100.0);
      end
    join_none
    spi_frame(SPI_WRITE, REG_CONTROL, (32'h1 << CORE_RESET) | (32'h1 << READOUT_RESET) | (32'h1 << RUN), 1, value, status);
    core_reset_started(spi_bit55_time, spi_bit55_time + 8 * SPI_PERIOD + cycles_ns(SOFT_RESET_CYCLES));
    readout_reset_started(spi_bit55_time + 8 * SPI_PERIOD + 5 * rd_period);
    #(500.0);
    model.reset_registers();
    stop_stream();
    ready_percent = 100;
    drain_open = 0;
    reg_read_check(REG_CONTROL, 32'h0, "CONTROL after all resets");
    reg_read(REG_STATUS, value);
    check(value[CLEARING] && !value[RUNNING] && !value[DRAIN_BUSY] && !value[BIST_BUSY], $sformatf("STATUS %h after all resets", value));

    note("all resets in each cycle of an SPI write's handshake");
    for (int k = 0; k < 44; k++) begin
      fork
        begin
          #(2775.0 - 50.0 + 10.0 * k);
          pulse_rst_n(100.0);
        end
      join_none
      spi_frame(SPI_WRITE, REG_CONTROL, (32'h1 << CORE_RESET) | (32'h1 << READOUT_RESET), 1, value, status);
      #(200.0);
      model.reset_registers();
      reg_read_status(REG_RULE_VETO + 16'd3, value, status);
      check(status == ANSWER_OK && value == 0, $sformatf("read after all resets at %0d ns answered %h with %h", -50 + 10 * k, status, value));
    end
    reg_read_check(REG_CONTROL, 32'h0, "CONTROL after the handshake resets");

    wait_status(CLEARING, 1'b0, 200000.0, "clear after all resets");
    reg_read_check(REG_STATUS, (32'h1 << IDLE) | (32'h1 << IDLE_SET_DRAINED), "STATUS after all resets");
    reg_read_check(REG_FLAGS, 32'h0, "FLAGS after all resets");
    reg_read_check(REG_EVENTS_ACCEPTED, 32'h0, "EVENTS_ACCEPTED after all resets");
    reg_read_check(REG_BIST_FAIL, 32'h0, "BIST_FAIL after all resets");

    note("traffic after all resets");
    begin
      int bases[16];
      for (int d = 0; d < 16; d++) bases[d] = 11 + 400 * d;
      load_fixed_bins(bases);
    end
    set_run(1);
    for (int e = 0; e < 6; e++) begin
      send_event(random_words());
      send_idle(event_cycles - EVENT_WORDS);
    end
    wait_decisions();
    set_run(0);
    check_event_counters("after all resets");
    swap_sets("after all resets");
    drain_and_check(0, "set A after all resets");
    print_latency();
  endtask

  // Ports in the first cycles of a soft reset

  // ev_clk edges from the edge before a CONTROL frame to the first cycle of its write
  int control_edges = -1;

  // rd_clk edges at which a word was transferred, taken at the edge itself
  bit transfer_watch = 0;
  real transfer_times[$];

  always @(posedge rd_clk) begin
    if (transfer_watch && rd_valid && rd_ready) transfer_times.push_back($realtime);
  end

  // lower rd_ready once the drain has given take_words words
  int take_words = 0;

  always @(drain_progress) begin
    if (take_words > 0 && drain_count >= take_words) begin
      ready_percent = 0;
      take_words = 0;
    end
  end

  // totals of the test
  int port_resets = 0;
  int words_in_reset = 0;
  int decisions_in_reset = 0;

  // Write CONTROL from 2 ns after the given ev_clk edge. Bit 55 then falls
  // mid-cycle, so the write takes effect the same number of edges later
  // every time.
  task automatic control_at(real frame_edge, logic [31:0] value);
    wait_until(frame_edge + 2.0);
    reg_write(REG_CONTROL, value);
  endtask

  // Find the edge that opens the first cycle of a CONTROL write from the
  // event port. A word with ev_first is ignored while RUNNING is low, and
  // once RUN is set each such word starts an event that the next one breaks.
  // The chip judges a word in the cycle that its sampling edge opens, so the
  // words counted in EVENTS_BROKEN run from the write's first cycle to the
  // last word sent.
  task automatic find_control_cycle();
    logic [31:0] broken_before;
    logic [31:0] broken_after;
    real frame_edge;
    real last_sample;
    real first_sample;
    real bit55;
    int broken;
    bit sent;
    reg_read(REG_EVENTS_BROKEN, broken_before);
    @(posedge ev_clk);
    frame_edge = $realtime;
    sent = 0;

    // send words with ev_first from eight cycles before bit 55 until well after the answer
    fork
      begin
        wait_until(frame_edge + 2.0 + 2775.0 - cycles_ns(8));
        for (int i = 0; i < 70; i++) send_event(random_words(), 1);
        last_sample = driven_sample_time;
        send_idle(1);
        sent = 1;
      end
    join_none
    control_at(frame_edge, 32'h1 << RUN);
    bit55 = spi_bit55_time;
    while (!sent) @(posedge ev_clk);

    // count the words judged with RUN set
    reg_read(REG_EVENTS_BROKEN, broken_after);
    broken = int'(broken_after - broken_before);
    predicted_broken += broken;
    monitor_running = 1;
    if (broken < 1 || broken >= 70) begin
      fail($sformatf("CONTROL write: EVENTS_BROKEN rose by %0d for 70 first words, so its first cycle is not found", broken));
      return;
    end
    first_sample = last_sample - cycles_ns(broken - 1);
    control_edges = int'((first_sample - frame_edge) / period);
    note($sformatf("a CONTROL write takes effect %0d edges after the edge before its frame, %0.1f ns after bit 55",
                   control_edges, first_sample - bit55));
  endtask

  // phase of rd_clk seen after the reset start, and rd_valid as rd_ready rose
  real phase_seen;
  bit valid_at_raise;
  bit ready_set;

  // Move rd_clk so that its first rising edge after the reset start comes
  // phase ns after it, and raise rd_ready lead cycles before the start. The
  // pause comes 24 cycles ahead, because rd_clk must run at 50 MHz during
  // the reset.
  task automatic ready_before_reset(real reset_start, real phase, int lead);
    real offset;
    ready_set = 0;
    wait_until(reset_start - 24.0 * rd_period);
    @(posedge rd_clk);
    offset = reset_start + phase - $realtime - rd_period;
    rd_pause = offset - rd_period * $floor(offset / rd_period);
    transfer_times.delete();
    transfer_watch = 1;

    // raise rd_ready on the falling edge before the lead-th edge ahead of the start
    wait_until(reset_start + phase - (real'(lead) + 0.75) * rd_period);
    valid_at_raise = rd_valid;
    ready_percent = 100;

    // measure the phase
    wait_until(reset_start);
    @(posedge rd_clk);
    phase_seen = $realtime - reset_start;
    ready_set = 1;
  endtask

  // One soft reset while the readout port holds a word. The host takes some
  // words, holds rd_ready low until the FIFO is full, and raises it again
  // lead rd_clk cycles before E_S. No word may pass at an rd_clk edge after E_S.
  task automatic port_reset_case(int reset_bit, real phase, int words, int lead);
    logic [31:0] value;
    real frame_edge;
    real reset_start;
    real deadline;
    real first_after;
    int words_before;
    int words_after;
    int unsigned definite[BINS];
    int unsigned possible[BINS];
    string reset_name;
    string what;
    reset_name = "readout";
    if (reset_bit == CORE_RESET) reset_name = "core";
    what = $sformatf("%s reset, rd_clk edge %0.1f ns after E_S", reset_name, phase);

    // take some words of a new drain
    set_contents(current_epoch() - 1, definite, possible);
    take_words = words;
    ready_percent = 100;
    drain_begin(ANSWER_OK, what);
    deadline = $realtime + rd_period * real'(64 + 2 * words);
    while (take_words > 0 && $realtime < deadline) @(posedge rd_clk);
    ready_percent = 0;
    take_words = 0;
    check(drain_count == words, $sformatf("%s: the drain gave %0d words of %0d", what, drain_count, words));

    // start the reset a frame later, with the FIFO full
    @(posedge ev_clk);
    frame_edge = $realtime;
    reset_start = frame_edge + cycles_ns(control_edges);
    fork
      ready_before_reset(reset_start, phase, lead);
    join_none
    control_at(frame_edge, 32'h1 << reset_bit);
    while (!ready_set) @(posedge rd_clk);
    check(valid_at_raise, $sformatf("%s: rd_valid low before the reset, so the case checks nothing", what));
    check(phase_seen > phase - 0.1 && phase_seen < phase + 0.1, $sformatf("%s: first rd_clk edge %0.3f ns after E_S", what, phase_seen));
    if (reset_bit == CORE_RESET) core_reset_started(reset_start, reset_start);

    // check the status and the words of the aborted drain
    reg_read(REG_STATUS, value);
    if (reset_bit == CORE_RESET) check(value[CLEARING] && !value[DRAIN_BUSY], $sformatf("%s: STATUS %h, expected CLEARING", what, value));
    else check(!value[RUNNING] && !value[DRAIN_BUSY] && !value[IDLE_SET_DRAINED], $sformatf("%s: STATUS %h", what, value));
    check_flags(32'h1 << DRAIN_ABORTED, what);
    drain_open = 0;
    for (int w = 0; w < drain_count; w++) begin
      if (drain_last[w]) fail($sformatf("%s: rd_last on word %0d of the aborted drain", what, w));
    end
    check_prefix(drain_count, definite, possible, what);

    // wait out the counter clear
    if (reset_bit == CORE_RESET) begin
      wait_status(CLEARING, 1'b0, cycles_ns(2 * CLEAR_CYCLES), what);
      reg_read_check(REG_STATUS, (32'h1 << IDLE) | (32'h1 << IDLE_SET_DRAINED), {what, ", after the clear"});
    end

    // count the words at rd_clk edges before and after E_S
    transfer_watch = 0;
    words_before = 0;
    words_after = 0;
    first_after = 0.0;
    foreach (transfer_times[t]) begin
      if (transfer_times[t] < reset_start) begin
        words_before++;
      end else begin
        if (words_after == 0) first_after = transfer_times[t] - reset_start;
        words_after++;
      end
    end
    port_resets++;
    words_in_reset += words_after;
    note($sformatf("%s: drain held at word %0d, rd_ready high from rd_clk edge -%0d, transfers before E_S %0d, after %0d",
                   what, words, lead, words_before, words_after));
    check(words_before == lead, $sformatf("%s: transfers before E_S %0d, rd_ready high from rd_clk edge -%0d", what, words_before, lead));
    if (words_after > 0) fail($sformatf("%s: transfers after E_S %0d, the first %0.1f ns after it", what, words_after, first_after));
  endtask

  // sort_valid at the edge that opens the reset and at the edges after it
  bit sort_at_start;
  int sort_in_reset;
  int sort_first_edge;
  bit sort_watched;

  // sample sort_valid 3 ns before each edge from E_S on
  task automatic watch_sort_port(real reset_start);
    sort_in_reset = 0;
    sort_first_edge = 0;
    sort_watched = 0;
    for (int c = 0; c <= SOFT_RESET_CYCLES + 4; c++) begin
      wait_until(reset_start + cycles_ns(c) - 3.0);
      if (c == 0) begin
        sort_at_start = sort_valid;
      end else if (sort_valid) begin
        if (sort_in_reset == 0) sort_first_edge = c;
        sort_in_reset++;
      end
    end
    sort_watched = 1;
  endtask

  // One core soft reset timed so that an accepted event's decision falls in
  // the cycle before the reset (offset -1), in its first cycle (0) or in its
  // second (1). Only the first may reach the sort port.
  task automatic sort_reset_case(int offset);
    real frame_edge;
    real reset_start;
    real first_word;
    event_record kept[$];
    string cycle_name;
    string what;
    cycle_name = "S";
    if (offset < 0) cycle_name = "S-1";
    if (offset > 0) cycle_name = "S+1";
    what = $sformatf("core reset, decision due in cycle %s", cycle_name);

    // send the event
    @(posedge ev_clk);
    frame_edge = $realtime + cycles_ns(400);
    reset_start = frame_edge + cycles_ns(control_edges);
    first_word = reset_start - cycles_ns(sort_latency + EVENT_WORDS - 2 - offset);
    wait_until(first_word - period + 1.0);
    fork
      begin
        send_event(random_words());
        send_idle(1);
      end
      watch_sort_port(reset_start);
    join_none

    // Keep the decisions due by E_S and drop the later one, so that the sort
    // monitor also fails on a decision inside the reset.
    wait_until(frame_edge);
    check(pending.size() > 0 && pending[pending.size() - 1].first_time > first_word - 0.1 && pending[pending.size() - 1].first_time < first_word + 0.1,
          $sformatf("%s: the event was not accepted with its first word at %0.1f ns", what, first_word));
    foreach (pending[k]) if (pending[k].decision_time < reset_start + period / 2.0) kept.push_back(pending[k]);
    pending = kept;
    core_reset_started(reset_start + period / 2.0, reset_start + period / 2.0);
    control_at(frame_edge, (32'h1 << RUN) | (32'h1 << CORE_RESET));
    while (!sort_watched) @(posedge ev_clk);

    // check the sort port
    port_resets++;
    decisions_in_reset += sort_in_reset;
    note($sformatf("%s: sort_valid %0d at E_S, high at %0d of the %0d edges after it", what, sort_at_start, sort_in_reset, SOFT_RESET_CYCLES + 4));
    check(sort_at_start == (offset < 0), $sformatf("%s: sort_valid %0d at E_S", what, sort_at_start));
    if (sort_in_reset > 0) fail($sformatf("%s: sort_valid high after E_S at %0d edges, the first at E_S + %0d", what, sort_in_reset, sort_first_edge));

    // wait out the clear, after which RUN still holds
    wait_status(CLEARING, 1'b0, cycles_ns(2 * CLEAR_CYCLES), what);
    reg_read_check(REG_STATUS, (32'h1 << RUNNING) | (32'h1 << IDLE_SET_DRAINED), {what, ", after the clear"});
    monitor_running = 1;
  endtask

  // No port transfers anything once a soft reset has started
  task automatic test_reset_ports();
    real phases[8] = '{0.5, 3.0, 5.5, 8.0, 10.5, 13.0, 15.5, 19.5};
    int core_words[8] = '{1, 300, 2, 150, 37, 5, 255, 64};
    int readout_words[8] = '{3, 200, 1, 90, 13, 280, 7, 128};
    settle_earlier_test();
    wait_status(CLEARING, 1'b0, cycles_ns(2 * CLEAR_CYCLES), "clear before the port resets");

    // Rule 0 needs no gate, so every accepted event is sorted right with tag
    // A5. The descriptors count on fixed bins from 1,024 up, beyond the words
    // that the aborted drains reach.
    note("rule 0 sorts every event, descriptors count on fixed bins from 1,024 up");
    config_write(REG_RULE_REQUIRE, 32'h0);
    config_write(REG_RULE_VETO, 32'h0);
    config_write(REG_RULE_CONTROL, 32'h0000_A503);
    for (int d = 0; d < 16; d++) begin
      config_write(REG_HIST_DESC + 16'(d), 32'h1);
      config_write(REG_HIST_BASE + 16'(d), d < 2 ? 32'(7900 + 200 * d) : 32'(3 + 517 * d));
    end

    note("find the first cycle of a CONTROL write from the event port");
    find_control_cycle();
    if (control_edges < 0) return;

    note("sort port: core soft reset with a decision due in cycle S-1, S and S+1");
    for (int offset = -1; offset <= 1; offset++) sort_reset_case(offset);
    set_run(0);

    note("readout port: core soft reset at eight rd_clk phases, RUN clear");
    for (int i = 0; i < 8; i++) port_reset_case(CORE_RESET, phases[i], core_words[i], 1 + i % 4);

    note("events after the clear, then their set swapped to idle");
    set_run(1);
    for (int e = 0; e < 4; e++) begin
      send_event(random_words());
      send_idle(event_cycles - EVENT_WORDS);
    end
    wait_decisions();
    set_run(0);
    check_event_counters("events after the core soft resets");
    swap_sets("port resets");

    note("readout port: readout soft reset at eight rd_clk phases, RUN clear");
    for (int i = 0; i < 8; i++) port_reset_case(READOUT_RESET, phases[(i + 4) % 8], readout_words[i], 4 - i % 4);

    note("whole drain after the last readout soft reset");
    ready_percent = 100;
    drain_and_check(current_epoch() - 1, "drain after the port resets");
    note($sformatf("%0d soft resets: %0d words transferred and %0d decisions shown after E_S", port_resets, words_in_reset, decisions_in_reset));
    print_latency();
  endtask

  // Bins of one event for every old or new choice of the fields that form
  // them: dimension, parameters and bit counts
  function automatic void rewrite_choices(event_record record, logic [31:0] old_value, logic [31:0] new_value, logic [31:0] base);
    logic [31:0] fields[5] = '{32'h0000_0002, 32'h0000_007C, 32'h0000_0F80, 32'h0000_F000, 32'h000F_0000};
    logic [31:0] mixed;
    int bin;
    bit seen;
    record.choices.delete();
    for (int n = 0; n < 32; n++) begin
      int pick;

      // all old first, then all new, then the mixes
      pick = (n == 1) ? 31 : (n == 31) ? 1 : n;
      mixed = old_value;
      for (int f = 0; f < 5; f++) begin
        if (pick[f]) mixed = (mixed & ~fields[f]) | (new_value & fields[f]);
      end
      bin = chip_model::descriptor_bin(mixed, base, record.channels[10 * int'(mixed[6:2]) +: 10], record.channels[10 * int'(mixed[11:7]) +: 10]);
      if (bin < 0) begin
        fail($sformatf("bench setup: descriptor %h, a mix of %h and %h, has no defined bin", mixed, old_value, new_value));
        continue;
      end
      seen = 0;
      foreach (record.choices[c]) if (record.choices[c] == bin) seen = 1;
      if (n < 2 || !seen) record.choices.push_back(bin);
    end
  endfunction

  localparam int SWEEP_EVENTS = 59;

  // Rewrite HIST_DESC[0] in each of SWEEP_EVENTS back-to-back events, from
  // one value to the other in turn, with bit 55 of the write one cycle later
  // in each event. The sweep starts 12 cycles before PARAMS_CYCLE, since a
  // write takes effect some seven cycles after its bit 55.
  task automatic rewrite_sweep(string side, logic [31:0] first_value, logic [31:0] second_value, logic [31:0] base);
    int first;
    int offset;
    real target;
    logic [31:0] old_value;
    logic [31:0] new_value;
    event_words_t words;
    event_record record;
    config_write(REG_HIST_BASE, base);
    config_write(REG_HIST_DESC, first_value);

    // Channel 0 is 64 + 16k and channel 31 is 72 + 16k in event k, so that
    // every bin that either value or a mix gives is the event's own.
    for (int k = 0; k < SWEEP_EVENTS; k++) begin
      words = random_words();
      words[0] = 16'(((64 + 16 * k) << 6) + int'($urandom_range(63)));
      words[31] = 16'(((72 + 16 * k) << 6) + int'($urandom_range(63)));
      for (int i = 0; i < EVENT_WORDS; i++) stream_words.push_back(words[i]);
    end
    offset = event_cycles - 17 - 12;
    note($sformatf("%s side: HIST_DESC[0] %h and %h in turn, bit 55 from cycle %0d to %0d after the last word",
                   side, first_value, second_value, offset, offset + SWEEP_EVENTS - 1));
    first = accepted_events.size();
    stream_first_times.delete();
    fork
      event_stream(SWEEP_EVENTS);
    join_none

    for (int k = 0; k < SWEEP_EVENTS; k++) begin
      while (stream_first_times.size() <= k) @(stream_progress);
      target = stream_first_times[k] + cycles_ns(EVENT_WORDS - 1 + offset + k);
      wait_until(target - 2775.0);
      old_value = model.hist_desc[0];
      new_value = (k % 2 == 0) ? second_value : first_value;
      reg_write(REG_HIST_DESC, new_value);
      check(spi_bit55_time > target - 1.0 && spi_bit55_time < target + 1.0,
            $sformatf("bench timing: bit 55 at %0.1f ns, planned at %0.1f ns", spi_bit55_time, target));
      if (accepted_events.size() <= first + k) begin
        fail($sformatf("%s side: event %0d of the sweep was not accepted before its write", side, k));
        continue;
      end
      record = accepted_events[first + k];
      rewrite_choices(record, old_value, new_value, base);
      record.sweep = side;
      record.rewrite = $sformatf("HIST_DESC[0] %h to %h with bit 55 at cycle %0d after the last word", old_value, new_value, offset + k);
      if (k % 20 == 19) note($sformatf("%s side: %0d of %0d writes made", side, k + 1, SWEEP_EVENTS));
    end
    while (stream_active) @(stream_progress);
    wait_decisions();
  endtask

  // Give each rewritten event of the epoch the one of its allowed bins that
  // holds its count, and show per sweep which value each event used: o old,
  // n new, m a mix, = both values give that bin.
  function automatic void resolve_rewrites(int epoch, string what);
    int unsigned definite[BINS];
    int unsigned possible[BINS];
    int spare[BINS];
    int owner[int];
    int low;
    int high;
    int found;
    string allowed;
    string used[string];
    event_record record;
    foreach (accepted_events[k]) if (accepted_events[k].choices.size() > 0) accepted_events[k].hits.delete();
    set_contents(epoch, definite, possible);
    for (int b = 0; b < BINS; b++) spare[b] = int'(drained[b]) - int'(definite[b]);

    foreach (accepted_events[k]) begin
      record = accepted_events[k];
      epoch_range(record, low, high);
      if (record.choices.size() == 0 || low != epoch || high != epoch) continue;
      found = -1;
      allowed = "";
      foreach (record.choices[c]) begin
        if (owner.exists(record.choices[c]) && owner[record.choices[c]] != k) fail($sformatf("bench setup: bin %0d allowed for two events", record.choices[c]));
        owner[record.choices[c]] = k;
        if (found < 0 && spare[record.choices[c]] > 0) found = record.choices[c];
        allowed = {allowed, (c == 0) ? "" : " ", $sformatf("%0d", record.choices[c])};
      end
      if (!used.exists(record.sweep)) used[record.sweep] = "";
      if (found < 0) begin
        fail($sformatf("%s: event %0d, %s side, %s: no count in its allowed bins (%s)", what, record.number, record.sweep, record.rewrite, allowed));
        used[record.sweep] = {used[record.sweep], "x"};
      end else begin
        spare[found]--;
        record.hits.push_back(found);
        if (found == record.choices[0] && found == record.choices[1]) used[record.sweep] = {used[record.sweep], "="};
        else if (found == record.choices[0]) used[record.sweep] = {used[record.sweep], "o"};
        else if (found == record.choices[1]) used[record.sweep] = {used[record.sweep], "n"};
        else used[record.sweep] = {used[record.sweep], "m"};
      end
    end
    foreach (used[side]) note($sformatf("%s: %s side, value used by each event in turn: %s", what, side, used[side]));
  endfunction

  // HIST_DESC written while the bins of an event are formed
  task automatic test_descriptors();
    int epoch;
    int channels[4] = '{0, 1, 30, 31};
    settle_earlier_test();
    note("channels 0, 1, 30 and 31 are the event's words over 64, descriptor 0 alone enabled");
    for (int d = 1; d < DESCRIPTORS; d++) config_write(REG_HIST_DESC + 16'(d), 32'h0);
    foreach (channels[j]) begin
      config_write(REG_SCALE + 16'(channels[j]), {11'd0, 5'd6, 16'd1});
      config_write(REG_OFFSET + 16'(channels[j]), 32'h0);
    end
    write_identity_pair(0);
    write_identity_pair(15);
    check_bulk("descriptors configuration");
    epoch = current_epoch();
    set_run(1);

    // Channel 0 on x with six bits puts each event's bins in a class of
    // their own modulo 64. One value is two-dimensional on channel 1, the
    // other one-dimensional with y on channel 30, so that every second
    // write moves y down while the bins are formed.
    note("y side and dimension: 2-D y on channel 1 with 5 bits against 1-D with y on channel 30 and 2 bits");
    rewrite_sweep("y", 32'h1 | (32'h1 << 1) | (32'd1 << 7) | (32'd6 << 12) | (32'd5 << 16),
                  32'h1 | (32'd30 << 7) | (32'd6 << 12) | (32'd2 << 16), 32'd0);

    // 1-D with 10 bits on channel 31 against 6 bits on channel 0, which
    // moves x down in every second write
    note("x side: 1-D x on channel 31 with 10 bits against channel 0 with 6 bits");
    rewrite_sweep("x", 32'h1 | (32'd31 << 2) | (32'd10 << 12), 32'h1 | (32'd6 << 12), 32'd4096);
    set_run(0);

    note("swap and drain the set of both sweeps");
    swap_sets("descriptors");
    drain_begin(ANSWER_OK, "descriptors");
    drain_finish(drain_timeout_ns, "descriptors");
    resolve_rewrites(epoch, "descriptors");
    drain_judge_set(epoch, "descriptors");
    print_latency();
  endtask

  // Run control

  real watchdog_ns = 40.0e6;

  task automatic finish_run();
    power_up_clear(REG_STATUS);
    wait_decisions();
    finish_drains();
    foreach (pending[k]) begin
      if (!pending[k].optional) fail($sformatf("event %0d never decided", pending[k].number));
    end
    note($sformatf("%0d SPI frames, %0d decisions (%0d left, %0d right), %0.1f us simulated", frames, decisions_seen, sorted_left, sorted_right, $realtime / 1000.0));
    if (bench_log::errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d errors in %s", bench_log::errors, test_name);
    $finish;
  endtask

  // A run is one test or several in turn (+test=bist,spi), each starting from
  // the state that the one before it left.
  string test_list[$];
  int test_index = 0;
  int test_go = 0;

  function automatic int test_number(string name);
    string names[14] = '{"workload", "cases", "bist", "spi", "windows", "events", "counters", "drain",
                         "reset_core", "reset_readout", "reset_chip", "reset_all", "descriptors", "reset_ports"};
    foreach (names[n]) if (names[n] == name) return n + 1;
    return 0;
  endfunction

  function automatic void split_tests(string names);
    int from;
    string name;
    from = 0;
    for (int i = 0; i <= names.len(); i++) begin
      if (i == names.len() || names[i] == ",") begin
        name = names.substr(from, i - 1);
        from = i + 1;
        if (test_number(name) == 0) fail($sformatf("unknown test %s", name));
        else if (test_listed(test_number(name))) fail($sformatf("test %s given twice", name));
        else test_list.push_back(name);
      end
    end
  endfunction

  function automatic bit test_listed(int number);
    foreach (test_list[t]) if (test_number(test_list[t]) == number) return 1;
    return 0;
  endfunction

  function automatic bit later_test(string name);
    for (int t = test_index + 1; t < test_list.size(); t++) if (test_list[t] == name) return 1;
    return 0;
  endfunction

  // Each test is a process of its own, which keeps every generated routine
  // small. All of them wait on the one change of test_go and a test that the
  // run does not list ends at once, because Verilator evaluates every
  // distinct wait of the bench, and every process waiting on one, in each
  // step of the whole simulation.
  initial begin
    @(test_go);
    if (test_listed(1)) begin
      while (test_go != 1) @(test_go);
      test_workload();
      test_go = 0;
    end
  end

  initial begin
    @(test_go);
    if (test_listed(2)) begin
      while (test_go != 2) @(test_go);
      test_cases();
      test_go = 0;
    end
  end

  initial begin
    @(test_go);
    if (test_listed(3)) begin
      while (test_go != 3) @(test_go);
      test_bist();
      test_go = 0;
    end
  end

  initial begin
    @(test_go);
    if (test_listed(4)) begin
      while (test_go != 4) @(test_go);
      test_spi();
      test_go = 0;
    end
  end

  initial begin
    @(test_go);
    if (test_listed(5)) begin
      while (test_go != 5) @(test_go);
      test_windows();
      test_go = 0;
    end
  end

  initial begin
    @(test_go);
    if (test_listed(6)) begin
      while (test_go != 6) @(test_go);
      test_events();
      test_go = 0;
    end
  end

  initial begin
    @(test_go);
    if (test_listed(7)) begin
      while (test_go != 7) @(test_go);
      test_counters();
      test_go = 0;
    end
  end

  initial begin
    @(test_go);
    if (test_listed(8)) begin
      while (test_go != 8) @(test_go);
      test_drain();
      test_go = 0;
    end
  end

  initial begin
    @(test_go);
    if (test_listed(9)) begin
      while (test_go != 9) @(test_go);
      test_reset_core();
      test_go = 0;
    end
  end

  initial begin
    @(test_go);
    if (test_listed(10)) begin
      while (test_go != 10) @(test_go);
      test_reset_readout();
      test_go = 0;
    end
  end

  initial begin
    @(test_go);
    if (test_listed(11)) begin
      while (test_go != 11) @(test_go);
      test_reset_chip();
      test_go = 0;
    end
  end

  initial begin
    @(test_go);
    if (test_listed(12)) begin
      while (test_go != 12) @(test_go);
      test_reset_all();
      test_go = 0;
    end
  end

  initial begin
    @(test_go);
    if (test_listed(13)) begin
      while (test_go != 13) @(test_go);
      test_descriptors();
      test_go = 0;
    end
  end

  initial begin
    @(test_go);
    if (test_listed(14)) begin
      while (test_go != 14) @(test_go);
      test_reset_ports();
      test_go = 0;
    end
  end

  initial begin
    logic [31:0] value;
    void'($value$plusargs("test=%s", test_name));
    bench_log::test_name = test_name;
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period));
    void'($value$plusargs("counter_preload=%s", preload_path));
    void'($value$plusargs("counter_preload_ns=%d", preload_ns));
    void'($value$plusargs("sram_fault_bist=%d", fault_bist));
    void'($urandom(seed));

    // pins at rest, reset asserted from the start
    ev_valid = 1'b0;
    ev_first = 1'b0;
    ev_data = 16'h0;
    rd_ready = 1'b0;
    spi_cs_n = 1'b0;
    spi_sclk = 1'b0;
    spi_mosi = 1'b0;
    rst_n = 1'b1;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = 4'($urandom);

    // Give rst_n and spi_cs_n an edge at the start. A flop with an
    // asynchronous clear that starts from a random state is cleared in
    // simulation only by an edge, and spi_sclk is still at rest.
    #(0.5);
    rst_n = 1'b0;
    spi_cs_n = 1'b1;
    note($sformatf("core period %0.3f ns, readout %0.3f ns, SPI %0.1f ns, seed %0d", period, rd_period, SPI_PERIOD, seed));

    fork
      begin
        #(watchdog_ns);
        fail($sformatf("watchdog: run still going after %0.1f ms", watchdog_ns / 1.0e6));
        $display("BENCH FAIL watchdog in %s", test_name);
        $finish;
      end
    join_none

    #(200.0);
    monitors_on = 1;
    rst_n = 1'b1;
    reg_read(REG_ID, value);
    check(value[31:8] == PROJECT_CODE, $sformatf("ID %h, project code %h expected", value, PROJECT_CODE));
    lanes = int'(value[7:0]);
    if (lanes < 2 || lanes > 8) begin
      fail($sformatf("ID gives %0d lanes", lanes));
      lanes = 4;
    end
    event_cycles = 1024 / lanes;
    sort_latency = event_cycles + 60;
    idle_limit = event_cycles + 160;
    drain_timeout_ns = real'(DRAIN_WORDS) * rd_period * 1.3 + 20000.0;
    note($sformatf("%0d lanes: event time %0d, sort latency %0d, IDLE limit %0d cycles", lanes, event_cycles, sort_latency, idle_limit));
    power_up_pending = 1;
    stream_spacing = event_cycles;

    split_tests(test_name);

    // run the tests in turn
    foreach (test_list[t]) begin
      test_index = t;
      bench_log::test_name = test_list[t];
      test_go = test_number(test_list[t]);
      // Yield before waiting on test_go. Verilator 5.046 drops the wake-up of
      // the waiting tests when the writer waits on test_go in the same step,
      // as in the gate-level build, where that trigger sits in the upper half
      // of its word.
      #0;
      while (test_go != 0) @(test_go);
    end
    finish_run();
  end

endmodule
// verilator lint_on ZERODLY
