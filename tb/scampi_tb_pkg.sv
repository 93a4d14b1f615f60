// SCAMPI-SRT testbench scoreboard
// verilator lint_off UNUSEDSIGNAL
// verilator lint_off DECLFILENAME
package scampi_tb_pkg;

  // register map
  localparam logic [15:0] REG_ID = 16'h0000;
  localparam logic [15:0] REG_CONTROL = 16'h0001;
  localparam logic [15:0] REG_STATUS = 16'h0002;
  localparam logic [15:0] REG_FLAGS = 16'h0003;
  localparam logic [15:0] REG_COMMAND = 16'h0004;
  localparam logic [15:0] REG_BIST_FAIL = 16'h0005;
  localparam logic [15:0] REG_EVENTS_ACCEPTED = 16'h0008;
  localparam logic [15:0] REG_EVENTS_EARLY = 16'h0009;
  localparam logic [15:0] REG_EVENTS_BROKEN = 16'h000A;
  localparam logic [15:0] REG_WORDS_STRAY = 16'h000B;
  localparam logic [15:0] REG_SCALE = 16'h0100;
  localparam logic [15:0] REG_OFFSET = 16'h0120;
  localparam logic [15:0] REG_ANCESTORS = 16'h0140;
  localparam logic [15:0] REG_RULE_REQUIRE = 16'h0160;
  localparam logic [15:0] REG_RULE_VETO = 16'h0168;
  localparam logic [15:0] REG_RULE_CONTROL = 16'h0170;
  localparam logic [15:0] REG_HIST_DESC = 16'h0180;
  localparam logic [15:0] REG_HIST_BASE = 16'h0190;
  localparam logic [15:0] COEF_WINDOW = 16'h1000;
  localparam logic [15:0] EDGE_WINDOW = 16'h2000;

  // SPI commands and answers
  localparam logic [7:0] SPI_WRITE = 8'h02;
  localparam logic [7:0] SPI_READ = 8'h03;
  localparam logic [7:0] ANSWER_NONE = 8'h00;
  localparam logic [7:0] ANSWER_OK = 8'h01;
  localparam logic [7:0] ANSWER_BUSY = 8'h02;
  localparam logic [7:0] ANSWER_ERROR = 8'h03;
  localparam logic [7:0] ANSWER_NOT_SEEN = 8'hFF;

  // CONTROL, COMMAND, STATUS and FLAGS bits
  localparam int RUN = 0;
  localparam int CORE_RESET = 1;
  localparam int READOUT_RESET = 2;
  localparam int SWAP = 0;
  localparam int DRAIN = 1;
  localparam int BIST = 2;
  localparam int IDLE = 0;
  localparam int RUNNING = 1;
  localparam int CLEARING = 2;
  localparam int BIST_BUSY = 3;
  localparam int DRAIN_BUSY = 4;
  localparam int ACTIVE_SET = 5;
  localparam int IDLE_SET_DRAINED = 6;
  localparam int SWAP_PENDING = 7;
  localparam int BIST_DONE = 8;
  localparam int BIST_PASS = 9;
  localparam int SWAP_REFUSED = 0;
  localparam int DRAIN_REFUSED = 1;
  localparam int BIST_REFUSED = 2;
  localparam int WINDOW_REFUSED = 3;
  localparam int DRAIN_ABORTED = 4;
  localparam int DRAIN_DONE = 5;
  localparam int SWAP_DONE = 6;

  // fixed figures of the interface
  localparam logic [23:0] PROJECT_CODE = 24'h5CA300;
  localparam int EVENT_WORDS = 32;
  localparam int CHANNELS = 32;
  localparam int GATES = 32;
  localparam int RULES = 8;
  localparam int DESCRIPTORS = 16;
  localparam int UNITS = 4;
  localparam int UNIT_EDGES = 64;
  localparam int BINS = 8192;
  localparam int DRAIN_WORDS = 16384;
  localparam int CLEAR_CYCLES = 8192;
  localparam int SOFT_RESET_CYCLES = 16;
  localparam int BIST_CYCLES = 184361;

  // readable bits of each register
  localparam logic [31:0] SCALE_BITS = 32'h011F_FFFF;
  localparam logic [31:0] OFFSET_BITS = 32'h00FF_FFFF;
  localparam logic [31:0] RULE_CONTROL_BITS = 32'h0000_FF03;
  localparam logic [31:0] HIST_DESC_BITS = 32'h03FF_FFFF;
  localparam logic [31:0] HIST_BASE_BITS = 32'h0000_1FFF;

  typedef logic [15:0] event_words_t[EVENT_WORDS];

  // Configuration shadow and the datapath arithmetic of the interface
  class chip_model;

    logic [31:0] scale[CHANNELS];
    logic [31:0] offset[CHANNELS];
    logic [31:0] ancestors[GATES];
    logic [31:0] rule_require[RULES];
    logic [31:0] rule_veto[RULES];
    logic [31:0] rule_control[RULES];
    logic [31:0] hist_desc[DESCRIPTORS];
    logic [31:0] hist_base[DESCRIPTORS];
    logic [31:0] coef_half[512];
    logic [31:0] edge_half[512];
    bit coef_known[512];
    bit edge_known[512];

    // results of the last evaluate()
    int unmixed[CHANNELS];
    logic [9:0] channel[CHANNELS];
    bit channel_known[CHANNELS];
    logic [31:0] inside_bits;
    logic [31:0] mask;
    logic right;
    logic left;
    logic [7:0] tag;
    int hits[$];
    bit predictable;
    string unpredictable_reason;

    function new();
      reset_registers();
      for (int a = 0; a < 512; a++) begin
        coef_known[a] = 0;
        edge_known[a] = 0;
        coef_half[a] = '0;
        edge_half[a] = '0;
      end
    endfunction

    // set every register to its reset value
    function void reset_registers();
      for (int j = 0; j < CHANNELS; j++) begin
        scale[j] = '0;
        offset[j] = '0;
        ancestors[j] = '0;
      end
      for (int r = 0; r < RULES; r++) begin
        rule_require[r] = '0;
        rule_veto[r] = '0;
        rule_control[r] = '0;
      end
      for (int d = 0; d < DESCRIPTORS; d++) begin
        hist_desc[d] = '0;
        hist_base[d] = '0;
      end
    endfunction

    // forget the memories, as BIST does
    function void lose_memories();
      for (int a = 0; a < 512; a++) begin
        coef_known[a] = 0;
        edge_known[a] = 0;
      end
    endfunction

    // configuration addresses that the shadow follows
    function bit is_config(logic [15:0] address);
      return (int'(address) >= int'(REG_SCALE) && int'(address) < int'(REG_HIST_BASE) + DESCRIPTORS)
          || (int'(address) >= int'(COEF_WINDOW) && int'(address) < int'(COEF_WINDOW) + 512)
          || (int'(address) >= int'(EDGE_WINDOW) && int'(address) < int'(EDGE_WINDOW) + 512);
    endfunction

    function bit is_window(logic [15:0] address);
      return (int'(address) >= int'(COEF_WINDOW) && int'(address) < int'(COEF_WINDOW) + 512)
          || (int'(address) >= int'(EDGE_WINDOW) && int'(address) < int'(EDGE_WINDOW) + 512);
    endfunction

    // record a write that the chip answered OK
    function void write(logic [15:0] address, logic [31:0] data);
      int index;
      int a;
      a = int'(address);
      if (a >= int'(REG_SCALE) && a < int'(REG_SCALE) + 32) scale[a - int'(REG_SCALE)] = data & SCALE_BITS;
      else if (a >= int'(REG_OFFSET) && a < int'(REG_OFFSET) + 32) offset[a - int'(REG_OFFSET)] = data & OFFSET_BITS;
      else if (a >= int'(REG_ANCESTORS) && a < int'(REG_ANCESTORS) + 32) ancestors[a - int'(REG_ANCESTORS)] = data;
      else if (a >= int'(REG_RULE_REQUIRE) && a < int'(REG_RULE_REQUIRE) + 8) rule_require[a - int'(REG_RULE_REQUIRE)] = data;
      else if (a >= int'(REG_RULE_VETO) && a < int'(REG_RULE_VETO) + 8) rule_veto[a - int'(REG_RULE_VETO)] = data;
      else if (a >= int'(REG_RULE_CONTROL) && a < int'(REG_RULE_CONTROL) + 8) rule_control[a - int'(REG_RULE_CONTROL)] = data & RULE_CONTROL_BITS;
      else if (a >= int'(REG_HIST_DESC) && a < int'(REG_HIST_DESC) + 16) hist_desc[a - int'(REG_HIST_DESC)] = data & HIST_DESC_BITS;
      else if (a >= int'(REG_HIST_BASE) && a < int'(REG_HIST_BASE) + 16) hist_base[a - int'(REG_HIST_BASE)] = data & HIST_BASE_BITS;
      else if (a >= int'(COEF_WINDOW) && a < int'(COEF_WINDOW) + 512) begin
        index = (a - int'(COEF_WINDOW));
        coef_half[index] = data;
        coef_known[index] = 1;
      end else if (a >= int'(EDGE_WINDOW) && a < int'(EDGE_WINDOW) + 512) begin
        index = (a - int'(EDGE_WINDOW));
        edge_half[index] = data;
        edge_known[index] = 1;
      end
    endfunction

    // value that a read of a configuration address must return
    function logic [31:0] expected_read(logic [15:0] address, output bit known);
      int a;
      known = 1;
      a = int'(address);
      if (a >= int'(REG_SCALE) && a < int'(REG_SCALE) + 32) return scale[a - int'(REG_SCALE)];
      if (a >= int'(REG_OFFSET) && a < int'(REG_OFFSET) + 32) return offset[a - int'(REG_OFFSET)];
      if (a >= int'(REG_ANCESTORS) && a < int'(REG_ANCESTORS) + 32) return ancestors[a - int'(REG_ANCESTORS)];
      if (a >= int'(REG_RULE_REQUIRE) && a < int'(REG_RULE_REQUIRE) + 8) return rule_require[a - int'(REG_RULE_REQUIRE)];
      if (a >= int'(REG_RULE_VETO) && a < int'(REG_RULE_VETO) + 8) return rule_veto[a - int'(REG_RULE_VETO)];
      if (a >= int'(REG_RULE_CONTROL) && a < int'(REG_RULE_CONTROL) + 8) return rule_control[a - int'(REG_RULE_CONTROL)];
      if (a >= int'(REG_HIST_DESC) && a < int'(REG_HIST_DESC) + 16) return hist_desc[a - int'(REG_HIST_DESC)];
      if (a >= int'(REG_HIST_BASE) && a < int'(REG_HIST_BASE) + 16) return hist_base[a - int'(REG_HIST_BASE)];
      if (a >= int'(COEF_WINDOW) && a < int'(COEF_WINDOW) + 512) begin
        known = coef_known[a - int'(COEF_WINDOW)];
        return coef_half[a - int'(COEF_WINDOW)];
      end
      if (a >= int'(EDGE_WINDOW) && a < int'(EDGE_WINDOW) + 512) begin
        known = edge_known[a - int'(EDGE_WINDOW)];
        return edge_half[a - int'(EDGE_WINDOW)];
      end
      known = 0;
      return '0;
    endfunction

    // coefficient M[j][i], from window word 32k + i
    function logic signed [15:0] coefficient(int j, int i);
      logic [31:0] word;
      word = coef_half[32 * (j / 2) + i];
      if (j % 2 == 0) return signed'(word[15:0]);
      return signed'(word[31:16]);
    endfunction

    function bit coefficient_known(int j, int i);
      return coef_known[32 * (j / 2) + i];
    endfunction

    function logic [63:0] edge_word(int unit, int index);
      return {edge_half[128 * unit + 2 * index + 1], edge_half[128 * unit + 2 * index]};
    endfunction

    // unmixing: (sum of M[j][i] x[i]) >> 14, arithmetic
    function int unmix_value(int j, event_words_t x);
      longint sum;
      sum = 0;
      for (int i = 0; i < EVENT_WORDS; i++) begin
        sum += longint'(coefficient(j, i)) * longint'({48'd0, x[i]});
      end
      return int'(sum >>> 14);
    endfunction

    // scaling: offset and limit, optional log, gain, shift and limit
    static function logic [9:0] scale_value(int u, logic [31:0] scale_word, logic [31:0] offset_word);
      longint s;
      longint m;
      longint product;
      int lead;
      longint fraction;
      s = longint'(u) + longint'(signed'(offset_word[23:0]));
      if (s < 0) s = 0;
      if (s > 64'sd16777215) s = 16777215;
      if (scale_word[24]) begin
        if (s == 0) begin
          m = 0;
        end else begin
          lead = 23;
          while (s[lead] == 1'b0) lead--;
          if (lead >= 5) fraction = (s >> (lead - 5)) & 31;
          else fraction = (s << (5 - lead)) & 31;
          m = 32 * longint'(lead) + fraction;
        end
      end else begin
        m = s;
      end
      product = (m * longint'({48'd0, scale_word[15:0]})) >> scale_word[20:16];
      if (product > 1023) product = 1023;
      return product[9:0];
    endfunction

    // ray crossing of one edge word for the point (px, py)
    static function bit edge_crosses(logic [63:0] word, int px, int py);
      int x0;
      int y0;
      int x1;
      int y1;
      int left_side;
      int right_side;
      if (!word[59]) return 0;
      x0 = int'(word[10:0]);
      y0 = int'(word[21:11]);
      x1 = int'(word[32:22]);
      y1 = int'(word[43:33]);
      if ((y0 > py) == (y1 > py)) return 0;
      left_side = (px - x0) * (y1 - y0);
      right_side = (py - y0) * (x1 - x0);
      if (y1 > y0) return left_side < right_side;
      return left_side > right_side;
    endfunction

    // histogram bin of one descriptor, -1 when the bin is undefined
    static function int descriptor_bin(logic [31:0] descriptor, logic [31:0] base, logic [9:0] cx, logic [9:0] cy);
      int kx;
      int ky;
      int bin;
      kx = int'(descriptor[15:12]);
      ky = int'(descriptor[19:16]);
      if (descriptor[1]) begin
        if (kx > 6 || ky > 6) return -1;
        bin = int'(base[12:0]) + ((int'(cy) >> (10 - ky)) << kx) + (int'(cx) >> (10 - kx));
      end else begin
        if (kx > 10) return -1;
        bin = int'(base[12:0]) + (int'(cx) >> (10 - kx));
      end
      return bin % BINS;
    endfunction

    // Work out one event. When memories are not loaded, only configurations
    // whose outcome does not depend on the channels are predictable.
    function void evaluate(event_words_t x);
      bit channels_known;
      bit mask_known;
      bit matched;
      logic [63:0] word;
      int bin;
      predictable = 1;
      unpredictable_reason = "";
      // unmix and scale, a channel being known when its coefficient row is
      for (int j = 0; j < CHANNELS; j++) begin
        channels_known = 1;
        for (int i = 0; i < EVENT_WORDS; i++) begin
          if (!coef_known[32 * (j / 2) + i]) channels_known = 0;
        end
        unmixed[j] = channels_known ? unmix_value(j, x) : 0;
        channel_known[j] = 1;
        if (channels_known) begin
          channel[j] = scale_value(unmixed[j], scale[j], offset[j]);
        end else if (scale[j][15:0] == 0) begin
          channel[j] = 0;
        end else if (scale[j][15:0] == 16'hFFFF && scale[j][20:16] == 0 && !scale[j][24] && offset[j][23:0] == 24'h7FFFFF) begin
          channel[j] = 10'd1023;
        end else begin
          channel[j] = '0;
          channel_known[j] = 0;
        end
      end

      // gates and ancestors
      mask_known = 1;
      for (int a = 0; a < 512; a += 2) begin
        if (!edge_known[a + 1]) mask_known = 0;
        else if (edge_half[a + 1][27] && !edge_known[a]) mask_known = 0;
      end
      inside_bits = '0;
      for (int unit = 0; unit < UNITS; unit++) begin
        for (int e = 0; e < UNIT_EDGES; e++) begin
          word = edge_word(unit, e);
          if (word[59] && (!channel_known[word[53:49]] || !channel_known[word[58:54]])) mask_known = 0;
          else if (edge_crosses(word, int'(channel[word[53:49]]), int'(channel[word[58:54]]))) inside_bits[word[48:44]] = ~inside_bits[word[48:44]];
        end
      end
      for (int g = 0; g < GATES; g++) begin
        mask[g] = inside_bits[g] && ((inside_bits & ancestors[g]) == ancestors[g]);
      end

      // first matching rule
      right = 0;
      left = 0;
      tag = '0;
      matched = 0;
      for (int r = 0; r < RULES; r++) begin
        if (!matched && rule_control[r][0]) begin
          if (!mask_known && (rule_require[r] != 0 || rule_veto[r] != 0)) begin
            predictable = 0;
            unpredictable_reason = "a rule needs gates that the loaded memories do not define";
          end
          if ((mask & rule_require[r]) == rule_require[r] && (mask & rule_veto[r]) == 0) begin
            matched = 1;
            right = rule_control[r][1];
            left = !rule_control[r][1];
            tag = rule_control[r][15:8];
          end
        end
      end

      // histogram hits
      hits.delete();
      for (int d = 0; d < DESCRIPTORS; d++) begin
        if (hist_desc[d][0]) begin
          if (hist_desc[d][20] && !mask_known) begin
            predictable = 0;
            unpredictable_reason = "a descriptor gate that the loaded memories do not define";
          end
          if (!hist_desc[d][20] || mask[hist_desc[d][25:21]]) begin
            // zero bits on an axis make the bin independent of its channel
            if ((hist_desc[d][15:12] != 0 && !channel_known[hist_desc[d][6:2]])
                || (hist_desc[d][1] && hist_desc[d][19:16] != 0 && !channel_known[hist_desc[d][11:7]])) begin
              predictable = 0;
              unpredictable_reason = "a descriptor channel that the loaded memories do not define";
            end else begin
              bin = descriptor_bin(hist_desc[d], hist_base[d], channel[hist_desc[d][6:2]], channel[hist_desc[d][11:7]]);
              if (bin < 0) begin
                predictable = 0;
                unpredictable_reason = "a descriptor with more bits than the interface defines";
              end else begin
                hits.push_back(bin);
              end
            end
          end
        end
      end
    endfunction

    // 48-bit decision word of the case files
    function logic [47:0] decision_word();
      return {mask, tag, 6'b0, right, left};
    endfunction

    // 320-bit channel set of the case files
    function logic [319:0] channel_word();
      logic [319:0] word;
      for (int j = 0; j < CHANNELS; j++) word[10 * j +: 10] = channel[j];
      return word;
    endfunction

  endclass

  // Run log: errors are counted here and printed up to a limit
  class bench_log;
    static string test_name = "";
    static int errors = 0;

    static function void fail(string message);
      errors++;
      if (errors <= 60) $display("BENCH ERROR [%s] at %0.1f ns: %s", test_name, $realtime, message);
      if (errors == 60) $display("[%s] further errors are counted but not printed", test_name);
    endfunction

    static function void note(string message);
      $display("[%s] %0.1f us: %s", test_name, $realtime / 1000.0, message);
    endfunction

    static function void check(bit condition, string message);
      if (!condition) fail(message);
    endfunction
  endclass

  // one event seen at the pins, with what the scoreboard expects of it
  class event_record;
    int number;
    real first_time;
    real last_time;
    real decision_time;
    event_words_t words;
    logic right;
    logic left;
    logic [7:0] tag;
    logic [47:0] decision;
    logic [319:0] channels;
    bit predictable;
    string reason;
    int hits[$];
    bit optional;
    int set_epoch;

    // Bins that the interface allows when a descriptor was rewritten while
    // the event's bins were formed, for every old or new choice per field.
    // The all-old bin comes first and the all-new bin second.
    int choices[$];
    string sweep;
    string rewrite;

    function new();
      set_epoch = -1;
      optional = 0;
    endfunction
  endclass

endpackage
// verilator lint_on DECLFILENAME
// verilator lint_on UNUSEDSIGNAL
