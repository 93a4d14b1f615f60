// SPI frame slave
module spi_slave
  import scampi_pkg::*;
(
  input  logic        spi_sclk,
  input  logic        spi_cs_n,
  input  logic        spi_mosi,
  input  logic        rst_n_pin,
  input  logic        test_mode,
  output logic        spi_miso,
  output logic        spi_miso_enable,
  output logic        req_toggle,
  output logic [7:0]  hold_command,
  output logic [15:0] hold_address,
  output logic [31:0] hold_data,
  input  logic        ack_toggle,
  input  logic [31:0] answer_data,
  input  logic [7:0]  answer_status
);

  // frame positions, counted in rising edges from CS_N falling
  localparam logic [6:0] FRAME_BITS = 7'd72;
  localparam logic [6:0] COMMAND_DONE = 7'd8;
  localparam logic [6:0] READ_HANDOVER = 7'd23;
  localparam logic [6:0] WRITE_HANDOVER = 7'd55;
  localparam logic [6:0] READ_ANSWER = 7'd31;
  localparam logic [6:0] WRITE_ANSWER = 7'd63;

  logic        frame_rst_n;
  logic        answer_rst_n;
  logic [6:0]  bit_count;
  logic [54:0] shift_in;
  logic        frame_read;
  logic        handover_bit;
  logic        answer_bit;
  logic        ack_sync;
  logic        request_free;
  logic        handover;
  logic        handed_over;
  logic        data_enable;
  logic        hold_clk;
  logic        data_clk;
  logic        answer_accepted;
  logic [39:0] shift_out;

  // CS_N clears the frame logic, the reset pin takes over in scan
  assign frame_rst_n = test_mode ? rst_n_pin : ~spi_cs_n;

  // The answer path is also cleared by the reset pin. A frame that saw the
  // handshake reset must not take the zero toggles as an answer.
  assign answer_rst_n = frame_rst_n & rst_n_pin;

  // count the frame bits
  always_ff @(posedge spi_sclk or negedge frame_rst_n) begin
    if (!frame_rst_n) begin
      bit_count <= '0;
    end else if (bit_count != FRAME_BITS) begin
      bit_count <= bit_count + 7'd1;
    end
  end

  // shift in command, address and data
  always_ff @(posedge spi_sclk) begin
    shift_in <= {shift_in[53:0], spi_mosi};
  end

  // Decode the frame type one bit after the command, from the shift
  // register, to keep the compare off the MOSI path. It is first needed at
  // the read handover.
  always_ff @(posedge spi_sclk or negedge frame_rst_n) begin
    if (!frame_rst_n) begin
      frame_read <= 1'b0;
    end else if (bit_count == COMMAND_DONE) begin
      frame_read <= (shift_in[7:0] == CMD_READ);
    end
  end

  // frame points of the handshake
  assign handover_bit = frame_read ? (bit_count == READ_HANDOVER) : (bit_count == WRITE_HANDOVER);
  assign answer_bit = frame_read ? (bit_count == READ_ANSWER) : (bit_count == WRITE_ANSWER);

  // synchronize the acknowledge
  sync_bit u_ack_sync (
    .clk(spi_sclk),
    .rst_n(rst_n_pin),
    .d(ack_toggle),
    .q(ack_sync)
  );

  // hand over only once the previous request has been answered
  assign request_free = (req_toggle == ack_sync);
  assign handover = handover_bit & request_free;

  // Clock the holding registers only at a handover instead of through an
  // enable multiplexer, to keep MOSI close to their inputs. Both gates stay
  // open in test_mode, since this unit has no scan_en.
  assign data_enable = handover & ~frame_read;

  clock_gate u_hold_gate (
    .clk(spi_sclk),
    .enable(handover),
    .scan_en(test_mode),
    .gclk(hold_clk)
  );

  clock_gate u_data_gate (
    .clk(spi_sclk),
    .enable(data_enable),
    .scan_en(test_mode),
    .gclk(data_clk)
  );

  // load the holding registers, which no reset touches
  always_ff @(posedge hold_clk) begin
    if (frame_read) begin
      hold_command <= shift_in[22:15];
      hold_address <= {shift_in[14:0], spi_mosi};
    end else begin
      hold_command <= shift_in[54:47];
      hold_address <= shift_in[46:31];
    end
  end

  always_ff @(posedge data_clk) begin
    hold_data <= {shift_in[30:0], spi_mosi};
  end

  // flip the request toggle
  always_ff @(posedge spi_sclk or negedge rst_n_pin) begin
    if (!rst_n_pin) begin
      req_toggle <= 1'b0;
    end else if (handover) begin
      req_toggle <= ~req_toggle;
    end
  end

  // remember that this frame's own request went out
  always_ff @(posedge spi_sclk or negedge answer_rst_n) begin
    if (!answer_rst_n) begin
      handed_over <= 1'b0;
    end else if (handover) begin
      handed_over <= 1'b1;
    end
  end

  // accept only the answer to this frame's request
  assign answer_accepted = handed_over & (ack_sync == req_toggle);

  // load the answer and shift it out, MSB first
  always_ff @(posedge spi_sclk or negedge answer_rst_n) begin
    if (!answer_rst_n) begin
      shift_out <= '0;
    end else if (answer_bit) begin
      if (!answer_accepted) begin
        shift_out <= {32'h0, STATUS_NORESP};
      end else if (frame_read) begin
        shift_out <= {answer_data, answer_status};
      end else begin
        shift_out <= {answer_status, 32'h0};
      end
    end else begin
      shift_out <= {shift_out[38:0], 1'b0};
    end
  end

  // MISO bits launch on the rising edge
  assign spi_miso = shift_out[39];

  // Drive MISO from the frame's first rising edge. Taking the enable from a
  // register keeps CS_N off the pad's enable, whose path from pin to pin did
  // not fit in the SPI budget.
  always_ff @(posedge spi_sclk or negedge frame_rst_n) begin
    if (!frame_rst_n) begin
      spi_miso_enable <= 1'b0;
    end else begin
      spi_miso_enable <= 1'b1;
    end
  end

endmodule
