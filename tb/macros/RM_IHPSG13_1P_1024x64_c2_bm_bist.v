// Counter SRAM model with back-door load
`timescale 1ns / 1ps

module RM_IHPSG13_1P_1024x64_c2_bm_bist (
  input         A_CLK,
  input         A_MEN,
  input         A_WEN,
  input         A_REN,
  input  [9:0]  A_ADDR,
  input  [63:0] A_DIN,
  input         A_DLY,
  output [63:0] A_DOUT,
  input  [63:0] A_BM,
  input         A_BIST_CLK,
  input         A_BIST_EN,
  input         A_BIST_MEN,
  input         A_BIST_WEN,
  input         A_BIST_REN,
  input  [9:0]  A_BIST_ADDR,
  input  [63:0] A_BIST_DIN,
  input  [63:0] A_BIST_BM
);

  reg [63:0] memory [0:1023];
  reg [63:0] read_data;

  // select the functional or the BIST port
  wire        clock = A_BIST_EN ? A_BIST_CLK : A_CLK;
  wire        enable = A_BIST_EN ? A_BIST_MEN : A_MEN;
  wire        write = A_BIST_EN ? A_BIST_WEN : A_WEN;
  wire        read = A_BIST_EN ? A_BIST_REN : A_REN;
  wire [9:0]  address = A_BIST_EN ? A_BIST_ADDR : A_ADDR;
  wire [63:0] data = A_BIST_EN ? A_BIST_DIN : A_DIN;
  wire [63:0] mask = A_BIST_EN ? A_BIST_BM : A_BM;
  wire [63:0] merged = (memory[address] & ~mask) | (data & mask);

  // read, masked write, or write-through with the new word at A_DOUT
  always @(posedge clock) begin
    if (enable && write) begin
      memory[address] <= merged;
      if (read) begin
        read_data <= merged;
      end
    end else if (enable && read) begin
      read_data <= memory[address];
    end
  end

  assign A_DOUT = read_data;

  // Back-door load for the counter tests. At +counter_preload_ns the words of
  // the readmemh file +counter_preload replace the contents of every counter
  // macro, so that counters can start near a carry or at saturation. The
  // testbench keeps the macros idle around that time and checks that it did.
  reg [8*256-1:0] preload_file;
  integer preload_ns;

  initial begin
    if ($value$plusargs("counter_preload=%s", preload_file) && $value$plusargs("counter_preload_ns=%d", preload_ns)) begin
      #(preload_ns);
      $readmemh(preload_file, memory);
    end
  end

endmodule
