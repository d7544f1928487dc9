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

  // above every finite scale, so that k passes over the other components
  localparam logic signed [9:0] NO_SCALE = 10'sd511;

  // stage 1, origin offset and exponents

  logic signed [7:0] frame_exponent;
  logic signed [9:0] fixed_bias;
  logic signed [47:0] origin_fixed [3];
  logic signed [47:0] frame_fixed [3];
  logic origin_in_range [3];
  logic frame_in_range [3];
  logic inverse_sign [3];
  logic [7:0] inverse_biased [3];
  logic [22:0] inverse_fraction [3];
  logic inverse_zero [3];
  logic [2:0] inverse_infinite;
  logic inverse_nan [3];
  logic inverse_finite [3];
  logic signed [9:0] scale [3];
  logic signed [9:0] scale_finite [3];
  logic signed [9:0] scale_min;
  logic signed [10:0] relative [3];
  logic parallel [3];
  logic negate [3];
  logic [48:0] difference [3];
  logic [2:0] axis_fault;

  logic tmax_sign;
  logic [7:0] tmax_biased;
  logic [22:0] tmax_fraction;
  logic tmax_zero;
  logic tmax_special;
  logic signed [10:0] tmax_amount;
  logic fault;

  assign frame_exponent = in_frame[103:96];
  assign fixed_bias = 10'sd166 + 10'(frame_exponent);

  for (genvar axis = 0; axis < 3; axis++) begin : g_decode

    dtu_xform_fixed u_origin (
      .value(in_ray[32*axis +: 32]),
      .bias(fixed_bias),
      .fixed(origin_fixed[axis]),
      .in_range(origin_in_range[axis])
    );

    dtu_xform_fixed u_frame (
      .value(in_frame[32*axis +: 32]),
      .bias(fixed_bias),
      .fixed(frame_fixed[axis]),
      .in_range(frame_in_range[axis])
    );

    assign inverse_sign[axis] = in_ray[96 + 32*axis + 31];
    assign inverse_biased[axis] = in_ray[96 + 32*axis + 23 +: 8];
    assign inverse_fraction[axis] = in_ray[96 + 32*axis +: 23];
    assign inverse_zero[axis] = inverse_biased[axis] == 8'd0;
    assign inverse_infinite[axis] = (inverse_biased[axis] == 8'd255) & (inverse_fraction[axis] == '0);
    assign inverse_nan[axis] = (inverse_biased[axis] == 8'd255) & (inverse_fraction[axis] != '0);
    assign inverse_finite[axis] = !inverse_zero[axis] & (inverse_biased[axis] != 8'd255);
    assign scale[axis] = $signed({2'b00, inverse_biased[axis]}) - 10'sd127 + 10'(frame_exponent);
    assign scale_finite[axis] = inverse_finite[axis] ? scale[axis] : NO_SCALE;

  end

  // k, the smallest scale over the finite components
  assign scale_min = (scale_finite[0] <= scale_finite[1])
                   ? ((scale_finite[0] <= scale_finite[2]) ? scale_finite[0] : scale_finite[2])
                   : ((scale_finite[1] <= scale_finite[2]) ? scale_finite[1] : scale_finite[2]);

  for (genvar axis = 0; axis < 3; axis++) begin : g_offset

    assign relative[axis] = 11'(scale[axis]) - 11'(scale_min);
    assign parallel[axis] = inverse_infinite[axis] | (relative[axis] > 11'sd5);

    // X, negated for a positive component that is not parallel so that the product is t0
    assign negate[axis] = !inverse_sign[axis] & !parallel[axis];

    dtu_xform_add #(.WIDTH(49)) u_difference (
      .a(49'(origin_fixed[axis])),
      .b(~49'(frame_fixed[axis])),
      .carry_in(!negate[axis]),
      .sum(difference[axis])
    );

    assign axis_fault[axis] = !origin_in_range[axis] | !frame_in_range[axis] | inverse_zero[axis] | inverse_nan[axis];

  end

  assign tmax_sign = in_ray[223];
  assign tmax_biased = in_ray[222:215];
  assign tmax_fraction = in_ray[214:192];
  assign tmax_zero = tmax_biased == 8'd0;
  assign tmax_special = tmax_biased == 8'd255;
  assign tmax_amount = 11'sd157 + 11'(scale_min) - $signed({3'b000, tmax_biased});

  assign fault = (|axis_fault) | (&inverse_infinite) | (tmax_special & (tmax_fraction != '0)) | (tmax_sign & !tmax_zero);

  logic s1_valid;
  logic s1_fault;
  logic [48:0] s1_offset [3];
  logic [22:0] s1_fraction [3];
  logic [2:0] s1_shift [3];
  logic s1_sign [3];
  logic s1_parallel [3];
  logic s1_infinite [3];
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

  // a parallel axis multiplies its offset by 2**23
  always_ff @(posedge clk) begin
    s1_fault <= fault;
    for (int axis = 0; axis < 3; axis++) begin
      s1_offset[axis] <= difference[axis] ^ {49{negate[axis]}};
      s1_fraction[axis] <= parallel[axis] ? 23'd0 : inverse_fraction[axis];
      s1_shift[axis] <= parallel[axis] ? 3'd0 : relative[axis][2:0];
      s1_sign[axis] <= inverse_sign[axis];
      s1_parallel[axis] <= parallel[axis];
      s1_infinite[axis] <= inverse_infinite[axis];
    end
    s1_tmax_fraction <= tmax_fraction;
    s1_tmax_amount <= tmax_amount[5:0];
    s1_tmax_zero <= tmax_zero | (!tmax_special & (tmax_amount > 11'sd62));
    s1_tmax_full <= tmax_special | (!tmax_zero & (tmax_amount < 11'sd0));
    s1_id <= in_ray[239:224];
    s1_side <= in_side;
  end

  // stage 2, t0 and the crossing steps

  logic [2:0] offset_in_range;
  logic signed [36:0] multiplicand [3];
  logic [23:0] significand [3];
  logic [61:0] product_sum [3];
  logic [61:0] product_carry [3];
  logic [34:0] far_significand [3];
  logic [39:0] near_step [3];
  logic [39:0] far_step [3];
  logic [10:0] rounded [3];

  for (genvar axis = 0; axis < 3; axis++) begin : g_product

    assign offset_in_range[axis] = (s1_offset[axis][48:31] == '0) | ((s1_offset[axis][48:31] == '1) & (s1_offset[axis][30:0] != '0));

    assign multiplicand[axis] = 37'($signed(s1_offset[axis][31:0])) <<< s1_shift[axis];
    assign significand[axis] = {1'b1, s1_fraction[axis]};

    dtu_xform_multiply u_multiply (
      .multiplicand(multiplicand[axis]),
      .multiplier(significand[axis]),
      .sum(product_sum[axis]),
      .carry(product_carry[axis])
    );

    // one grid unit and 1025 grid units, in units of 2**8
    dtu_xform_add #(.WIDTH(35)) u_far (
      .a(35'(significand[axis])),
      .b(35'(significand[axis]) << 10),
      .carry_in(1'b0),
      .sum(far_significand[axis])
    );

    assign near_step[axis] = 40'(significand[axis]) << s1_shift[axis];
    assign far_step[axis] = 40'(far_significand[axis]) << s1_shift[axis];

    // lane significand rounded to 11 bits
    assign rounded[axis] = {1'b0, s1_fraction[axis][22:13]} + 11'(s1_fraction[axis][12]);

  end

  logic s2_valid;
  logic s2_retire;
  logic [61:0] s2_product_sum [3];
  logic [61:0] s2_product_carry [3];
  logic [39:0] s2_entry_step [3];
  logic [39:0] s2_leave_step [3];
  logic s2_parallel [3];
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

  // The entry is t0 less one step and the exit is t0 plus the other, the near
  // step first for a positive component and the far step first for a negative
  // one. A parallel axis takes no step, so that its entry keeps the offset.
  always_ff @(posedge clk) begin
    s2_retire <= s1_fault | !(&offset_in_range);
    for (int axis = 0; axis < 3; axis++) begin
      s2_product_sum[axis] <= product_sum[axis];
      s2_product_carry[axis] <= product_carry[axis];
      s2_entry_step[axis] <= s1_parallel[axis] ? 40'd0 : s1_sign[axis] ? far_step[axis] : near_step[axis];
      s2_leave_step[axis] <= s1_parallel[axis] ? 40'd0 : s1_sign[axis] ? near_step[axis] : far_step[axis];
      s2_parallel[axis] <= s1_parallel[axis];
      s2_head[axis] <= s1_parallel[axis] ? PARALLEL_HEAD : {s1_sign[axis], s1_shift[axis] + 3'(rounded[axis][10]), rounded[axis][9:0]};
      s2_grow_low[axis] <= s1_parallel[axis] & !s1_infinite[axis] & s1_sign[axis];
      s2_grow_high[axis] <= s1_parallel[axis] & !s1_infinite[axis] & !s1_sign[axis];
    end
    s2_tmax_fraction <= s1_tmax_fraction;
    s2_tmax_amount <= s1_tmax_amount;
    s2_tmax_zero <= s1_tmax_zero;
    s2_tmax_full <= s1_tmax_full;
    s2_id <= s1_id;
    s2_side <= s1_side;
  end

  // stage 3, entry and exit per axis

  logic [61:0] entry_sum [3];
  logic [61:0] entry_carry [3];
  logic [61:0] leave_sum [3];
  logic [61:0] leave_carry [3];
  logic [61:0] entry [3];
  logic [61:0] leave [3];
  logic [61:0] tmax_scaled;
  logic [62:0] limit;
  logic [2:0] entry_order;
  logic [5:0] leave_order;

  for (genvar axis = 0; axis < 3; axis++) begin : g_crossing

    dtu_xform_compress #(.WIDTH(62)) u_entry_compress (
      .a(s2_product_sum[axis]),
      .b(s2_product_carry[axis]),
      .c(~62'({s2_entry_step[axis], 8'd0})),
      .sum(entry_sum[axis]),
      .carry(entry_carry[axis])
    );

    dtu_xform_add #(.WIDTH(62)) u_entry (
      .a(entry_sum[axis]),
      .b(entry_carry[axis]),
      .carry_in(1'b1),
      .sum(entry[axis])
    );

    dtu_xform_compress #(.WIDTH(62)) u_leave_compress (
      .a(s2_product_sum[axis]),
      .b(s2_product_carry[axis]),
      .c(62'({s2_leave_step[axis], 8'd0})),
      .sum(leave_sum[axis]),
      .carry(leave_carry[axis])
    );

    dtu_xform_add #(.WIDTH(62)) u_leave (
      .a(leave_sum[axis]),
      .b(leave_carry[axis]),
      .carry_in(1'b0),
      .sum(leave[axis])
    );

  end

  assign tmax_scaled = {1'b1, s2_tmax_fraction, 38'd0} >> s2_tmax_amount;
  assign limit = s2_tmax_full ? 63'h4000_0000_0000_0000 : s2_tmax_zero ? 63'd0 : {1'b0, tmax_scaled};

  assign entry_order[0] = $signed(entry[0]) >= $signed(entry[1]);
  assign entry_order[1] = $signed(entry[0]) >= $signed(entry[2]);
  assign entry_order[2] = $signed(entry[1]) >= $signed(entry[2]);
  assign leave_order[0] = $signed(leave[0]) <= $signed(leave[1]);
  assign leave_order[1] = $signed(leave[0]) <= $signed(leave[2]);
  assign leave_order[2] = $signed(leave[1]) <= $signed(leave[2]);
  assign leave_order[3] = $signed(64'($signed(leave[0]))) <= $signed({1'b0, limit});
  assign leave_order[4] = $signed(64'($signed(leave[1]))) <= $signed({1'b0, limit});
  assign leave_order[5] = $signed(64'($signed(leave[2]))) <= $signed({1'b0, limit});

  logic s3_valid;
  logic s3_retire;
  logic [61:0] s3_entry [3];
  logic [61:0] s3_leave [3];
  logic [39:0] s3_entry_step [3];
  logic [62:0] s3_limit;
  logic [2:0] s3_entry_order;
  logic [5:0] s3_leave_order;
  logic s3_parallel [3];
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
    s3_limit <= limit;
    s3_entry_order <= entry_order;
    s3_leave_order <= leave_order;
    for (int axis = 0; axis < 3; axis++) begin
      s3_entry[axis] <= entry[axis];
      s3_leave[axis] <= leave[axis];
      s3_entry_step[axis] <= s2_entry_step[axis];
      s3_parallel[axis] <= s2_parallel[axis];
      s3_head[axis] <= s2_head[axis];
      s3_grow_low[axis] <= s2_grow_low[axis];
      s3_grow_high[axis] <= s2_grow_high[axis];
    end
    s3_id <= s2_id;
    s3_side <= s2_side;
  end

  // stage 4, lane fields

  logic take_entry [2];
  logic take_leave [3];
  logic [61:0] entry_max;
  logic [60:0] start;
  logic [63:0] finish;
  logic [64:0] span;
  logic miss;
  logic [13:0] tau_max;
  logic [33:0] end_steps;
  logic [48:0] centre_sum [3];
  logic [48:0] centre_carry [3];
  logic [48:0] offset_sum [3];
  logic [48:0] offset_carry [3];
  logic [48:0] centred [3];
  logic [11:0] low [3];
  logic [11:0] high [3];
  logic [33:0] field [3];

  // largest entry over the axes that are not parallel, then t_start
  assign take_entry[0] = !s3_parallel[0] & (s3_parallel[1] | s3_entry_order[0]) & (s3_parallel[2] | s3_entry_order[1]);
  assign take_entry[1] = !s3_parallel[1] & !take_entry[0] & (s3_parallel[2] | s3_entry_order[2]);
  assign entry_max = take_entry[0] ? s3_entry[0] : take_entry[1] ? s3_entry[1] : s3_entry[2];
  assign start = entry_max[61] ? 61'd0 : entry_max[60:0];

  // smallest of the exits and the scaled t_max, then t_end
  assign take_leave[0] = !s3_parallel[0] & (s3_parallel[1] | s3_leave_order[0]) & (s3_parallel[2] | s3_leave_order[1]) & s3_leave_order[3];
  assign take_leave[1] = !s3_parallel[1] & !take_leave[0] & (s3_parallel[2] | s3_leave_order[2]) & s3_leave_order[4];
  assign take_leave[2] = !s3_parallel[2] & !take_leave[0] & !take_leave[1] & s3_leave_order[5];
  assign finish = take_leave[0] ? 64'($signed(s3_leave[0])) : take_leave[1] ? 64'($signed(s3_leave[1])) : take_leave[2] ? 64'($signed(s3_leave[2])) : {1'b0, s3_limit};

  // the ray misses the frame when the span is negative
  dtu_xform_add #(.WIDTH(65)) u_span (
    .a({finish[63], finish}),
    .b(~{4'd0, start}),
    .carry_in(1'b1),
    .sum(span)
  );

  assign miss = span[64];

  // The span never exceeds the slab of the axis with e = 0, 1026 * 2**8 * F, so
  // tau_max stays below 8209 and its limit of 16383 needs no logic.
  assign tau_max = span[42:29] + 14'(span[28:0] != '0);

  dtu_xform_add #(.WIDTH(34)) u_end_steps (
    .a(finish[62:29]),
    .b(34'd0),
    .carry_in(finish[28:0] != '0),
    .sum(end_steps)
  );

  for (genvar axis = 0; axis < 3; axis++) begin : g_field

    // c from t0 = entry + step, exact modulo 2**49, enough for its 20 bits
    dtu_xform_compress #(.WIDTH(49)) u_centre_compress (
      .a(s3_entry[axis][48:0]),
      .b(49'({s3_entry_step[axis], 8'd0})),
      .c(~start[48:0]),
      .sum(centre_sum[axis]),
      .carry(centre_carry[axis])
    );

    dtu_xform_compress #(.WIDTH(49)) u_offset_compress (
      .a(centre_sum[axis]),
      .b(centre_carry[axis]),
      .c(49'h1000_0000),
      .sum(offset_sum[axis]),
      .carry(offset_carry[axis])
    );

    dtu_xform_add #(.WIDTH(49)) u_centre (
      .a(offset_sum[axis]),
      .b(offset_carry[axis]),
      .carry_in(1'b1),
      .sum(centred[axis])
    );

    // on a parallel axis the entry holds the offset times 2**23
    dtu_xform_interval u_interval (
      .position(s3_entry[axis][54:31]),
      .reach(end_steps[33:8]),
      .grow_low(s3_grow_low[axis]),
      .grow_high(s3_grow_high[axis]),
      .low(low[axis]),
      .high(high[axis])
    );

    assign field[axis] = s3_parallel[axis] ? {s3_head[axis][13:4], high[axis], low[axis]} : {s3_head[axis], centred[axis][48:29]};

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
