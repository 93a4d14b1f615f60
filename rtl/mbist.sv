// Memory BIST controller
module mbist
  import scampi_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              soft_reset,
  // unused, since the wrappers hold the macros off in test_mode
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic              test_mode,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic              scan_en,
  input  logic              start,
  input  logic [MACROS-1:0] bist_fail,
  output logic [MACROS-1:0] bist_en,
  output logic [MACROS-1:0] bist_men,
  output logic [MACROS-1:0] bist_check,
  output logic              bist_wen,
  output logic              bist_ren,
  output logic [9:0]        bist_addr,
  output logic              bist_data,
  output logic              busy,
  output logic              done,
  output logic [MACROS-1:0] fail,
  output logic              finished
);

  // test group 0 (coefficient and edges), then the four counter pairs
  localparam logic [2:0] LAST_GROUP = 3'(BANKS);
  localparam logic [2:0] LAST_ELEMENT = 3'd5;

  // count the guard and check delays
  localparam logic [1:0] LEAD_CYCLES = 2'd3;
  localparam logic [1:0] CHECK_CYCLES = 2'd2;
  localparam logic [1:0] GAP_CYCLES = 2'd3;

  // count the cycles of one access slot
  localparam int PACE_BITS = $clog2(BIST_PACE);
  localparam logic [PACE_BITS-1:0] PACE_LAST = PACE_BITS'(BIST_PACE - 1);

  typedef enum logic [2:0] {
    PHASE_IDLE,
    PHASE_LEAD,
    PHASE_MARCH,
    PHASE_TAIL,
    PHASE_GAP
  } phase_t;

  typedef struct packed {
    logic read;
    logic write;
    logic down;
    logic read_value;
    logic write_value;
  } element_t;

  // decode March C-: up w0, up r0 w1, up r1 w0, down r0 w1, down r1 w0, up r0
  function automatic element_t march_element(input logic [2:0] index);
    element_t entry;
    entry.read = (index != 3'd0);
    entry.write = (index != LAST_ELEMENT);
    entry.down = (index == 3'd3) || (index == 3'd4);
    entry.read_value = (index == 3'd2) || (index == 3'd4);
    entry.write_value = (index == 3'd1) || (index == 3'd3);
    return entry;
  endfunction

  // select the macros of a group
  function automatic logic [MACROS-1:0] group_macros(input logic [2:0] index);
    group_macros = '0;
    if (index == 3'd0) begin
      group_macros[MACRO_COEF] = 1'b1;
      group_macros[MACRO_EDGE0 +: EDGE_UNITS] = '1;
    end else begin
      group_macros[MACRO_COUNT0 + 2 * (int'(index) - 1) +: 2] = 2'b11;
    end
  endfunction

  // enable the edge macros only for their own 64 words
  function automatic logic [MACROS-1:0] access_macros(input logic [2:0] index, input logic [9:0] address);
    access_macros = group_macros(index);
    if (address >= 10'(EDGES_PER_UNIT)) begin
      access_macros[MACRO_EDGE0 +: EDGE_UNITS] = '0;
    end
  endfunction

  phase_t phase;
  logic [2:0] group;
  logic [2:0] element;
  logic [1:0] timer;
  logic [PACE_BITS-1:0] pace;
  logic reading;
  logic [MACROS-1:0] check_stage;
  logic expect_stage;
  logic gated_clk;

  element_t current;
  /* verilator lint_off UNUSEDSIGNAL */
  element_t following;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [9:0] last_address;
  logic address_end;
  logic march_end;
  logic [2:0] next_element;
  logic [9:0] next_address;
  logic next_write;
  logic next_value;

  // run the clock only while BIST works, and through the soft reset
  clock_gate u_clock_gate (
    .clk(clk),
    .enable(start | busy | soft_reset),
    .scan_en(scan_en),
    .gclk(gated_clk)
  );

  // step to the next access of the march
  always_comb begin
    current = march_element(element);
    following = march_element(element + 3'd1);
    last_address = (group == 3'd0) ? 10'(COEF_WORDS - 1) : 10'(COUNT_WORDS - 1);
    address_end = current.down ? (bist_addr == 10'd0) : (bist_addr == last_address);
    march_end = 1'b0;
    if (current.read && current.write && reading) begin
      next_element = element;
      next_address = bist_addr;
      next_write = 1'b1;
      next_value = current.write_value;
    end else if (!address_end) begin
      next_element = element;
      next_address = current.down ? bist_addr - 10'd1 : bist_addr + 10'd1;
      next_write = !current.read;
      next_value = current.write_value;
    end else begin
      next_element = element + 3'd1;
      next_address = following.down ? last_address : 10'd0;
      next_write = !following.read;
      next_value = following.write_value;
      march_end = (element == LAST_ELEMENT);
    end
  end

  // sequence the groups and elements
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= PHASE_IDLE;
      group <= '0;
      element <= '0;
      timer <= '0;
      pace <= '0;
      reading <= 1'b0;
      bist_en <= '0;
      bist_men <= '0;
      bist_wen <= 1'b0;
      bist_ren <= 1'b0;
      bist_addr <= '0;
      bist_data <= 1'b0;
      busy <= 1'b0;
      done <= 1'b0;
      finished <= 1'b0;
    end else if (soft_reset) begin
      phase <= PHASE_IDLE;
      group <= '0;
      element <= '0;
      timer <= '0;
      pace <= '0;
      reading <= 1'b0;
      bist_men <= '0;
      bist_wen <= 1'b0;
      bist_ren <= 1'b0;
      bist_addr <= '0;
      bist_data <= 1'b0;
      busy <= 1'b0;
      done <= 1'b0;
      finished <= 1'b0;
      // Hold bist_en one cycle more when an access is under way, so that the
      // macro sees no BIST enable on the edge before A_BIST_EN falls.
      if (bist_men == '0) begin
        bist_en <= '0;
      end
    end else begin
      finished <= 1'b0;
      case (phase)
        PHASE_IDLE: begin
          if (finished) begin
            busy <= 1'b0;
            done <= 1'b1;
          end
          if (start && !busy) begin
            phase <= PHASE_LEAD;
            group <= '0;
            timer <= '0;
            bist_en <= group_macros(3'd0);
            busy <= 1'b1;
            done <= 1'b0;
          end
        end

        PHASE_LEAD: begin
          timer <= timer + 2'd1;
          if (timer == LEAD_CYCLES - 2'd1) begin
            phase <= PHASE_MARCH;
            element <= '0;
            pace <= '0;
            reading <= 1'b0;
            bist_men <= access_macros(group, 10'd0);
            bist_wen <= 1'b1;
            bist_ren <= 1'b0;
            bist_addr <= '0;
            bist_data <= 1'b0;
          end
        end

        PHASE_MARCH: begin
          pace <= (pace == PACE_LAST) ? '0 : pace + 1'b1;

          // The one data line carries the write value in the cycle of a write
          // and the expected value in the check cycle, two cycles after a read.
          // A write takes the first cycle of its slot and a check the third, so
          // the two never meet.
          bist_data <= (pace == PACE_LAST && next_write && !march_end) ? next_value : expect_stage;

          // Issue one access in the first cycle of each slot. The enables stay
          // low in the other cycles, and the address and march position hold.
          if (pace != PACE_LAST) begin
            bist_men <= '0;
            bist_wen <= 1'b0;
            bist_ren <= 1'b0;
          end else if (march_end) begin
            phase <= PHASE_TAIL;
            timer <= '0;
          end else begin
            element <= next_element;
            reading <= !next_write;
            bist_men <= access_macros(group, next_address);
            bist_wen <= next_write;
            bist_ren <= !next_write;
            bist_addr <= next_address;
          end
        end

        PHASE_TAIL: begin
          bist_data <= expect_stage;
          timer <= timer + 2'd1;
          if (timer == CHECK_CYCLES - 2'd1) begin
            phase <= PHASE_GAP;
            timer <= '0;
            bist_en <= '0;
          end
        end

        PHASE_GAP: begin
          timer <= timer + 2'd1;
          if (timer == GAP_CYCLES - 2'd1) begin
            timer <= '0;
            if (group == LAST_GROUP) begin
              phase <= PHASE_IDLE;
              finished <= 1'b1;
            end else begin
              phase <= PHASE_LEAD;
              group <= group + 3'd1;
              bist_en <= group_macros(group + 3'd1);
            end
          end
        end

        default: begin
          phase <= PHASE_IDLE;
        end
      endcase
    end
  end

  // check each read two cycles after it, at the wrapper's registered data
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      check_stage <= '0;
      expect_stage <= 1'b0;
      bist_check <= '0;
    end else if (soft_reset) begin
      check_stage <= '0;
      expect_stage <= 1'b0;
      bist_check <= '0;
    end else begin
      check_stage <= bist_ren ? bist_men : '0;
      expect_stage <= current.read_value;
      bist_check <= check_stage;
    end
  end

  // Collect failures until the next start. Each bist_fail comes two edges
  // after its check, so the last one of a group lands before the gap ends.
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      fail <= '0;
    end else if (soft_reset) begin
      fail <= '0;
    end else if (start && !busy) begin
      fail <= '0;
    end else begin
      fail <= fail | bist_fail;
    end
  end

endmodule
