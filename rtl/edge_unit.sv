// Edge-crossing unit
module edge_unit
  import scampi_pkg::*;
#(
  parameter int UNIT = 0
) (
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                soft_reset,
  input  logic                                test_mode,
  input  logic                                scan_en,
  input  logic [PARAMS-1:0][CHANNEL_BITS-1:0] params_held,
  input  logic                                params_strobe,
  input  logic                                win_req,
  input  logic                                win_write,
  input  logic [6:0]                          win_addr,
  input  logic [31:0]                         win_wdata,
  output logic                                win_done,
  output logic [31:0]                         win_rdata,
  input  logic                                bist_en,
  input  logic                                bist_men,
  input  logic                                bist_wen,
  input  logic                                bist_ren,
  input  logic [5:0]                          bist_addr,
  input  logic                                bist_data,
  input  logic                                bist_check,
  output logic                                bist_fail,
  output logic [GATES-1:0]                    parity,
  output logic                                parity_valid,
  output logic                                busy
);

  // UNIT only numbers the instance
  localparam int unused_unit = UNIT;

  logic gated_clk;
  logic clock_enable;
  logic scan_busy;

  logic scanning;
  logic read_pending;
  logic read_valid;
  logic select_valid;
  logic difference_valid;
  logic product_valid;

  logic request_seen;
  logic window_start;
  logic window_access;
  logic window_wait;
  logic window_write;
  logic window_half;
  logic [31:0] window_data;

  logic [5:0] ram_address;
  logic ram_enable;
  logic ram_write;
  logic ram_read;
  logic [63:0] ram_wdata;
  logic [63:0] ram_mask;
  logic [63:0] ram_rdata;

  logic [10:0] edge_x0;
  logic [10:0] edge_y0;
  logic [10:0] edge_x1;
  logic [10:0] edge_y1;
  logic [4:0] edge_gate;
  logic [4:0] edge_param_x;
  logic [4:0] edge_param_y;
  logic edge_valid;

  logic [CHANNEL_BITS-1:0] point_x;
  logic [CHANNEL_BITS-1:0] point_y;
  logic [CHANNEL_BITS-1:0] select_x;
  logic [CHANNEL_BITS-1:0] select_y;
  logic [10:0] select_x0;
  logic [10:0] select_y0;
  logic [10:0] select_x1;
  logic [10:0] select_y1;
  logic [4:0] select_gate;
  logic select_candidate;
  logic above0;
  logic above1;

  logic signed [11:0] offset_x;
  logic signed [11:0] offset_y;
  logic signed [11:0] span_x;
  logic signed [11:0] span_y;
  logic difference_candidate;
  logic difference_rising;
  logic [4:0] difference_gate;

  logic signed [22:0] product_point;
  logic signed [22:0] product_edge;
  logic product_candidate;
  logic product_rising;
  logic [4:0] product_gate;
  logic crossing;

  // open the clock for a scan, a window access and the soft reset
  assign scan_busy = scanning | read_pending | read_valid | select_valid | difference_valid | product_valid | parity_valid;
  assign clock_enable = soft_reset | params_strobe | scan_busy | win_req | request_seen | window_access | window_wait | win_done;

  clock_gate u_clock_gate (
    .clk(clk),
    .enable(clock_enable),
    .scan_en(scan_en),
    .gclk(gated_clk)
  );

  assign busy = params_strobe | scan_busy;

  // Sequence the scan. The candidate bits are reset with the rest, because
  // rst_n stops the clock before the pipeline has drained.
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      scanning <= 1'b0;
      read_pending <= 1'b0;
      read_valid <= 1'b0;
      select_valid <= 1'b0;
      select_candidate <= 1'b0;
      difference_valid <= 1'b0;
      difference_candidate <= 1'b0;
      product_valid <= 1'b0;
      product_candidate <= 1'b0;
      parity_valid <= 1'b0;
    end else if (soft_reset) begin
      scanning <= 1'b0;
      read_pending <= 1'b0;
      read_valid <= 1'b0;
      select_valid <= 1'b0;
      select_candidate <= 1'b0;
      difference_valid <= 1'b0;
      difference_candidate <= 1'b0;
      product_valid <= 1'b0;
      product_candidate <= 1'b0;
      parity_valid <= 1'b0;
    end else begin
      if (params_strobe) begin
        scanning <= 1'b1;
      end else if (ram_address == 6'd63) begin
        scanning <= 1'b0;
      end
      read_pending <= scanning;
      read_valid <= read_pending;
      select_valid <= read_valid;
      select_candidate <= read_valid & edge_valid;
      difference_valid <= select_valid;
      difference_candidate <= select_candidate & (above0 ^ above1);
      product_valid <= difference_valid;
      product_candidate <= difference_candidate;
      parity_valid <= product_valid & ~difference_valid;
    end
  end

  // The window is served for the register file, which the core soft reset
  // leaves running, so an access in flight always ends with win_done.
  assign window_start = win_req & ~request_seen;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      request_seen <= 1'b0;
      window_access <= 1'b0;
      window_wait <= 1'b0;
      win_done <= 1'b0;
    end else begin
      request_seen <= win_req;
      window_access <= window_start;
      window_wait <= window_access;
      win_done <= window_wait;
    end
  end

  // hold the window request
  always_ff @(posedge gated_clk) begin
    if (window_start) begin
      window_write <= win_write;
      window_half <= win_addr[0];
      window_data <= win_wdata;
    end
  end

  // step the edge address
  always_ff @(posedge gated_clk) begin
    if (params_strobe) begin
      ram_address <= '0;
    end else if (scanning) begin
      ram_address <= ram_address + 6'd1;
    end else if (window_start) begin
      ram_address <= win_addr[6:1];
    end
  end

  // drive the edge memory
  assign ram_enable = scanning | window_access;
  assign ram_write = window_access & window_write;
  assign ram_read = scanning | (window_access & ~window_write);
  assign ram_wdata = {window_data, window_data};
  assign ram_mask = {{32{window_half}}, {32{~window_half}}};

  sram_edge u_edge_ram (
    .clk(clk),
    .test_mode(test_mode),
    .men(ram_enable),
    .wen(ram_write),
    .ren(ram_read),
    .addr(ram_address),
    .din(ram_wdata),
    .bm(ram_mask),
    .dout_q(ram_rdata),
    .bist_en(bist_en),
    .bist_men(bist_men),
    .bist_wen(bist_wen),
    .bist_ren(bist_ren),
    .bist_addr(bist_addr),
    .bist_data(bist_data),
    .bist_check(bist_check),
    .bist_fail(bist_fail)
  );

  assign win_rdata = window_half ? ram_rdata[63:32] : ram_rdata[31:0];

  // split the edge word
  assign edge_x0 = ram_rdata[10:0];
  assign edge_y0 = ram_rdata[21:11];
  assign edge_x1 = ram_rdata[32:22];
  assign edge_y1 = ram_rdata[43:33];
  assign edge_gate = ram_rdata[48:44];
  assign edge_param_x = ram_rdata[53:49];
  assign edge_param_y = ram_rdata[58:54];
  assign edge_valid = ram_rdata[59];

  // select the point
  assign point_x = params_held[edge_param_x];
  assign point_y = params_held[edge_param_y];

  always_ff @(posedge gated_clk) begin
    select_x <= point_x;
    select_y <= point_y;
    select_x0 <= edge_x0;
    select_y0 <= edge_y0;
    select_x1 <= edge_x1;
    select_y1 <= edge_y1;
    select_gate <= edge_gate;
  end

  // subtract and compare heights
  assign above0 = select_y0 > {1'b0, select_y};
  assign above1 = select_y1 > {1'b0, select_y};

  always_ff @(posedge gated_clk) begin
    offset_x <= {2'b00, select_x} - {1'b0, select_x0};
    offset_y <= {2'b00, select_y} - {1'b0, select_y0};
    span_x <= {1'b0, select_x1} - {1'b0, select_x0};
    span_y <= {1'b0, select_y1} - {1'b0, select_y0};
    difference_rising <= above1;
    difference_gate <= select_gate;
  end

  // Multiply. 23 bits hold the product for any pair of 11-bit vertices, not
  // only those up to 1,024.
  always_ff @(posedge gated_clk) begin
    product_point <= offset_x * span_y;
    product_edge <= offset_y * span_x;
    product_rising <= difference_rising;
    product_gate <= difference_gate;
  end

  // compare against the edge and toggle the gate
  assign crossing = product_candidate & (product_rising ? (product_point < product_edge) : (product_point > product_edge));

  always_ff @(posedge gated_clk) begin
    if (params_strobe) begin
      parity <= '0;
    end else if (crossing) begin
      parity[product_gate] <= ~parity[product_gate];
    end
  end

endmodule
