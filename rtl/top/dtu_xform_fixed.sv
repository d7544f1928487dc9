module dtu_xform_fixed (
  input  logic [31:0] value,
  input  logic signed [7:0] exponent,
  output logic signed [47:0] fixed,
  output logic in_range
);

  logic sign;
  logic [7:0] biased;
  logic zero;
  logic special;
  logic [24:0] significand;
  logic signed [24:0] signed_significand;
  logic signed [9:0] shift;
  logic [5:0] amount;
  logic signed [48:0] aligned;
  logic signed [48:0] shifted;

  // field decode
  assign sign = value[31];
  assign biased = value[30:23];
  assign zero = biased == 8'd0;
  assign special = biased == 8'd255;
  assign significand = zero ? 25'd0 : {2'b01, value[22:0]};
  assign signed_significand = sign ? -$signed(significand) : $signed(significand);

  // floor(value * 2**(8 - exponent)) is the significand, placed 24 bits up,
  // shifted right arithmetically by 166 + exponent - biased
  assign shift = 10'sd166 + 10'(exponent) - $signed({2'b00, biased});
  assign amount = (shift > 10'sd48) ? 6'd48 : shift[5:0];
  assign aligned = {signed_significand, 24'd0};
  assign shifted = aligned >>> amount;
  assign fixed = shifted[47:0];

  // a shift below 1 gives a magnitude of 2**47 or more
  assign in_range = zero | (!special & (shift > 10'sd0));

endmodule
