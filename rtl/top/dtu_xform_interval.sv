module dtu_xform_interval (
  input  logic signed [23:0] position,
  input  logic [25:0] reach,
  input  logic grow_low,
  input  logic grow_high,
  output logic [11:0] low,
  output logic [11:0] high
);

  localparam logic signed [27:0] LOWEST = -28'sd2;
  localparam logic signed [27:0] HIGHEST = 28'sd1026;

  logic signed [27:0] base;
  logic signed [27:0] grown;
  logic signed [27:0] fixed_low;
  logic signed [27:0] fixed_high;
  logic signed [27:0] low_full;
  logic signed [27:0] high_full;

  // only one end moves with the reach, x + 2 + r or x - 2 - r
  assign base = 28'(position);
  assign grown = grow_low ? base - $signed({2'b00, reach}) - 28'sd2 : base + $signed({2'b00, reach}) + 28'sd2;
  assign fixed_low = base - 28'sd1;
  assign fixed_high = base + 28'sd2;
  assign low_full = grow_low ? grown : fixed_low;
  assign high_full = grow_high ? grown : fixed_high;

  // clamp to the widened frame
  assign low = (low_full < LOWEST) ? LOWEST[11:0] : (low_full > HIGHEST) ? HIGHEST[11:0] : low_full[11:0];
  assign high = (high_full < LOWEST) ? LOWEST[11:0] : (high_full > HIGHEST) ? HIGHEST[11:0] : high_full[11:0];

endmodule
