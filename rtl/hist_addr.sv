// Histogram bin address
module hist_addr
  import scampi_pkg::*;
(
  input  logic                    clk,
  input  logic                    scan_valid,
  input  logic [4:0]              scan_index,
  input  logic [CHANNEL_BITS-1:0] scan_channel,
  input  logic                    shift_enable,
  input  logic [3:0]              shift_step,
  input  logic                    finish,
  input  logic                    two_d,
  input  logic [4:0]              param_x,
  input  logic [4:0]              param_y,
  input  logic [3:0]              bits_x,
  input  logic [3:0]              bits_y,
  input  logic [BIN_BITS-1:0]     base,
  output logic [BIN_BITS-1:0]     bin
);

  logic [CHANNEL_BITS-1:0] channel_x;
  logic [CHANNEL_BITS-1:0] channel_y;
  logic [3:0]              bits_row;
  logic [4:0]              bits_total;
  logic                    shift_y;
  logic                    shift_x;
  logic [BIN_BITS-1:0]     offset;

  // The offset is the top bits_y bits of the y channel followed by the top
  // bits_x bits of the x channel, which equals the formula's shifted sum.
  // Both are shifted in most significant bit first, y bits first.
  assign bits_row = two_d ? bits_y : 4'd0;
  assign bits_total = {1'b0, bits_row} + {1'b0, bits_x};
  assign shift_y = shift_enable & (shift_step < bits_row);
  assign shift_x = shift_enable & ~shift_y & ({1'b0, shift_step} < bits_total);

  // capture both parameters from the scan
  always_ff @(posedge clk) begin
    if (scan_valid && scan_index == param_x) begin
      channel_x <= scan_channel;
    end else if (shift_x) begin
      channel_x <= {channel_x[CHANNEL_BITS-2:0], 1'b0};
    end
    if (scan_valid && scan_index == param_y) begin
      channel_y <= scan_channel;
    end else if (shift_y) begin
      channel_y <= {channel_y[CHANNEL_BITS-2:0], 1'b0};
    end
  end

  // build the offset bit by bit
  always_ff @(posedge clk) begin
    if (scan_valid) begin
      offset <= '0;
    end else if (shift_y) begin
      offset <= {offset[BIN_BITS-2:0], channel_y[CHANNEL_BITS-1]};
    end else if (shift_x) begin
      offset <= {offset[BIN_BITS-2:0], channel_x[CHANNEL_BITS-1]};
    end
  end

  // add the base, modulo the bin space
  always_ff @(posedge clk) begin
    if (finish) begin
      bin <= base + offset;
    end
  end

endmodule
