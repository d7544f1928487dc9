module dtu_ray_transform
  import dtu_pkg::*;
#(
  parameter int SIDE_BITS = 16
) (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic override,
  input  logic in_valid,
  input  logic [255:0] in_ray,
  // per axis {in_range, amount, significand} of the frame origin, exponent in [103:96]
  input  logic [103:0] in_frame,
  input  logic [SIDE_BITS-1:0] in_side,
  output logic out_valid,
  output logic out_dispatch,
  output logic [131:0] out_state,
  output logic [SIDE_BITS-1:0] out_side
);

  localparam logic [13:0] PARALLEL_HEAD = {1'b0, EXP_PARALLEL, 10'd0};

  // above every finite exponent, so that the smallest passes over the other components
  localparam logic [8:0] NO_EXPONENT = 9'h1ff;

  // stage 1, field decode and exponents

  logic signed [7:0] frame_exponent;
  logic signed [9:0] fixed_bias;
  logic [24:0] origin_significand [3];
  logic [5:0] origin_amount [3];
  logic origin_in_range [3];
  logic [24:0] frame_significand [3];
  logic [5:0] frame_amount [3];
  logic frame_in_range [3];
  logic inverse_sign [3];
  logic [7:0] inverse_biased [3];
  logic [22:0] inverse_fraction [3];
  logic inverse_zero [3];
  logic [2:0] inverse_infinite;
  logic inverse_nan [3];
  logic inverse_finite [3];
  logic [8:0] biased_finite [3];
  logic [8:0] biased_min;
  logic signed [9:0] relative [3];
  logic parallel [3];
  logic [2:0] axis_fault;

  logic tmax_sign;
  logic [7:0] tmax_biased;
  logic [22:0] tmax_fraction;
  logic tmax_zero;
  logic tmax_special;
  logic fault;

  assign frame_exponent = in_frame[103:96];
  assign fixed_bias = 10'sd166 + 10'(frame_exponent);

  for (genvar axis = 0; axis < 3; axis++) begin : g_decode

    dtu_xform_fixed u_origin (
      .value(in_ray[32*axis +: 32]),
      .bias(fixed_bias),
      .significand(origin_significand[axis]),
      .amount(origin_amount[axis]),
      .in_range(origin_in_range[axis])
    );

    assign frame_significand[axis] = in_frame[32*axis +: 25];
    assign frame_amount[axis] = in_frame[32*axis + 25 +: 6];
    assign frame_in_range[axis] = in_frame[32*axis + 31];

    assign inverse_sign[axis] = in_ray[96 + 32*axis + 31];
    assign inverse_biased[axis] = in_ray[96 + 32*axis + 23 +: 8];
    assign inverse_fraction[axis] = in_ray[96 + 32*axis +: 23];
    assign inverse_zero[axis] = inverse_biased[axis] == 8'd0;
    assign inverse_infinite[axis] = (inverse_biased[axis] == 8'd255) & (inverse_fraction[axis] == '0);
    assign inverse_nan[axis] = (inverse_biased[axis] == 8'd255) & (inverse_fraction[axis] != '0);
    assign inverse_finite[axis] = !inverse_zero[axis] & (inverse_biased[axis] != 8'd255);
    assign biased_finite[axis] = inverse_finite[axis] ? {1'b0, inverse_biased[axis]} : NO_EXPONENT;

  end

  // The frame exponent adds to every scale alike, so e = g - k is taken from the
  // biased exponents, and k itself is formed in stage 2. A ray without a finite
  // component is retired, so its e is never used.
  assign biased_min = (biased_finite[0] <= biased_finite[1])
                    ? ((biased_finite[0] <= biased_finite[2]) ? biased_finite[0] : biased_finite[2])
                    : ((biased_finite[1] <= biased_finite[2]) ? biased_finite[1] : biased_finite[2]);

  for (genvar axis = 0; axis < 3; axis++) begin : g_relative
    assign relative[axis] = $signed({2'b00, inverse_biased[axis]}) - $signed({1'b0, biased_min});
    assign parallel[axis] = inverse_infinite[axis] | (relative[axis] > 10'sd5);
    assign axis_fault[axis] = !origin_in_range[axis] | !frame_in_range[axis] | inverse_zero[axis] | inverse_nan[axis];
  end

  assign tmax_sign = in_ray[223];
  assign tmax_biased = in_ray[222:215];
  assign tmax_fraction = in_ray[214:192];
  assign tmax_zero = tmax_biased == 8'd0;
  assign tmax_special = tmax_biased == 8'd255;

  assign fault = (|axis_fault) | (&inverse_infinite) | (tmax_special & (tmax_fraction != '0)) | (tmax_sign & !tmax_zero);

  logic p1_valid;
  logic p1_fault;
  logic [24:0] p1_origin_significand [3];
  logic [5:0] p1_origin_amount [3];
  logic [24:0] p1_frame_significand [3];
  logic [5:0] p1_frame_amount [3];
  logic [22:0] p1_fraction [3];
  logic [2:0] p1_shift [3];
  logic p1_sign [3];
  logic p1_parallel [3];
  logic p1_infinite [3];
  logic p1_negate [3];
  logic [7:0] p1_biased_min;
  logic signed [7:0] p1_frame_exponent;
  logic [7:0] p1_tmax_biased;
  logic [22:0] p1_tmax_fraction;
  logic p1_tmax_zero;
  logic p1_tmax_special;
  logic [15:0] p1_id;
  logic [SIDE_BITS-1:0] p1_side;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      p1_valid <= 1'b0;
    end else begin
      p1_valid <= in_valid;
    end
  end

  logic stage1_clock;

  dtu_clock_gate u_stage1_gate (
    .clk     (clk),
    .en      (in_valid | override),
    .test_en (scan_en),
    .gclk    (stage1_clock)
  );

  // a parallel axis multiplies its offset by 2**23
  always_ff @(posedge stage1_clock) begin
    p1_fault <= fault;
    for (int axis = 0; axis < 3; axis++) begin
      p1_origin_significand[axis] <= origin_significand[axis];
      p1_origin_amount[axis] <= origin_amount[axis];
      p1_frame_significand[axis] <= frame_significand[axis];
      p1_frame_amount[axis] <= frame_amount[axis];
      p1_fraction[axis] <= parallel[axis] ? 23'd0 : inverse_fraction[axis];
      p1_shift[axis] <= parallel[axis] ? 3'd0 : relative[axis][2:0];
      p1_sign[axis] <= inverse_sign[axis];
      p1_parallel[axis] <= parallel[axis];
      p1_infinite[axis] <= inverse_infinite[axis];
      p1_negate[axis] <= !inverse_sign[axis] & !parallel[axis];
    end
    p1_biased_min <= biased_min[7:0];
    p1_frame_exponent <= frame_exponent;
    p1_tmax_biased <= tmax_biased;
    p1_tmax_fraction <= tmax_fraction;
    p1_tmax_zero <= tmax_zero;
    p1_tmax_special <= tmax_special;
    p1_id <= in_ray[239:224];
    p1_side <= in_side;
  end

  // stage 2, origin offset

  logic signed [48:0] origin_aligned [3];
  logic signed [48:0] frame_aligned [3];
  logic [48:0] difference [3];
  logic [48:0] offset [3];
  logic signed [10:0] tmax_amount;

  for (genvar axis = 0; axis < 3; axis++) begin : g_offset

    assign origin_aligned[axis] = $signed({p1_origin_significand[axis], 24'd0}) >>> p1_origin_amount[axis];
    assign frame_aligned[axis] = $signed({p1_frame_significand[axis], 24'd0}) >>> p1_frame_amount[axis];

    // X, negated for a positive component that is not parallel so that the product is t0
    dtu_xform_add #(.WIDTH(49)) u_difference (
      .a(49'($signed(origin_aligned[axis][47:0]))),
      .b(~49'($signed(frame_aligned[axis][47:0]))),
      .carry_in(!p1_negate[axis]),
      .sum(difference[axis])
    );

    assign offset[axis] = difference[axis] ^ {49{p1_negate[axis]}};

  end

  // 157 + k - b, with k = b_min - 127 + E
  // booth digits of the inverse significand shifted by e, a stage ahead of the product
  logic [14:0] negative [3];
  logic [14:0] single [3];
  logic [14:0] double [3];

  for (genvar axis = 0; axis < 3; axis++) begin : g_recode
    dtu_xform_recode u_recode (
      .multiplier(29'({1'b1, p1_fraction[axis]}) << p1_shift[axis]),
      .negative(negative[axis]),
      .single(single[axis]),
      .double(double[axis])
    );
  end

  assign tmax_amount = 11'sd30 + $signed({3'b000, p1_biased_min}) + 11'(p1_frame_exponent) - $signed({3'b000, p1_tmax_biased});

  logic p2_valid;
  logic p2_fault;
  logic [48:0] p2_offset [3];
  logic [22:0] p2_fraction [3];
  logic [14:0] p2_negative [3];
  logic [14:0] p2_single [3];
  logic [14:0] p2_double [3];
  logic [2:0] p2_shift [3];
  logic p2_sign [3];
  logic p2_parallel [3];
  logic p2_infinite [3];
  logic [22:0] p2_tmax_fraction;
  logic [5:0] p2_tmax_amount;
  logic p2_tmax_zero;
  logic p2_tmax_full;
  logic [15:0] p2_id;
  logic [SIDE_BITS-1:0] p2_side;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      p2_valid <= 1'b0;
    end else begin
      p2_valid <= p1_valid;
    end
  end

  logic stage2_clock;

  dtu_clock_gate u_stage2_gate (
    .clk     (clk),
    .en      (p1_valid | override),
    .test_en (scan_en),
    .gclk    (stage2_clock)
  );

  always_ff @(posedge stage2_clock) begin
    p2_fault <= p1_fault;
    for (int axis = 0; axis < 3; axis++) begin
      p2_offset[axis] <= offset[axis];
      p2_fraction[axis] <= p1_fraction[axis];
      p2_negative[axis] <= negative[axis];
      p2_single[axis] <= single[axis];
      p2_double[axis] <= double[axis];
      p2_shift[axis] <= p1_shift[axis];
      p2_sign[axis] <= p1_sign[axis];
      p2_parallel[axis] <= p1_parallel[axis];
      p2_infinite[axis] <= p1_infinite[axis];
    end
    p2_tmax_fraction <= p1_tmax_fraction;
    p2_tmax_amount <= tmax_amount[5:0];
    p2_tmax_zero <= p1_tmax_zero | (!p1_tmax_special & (tmax_amount > 11'sd62));
    p2_tmax_full <= p1_tmax_special | (!p1_tmax_zero & (tmax_amount < 11'sd0));
    p2_id <= p1_id;
    p2_side <= p1_side;
  end

  // stage 3, t0 as the product of the offset and the shifted significand

  logic [2:0] offset_in_range;
  logic [23:0] significand [3];
  logic [61:0] product_sum [3];
  logic [61:0] product_carry [3];
  logic [34:0] far_significand [3];
  logic [39:0] near_step [3];
  logic [39:0] far_step [3];
  logic [10:0] rounded [3];

  for (genvar axis = 0; axis < 3; axis++) begin : g_product

    assign offset_in_range[axis] = (p2_offset[axis][48:31] == '0) | ((p2_offset[axis][48:31] == '1) & (p2_offset[axis][30:0] != '0));
    assign significand[axis] = {1'b1, p2_fraction[axis]};

    dtu_xform_multiply u_multiply (
      .multiplicand(p2_offset[axis][31:0]),
      .negative(p2_negative[axis]),
      .single(p2_single[axis]),
      .double(p2_double[axis]),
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

    assign near_step[axis] = 40'(significand[axis]) << p2_shift[axis];
    assign far_step[axis] = 40'(far_significand[axis]) << p2_shift[axis];

    // lane significand rounded to 11 bits
    assign rounded[axis] = {1'b0, p2_fraction[axis][22:13]} + 11'(p2_fraction[axis][12]);

  end

  logic p3_valid;
  logic p3_retire;
  logic [61:0] p3_t0_sum [3];
  logic [61:0] p3_t0_carry [3];
  logic [39:0] p3_entry_step [3];
  logic [39:0] p3_leave_step [3];
  logic p3_parallel [3];
  logic [13:0] p3_head [3];
  logic p3_grow_low [3];
  logic p3_grow_high [3];
  logic [22:0] p3_tmax_fraction;
  logic [5:0] p3_tmax_amount;
  logic p3_tmax_zero;
  logic p3_tmax_full;
  logic [15:0] p3_id;
  logic [SIDE_BITS-1:0] p3_side;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      p3_valid <= 1'b0;
    end else begin
      p3_valid <= p2_valid;
    end
  end

  logic stage3_clock;

  dtu_clock_gate u_stage3_gate (
    .clk     (clk),
    .en      (p2_valid | override),
    .test_en (scan_en),
    .gclk    (stage3_clock)
  );

  // The entry is t0 less one step and the exit is t0 plus the other, the near
  // step first for a positive component and the far step first for a negative
  // one. A parallel axis takes no step, so that its entry keeps the offset.
  always_ff @(posedge stage3_clock) begin
    p3_retire <= p2_fault | !(&offset_in_range);
    for (int axis = 0; axis < 3; axis++) begin
      p3_t0_sum[axis] <= product_sum[axis];
      p3_t0_carry[axis] <= product_carry[axis];
      p3_entry_step[axis] <= p2_parallel[axis] ? 40'd0 : p2_sign[axis] ? far_step[axis] : near_step[axis];
      p3_leave_step[axis] <= p2_parallel[axis] ? 40'd0 : p2_sign[axis] ? near_step[axis] : far_step[axis];
      p3_parallel[axis] <= p2_parallel[axis];
      p3_head[axis] <= p2_parallel[axis] ? PARALLEL_HEAD : {p2_sign[axis], p2_shift[axis] + 3'(rounded[axis][10]), rounded[axis][9:0]};
      p3_grow_low[axis] <= p2_parallel[axis] & !p2_infinite[axis] & p2_sign[axis];
      p3_grow_high[axis] <= p2_parallel[axis] & !p2_infinite[axis] & !p2_sign[axis];
    end
    p3_tmax_fraction <= p2_tmax_fraction;
    p3_tmax_amount <= p2_tmax_amount;
    p3_tmax_zero <= p2_tmax_zero;
    p3_tmax_full <= p2_tmax_full;
    p3_id <= p2_id;
    p3_side <= p2_side;
  end

  // stage 4, entry and exit per axis

  logic [61:0] entry_sum [3];
  logic [61:0] entry_carry [3];
  logic [61:0] leave_sum [3];
  logic [61:0] leave_carry [3];
  logic [61:0] entry [3];
  logic [61:0] leave [3];
  logic [61:0] tmax_scaled;
  logic [62:0] limit;

  for (genvar axis = 0; axis < 3; axis++) begin : g_crossing

    dtu_xform_compress #(.WIDTH(62)) u_entry_compress (
      .a(p3_t0_sum[axis]),
      .b(p3_t0_carry[axis]),
      .c(~62'({p3_entry_step[axis], 8'd0})),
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
      .a(p3_t0_sum[axis]),
      .b(p3_t0_carry[axis]),
      .c(62'({p3_leave_step[axis], 8'd0})),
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

  assign tmax_scaled = {1'b1, p3_tmax_fraction, 38'd0} >> p3_tmax_amount;
  assign limit = p3_tmax_full ? 63'h4000_0000_0000_0000 : p3_tmax_zero ? 63'd0 : {1'b0, tmax_scaled};

  logic p4_valid;
  logic p4_retire;
  logic [61:0] p4_entry [3];
  logic [61:0] p4_leave [3];
  logic [39:0] p4_entry_step [3];
  logic [62:0] p4_limit;
  logic p4_parallel [3];
  logic [13:0] p4_head [3];
  logic p4_grow_low [3];
  logic p4_grow_high [3];
  logic [15:0] p4_id;
  logic [SIDE_BITS-1:0] p4_side;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      p4_valid <= 1'b0;
    end else begin
      p4_valid <= p3_valid;
    end
  end

  logic stage4_clock;

  dtu_clock_gate u_stage4_gate (
    .clk     (clk),
    .en      (p3_valid | override),
    .test_en (scan_en),
    .gclk    (stage4_clock)
  );

  always_ff @(posedge stage4_clock) begin
    p4_retire <= p3_retire;
    p4_limit <= limit;
    for (int axis = 0; axis < 3; axis++) begin
      p4_entry[axis] <= entry[axis];
      p4_leave[axis] <= leave[axis];
      p4_entry_step[axis] <= p3_entry_step[axis];
      p4_parallel[axis] <= p3_parallel[axis];
      p4_head[axis] <= p3_head[axis];
      p4_grow_low[axis] <= p3_grow_low[axis];
      p4_grow_high[axis] <= p3_grow_high[axis];
    end
    p4_id <= p3_id;
    p4_side <= p3_side;
  end

  // stage 5, largest entry and smallest exit

  logic [2:0] entry_order;
  logic [5:0] leave_order;
  logic take_entry [2];
  logic take_leave [3];
  logic [61:0] entry_max;
  logic [60:0] start;
  logic [63:0] finish;

  assign entry_order[0] = $signed(p4_entry[0]) >= $signed(p4_entry[1]);
  assign entry_order[1] = $signed(p4_entry[0]) >= $signed(p4_entry[2]);
  assign entry_order[2] = $signed(p4_entry[1]) >= $signed(p4_entry[2]);
  assign leave_order[0] = $signed(p4_leave[0]) <= $signed(p4_leave[1]);
  assign leave_order[1] = $signed(p4_leave[0]) <= $signed(p4_leave[2]);
  assign leave_order[2] = $signed(p4_leave[1]) <= $signed(p4_leave[2]);
  assign leave_order[3] = $signed(64'($signed(p4_leave[0]))) <= $signed({1'b0, p4_limit});
  assign leave_order[4] = $signed(64'($signed(p4_leave[1]))) <= $signed({1'b0, p4_limit});
  assign leave_order[5] = $signed(64'($signed(p4_leave[2]))) <= $signed({1'b0, p4_limit});

  // largest entry over the axes that are not parallel, then t_start
  assign take_entry[0] = !p4_parallel[0] & (p4_parallel[1] | entry_order[0]) & (p4_parallel[2] | entry_order[1]);
  assign take_entry[1] = !p4_parallel[1] & !take_entry[0] & (p4_parallel[2] | entry_order[2]);
  assign entry_max = take_entry[0] ? p4_entry[0] : take_entry[1] ? p4_entry[1] : p4_entry[2];
  assign start = entry_max[61] ? 61'd0 : entry_max[60:0];

  // smallest of the exits and the scaled t_max, then t_end
  assign take_leave[0] = !p4_parallel[0] & (p4_parallel[1] | leave_order[0]) & (p4_parallel[2] | leave_order[1]) & leave_order[3];
  assign take_leave[1] = !p4_parallel[1] & !take_leave[0] & (p4_parallel[2] | leave_order[2]) & leave_order[4];
  assign take_leave[2] = !p4_parallel[2] & !take_leave[0] & !take_leave[1] & leave_order[5];
  assign finish = take_leave[0] ? 64'($signed(p4_leave[0])) : take_leave[1] ? 64'($signed(p4_leave[1])) : take_leave[2] ? 64'($signed(p4_leave[2])) : {1'b0, p4_limit};

  logic p5_valid;
  logic p5_retire;
  logic [60:0] p5_start;
  logic [63:0] p5_finish;
  logic [54:0] p5_entry [3];
  logic [39:0] p5_entry_step [3];
  logic p5_parallel [3];
  logic [13:0] p5_head [3];
  logic p5_grow_low [3];
  logic p5_grow_high [3];
  logic [15:0] p5_id;
  logic [SIDE_BITS-1:0] p5_side;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      p5_valid <= 1'b0;
    end else begin
      p5_valid <= p4_valid;
    end
  end

  logic stage5_clock;

  dtu_clock_gate u_stage5_gate (
    .clk     (clk),
    .en      (p4_valid | override),
    .test_en (scan_en),
    .gclk    (stage5_clock)
  );

  always_ff @(posedge stage5_clock) begin
    p5_retire <= p4_retire;
    p5_start <= start;
    p5_finish <= finish;
    for (int axis = 0; axis < 3; axis++) begin
      p5_entry[axis] <= p4_entry[axis][54:0];
      p5_entry_step[axis] <= p4_entry_step[axis];
      p5_parallel[axis] <= p4_parallel[axis];
      p5_head[axis] <= p4_head[axis];
      p5_grow_low[axis] <= p4_grow_low[axis];
      p5_grow_high[axis] <= p4_grow_high[axis];
    end
    p5_id <= p4_id;
    p5_side <= p4_side;
  end

  // stage 6, span and crossing steps

  logic [64:0] span;
  logic miss;
  logic [13:0] tau_max;
  logic [33:0] end_steps;
  logic [48:0] centre_sum [3];
  logic [48:0] centre_carry [3];
  logic [48:0] offset_sum [3];
  logic [48:0] offset_carry [3];
  logic [48:0] centred [3];

  // the ray misses the frame when the span is negative
  dtu_xform_add #(.WIDTH(65)) u_span (
    .a({p5_finish[63], p5_finish}),
    .b(~{4'd0, p5_start}),
    .carry_in(1'b1),
    .sum(span)
  );

  assign miss = span[64];

  // The span never exceeds the slab of the axis with e = 0, 1026 * 2**8 * F, so
  // tau_max stays below 8209 and its limit of 16383 needs no logic.
  assign tau_max = span[42:29] + 14'(span[28:0] != '0);

  dtu_xform_add #(.WIDTH(34)) u_end_steps (
    .a(p5_finish[62:29]),
    .b(34'd0),
    .carry_in(p5_finish[28:0] != '0),
    .sum(end_steps)
  );

  for (genvar axis = 0; axis < 3; axis++) begin : g_centre

    // c from t0 = entry + step, exact modulo 2**49, enough for its 20 bits
    dtu_xform_compress #(.WIDTH(49)) u_centre_compress (
      .a(p5_entry[axis][48:0]),
      .b(49'({p5_entry_step[axis], 8'd0})),
      .c(~p5_start[48:0]),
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

  end

  logic p6_valid;
  logic p6_dispatch;
  logic [13:0] p6_tau_max;
  logic [25:0] p6_reach;
  logic [19:0] p6_centre [3];
  logic signed [23:0] p6_position [3];
  logic p6_parallel [3];
  logic [13:0] p6_head [3];
  logic p6_grow_low [3];
  logic p6_grow_high [3];
  logic [15:0] p6_id;
  logic [SIDE_BITS-1:0] p6_side;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      p6_valid <= 1'b0;
    end else begin
      p6_valid <= p5_valid;
    end
  end

  logic stage6_clock;

  dtu_clock_gate u_stage6_gate (
    .clk     (clk),
    .en      (p5_valid | override),
    .test_en (scan_en),
    .gclk    (stage6_clock)
  );

  // on a parallel axis the entry holds the offset times 2**23
  always_ff @(posedge stage6_clock) begin
    p6_dispatch <= !p5_retire & !miss;
    p6_tau_max <= tau_max;
    p6_reach <= end_steps[33:8];
    for (int axis = 0; axis < 3; axis++) begin
      p6_centre[axis] <= centred[axis][48:29];
      p6_position[axis] <= p5_entry[axis][54:31];
      p6_parallel[axis] <= p5_parallel[axis];
      p6_head[axis] <= p5_head[axis];
      p6_grow_low[axis] <= p5_grow_low[axis];
      p6_grow_high[axis] <= p5_grow_high[axis];
    end
    p6_id <= p5_id;
    p6_side <= p5_side;
  end

  // stage 7, lane fields

  logic [11:0] low [3];
  logic [11:0] high [3];
  logic [33:0] field [3];

  for (genvar axis = 0; axis < 3; axis++) begin : g_field

    dtu_xform_interval u_interval (
      .position(p6_position[axis]),
      .reach(p6_reach),
      .grow_low(p6_grow_low[axis]),
      .grow_high(p6_grow_high[axis]),
      .low(low[axis]),
      .high(high[axis])
    );

    assign field[axis] = p6_parallel[axis] ? {p6_head[axis][13:4], high[axis], low[axis]} : {p6_head[axis], p6_centre[axis]};

  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= p6_valid;
    end
  end

  logic output_clock;

  dtu_clock_gate u_output_gate (
    .clk     (clk),
    .en      (p6_valid | override),
    .test_en (scan_en),
    .gclk    (output_clock)
  );

  always_ff @(posedge clk) begin
    out_dispatch <= p6_valid & p6_dispatch;
  end

  always_ff @(posedge output_clock) begin
    out_state <= {p6_id, p6_tau_max, field[2], field[1], field[0]};
    out_side <= p6_side;
  end

endmodule
