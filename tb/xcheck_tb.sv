// Reset unknown-value testbench
`timescale 1ns / 1ps

module xcheck_tb;

  localparam real CORE_PERIOD = 10.0;
  localparam real READOUT_PERIOD = 20.0;
  localparam real SPI_PERIOD = 50.0;
  localparam real RESET_LENGTH = 100.0;
  localparam int IDLE_CYCLES = 400;
  localparam int SIGNALS = 12;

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

  // the output enable of the MISO pad, which the pins show only as Z
  wire miso_enable = dut.u_pad_spi_miso.c2p_en;

  // The MISO value counts only while its pad drives it.
  wire miso_driven = miso_enable === 1'b1 ? spi_miso : 1'b0;

  wire [SIGNALS-1:0] watched = {scan_out, miso_driven, miso_enable, rd_last, rd_valid, sort_clk, sort_right, sort_left,
                                sort_valid};
  string names [SIGNALS] = '{"sort_valid", "sort_left", "sort_right", "sort_clk", "rd_valid", "rd_last",
                             "spi_miso enable", "spi_miso", "scan_out[0]", "scan_out[1]", "scan_out[2]", "scan_out[3]"};

  bit checking = 0;
  int cycle = 0;
  int unknown_samples [SIGNALS];
  real first_time [SIGNALS];
  int first_cycle [SIGNALS];
  logic first_value [SIGNALS];

  // free-running clocks from the start
  initial begin
    ev_clk = 1'b0;
    forever #(CORE_PERIOD / 2) ev_clk = ~ev_clk;
  end

  initial begin
    rd_clk = 1'b0;
    forever #(READOUT_PERIOD / 2) rd_clk = ~rd_clk;
  end

  initial begin
    spi_sclk = 1'b0;
    forever #(SPI_PERIOD / 2) spi_sclk = ~spi_sclk;
  end

  always @(posedge ev_clk) if (checking) cycle <= cycle + 1;

  // sample every output each nanosecond once the reset has ended
  initial begin
    for (int i = 0; i < SIGNALS; i++) unknown_samples[i] = 0;
    forever begin
      #1;
      if (checking) begin
        for (int i = 0; i < SIGNALS; i++) begin
          if (watched[i] !== 1'b0 && watched[i] !== 1'b1) begin
            if (unknown_samples[i] == 0) begin
              first_time[i] = $realtime;
              first_cycle[i] = cycle;
              first_value[i] = watched[i];
            end
            unknown_samples[i]++;
          end
        end
      end
    end
  end

  initial begin
    int unknown_before;
    int failures;

    ev_data = '0;
    ev_valid = 1'b0;
    ev_first = 1'b0;
    rd_ready = 1'b0;
    spi_cs_n = 1'b1;
    spi_mosi = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    rst_n = 1'b1;

    // Require unknowns before the reset, which shows that the simulation is
    // four-state and that the flops start unknown.
    #(3 * CORE_PERIOD);
    unknown_before = 0;
    for (int i = 0; i < SIGNALS; i++) unknown_before += (watched[i] !== 1'b0 && watched[i] !== 1'b1);
    $display("xcheck: %0d of %0d outputs unknown before reset", unknown_before, SIGNALS);
    if (unknown_before == 0) begin
      $display("xcheck: FAIL no output is unknown before reset, so this simulation cannot show an unknown");
      $display("XCHECK FAIL");
      $finish;
    end

    // hold rst_n low for its minimum length, every clock running
    $display("xcheck: rst_n low for %0.0f ns at %0.0f ns", RESET_LENGTH, $realtime);
    rst_n = 1'b0;
    #(RESET_LENGTH);
    rst_n = 1'b1;
    checking = 1;
    $display("xcheck: rst_n released at %0.0f ns, checking from here on", $realtime);

    // idle, first with the host not ready and then ready
    repeat (IDLE_CYCLES / 2) @(posedge ev_clk);
    rd_ready = 1'b1;
    $display("xcheck: %0d core cycles idle, rd_ready raised", IDLE_CYCLES / 2);
    repeat (IDLE_CYCLES / 2) @(posedge ev_clk);
    #(CORE_PERIOD / 2);
    $display("xcheck: %0d core cycles idle after reset", cycle);

    failures = 0;
    for (int i = 0; i < SIGNALS; i++) begin
      if (unknown_samples[i] == 0) begin
        $display("xcheck: PASS %s is 0 or 1 from the end of reset on", names[i]);
      end else begin
        $display("xcheck: FAIL %s is %b at %0.1f ns (core cycle %0d after reset), unknown in %0d samples",
                 names[i], first_value[i], first_time[i], first_cycle[i], unknown_samples[i]);
        failures++;
      end
    end
    if (failures == 0) begin
      $display("XCHECK PASS");
    end else begin
      $display("XCHECK FAIL");
    end
    $finish;
  end

  // watchdog
  initial begin
    #(RESET_LENGTH + (IDLE_CYCLES + 100) * CORE_PERIOD);
    $display("xcheck: FAIL watchdog");
    $display("XCHECK FAIL");
    $finish;
  end

endmodule
