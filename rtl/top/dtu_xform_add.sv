module dtu_xform_add #(
  parameter int WIDTH = 64
) (
  input  logic [WIDTH-1:0] a,
  input  logic [WIDTH-1:0] b,
  input  logic carry_in,
  output logic [WIDTH-1:0] sum
);

  localparam int LEVELS = $clog2(WIDTH);

  // The Kogge-Stone prefix tree is written out because the synthesis flow maps a
  // plain + to a Brent-Kung tree, about twice as deep at these widths.
  logic [WIDTH-1:0] carry_generate [LEVELS+1];
  logic [WIDTH-1:0] carry_propagate [LEVELS+1];
  logic [WIDTH-1:0] half_sum;

  assign half_sum = a ^ b;
  assign carry_generate[0] = (a & b) | {{(WIDTH-1){1'b0}}, carry_in & half_sum[0]};
  assign carry_propagate[0] = half_sum;

  for (genvar level = 0; level < LEVELS; level++) begin : g_level
    for (genvar i = 0; i < WIDTH; i++) begin : g_bit
      if (i >= (1 << level)) begin : g_merge
        assign carry_generate[level+1][i] = carry_generate[level][i] | (carry_propagate[level][i] & carry_generate[level][i - (1 << level)]);
        assign carry_propagate[level+1][i] = carry_propagate[level][i] & carry_propagate[level][i - (1 << level)];
      end else begin : g_keep
        assign carry_generate[level+1][i] = carry_generate[level][i];
        assign carry_propagate[level+1][i] = carry_propagate[level][i];
      end
    end
  end

  assign sum = half_sum ^ {carry_generate[LEVELS][WIDTH-2:0], carry_in};

endmodule
