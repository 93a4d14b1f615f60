// Carry-save reduction of seventeen rows
module carry_save_tree #(
  parameter int WIDTH = 32
) (
  input  logic [16:0][WIDTH-1:0] rows,
  output logic [WIDTH-1:0]       sum,
  output logic [WIDTH-1:0]       carry
);

  logic [11:0][WIDTH-1:0] level1;
  logic [7:0][WIDTH-1:0] level2;
  logic [5:0][WIDTH-1:0] level3;
  logic [3:0][WIDTH-1:0] level4;
  logic [2:0][WIDTH-1:0] level5;

  function automatic logic [WIDTH-1:0] majority(
    input logic [WIDTH-1:0] first,
    input logic [WIDTH-1:0] second,
    input logic [WIDTH-1:0] third
  );
    return (first & second) | (first & third) | (second & third);
  endfunction

  // seventeen rows to twelve
  for (genvar group = 0; group < 5; group++) begin : g_level1
    assign level1[2 * group] = rows[3 * group] ^ rows[3 * group + 1] ^ rows[3 * group + 2];
    assign level1[2 * group + 1] = majority(rows[3 * group], rows[3 * group + 1], rows[3 * group + 2]) << 1;
  end

  assign level1[10] = rows[15];
  assign level1[11] = rows[16];

  // twelve to eight
  for (genvar group = 0; group < 4; group++) begin : g_level2
    assign level2[2 * group] = level1[3 * group] ^ level1[3 * group + 1] ^ level1[3 * group + 2];
    assign level2[2 * group + 1] = majority(level1[3 * group], level1[3 * group + 1], level1[3 * group + 2]) << 1;
  end

  // eight to six
  for (genvar group = 0; group < 2; group++) begin : g_level3
    assign level3[2 * group] = level2[3 * group] ^ level2[3 * group + 1] ^ level2[3 * group + 2];
    assign level3[2 * group + 1] = majority(level2[3 * group], level2[3 * group + 1], level2[3 * group + 2]) << 1;
  end

  assign level3[4] = level2[6];
  assign level3[5] = level2[7];

  // six to four
  for (genvar group = 0; group < 2; group++) begin : g_level4
    assign level4[2 * group] = level3[3 * group] ^ level3[3 * group + 1] ^ level3[3 * group + 2];
    assign level4[2 * group + 1] = majority(level3[3 * group], level3[3 * group + 1], level3[3 * group + 2]) << 1;
  end

  // four to three
  assign level5[0] = level4[0] ^ level4[1] ^ level4[2];
  assign level5[1] = majority(level4[0], level4[1], level4[2]) << 1;
  assign level5[2] = level4[3];

  // three to two
  assign sum = level5[0] ^ level5[1] ^ level5[2];
  assign carry = majority(level5[0], level5[1], level5[2]) << 1;

endmodule
