module dtu_xform_fixed (
  input  logic [31:0] value,
  input  logic signed [9:0] bias,
  output logic [24:0] significand,
  output logic [5:0] amount,
  output logic in_range
);

  logic sign;
  logic [7:0] biased;
  logic zero;
  logic special;
  logic [24:0] magnitude;
  logic signed [9:0] shift;

  // field decode, subnormals read as zero
  assign sign = value[31];
  assign biased = value[30:23];
  assign zero = biased == 8'd0;
  assign special = biased == 8'd255;
  assign magnitude = zero ? 25'd0 : {2'b01, value[22:0]};

  dtu_xform_add #(.WIDTH(25)) u_negate (
    .a(magnitude ^ {25{sign}}),
    .b(25'd0),
    .carry_in(sign),
    .sum(significand)
  );

  // The floor of value * 2**(8 - E) is the significand placed 24 bits up and
  // shifted right arithmetically by 166 + E - biased. Any shift from 49 on
  // leaves the sign alone.
  assign shift = bias - $signed({2'b00, biased});
  assign amount = shift[5:0] | {6{shift[8:6] != 3'd0}};

  // a shift below 1 gives a magnitude of 2**47 or more
  assign in_range = zero | (!special & !shift[9] & (shift != 10'sd0));

endmodule
