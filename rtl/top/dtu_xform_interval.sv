module dtu_xform_interval (
  input  logic signed [23:0] position,
  input  logic [25:0] reach,
  input  logic grow_low,
  input  logic grow_high,
  output logic signed [11:0] low,
  output logic signed [11:0] high
);

  localparam logic signed [27:0] LOWEST = -28'sd2;
  localparam logic signed [27:0] HIGHEST = 28'sd1026;

  logic signed [27:0] base;
  logic signed [27:0] low_reach;
  logic signed [27:0] high_reach;
  logic signed [27:0] low_step;
  logic signed [27:0] low_full;
  logic signed [27:0] high_full;

  // interval ends
  assign base = 28'(position);
  assign low_reach = grow_low ? $signed({2'b00, reach}) : 28'sd0;
  assign high_reach = grow_high ? $signed({2'b00, reach}) : 28'sd0;
  assign low_step = grow_low ? 28'sd2 : 28'sd1;
  assign low_full = base - low_reach - low_step;
  assign high_full = base + high_reach + 28'sd2;

  // clamp to the widened frame
  assign low = (low_full < LOWEST) ? LOWEST[11:0] : (low_full > HIGHEST) ? HIGHEST[11:0] : low_full[11:0];
  assign high = (high_full < LOWEST) ? LOWEST[11:0] : (high_full > HIGHEST) ? HIGHEST[11:0] : high_full[11:0];

endmodule
