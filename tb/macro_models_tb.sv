// SRAM model comparison testbench
`timescale 1ns / 1ps

`define MODEL_TEXT(name) `"name`"
`define MODEL_NAME `MODEL_TEXT(`MACRO)

module macro_models_tb;

  localparam int WORDS = `MACRO_WORDS;
  localparam int BITS = `MACRO_BITS;
  localparam int ADDRESS_BITS = $clog2(WORDS);
  localparam int HOT_ADDRESSES = 8;
  localparam int SHOWN_MISMATCHES = 10;

  // shared inputs
  reg clock = 1'b0;
  reg men = 1'b0;
  reg wen = 1'b0;
  reg ren = 1'b0;
  reg [ADDRESS_BITS-1:0] address = '0;
  reg [BITS-1:0] data = '0;
  reg [BITS-1:0] mask = '0;
  reg bist_en = 1'b0;
  reg bist_men = 1'b0;
  reg bist_wen = 1'b0;
  reg bist_ren = 1'b0;
  reg [ADDRESS_BITS-1:0] bist_address = '0;
  reg [BITS-1:0] bist_data = '0;
  reg [BITS-1:0] bist_mask = '0;

  wire [BITS-1:0] kit_dout;
  wire [BITS-1:0] own_dout;

  // A_DLY and the shared clock net are tied as the wrappers tie them
  `KIT_MACRO kit (
    .A_CLK(clock),
    .A_MEN(men),
    .A_WEN(wen),
    .A_REN(ren),
    .A_ADDR(address),
    .A_DIN(data),
    .A_DLY(1'b1),
    .A_DOUT(kit_dout),
    .A_BM(mask),
    .A_BIST_CLK(clock),
    .A_BIST_EN(bist_en),
    .A_BIST_MEN(bist_men),
    .A_BIST_WEN(bist_wen),
    .A_BIST_REN(bist_ren),
    .A_BIST_ADDR(bist_address),
    .A_BIST_DIN(bist_data),
    .A_BIST_BM(bist_mask)
  );

  `MACRO own (
    .A_CLK(clock),
    .A_MEN(men),
    .A_WEN(wen),
    .A_REN(ren),
    .A_ADDR(address),
    .A_DIN(data),
    .A_DLY(1'b1),
    .A_DOUT(own_dout),
    .A_BM(mask),
    .A_BIST_CLK(clock),
    .A_BIST_EN(bist_en),
    .A_BIST_MEN(bist_men),
    .A_BIST_WEN(bist_wen),
    .A_BIST_REN(bist_ren),
    .A_BIST_ADDR(bist_address),
    .A_BIST_DIN(bist_data),
    .A_BIST_BM(bist_mask)
  );

  integer seed = 1;
  integer cycles = 200000;
  integer cycle = 0;

  // segment profile
  integer segment_left = 0;
  integer hot_percent;
  integer enable_percent;
  integer write_percent;
  integer read_percent;
  integer bist_mode;
  integer mask_style;
  reg [ADDRESS_BITS-1:0] hot [0:HOT_ADDRESSES-1];

  // stimulus counts
  integer reads = 0;
  integer writes = 0;
  integer write_throughs = 0;
  integer masked_writes = 0;
  integer bist_accesses = 0;
  integer functional_accesses = 0;
  integer idle_cycles = 0;
  integer enable_switches = 0;
  integer unknown_cycles = 0;
  integer known_cycles = 0;

  // comparison results
  integer mismatches = 0;
  reg [BITS-1:0] difference;
  reg [BITS-1:0] differing_bits = '0;

  function automatic integer percent();
    percent = {$random(seed)} % 100;
  endfunction

  function automatic [BITS-1:0] random_word();
    reg [63:0] word;
    word = {$random(seed), $random(seed)};
    random_word = word[BITS-1:0];
  endfunction

  function automatic [ADDRESS_BITS-1:0] random_address();
    if (percent() < hot_percent) begin
      random_address = hot[{$random(seed)} % HOT_ADDRESSES];
    end else begin
      random_address = {$random(seed)} % WORDS;
    end
  endfunction

  function automatic [BITS-1:0] random_mask();
    reg [BITS-1:0] byte_mask;
    integer style;
    style = mask_style;
    if (style == 5) begin
      style = {$random(seed)} % 5;
    end
    case (style)
      0: random_mask = random_word();
      1: random_mask = '1;
      2: random_mask = '0;
      3: random_mask = {{(BITS-1){1'b0}}, 1'b1} << ({$random(seed)} % BITS);
      default: begin
        byte_mask = {{(BITS-8){1'b0}}, 8'hff};
        random_mask = byte_mask << (8 * ({$random(seed)} % (BITS / 8)));
      end
    endcase
  endfunction

  // Draw a new profile for the next stretch of cycles.
  task automatic new_segment();
    integer i;
    segment_left = 50 + {$random(seed)} % 2000;
    hot_percent = ({$random(seed)} % 4) * 33;
    case ({$random(seed)} % 4)
      0: enable_percent = 0;
      1: enable_percent = 25;
      2: enable_percent = 75;
      default: enable_percent = 100;
    endcase
    write_percent = ({$random(seed)} % 5) * 25;
    read_percent = ({$random(seed)} % 5) * 25;
    bist_mode = {$random(seed)} % 3;
    mask_style = {$random(seed)} % 6;
    for (i = 0; i < HOT_ADDRESSES; i = i + 1) begin
      hot[i] = {$random(seed)} % WORDS;
    end
  endtask

  // count what the macros take at this edge
  task automatic count_access();
    reg port_enable;
    reg port_write;
    reg port_read;
    reg [BITS-1:0] port_mask;
    port_enable = bist_en ? bist_men : men;
    port_write = bist_en ? bist_wen : wen;
    port_read = bist_en ? bist_ren : ren;
    port_mask = bist_en ? bist_mask : mask;
    if (port_enable && (port_write || port_read)) begin
      if (bist_en) begin
        bist_accesses = bist_accesses + 1;
      end else begin
        functional_accesses = functional_accesses + 1;
      end
      if (port_write) begin
        writes = writes + 1;
        if (port_read) begin
          write_throughs = write_throughs + 1;
        end
        if (port_mask != '0 && port_mask != '1) begin
          masked_writes = masked_writes + 1;
        end
      end else begin
        reads = reads + 1;
      end
    end else begin
      idle_cycles = idle_cycles + 1;
    end
  endtask

  // Drive every input with nonblocking writes at the rising edge, as the
  // wrappers' registers do in zero-delay simulation.
  always @(posedge clock) begin
    count_access();
    if (segment_left == 0) begin
      new_segment();
    end
    segment_left = segment_left - 1;
    men <= percent() < enable_percent;
    wen <= percent() < write_percent;
    ren <= percent() < read_percent;
    address <= random_address();
    data <= random_word();
    mask <= random_mask();
    bist_men <= percent() < enable_percent;
    bist_wen <= percent() < write_percent;
    bist_ren <= percent() < read_percent;
    bist_address <= random_address();
    bist_data <= random_word();
    bist_mask <= random_mask();
    if (bist_mode == 0) begin
      bist_en <= 1'b0;
    end else if (bist_mode == 1) begin
      bist_en <= 1'b1;
    end else if (percent() < 12) begin
      bist_en <= !bist_en;
    end
  end

  always @(bist_en) begin
    if (cycle > 0) begin
      enable_switches = enable_switches + 1;
    end
  end

  // compare the outputs in the middle of every cycle
  always @(negedge clock) begin
    integer i;
    cycle = cycle + 1;
    if (^kit_dout === 1'bx) begin
      unknown_cycles = unknown_cycles + 1;
    end else begin
      known_cycles = known_cycles + 1;
    end
    if (kit_dout !== own_dout) begin
      for (i = 0; i < BITS; i = i + 1) begin
        difference[i] = kit_dout[i] !== own_dout[i];
      end
      differing_bits = differing_bits | difference;
      if (mismatches < SHOWN_MISMATCHES) begin
        $display("macro_models: mismatch %s cycle %0d, bist_en %b, kit %h, own %h, differing bits %h",
                 `MODEL_NAME, cycle, bist_en, kit_dout, own_dout, difference);
      end
      mismatches = mismatches + 1;
    end
    if (cycle % ((cycles + 3) / 4) == 0 && cycle < cycles) begin
      $display("macro_models: %s cycle %0d, %0d mismatches", `MODEL_NAME, cycle, mismatches);
    end
    if (cycle == cycles) begin
      finish();
    end
  end

  // Report the counts and the verdict. A run whose stimulus missed a kind
  // of access fails, since it would not show that the models agree there.
  task automatic finish();
    reg missed;
    $display("macro_models: %s reads %0d, writes %0d, masked %0d, write-through %0d, functional %0d, BIST %0d, idle %0d, A_BIST_EN changes %0d",
             `MODEL_NAME, reads, writes, masked_writes, write_throughs, functional_accesses, bist_accesses,
             idle_cycles, enable_switches);
    $display("macro_models: %s output unknown in %0d cycles, known in %0d", `MODEL_NAME, unknown_cycles, known_cycles);
    missed = reads == 0 || writes == 0 || masked_writes == 0 || write_throughs == 0 || functional_accesses == 0 ||
             bist_accesses == 0 || idle_cycles == 0 || enable_switches == 0 || unknown_cycles == 0 || known_cycles == 0;
    if (mismatches != 0) begin
      $display("macro_models: FAIL %s, %0d of %0d cycles differ, differing bits %h",
               `MODEL_NAME, mismatches, cycle, differing_bits);
    end else if (missed) begin
      $display("macro_models: FAIL %s, the stimulus missed a kind of access", `MODEL_NAME);
    end else begin
      $display("macro_models: PASS %s, %0d cycles compared", `MODEL_NAME, cycle);
    end
    $finish;
  endtask

  // clock and run length
  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("cycles=%d", cycles));
    $display("macro_models: %s, %0d words of %0d bits, %0d cycles, seed %0d", `MODEL_NAME, WORDS, BITS, cycles, seed);
    new_segment();
    forever #5 clock = !clock;
  end

endmodule
