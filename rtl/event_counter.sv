// Saturating event count
module event_counter (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        soft_reset,
  input  logic        increment,
  output logic [31:0] count
);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= '0;
    end else if (soft_reset) begin
      count <= '0;
    end else if (increment && count != 32'hFFFF_FFFF) begin
      count <= count + 32'd1;
    end
  end

endmodule
