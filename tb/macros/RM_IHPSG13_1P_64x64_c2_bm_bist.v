// Edge SRAM model with fault injection
`timescale 1ns / 1ps

module RM_IHPSG13_1P_64x64_c2_bm_bist (
  input         A_CLK,
  input         A_MEN,
  input         A_WEN,
  input         A_REN,
  input  [5:0]  A_ADDR,
  input  [63:0] A_DIN,
  input         A_DLY,
  output [63:0] A_DOUT,
  input  [63:0] A_BM,
  input         A_BIST_CLK,
  input         A_BIST_EN,
  input         A_BIST_MEN,
  input         A_BIST_WEN,
  input         A_BIST_REN,
  input  [5:0]  A_BIST_ADDR,
  input  [63:0] A_BIST_DIN,
  input  [63:0] A_BIST_BM
);

  reg [63:0] memory [0:63];
  reg [63:0] read_data;

  // select the functional or the BIST port
  wire        clock = A_BIST_EN ? A_BIST_CLK : A_CLK;
  wire        enable = A_BIST_EN ? A_BIST_MEN : A_MEN;
  wire        write = A_BIST_EN ? A_BIST_WEN : A_WEN;
  wire        read = A_BIST_EN ? A_BIST_REN : A_REN;
  wire [5:0]  address = A_BIST_EN ? A_BIST_ADDR : A_ADDR;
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

  // Fault injection for the BIST run. In the BIST session numbered by
  // +sram_fault_bist, counted by rises of A_BIST_EN, bit 0 of the read data
  // is stuck at 1, so that March C- must fail this macro. The contents stay
  // intact, and without the plusarg the model is fault free.
  integer fault_session;
  integer sessions;

  initial begin
    sessions = 0;
    if (!$value$plusargs("sram_fault_bist=%d", fault_session)) begin
      fault_session = 0;
    end
  end

  always @(posedge A_BIST_EN) begin
    sessions = sessions + 1;
  end

  assign A_DOUT = read_data | {{63{1'b0}}, A_BIST_EN && fault_session != 0 && sessions == fault_session};

endmodule
