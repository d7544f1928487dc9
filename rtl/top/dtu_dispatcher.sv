module dtu_dispatcher
  import dtu_pkg::*;
  import dtu_top_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,
  input  logic                       override,
  input  logic                       listen,

  output logic                       head_request,
  input  logic                       head_arrives,
  input  logic [QUEUE_USED_BITS-1:0] head_word,

  output logic                       allocate,
  output logic                       allocate_config,
  output logic [15:0]                allocate_id,
  output logic                       allocate_rejected,
  output logic                       allocate_formed,
  input  logic                       table_full,
  input  logic [TAG_BITS-1:0]        table_tail,
  output logic                       bundle_sent,
  output logic [TAG_BITS-1:0]        bundle_tag,
  output logic                       bundle_last,

  input  logic                       ray_held,
  input  logic                       ray_ready,
  input  logic [RAY_NUMBER_BITS-1:0] arrived,
  input  logic                       ray_leaving,
  output logic                       ray_bypass,
  output logic                       ray_read,
  output logic [7:0]                 ray_read_address,
  output logic                       ray_read_wanted,
  output logic [RAY_NUMBER_BITS-1:0] ray_base_distance,
  input  logic [255:0]               ray_word,

  output logic                       xform_valid,
  output logic [255:0]               xform_ray,
  output logic [FRAME_BITS-1:0]      xform_frame,
  output logic [SIDE_BITS-1:0]       xform_side,
  input  logic                       retire_valid,
  input  logic [1:0]                 retire_lane,

  input  logic [CHANNELS-1:0]        channel_active,
  input  logic [CHANNELS-1:0]        channel_finish,
  input  logic [2*CHANNELS-1:0]      channel_lane,
  output logic [CHANNELS-1:0]        channel_load,
  output logic [SHELL_VALUES*COORD_BITS-1:0] load_base,
  output logic [SHELL_VALUES*SIXTEENTHS_BITS-1:0] load_second,
  output logic [SHELL_VALUES*STEP_BITS-1:0]  load_column,
  output logic [SHELL_VALUES*STEP_BITS-1:0]  load_row,
  output logic [1:0]                 load_lane,
  output logic                       load_half,
  output logic [15:0]                load_id,
  output logic [2:0]                 load_limit,
  output logic                       load_cull,
  output logic [TAG_BITS-1:0]        load_tag,

  input  logic [LANES-1:0]           stat_release,
  input  logic [LANES-1:0]           stat_done,
  input  logic [LANES-1:0]           stat_done_half,
  output logic [LANES-1:0]           lane_active
);

  logic                       head_valid;
  logic [QUEUE_USED_BITS-1:0] head;
  logic                       head_clock;
  logic                       allocated;
  logic [TAG_BITS-1:0]        head_tag;
  logic [RAY_COUNT_BITS-1:0]  rays_left;
  logic [RAY_NUMBER_BITS-1:0] cursor;
  logic                       head_config;
  logic [2:0]                 packet_limit;
  logic                       head_empty;
  logic                       consume;
  logic                       last_bundle;
  logic [SLOT_COUNT_BITS-1:0] bundle_size;

  logic [LANES-1:0]           bundle_open;
  logic [LANES-1:0]           loaded;
  logic [LANES-1:0]           bundle_half;
  logic [RAY_NUMBER_BITS-1:0] next_ray [LANES];
  logic [SLOT_COUNT_BITS-1:0] bundle_left [LANES];
  logic [FRAME_BITS-1:0]      frame [LANES];
  logic [1:0]                 half_busy [LANES];
  logic [1:0]                 half_taken [LANES];
  logic [SLOT_COUNT_BITS-1:0] free_slots [LANES];
  logic [LANES*LANES-1:0]     older;
  logic [LANES*LANES-1:0]     ahead;

  logic [LANES-1:0]           release_seen;
  logic [LANES-1:0]           done_seen;
  logic [LANES-1:0]           done_half_seen;

  logic [LANES-1:0]           can_open;
  logic [LANES-1:0]           open_pick;
  logic [1:0]                 open_lane;
  logic                       open_half;
  logic                       open;
  logic                       channel_free;
  logic [CHANNELS-1:0]        channel_pick;

  logic [RAY_NUMBER_BITS-1:0] distance [LANES];
  logic [LANES-1:0]           distance_zero;
  logic [RAY_NUMBER_BITS-1:0] cursor_distance;
  logic [RAY_NUMBER_BITS-1:0] cursor_distance_after;
  logic [LANES-1:0]           lane_ready;
  logic [LANES-1:0]           at_input;
  logic [LANES-1:0]           in_buffer;
  logic [LANES-1:0]           bypass_ok;
  logic [LANES-1:0]           read_ok;
  logic [LANES-1:0]           want;
  logic [LANES-1:0]           pick;
  logic [1:0]                 ray_lane;
  logic                       dispatch;
  logic [SIDE_BITS-1:0]       side;
  logic [LANES-1:0]           oldest_open;
  logic [1:0]                 oldest_lane;

  logic                       read_pending;
  logic [SIDE_BITS-1:0]       pending_side;
  logic                       xform_load;
  logic [SIDE_BITS-1:0]       load_side;
  logic [LANES-1:0]           pending_pick;
  logic [LANES-1:0]           load_pick;
  logic [FRAME_BITS-1:0]      load_frame;
  logic                       xform_clock;
  logic [LANES-1:0]           in_transform [XFORM_LATENCY + 1];

  // lane status, ignored until the lanes have seen their reset
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      release_seen <= '0;
      done_seen <= '0;
      done_half_seen <= '0;
    end else begin
      release_seen <= stat_release & {LANES{listen}};
      done_seen <= stat_done & {LANES{listen}};
      done_half_seen <= stat_done_half & {LANES{listen}};
    end
  end

  // queue head
  dtu_clock_gate u_head_gate (
    .clk     (clk),
    .en      (head_arrives | override),
    .test_en (scan_en),
    .gclk    (head_clock)
  );

  always_ff @(posedge head_clock) begin
    if (head_arrives) begin
      head <= head_word;
    end
  end

  assign head_request = ~head_valid & ~head_arrives;
  assign head_config = head[1:0] == TRI_KIND_CONFIG;
  assign head_empty = head[27:18] == '0;
  assign packet_limit = head[20:18];

  assign allocate = head_valid & ~allocated & ~table_full;
  assign allocate_config = head_config;
  assign allocate_id = head[17:2];
  assign allocate_rejected = (packet_limit < 3'd1) | (packet_limit > 3'd4);
  assign allocate_formed = head_config | head_empty;

  assign last_bundle = rays_left <= RAY_COUNT_BITS'(BUNDLE_RAYS);
  assign bundle_size = last_bundle ? rays_left[SLOT_COUNT_BITS-1:0] : SLOT_COUNT_BITS'(BUNDLE_RAYS);
  assign consume = (allocate & allocate_formed) | (open & last_bundle);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      allocated <= 1'b0;
      head_tag <= '0;
      rays_left <= '0;
      cursor <= '0;
    end else begin
      if (head_arrives) begin
        head_valid <= 1'b1;
      end else if (consume) begin
        head_valid <= 1'b0;
      end
      if (allocate && !allocate_formed) begin
        allocated <= 1'b1;
        head_tag <= table_tail;
        rays_left <= head[27:18];
      end else if (open) begin
        allocated <= ~last_bundle;
        rays_left <= rays_left - RAY_COUNT_BITS'(bundle_size);
      end
      if (open) begin
        cursor <= cursor + RAY_NUMBER_BITS'(bundle_size);
      end
    end
  end

  assign bundle_sent = open;
  assign bundle_tag = head_tag;
  assign bundle_last = last_bundle;

  // lane choice. a half counts as free in the cycle its done token is seen. a lane that a shell channel is still
  // loading opens no bundle, so that no other load for the lane shares its link with the last grid transfers of
  // that load, which its rays and end follow
  logic [LANES-1:0] loading;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_open
    assign loading[lane] = (channel_active[0] & (channel_lane[1:0] == 2'(lane))) |
                           (channel_active[1] & (channel_lane[3:2] == 2'(lane)));
    assign half_taken[lane][0] = half_busy[lane][0] & ~(done_seen[lane] & ~done_half_seen[lane]);
    assign half_taken[lane][1] = half_busy[lane][1] & ~(done_seen[lane] & done_half_seen[lane]);
    assign can_open[lane] = ~bundle_open[lane] & ~(&half_taken[lane]) & ~loading[lane];
  end

  // equal lanes are taken in turn from the one after the last lane opened, so that every lane is used
  logic [1:0] last_open;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_open <= 2'd3;
    end else if (open) begin
      last_open <= open_lane;
    end
  end

  always_comb begin
    open_pick = '0;
    open_lane = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      logic best;
      logic [1:0] turn;
      best = can_open[lane];
      turn = 2'(lane) - last_open - 2'd1;
      for (int other = 0; other < LANES; other++) begin
        logic [1:0] other_turn;
        other_turn = 2'(other) - last_open - 2'd1;
        if (other_turn < turn) begin
          best = best & ~(can_open[other] & (free_slots[other] >= free_slots[lane]));
        end else if (other_turn > turn) begin
          best = best & ~(can_open[other] & (free_slots[other] > free_slots[lane]));
        end
      end
      if (best) begin
        open_pick = '0;
        open_pick[lane] = 1'b1;
        open_lane = 2'(lane);
      end
    end
  end

  assign open_half = half_taken[open_lane][0];
  assign channel_free = ~(&channel_active);
  assign channel_pick = channel_active[0] ? 2'b10 : 2'b01;
  assign open = head_valid & allocated & listen & channel_free & (|can_open);

  assign channel_load = channel_pick & {CHANNELS{open}};

  // corner 0, edge steps and grid position 1 per shell and axis
  for (genvar combo = 0; combo < SHELL_VALUES; combo++) begin : g_steps
    localparam int unsigned BASE = CORNER_LSB + (combo / 3) * SHELL_BITS + (combo % 3) * COORD_BITS;
    logic [STEP_BITS-1:0] column;

    assign column = {1'b0, head[BASE + 30 +: COORD_BITS]} - {1'b0, head[BASE +: COORD_BITS]};
    assign load_base[combo*COORD_BITS +: COORD_BITS] = head[BASE +: COORD_BITS];
    assign load_column[combo*STEP_BITS +: STEP_BITS] = column;
    assign load_row[combo*STEP_BITS +: STEP_BITS] = {1'b0, head[BASE + 60 +: COORD_BITS]} - {1'b0, head[BASE +: COORD_BITS]};
    assign load_second[combo*SIXTEENTHS_BITS +: SIXTEENTHS_BITS] = {head[BASE +: COORD_BITS], 4'b0} + {{(SIXTEENTHS_BITS-STEP_BITS){column[STEP_BITS-1]}}, column};
  end

  assign load_lane = open_lane;
  assign load_half = open_half;
  assign load_id = head[17:2];
  assign load_limit = head[314:312];
  assign load_cull = head[315];
  assign load_tag = head_tag;

  // frame origin in fixed point, decoded once per triangle
  logic signed [7:0] head_exponent;
  logic signed [9:0] head_bias;
  logic [FRAME_BITS-1:0] head_frame;

  assign head_exponent = head[FRAME_LSB + 96 +: 8];
  assign head_bias = 10'sd166 + 10'(head_exponent);
  assign head_frame[103:96] = head_exponent;

  for (genvar axis = 0; axis < 3; axis++) begin : g_frame
    dtu_xform_fixed u_frame (
      .value(head[FRAME_LSB + 32*axis +: 32]),
      .bias(head_bias),
      .significand(head_frame[32*axis +: 25]),
      .amount(head_frame[32*axis + 25 +: 6]),
      .in_range(head_frame[32*axis + 31])
    );
  end

  // ray scheduling. next_ray - arrived is kept per lane in a register, with
  // its zero test, to keep a subtraction out of the pick
  assign cursor_distance = cursor - arrived;
  assign cursor_distance_after = cursor + ~arrived;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_schedule
    logic [LANES-1:0]           older_than_lane;
    logic [LANES-1:0]           ahead_of_lane;

    assign at_input[lane] = ray_held & distance_zero[lane];
    assign in_buffer[lane] = distance[lane][RAY_NUMBER_BITS-1];
    assign bypass_ok[lane] = lane_ready[lane] & at_input[lane] & ~read_pending;
    assign read_ok[lane] = lane_ready[lane] & in_buffer[lane] & ~(ray_held & ray_ready);
    assign want[lane] = bypass_ok[lane] | read_ok[lane];

    for (genvar other = 0; other < LANES; other++) begin : g_age
      assign older_than_lane[other] = older[other*LANES + lane];
      assign ahead_of_lane[other] = ahead[other*LANES + lane];
    end

    assign pick[lane] = want[lane] & ~(|(want & ahead_of_lane));
    assign oldest_open[lane] = bundle_open[lane] & ~(|(bundle_open & older_than_lane));
  end

  always_comb begin
    ray_lane = '0;
    oldest_lane = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (pick[lane]) begin
        ray_lane = 2'(lane);
      end
      if (oldest_open[lane]) begin
        oldest_lane = 2'(lane);
      end
    end
  end

  assign dispatch = |pick;
  assign ray_bypass = |(pick & bypass_ok);
  assign ray_read = |(pick & read_ok);
  assign ray_read_address = next_ray[ray_lane][7:0];
  assign ray_read_wanted = |(lane_ready & in_buffer);
  assign ray_base_distance = (|bundle_open) ? distance[oldest_lane] : cursor_distance;
  assign side = {bundle_left[ray_lane] == SLOT_COUNT_BITS'(1), bundle_half[ray_lane], ray_lane};

  // lane state
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic opening;
    logic sending;
    logic retiring;
    logic frame_clock;
    logic finishing;
    logic [FRAME_BITS-1:0] lane_frame;
    logic [SLOT_COUNT_BITS-1:0] slots_returned;
    logic closing;

    assign opening = open & open_pick[lane];
    assign sending = dispatch & pick[lane];
    assign retiring = retire_valid & (retire_lane == 2'(lane));
    assign finishing = (channel_finish[0] & (channel_lane[1:0] == 2'(lane))) | (channel_finish[1] & (channel_lane[3:2] == 2'(lane)));

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        bundle_open[lane] <= 1'b0;
        loaded[lane] <= 1'b0;
        bundle_half[lane] <= 1'b0;
        next_ray[lane] <= '0;
        bundle_left[lane] <= '0;
        half_busy[lane] <= '0;
        free_slots[lane] <= SLOT_COUNT_BITS'(LANE_SLOTS);
      end else begin
        if (opening) begin
          bundle_open[lane] <= 1'b1;
          loaded[lane] <= 1'b0;
          bundle_half[lane] <= open_half;
          next_ray[lane] <= cursor;
          bundle_left[lane] <= bundle_size;
        end else begin
          if (finishing) begin
            loaded[lane] <= 1'b1;
          end
          if (sending) begin
            next_ray[lane] <= next_ray[lane] + 1'b1;
            bundle_left[lane] <= bundle_left[lane] - 1'b1;
            if (bundle_left[lane] == SLOT_COUNT_BITS'(1)) begin
              bundle_open[lane] <= 1'b0;
            end
          end
        end
        if (opening && !open_half) begin
          half_busy[lane][0] <= 1'b1;
        end else if (done_seen[lane] && !done_half_seen[lane]) begin
          half_busy[lane][0] <= 1'b0;
        end
        if (opening && open_half) begin
          half_busy[lane][1] <= 1'b1;
        end else if (done_seen[lane] && done_half_seen[lane]) begin
          half_busy[lane][1] <= 1'b0;
        end
        free_slots[lane] <= slots_returned - SLOT_COUNT_BITS'(sending);
      end
    end

    // open, loaded and with a free slot, registered to shorten the pick
    assign slots_returned = free_slots[lane] + SLOT_COUNT_BITS'(retiring) + SLOT_COUNT_BITS'(release_seen[lane]);
    assign closing = sending & (bundle_left[lane] == SLOT_COUNT_BITS'(1));

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        lane_ready[lane] <= 1'b0;
      end else begin
        lane_ready[lane] <= ~opening & bundle_open[lane] & ~closing & (loaded[lane] | finishing)
          & (sending ? (slots_returned != SLOT_COUNT_BITS'(1)) : (slots_returned != '0));
      end
    end

    // distance from the lane's next ray to the input register
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        distance[lane] <= '0;
        distance_zero[lane] <= 1'b1;
      end else if (opening) begin
        distance[lane] <= ray_leaving ? cursor_distance_after : cursor_distance;
        distance_zero[lane] <= ray_leaving ? (cursor_distance_after == '0) : (cursor_distance == '0);
      end else if (sending && !ray_leaving) begin
        distance[lane] <= distance[lane] + 1'b1;
        distance_zero[lane] <= &distance[lane];
      end else if (ray_leaving && !sending) begin
        distance[lane] <= distance[lane] - 1'b1;
        distance_zero[lane] <= distance[lane] == RAY_NUMBER_BITS'(1);
      end
    end

    dtu_clock_gate u_frame_gate (
      .clk     (clk),
      .en      (opening | override),
      .test_en (scan_en),
      .gclk    (frame_clock)
    );

    always_ff @(posedge frame_clock) begin
      if (opening) begin
        lane_frame <= head_frame;
      end
    end

    assign frame[lane] = lane_frame;
  end

  // bundle age
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      older <= '0;
    end else if (open) begin
      for (int lane = 0; lane < LANES; lane++) begin
        for (int other = 0; other < LANES; other++) begin
          if (other != lane && open_pick[lane]) begin
            older[other*LANES + lane] <= 1'b1;
          end else if (other != lane && open_pick[other]) begin
            older[other*LANES + lane] <= 1'b0;
          end
        end
      end
    end
  end

  // ray order between lanes, from the previous cycle's slot counts. a lane
  // with too few rays to fill its 12-cycle loop goes first, the emptier one
  // ahead, and otherwise the older bundle
  localparam logic [SLOT_COUNT_BITS-1:0] SHORT = SLOT_COUNT_BITS'(LANE_SLOTS - 12);

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      for (int other = 0; other < LANES; other++) begin
        if (other == lane) begin
          ahead[other*LANES + lane] <= 1'b0;
        end else if ((free_slots[other] > SHORT) != (free_slots[lane] > SHORT)) begin
          ahead[other*LANES + lane] <= free_slots[other] > SHORT;
        end else if (free_slots[other] > SHORT && free_slots[other] != free_slots[lane]) begin
          ahead[other*LANES + lane] <= free_slots[other] > free_slots[lane];
        end else begin
          ahead[other*LANES + lane] <= older[other*LANES + lane];
        end
      end
    end
  end

  // transform input
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
    end else begin
      read_pending <= ray_read;
    end
  end

  always_ff @(posedge clk) begin
    if (ray_read) begin
      pending_side <= side;
      pending_pick <= pick;
    end
  end

  assign xform_load = ray_bypass | read_pending;
  assign load_side = read_pending ? pending_side : side;
  assign load_pick = read_pending ? pending_pick : pick;

  // the select stays one-hot to keep the scheduler off a wide encoded mux
  always_comb begin
    load_frame = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      load_frame = load_frame | ({FRAME_BITS{load_pick[lane]}} & frame[lane]);
    end
  end

  dtu_clock_gate u_xform_gate (
    .clk     (clk),
    .en      (xform_load | override),
    .test_en (scan_en),
    .gclk    (xform_clock)
  );

  always_ff @(posedge xform_clock) begin
    if (xform_load) begin
      xform_ray <= ray_word;
      xform_frame <= load_frame;
      xform_side <= load_side;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      xform_valid <= 1'b0;
    end else begin
      xform_valid <= xform_load;
    end
  end

  // lanes with a transfer on its way. the extra stage covers a retired last
  // ray, whose end transfer still follows
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int stage = 0; stage <= XFORM_LATENCY; stage++) begin
        in_transform[stage] <= '0;
      end
    end else begin
      in_transform[0] <= {LANES{xform_load}} & load_pick;
      for (int stage = 1; stage <= XFORM_LATENCY; stage++) begin
        in_transform[stage] <= in_transform[stage-1];
      end
    end
  end

  always_comb begin
    lane_active = (open_pick & {LANES{open}}) | (pick & {LANES{dispatch}}) | ({LANES{xform_load}} & load_pick);
    for (int stage = 0; stage <= XFORM_LATENCY; stage++) begin
      lane_active = lane_active | in_transform[stage];
    end
  end

endmodule
