// Scan shift testbench
`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int CHAINS = 4;
  localparam int MAX_CYCLES = 16384;
  localparam int MARKER_BITS = 32;
  localparam int WINDOW = 64;
  localparam real HALF_PERIOD = 20.0;

  // chip pins
  logic scan_clock;
  logic [15:0] ev_data;
  logic ev_valid;
  logic ev_first;
  wire sort_clk;
  wire sort_valid;
  wire sort_left;
  wire sort_right;
  wire [7:0] sort_tag;
  logic rd_ready;
  wire rd_valid;
  wire rd_last;
  wire [15:0] rd_data;
  logic spi_cs_n;
  logic spi_mosi;
  wire spi_miso;
  logic rst_n;
  logic test_mode;
  logic scan_en;
  logic [3:0] scan_in;
  wire [3:0] scan_out;

  // The tester drives all three clock pads with one clock in shift mode.
  scampi_chip dut (
    .ev_clk(scan_clock),
    .ev_data(ev_data),
    .ev_valid(ev_valid),
    .ev_first(ev_first),
    .sort_clk(sort_clk),
    .sort_valid(sort_valid),
    .sort_left(sort_left),
    .sort_right(sort_right),
    .sort_tag(sort_tag),
    .rd_clk(scan_clock),
    .rd_ready(rd_ready),
    .rd_valid(rd_valid),
    .rd_last(rd_last),
    .rd_data(rd_data),
    .spi_sclk(scan_clock),
    .spi_cs_n(spi_cs_n),
    .spi_mosi(spi_mosi),
    .spi_miso(spi_miso),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  int lengths [CHAINS];
  bit inverted [CHAINS];
  bit [CHAINS-1:0] driven [MAX_CYCLES];
  logic [CHAINS-1:0] seen [MAX_CYCLES];
  int cycles;
  int failures;

  // read the lengths that the tracer found in the netlist
  task automatic read_lengths();
    int count;
    int length;
    int value;
    if (!$value$plusargs("chain_count=%d", count)) begin
      $display("scan_shift: FAIL no +chain_count, so the chain lengths are unknown");
      $display("SCAN SHIFT FAIL");
      $finish;
    end
    if (count != CHAINS) begin
      $display("scan_shift: FAIL the netlist has %0d chains, the chip %0d", count, CHAINS);
      $display("SCAN SHIFT FAIL");
      $finish;
    end
    for (int k = 0; k < CHAINS; k++) begin
      if (!$value$plusargs($sformatf("chain_length_%0d=%%d", k), length) ||
          !$value$plusargs($sformatf("chain_invert_%0d=%%d", k), value)) begin
        $display("scan_shift: FAIL no length for chain %0d", k);
        $display("SCAN SHIFT FAIL");
        $finish;
      end
      lengths[k] = length;
      inverted[k] = value != 0;
      if (lengths[k] < 1 || lengths[k] + MARKER_BITS + WINDOW > MAX_CYCLES) begin
        $display("scan_shift: FAIL chain %0d length %0d is out of range", k, lengths[k]);
        $display("SCAN SHIFT FAIL");
        $finish;
      end
      if (inverted[k]) begin
        $display("scan_shift: chain %0d is %0d flops long and inverts", k, lengths[k]);
      end else begin
        $display("scan_shift: chain %0d is %0d flops long", k, lengths[k]);
      end
    end
  endtask

  // one marker for each chain, each with rising and falling edges
  function automatic logic [MARKER_BITS-1:0] marker(int chain);
    case (chain)
      0: return 32'hF035_81C9;
      1: return 32'hF035_4EA3;
      2: return 32'hF035_2B67;
      default: return 32'hF035_D91B;
    endcase
  endfunction

  // Send each chain its own marker and then zeros. Few flops toggle at a
  // time, which keeps the four-state simulation of the netlist short.
  task automatic make_patterns();
    for (int m = 0; m < cycles; m++) begin
      for (int k = 0; k < CHAINS; k++) begin
        driven[m][k] = m < MARKER_BITS ? marker(k) >> (MARKER_BITS - 1 - m) : 1'b0;
      end
    end
  endtask

  // whether a scan output shows an input's marker after a delay
  function automatic bit shows_input(int output_bit, int input_bit, int delay, bit invert);
    for (int m = delay; m < cycles; m++) begin
      if (seen[m][output_bit] !== (driven[m-delay][input_bit] ^ invert)) return 0;
    end
    return 1;
  endfunction

  // name what a failing output shows instead
  task automatic explain(int k);
    int ones;
    int unknown;
    for (int j = 0; j < CHAINS; j++) begin
      for (int delay = 0; delay < cycles - MARKER_BITS; delay++) begin
        for (int invert = 0; invert < 2; invert++) begin
          if (shows_input(k, j, delay, invert[0])) begin
            if (invert) begin
              $display("scan_shift: scan_out[%0d] shows the inverted marker of scan_in[%0d] after %0d cycles instead",
                       k, j, delay);
            end else begin
              $display("scan_shift: scan_out[%0d] shows the marker of scan_in[%0d] after %0d cycles instead", k, j, delay);
            end
            return;
          end
        end
      end
    end
    ones = 0;
    unknown = 0;
    for (int m = lengths[k]; m < cycles; m++) begin
      ones += int'(seen[m][k] === 1'b1);
      unknown += int'(seen[m][k] !== 1'b0 && seen[m][k] !== 1'b1);
    end
    $display("scan_shift: scan_out[%0d] shows no marker at any delay, %0d ones and %0d unknown in its last %0d cycles",
             k, ones, unknown, cycles - lengths[k]);
  endtask

  initial begin
    int longest;
    int mismatches;
    int first_mismatch;

    scan_clock = 1'b0;
    ev_data = '0;
    ev_valid = 1'b0;
    ev_first = 1'b0;
    rd_ready = 1'b0;
    spi_cs_n = 1'b1;
    spi_mosi = 1'b0;
    rst_n = 1'b1;
    test_mode = 1'b1;
    scan_en = 1'b1;
    scan_in = '0;

    read_lengths();
    longest = 0;
    for (int k = 0; k < CHAINS; k++) longest = lengths[k] > longest ? lengths[k] : longest;
    cycles = longest + MARKER_BITS + WINDOW;
    make_patterns();

    // shift at 25 MHz, sampling each output just before the rising edge
    $display("scan_shift: shifting %0d cycles at 25 MHz in shift mode", cycles);
    for (int m = 0; m < cycles; m++) begin
      #(HALF_PERIOD / 4);
      seen[m] = scan_out;
      scan_in = driven[m];
      #(HALF_PERIOD * 3 / 4);
      scan_clock = 1'b1;
      #(HALF_PERIOD);
      scan_clock = 1'b0;
      if (m % 1000 == 999) $display("scan_shift: %0d cycles shifted", m + 1);
    end

    // compare each output with its own input, delayed by the chain length
    failures = 0;
    for (int k = 0; k < CHAINS; k++) begin
      mismatches = 0;
      first_mismatch = -1;
      for (int m = lengths[k]; m < cycles; m++) begin
        if (seen[m][k] !== (driven[m-lengths[k]][k] ^ inverted[k])) begin
          if (first_mismatch < 0) first_mismatch = m;
          mismatches++;
        end
      end
      if (mismatches == 0) begin
        $display("scan_shift: PASS chain %0d, scan_in[%0d] reaches scan_out[%0d] after %0d cycles, %0d bits checked",
                 k, k, k, lengths[k], cycles - lengths[k]);
      end else begin
        $display("scan_shift: FAIL chain %0d, %0d of %0d bits differ from scan_in[%0d] delayed %0d cycles, first at cycle %0d",
                 k, mismatches, cycles - lengths[k], k, lengths[k], first_mismatch);
        explain(k);
        failures++;
      end
    end

    if (failures == 0) begin
      $display("SCAN SHIFT PASS");
    end else begin
      $display("SCAN SHIFT FAIL");
    end
    $finish;
  end

  // watchdog
  initial begin
    #(HALF_PERIOD * 2 * (MAX_CYCLES + 100));
    $display("scan_shift: FAIL watchdog");
    $display("SCAN SHIFT FAIL");
    $finish;
  end

endmodule
