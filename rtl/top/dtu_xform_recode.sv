module dtu_xform_recode (
  input  logic [28:0] multiplier,
  output logic [14:0] negative,
  output logic [14:0] single,
  output logic [14:0] double
);

  logic [31:0] padded;

  // radix-4 booth digits of an unsigned multiplier
  assign padded = {2'b00, multiplier, 1'b0};

  for (genvar i = 0; i < 15; i++) begin : g_digit
    assign negative[i] = padded[2*i+2];
    assign single[i] = padded[2*i+1] ^ padded[2*i];
    assign double[i] = (padded[2*i+2] & !padded[2*i+1] & !padded[2*i]) | (!padded[2*i+2] & padded[2*i+1] & padded[2*i]);
  end

endmodule
