module dtu_xform_add #(
  parameter int WIDTH = 64
) (
  input  logic [WIDTH-1:0] a,
  input  logic [WIDTH-1:0] b,
  input  logic carry_in,
  output logic [WIDTH-1:0] sum
);

  localparam int LEVELS = $clog2(WIDTH);

  // The Han-Carlson prefix tree is written out because the synthesis flow maps a
  // plain + to a ripple carry at these widths. Odd bits take their even neighbour,
  // run a Kogge-Stone tree among themselves, and pass the carry to the even bit above.
  logic [WIDTH-1:0] carry_generate [LEVELS+1];
  logic [WIDTH-1:0] carry_propagate [LEVELS+1];
  logic [WIDTH-1:0] carry;
  logic [WIDTH-1:0] half_sum;

  assign half_sum = a ^ b;
  assign carry_generate[0] = (a & b) | {{(WIDTH-1){1'b0}}, carry_in & half_sum[0]};
  assign carry_propagate[0] = half_sum;

  for (genvar level = 0; level < LEVELS; level++) begin : g_level
    for (genvar i = 0; i < WIDTH; i++) begin : g_bit
      localparam int DISTANCE = 1 << level;
      if (i % 2 == 1 && i >= DISTANCE) begin : g_merge
        assign carry_generate[level+1][i] = carry_generate[level][i] | (carry_propagate[level][i] & carry_generate[level][i - DISTANCE]);
        assign carry_propagate[level+1][i] = carry_propagate[level][i] & carry_propagate[level][i - DISTANCE];
      end else begin : g_keep
        assign carry_generate[level+1][i] = carry_generate[level][i];
        assign carry_propagate[level+1][i] = carry_propagate[level][i];
      end
    end
  end

  for (genvar i = 0; i < WIDTH; i++) begin : g_carry
    if (i % 2 == 0 && i > 0) begin : g_even
      assign carry[i] = carry_generate[LEVELS][i] | (carry_propagate[LEVELS][i] & carry_generate[LEVELS][i - 1]);
    end else begin : g_odd
      assign carry[i] = carry_generate[LEVELS][i];
    end
  end

  assign sum = half_sum ^ {carry[WIDTH-2:0], carry_in};

endmodule
