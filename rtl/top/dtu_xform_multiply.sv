module dtu_xform_multiply (
  input  logic signed [31:0] multiplicand,
  input  logic [14:0] negative,
  input  logic [14:0] single,
  input  logic [14:0] double,
  output logic [61:0] sum,
  output logic [61:0] carry
);

  localparam int DIGITS = 15;
  localparam int ROW_BITS = 33;
  localparam int WIDTH = 62;

  logic signed [ROW_BITS-1:0] magnitude [DIGITS];
  logic [ROW_BITS-1:0] term [DIGITS];
  logic [WIDTH-1:0] row [DIGITS];
  logic [WIDTH-1:0] level1 [10];
  logic [WIDTH-1:0] level2 [7];
  logic [WIDTH-1:0] level3 [5];
  logic [WIDTH-1:0] level4 [4];
  logic [WIDTH-1:0] level5 [3];

  // one row a booth digit
  for (genvar i = 0; i < DIGITS; i++) begin : g_row
    assign magnitude[i] = single[i] ? ROW_BITS'(multiplicand) : double[i] ? ROW_BITS'(multiplicand) <<< 1 : '0;
    assign term[i] = magnitude[i] ^ {ROW_BITS{negative[i]}};
  end

  // Sign extension is replaced by constant ones above each row's inverted sign bit,
  // and each row's negation carry is placed in the two free low bits of the row above.
  assign row[0] = WIDTH'({!term[0][ROW_BITS-1], term[0][ROW_BITS-1], term[0][ROW_BITS-1], term[0][ROW_BITS-2:0]});
  for (genvar i = 1; i < DIGITS; i++) begin : g_place
    assign row[i] = WIDTH'({1'b1, !term[i][ROW_BITS-1], term[i][ROW_BITS-2:0], 1'b0, negative[i-1]} << (2*i - 2));
  end

  // carry-save tree, 15 rows to 2
  for (genvar i = 0; i < 5; i++) begin : g_level1
    dtu_xform_compress #(.WIDTH(WIDTH)) u_compress (.a(row[3*i]), .b(row[3*i+1]), .c(row[3*i+2]), .sum(level1[2*i]), .carry(level1[2*i+1]));
  end

  for (genvar i = 0; i < 3; i++) begin : g_level2
    dtu_xform_compress #(.WIDTH(WIDTH)) u_compress (.a(level1[3*i]), .b(level1[3*i+1]), .c(level1[3*i+2]), .sum(level2[2*i]), .carry(level2[2*i+1]));
  end
  assign level2[6] = level1[9];

  for (genvar i = 0; i < 2; i++) begin : g_level3
    dtu_xform_compress #(.WIDTH(WIDTH)) u_compress (.a(level2[3*i]), .b(level2[3*i+1]), .c(level2[3*i+2]), .sum(level3[2*i]), .carry(level3[2*i+1]));
  end
  assign level3[4] = level2[6];

  dtu_xform_compress #(.WIDTH(WIDTH)) u_level4 (.a(level3[0]), .b(level3[1]), .c(level3[2]), .sum(level4[0]), .carry(level4[1]));
  assign level4[2] = level3[3];
  assign level4[3] = level3[4];

  dtu_xform_compress #(.WIDTH(WIDTH)) u_level5 (.a(level4[0]), .b(level4[1]), .c(level4[2]), .sum(level5[0]), .carry(level5[1]));
  assign level5[2] = level4[3];

  dtu_xform_compress #(.WIDTH(WIDTH)) u_level6 (.a(level5[0]), .b(level5[1]), .c(level5[2]), .sum(sum), .carry(carry));

endmodule
