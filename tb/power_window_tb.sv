// Power window wrapper
`timescale 1ns / 1ps

module power_window_tb;
  import scampi_tb_pkg::*;

  scampi_tb bench ();

  real window_start_ns = 0.0;
  real window_ns = 0.0;
  string dump_file = "";
  bit window_open = 0;

  // pin traffic inside the window
  int core_cycles = 0;
  int decisions = 0;
  int readout_words = 0;
  int spi_frames = 0;

  always @(posedge bench.ev_clk) begin
    if (window_open) begin
      core_cycles++;
      if (bench.sort_valid) decisions++;
    end
  end

  always @(posedge bench.rd_clk) begin
    if (window_open && bench.rd_valid && bench.rd_ready) readout_words++;
  end

  always @(negedge bench.spi_cs_n) begin
    if (window_open) spi_frames++;
  end

  initial begin
    if (!$value$plusargs("window_start_ns=%f", window_start_ns) || !$value$plusargs("window_ns=%f", window_ns)
        || !$value$plusargs("dump_file=%s", dump_file) || window_ns <= 0.0) begin
      $display("power_window: FAIL +window_start_ns, +window_ns and +dump_file are required");
      $finish;
    end

    #(window_start_ns);
    $display("power_window: open at %0.1f ns, %0d bench errors so far", $realtime, bench_log::errors);
    $dumpfile(dump_file);
    $dumpvars(0, bench.dut);
    window_open = 1;

    #(window_ns);
    window_open = 0;
    $dumpflush;
    $display("power_window: close at %0.1f ns", $realtime);
    $display("power_window: core_cycles %0d decisions %0d readout_words %0d spi_frames %0d", core_cycles, decisions,
             readout_words, spi_frames);
    $display("power_window: bench_errors %0d", bench_log::errors);
    $finish;
  end

  // The bench ends the run itself when its test finishes first.
  final begin
    if (window_open) $display("power_window: FAIL the bench ended at %0.1f ns inside the window", $realtime);
  end

endmodule
