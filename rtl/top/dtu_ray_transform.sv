module dtu_ray_transform
  import dtu_pkg::*;
#(
  parameter int SIDE_BITS = 16
) (
  input  logic clk,
  input  logic rst_n,
  input  logic in_valid,
  input  logic [255:0] in_ray,
  input  logic [103:0] in_frame,
  input  logic [SIDE_BITS-1:0] in_side,
  output logic out_valid,
  output logic out_dispatch,
  output logic [131:0] out_state,
  output logic [SIDE_BITS-1:0] out_side
);

  localparam logic [13:0] PARALLEL_HEAD = {1'b0, EXP_PARALLEL, 10'd0};
  localparam logic signed [9:0] NO_SCALE = 10'sd511;

  // stage 1: origin offset, normalized inverse, t_max scale

  logic signed [7:0] frame_exponent;
  logic signed [47:0] origin_fixed [3];
  logic signed [47:0] frame_fixed [3];
  logic origin_in_range [3];
  logic frame_in_range [3];
  logic signed [48:0] offset_full [3];
  logic offset_in_range [3];
  logic inverse_sign [3];
  logic [7:0] inverse_biased [3];
  logic [22:0] inverse_fraction [3];
  logic inverse_zero [3];
  logic inverse_infinite [3];
  logic inverse_nan [3];
  logic inverse_finite [3];
  logic signed [9:0] scale [3];
  logic signed [9:0] scale_finite [3];
  logic signed [9:0] scale_min;
  logic signed [10:0] relative [3];
  logic parallel [3];
  logic [2:0] shift [3];
  logic [28:0] scaled [3];
  logic signed [29:0] operand [3];
  logic [10:0] rounded [3];
  logic [2:0] lane_exponent [3];
  logic [13:0] head [3];
  logic [2:0] axis_fault;
  logic [2:0] axis_infinite;

  logic tmax_sign;
  logic [7:0] tmax_biased;
  logic [22:0] tmax_fraction;
  logic tmax_zero;
  logic tmax_special;
  logic signed [10:0] tmax_amount;
  logic retire_front;

  assign frame_exponent = in_frame[103:96];

  for (genvar axis = 0; axis < 3; axis++) begin : g_front

    dtu_xform_fixed u_origin (
      .value(in_ray[32*axis +: 32]),
      .exponent(frame_exponent),
      .fixed(origin_fixed[axis]),
      .in_range(origin_in_range[axis])
    );

    dtu_xform_fixed u_frame (
      .value(in_frame[32*axis +: 32]),
      .exponent(frame_exponent),
      .fixed(frame_fixed[axis]),
      .in_range(frame_in_range[axis])
    );

    // origin in 1/256 grid units
    assign offset_full[axis] = 49'(origin_fixed[axis]) - 49'(frame_fixed[axis]);
    assign offset_in_range[axis] = (offset_full[axis][48:31] == '0) | ((offset_full[axis][48:31] == '1) & (offset_full[axis][30:0] != '0));

    // inverse direction fields
    assign inverse_sign[axis] = in_ray[96 + 32*axis + 31];
    assign inverse_biased[axis] = in_ray[96 + 32*axis + 23 +: 8];
    assign inverse_fraction[axis] = in_ray[96 + 32*axis +: 23];
    assign inverse_zero[axis] = inverse_biased[axis] == 8'd0;
    assign inverse_infinite[axis] = (inverse_biased[axis] == 8'd255) & (inverse_fraction[axis] == '0);
    assign inverse_nan[axis] = (inverse_biased[axis] == 8'd255) & (inverse_fraction[axis] != '0);
    assign inverse_finite[axis] = !inverse_zero[axis] & (inverse_biased[axis] != 8'd255);
    assign scale[axis] = $signed({2'b00, inverse_biased[axis]}) - 10'sd127 + 10'(frame_exponent);
    assign scale_finite[axis] = inverse_finite[axis] ? scale[axis] : NO_SCALE;

    assign axis_fault[axis] = !origin_in_range[axis] | !frame_in_range[axis] | !offset_in_range[axis] | inverse_zero[axis] | inverse_nan[axis];
    assign axis_infinite[axis] = inverse_infinite[axis];

  end

  assign scale_min = (scale_finite[0] <= scale_finite[1])
                   ? ((scale_finite[0] <= scale_finite[2]) ? scale_finite[0] : scale_finite[2])
                   : ((scale_finite[1] <= scale_finite[2]) ? scale_finite[1] : scale_finite[2]);

  for (genvar axis = 0; axis < 3; axis++) begin : g_inverse

    assign relative[axis] = 11'(scale[axis]) - 11'(scale_min);
    assign parallel[axis] = inverse_infinite[axis] | (relative[axis] > 11'sd5);
    assign shift[axis] = relative[axis][2:0];

    // the product operand carries the sign of t0, and is 1 on a parallel axis so that the product is the offset
    assign scaled[axis] = 29'({1'b1, inverse_fraction[axis]}) << shift[axis];
    assign operand[axis] = parallel[axis] ? 30'sd1 : inverse_sign[axis] ? $signed({1'b0, scaled[axis]}) : -$signed({1'b0, scaled[axis]});

    // significand rounded to 11 bits
    assign rounded[axis] = {1'b0, inverse_fraction[axis][22:13]} + 11'(inverse_fraction[axis][12]);
    assign lane_exponent[axis] = shift[axis] + 3'(rounded[axis][10]);
    assign head[axis] = parallel[axis] ? PARALLEL_HEAD : {inverse_sign[axis], lane_exponent[axis], rounded[axis][9:0]};

  end

  // t_max, scaled by 2**(31 - k) in stage 3
  assign tmax_sign = in_ray[223];
  assign tmax_biased = in_ray[222:215];
  assign tmax_fraction = in_ray[214:192];
  assign tmax_zero = tmax_biased == 8'd0;
  assign tmax_special = tmax_biased == 8'd255;
  assign tmax_amount = 11'sd157 + 11'(scale_min) - $signed({3'b000, tmax_biased});

  assign retire_front = (|axis_fault) | (&axis_infinite) | (tmax_special & (tmax_fraction != '0)) | (tmax_sign & !tmax_zero);

  logic s1_valid;
  logic s1_retire;
  logic signed [31:0] s1_offset [3];
  logic signed [29:0] s1_operand [3];
  logic [13:0] s1_head [3];
  logic s1_grow_low [3];
  logic s1_grow_high [3];
  logic [22:0] s1_tmax_fraction;
  logic [5:0] s1_tmax_amount;
  logic s1_tmax_zero;
  logic s1_tmax_full;
  logic [15:0] s1_id;
  logic [SIDE_BITS-1:0] s1_side;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
    end else begin
      s1_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    s1_retire <= retire_front;
    for (int axis = 0; axis < 3; axis++) begin
      s1_offset[axis] <= offset_full[axis][31:0];
      s1_operand[axis] <= operand[axis];
      s1_head[axis] <= head[axis];
      s1_grow_low[axis] <= parallel[axis] & !inverse_infinite[axis] & inverse_sign[axis];
      s1_grow_high[axis] <= parallel[axis] & !inverse_infinite[axis] & !inverse_sign[axis];
    end
    s1_tmax_fraction <= tmax_fraction;
    s1_tmax_amount <= tmax_amount[5:0];
    s1_tmax_zero <= tmax_zero | (!tmax_special & (tmax_amount > 11'sd62));
    s1_tmax_full <= tmax_special | (!tmax_zero & (tmax_amount < 11'sd0));
    s1_id <= in_ray[239:224];
    s1_side <= in_side;
  end

  // stage 2: t0 on every axis, the offset on a parallel axis

  logic signed [60:0] product [3];

  for (genvar axis = 0; axis < 3; axis++) begin : g_product
    assign product[axis] = s1_offset[axis] * s1_operand[axis];
  end

  logic s2_valid;
  logic s2_retire;
  logic signed [60:0] s2_product [3];
  logic signed [29:0] s2_operand [3];
  logic signed [40:0] s2_operand_far [3];
  logic [13:0] s2_head [3];
  logic s2_grow_low [3];
  logic s2_grow_high [3];
  logic [22:0] s2_tmax_fraction;
  logic [5:0] s2_tmax_amount;
  logic s2_tmax_zero;
  logic s2_tmax_full;
  logic [15:0] s2_id;
  logic [SIDE_BITS-1:0] s2_side;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s2_valid <= 1'b0;
    end else begin
      s2_valid <= s1_valid;
    end
  end

  always_ff @(posedge clk) begin
    s2_retire <= s1_retire;
    for (int axis = 0; axis < 3; axis++) begin
      s2_product[axis] <= product[axis];
      s2_operand[axis] <= s1_operand[axis];
      s2_operand_far[axis] <= 41'(s1_operand[axis]) + (41'(s1_operand[axis]) <<< 10);
      s2_head[axis] <= s1_head[axis];
      s2_grow_low[axis] <= s1_grow_low[axis];
      s2_grow_high[axis] <= s1_grow_high[axis];
    end
    s2_tmax_fraction <= s1_tmax_fraction;
    s2_tmax_amount <= s1_tmax_amount;
    s2_tmax_zero <= s1_tmax_zero;
    s2_tmax_full <= s1_tmax_full;
    s2_id <= s1_id;
    s2_side <= s1_side;
  end

  // stage 3: frame entry and exit

  logic signed [61:0] crossing [3];
  logic signed [61:0] entry [3];
  logic signed [61:0] exit [3];
  logic excluded [3];
  logic [61:0] tmax_scaled;
  logic signed [63:0] limit;
  logic take_entry [3];
  logic take_exit [3];
  logic signed [61:0] entry_max;
  logic signed [63:0] end_min;

  // the frame test is widened by one grid unit to planes -1 and 1025, like the box test, because the
  // truncated origin can put the lane's ray up to a quarter unit behind the exact one
  logic signed [61:0] near_zero [3];

  for (genvar axis = 0; axis < 3; axis++) begin : g_crossing
    assign near_zero[axis] = 62'(s2_product[axis]) + (62'(s2_operand[axis]) <<< 8);
    assign crossing[axis] = 62'(s2_product[axis]) - (62'(s2_operand_far[axis]) <<< 8);
    assign entry[axis] = s2_head[axis][13] ? crossing[axis] : near_zero[axis];
    assign exit[axis] = s2_head[axis][13] ? near_zero[axis] : crossing[axis];
    assign excluded[axis] = s2_head[axis][12:10] == EXP_PARALLEL;
  end

  assign tmax_scaled = {1'b1, s2_tmax_fraction, 38'd0} >> s2_tmax_amount;
  assign limit = s2_tmax_full ? 64'sh4000_0000_0000_0000 : s2_tmax_zero ? 64'sd0 : $signed({2'b00, tmax_scaled});

  // largest entry over the axes that are not parallel
  assign take_entry[0] = !excluded[0] & (excluded[1] | (entry[0] >= entry[1])) & (excluded[2] | (entry[0] >= entry[2]));
  assign take_entry[1] = !excluded[1] & !take_entry[0] & (excluded[2] | (entry[1] >= entry[2]));
  assign entry_max = take_entry[0] ? entry[0] : take_entry[1] ? entry[1] : entry[2];

  // smallest of the exits and the scaled t_max
  assign take_exit[0] = !excluded[0] & (excluded[1] | (exit[0] <= exit[1])) & (excluded[2] | (exit[0] <= exit[2])) & (64'(exit[0]) <= limit);
  assign take_exit[1] = !excluded[1] & !take_exit[0] & (excluded[2] | (exit[1] <= exit[2])) & (64'(exit[1]) <= limit);
  assign take_exit[2] = !excluded[2] & !take_exit[0] & !take_exit[1] & (64'(exit[2]) <= limit);
  assign end_min = take_exit[0] ? 64'(exit[0]) : take_exit[1] ? 64'(exit[1]) : take_exit[2] ? 64'(exit[2]) : limit;

  logic s3_valid;
  logic s3_retire;
  logic [60:0] s3_start;
  logic [62:0] s3_end;
  logic s3_end_negative;
  logic [48:0] s3_crossing [3];
  logic [13:0] s3_head [3];
  logic s3_grow_low [3];
  logic s3_grow_high [3];
  logic [15:0] s3_id;
  logic [SIDE_BITS-1:0] s3_side;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s3_valid <= 1'b0;
    end else begin
      s3_valid <= s2_valid;
    end
  end

  always_ff @(posedge clk) begin
    s3_retire <= s2_retire;
    s3_start <= entry_max[61] ? 61'd0 : entry_max[60:0];
    s3_end <= end_min[62:0];
    s3_end_negative <= end_min[63];
    for (int axis = 0; axis < 3; axis++) begin
      s3_crossing[axis] <= s2_product[axis][48:0];
      s3_head[axis] <= s2_head[axis];
      s3_grow_low[axis] <= s2_grow_low[axis];
      s3_grow_high[axis] <= s2_grow_high[axis];
    end
    s3_id <= s2_id;
    s3_side <= s2_side;
  end

  // stage 4: lane fields

  logic [62:0] span;
  logic span_over;
  logic [13:0] tau_max;
  logic miss;
  logic [33:0] end_steps;
  logic [48:0] centred [3];
  logic signed [11:0] low [3];
  logic signed [11:0] high [3];
  logic [33:0] field [3];

  assign miss = s3_end_negative | ({2'b00, s3_start} > s3_end);

  // tau_max is the span in quarter steps rounded up
  assign span = s3_end - {2'b00, s3_start};
  assign span_over = (span[62:43] != '0) | ((&span[42:29]) & (span[28:0] != '0));
  assign tau_max = span_over ? 14'd16383 : span[42:29] + 14'(span[28:0] != '0);

  assign end_steps = s3_end[62:29] + 34'(s3_end[28:0] != '0);

  for (genvar axis = 0; axis < 3; axis++) begin : g_field

    // c is exact modulo 2**49, enough for its 20 bits
    assign centred[axis] = s3_crossing[axis] - s3_start[48:0] + 49'h1000_0000;

    dtu_xform_interval u_interval (
      .position(s3_crossing[axis][31:8]),
      .reach(end_steps[33:8]),
      .grow_low(s3_grow_low[axis]),
      .grow_high(s3_grow_high[axis]),
      .low(low[axis]),
      .high(high[axis])
    );

    assign field[axis] = (s3_head[axis][12:10] == EXP_PARALLEL) ? {s3_head[axis][13:4], high[axis], low[axis]} : {s3_head[axis], centred[axis][48:29]};

  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= s3_valid;
    end
  end

  always_ff @(posedge clk) begin
    out_dispatch <= s3_valid & !s3_retire & !miss;
    out_state <= {s3_id, tau_max, field[2], field[1], field[0]};
    out_side <= s3_side;
  end

endmodule
