// Clock-gated configuration register
module config_register #(
  parameter int WIDTH = 32
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             write,
  input  logic [WIDTH-1:0] data,
  output logic [WIDTH-1:0] value
);

  logic gated_clk;

  // open the clock for the write edge alone
  clock_gate u_gate (
    .clk(clk),
    .enable(write),
    .scan_en(scan_en),
    .gclk(gated_clk)
  );

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      value <= '0;
    end else begin
      value <= data;
    end
  end

endmodule
