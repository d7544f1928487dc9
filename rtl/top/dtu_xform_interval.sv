module dtu_xform_interval (
  input  logic signed [23:0] position,
  input  logic [25:0] reach,
  input  logic grow_low,
  input  logic grow_high,
  output logic [11:0] low,
  output logic [11:0] high
);

  logic signed [27:0] low_full;
  logic signed [27:0] high_full;

  // only one end moves with the reach, x - 2 - r or x + 2 + r, and -r - 1 is the inverted reach
  assign low_full = 28'(position) + (grow_low ? ~$signed({2'b00, reach}) : 28'sd0) - 28'sd1;
  assign high_full = 28'(position) + 28'sd2 + (grow_high ? $signed({2'b00, reach}) : 28'sd0);

  // clamp to the widened frame, -2 to 1026
  assign low = (low_full < -28'sd2) ? 12'hffe : (low_full > 28'sd1026) ? 12'd1026 : low_full[11:0];
  assign high = (high_full < -28'sd2) ? 12'hffe : (high_full > 28'sd1026) ? 12'd1026 : high_full[11:0];

endmodule
