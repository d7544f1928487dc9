module dtu_top
  import dtu_pkg::*;
  import dtu_top_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,

  input  logic                  ray_valid,
  output logic                  ray_ready,
  input  logic [RAY_BITS-1:0]   ray_data,

  input  logic                  tri_valid,
  output logic                  tri_ready,
  input  logic [TRI_BITS-1:0]   tri_data,

  output logic                  cand_valid,
  input  logic                  cand_ready,
  output logic [CAND_BITS-1:0]  cand_data,

  input  logic                  scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [SCAN_PORTS-1:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [SCAN_PORTS-1:0] scan_out
);

  logic                       reset_n;
  logic [LANES-1:0]           lane_reset_n;
  logic                       override;
  logic                       listen;

  logic                       ray_held;
  logic [RAY_NUMBER_BITS-1:0] ray_arrived;
  logic                       ray_leaving;
  logic                       ray_bypass;
  logic                       ray_read;
  logic [7:0]                 ray_read_address;
  logic                       ray_read_wanted;
  logic [RAY_NUMBER_BITS-1:0] ray_base_distance;
  logic [255:0]               ray_word;

  logic                       head_request;
  logic                       head_arrives;
  logic [QUEUE_USED_BITS-1:0] head_word;

  logic                       allocate;
  logic                       allocate_config;
  logic [15:0]                allocate_id;
  logic                       allocate_rejected;
  logic                       allocate_formed;
  logic                       table_full;
  logic [TAG_BITS-1:0]        table_tail;
  logic                       bundle_sent;
  logic [TAG_BITS-1:0]        bundle_tag;
  logic                       bundle_last;
  logic                       reply_valid;
  logic [44:0]                reply_word;
  logic                       reply_take;
  logic                       token;
  logic [TAG_BITS-1:0]        token_tag;

  logic                       xform_valid;
  logic [255:0]               xform_ray;
  logic [FRAME_BITS-1:0]      xform_frame;
  logic [SIDE_BITS-1:0]       xform_side;
  logic                       xform_out_valid;
  logic                       xform_out_dispatch;
  logic [RAY_STATE_BITS-1:0]  xform_out_state;
  logic [SIDE_BITS-1:0]       xform_out_side;
  logic                       retire_valid;

  logic [CHANNELS-1:0]        channel_load;
  logic [SHELL_VALUES*COORD_BITS-1:0] load_base;
  logic [SHELL_VALUES*SIXTEENTHS_BITS-1:0] load_second;
  logic [SHELL_VALUES*STEP_BITS-1:0]  load_column;
  logic [SHELL_VALUES*STEP_BITS-1:0]  load_row;
  logic [1:0]                 load_lane;
  logic                       load_half;
  logic [15:0]                load_id;
  logic [2:0]                 load_limit;
  logic                       load_cull;
  logic [TAG_BITS-1:0]        load_tag;
  logic [CHANNELS-1:0]        channel_active;
  logic [2*CHANNELS-1:0]      channel_lane;
  logic [2*CHANNELS-1:0]      channel_kind;
  logic [CHANNELS*DISP_BITS-1:0] channel_data;
  logic [CHANNELS-1:0]        channel_taken;
  logic [CHANNELS-1:0]        channel_finish;
  logic [CHANNELS-1:0]        link_taken [LANES];

  logic [LANES-1:0]           dispatcher_active;
  logic [LANES-1:0]           link_load;
  logic [LANES-1:0]           end_pending;
  logic [LANES-1:0]           channel_serving;
  logic [LANES-1:0]           lane_activity;
  logic [LANES-1:0]           lane_transfer;
  logic [LANES-1:0]           clk_en;

  logic [LANES-1:0]           disp_valid;
  logic [1:0]                 disp_kind [LANES];
  logic [DISP_BITS-1:0]       disp_data [LANES];
  logic [LANES-1:0]           lane_cand_valid;
  logic [LANES*64-1:0]        lane_cand_data;
  logic [LANES-1:0]           cand_credit;
  logic [LANES-1:0]           merge_taking;
  logic [LANES-1:0]           stat_release;
  logic [LANES-1:0]           stat_done;
  logic [LANES-1:0]           stat_done_half;
  logic [LANES-1:0]           stat_busy;

  // reset
  dtu_sync2 u_reset_sync (
    .clk (clk),
    .d   (rst_n),
    .q   (reset_n)
  );

  always_ff @(posedge clk) begin
    lane_reset_n <= {LANES{reset_n}};
  end

  // ingest
  dtu_ray_ingest u_ray_ingest (
    .clk           (clk),
    .rst_n         (reset_n),
    .scan_en       (scan_en),
    .override      (override),
    .ray_valid     (ray_valid),
    .ray_ready     (ray_ready),
    .ray_data      (ray_data),
    .held          (ray_held),
    .arrived       (ray_arrived),
    .leaving       (ray_leaving),
    .bypass        (ray_bypass),
    .read          (ray_read),
    .read_address  (ray_read_address),
    .read_wanted   (ray_read_wanted),
    .base_distance (ray_base_distance),
    .ray_word      (ray_word)
  );

  dtu_tri_ingest u_tri_ingest (
    .clk          (clk),
    .rst_n        (reset_n),
    .scan_en      (scan_en),
    .tri_valid    (tri_valid),
    .tri_ready    (tri_ready),
    .tri_data     (tri_data),
    .read_request (head_request),
    .read_valid   (head_arrives),
    .read_word    (head_word),
    .override     (override)
  );

  // dispatcher and completion table
  dtu_dispatcher u_dispatcher (
    .clk               (clk),
    .rst_n             (reset_n),
    .scan_en           (scan_en),
    .override          (override),
    .listen            (listen),
    .head_request      (head_request),
    .head_arrives      (head_arrives),
    .head_word         (head_word),
    .allocate          (allocate),
    .allocate_config   (allocate_config),
    .allocate_id       (allocate_id),
    .allocate_rejected (allocate_rejected),
    .allocate_formed   (allocate_formed),
    .table_full        (table_full),
    .table_tail        (table_tail),
    .bundle_sent       (bundle_sent),
    .bundle_tag        (bundle_tag),
    .bundle_last       (bundle_last),
    .ray_held          (ray_held),
    .ray_ready         (ray_ready),
    .arrived           (ray_arrived),
    .ray_leaving       (ray_leaving),
    .ray_bypass        (ray_bypass),
    .ray_read          (ray_read),
    .ray_read_address  (ray_read_address),
    .ray_read_wanted   (ray_read_wanted),
    .ray_base_distance (ray_base_distance),
    .ray_word          (ray_word),
    .xform_valid       (xform_valid),
    .xform_ray         (xform_ray),
    .xform_frame       (xform_frame),
    .xform_side        (xform_side),
    .retire_valid      (retire_valid),
    .retire_lane       (xform_out_side[1:0]),
    .channel_active    (channel_active),
    .channel_finish    (channel_finish),
    .channel_lane      (channel_lane),
    .channel_load      (channel_load),
    .load_base         (load_base),
    .load_second       (load_second),
    .load_column       (load_column),
    .load_row          (load_row),
    .load_lane         (load_lane),
    .load_half         (load_half),
    .load_id           (load_id),
    .load_limit        (load_limit),
    .load_cull         (load_cull),
    .load_tag          (load_tag),
    .stat_release      (stat_release),
    .stat_done         (stat_done),
    .stat_done_half    (stat_done_half),
    .lane_active       (dispatcher_active)
  );

  dtu_completion_table u_table (
    .clk               (clk),
    .rst_n             (reset_n),
    .scan_en           (scan_en),
    .override          (override),
    .allocate          (allocate),
    .allocate_config   (allocate_config),
    .allocate_id       (allocate_id),
    .allocate_rejected (allocate_rejected),
    .allocate_formed   (allocate_formed),
    .full              (table_full),
    .tail              (table_tail),
    .bundle_sent       (bundle_sent),
    .bundle_tag        (bundle_tag),
    .bundle_last       (bundle_last),
    .token             (token),
    .token_tag         (token_tag),
    .reply_valid       (reply_valid),
    .reply_word        (reply_word),
    .reply_take        (reply_take)
  );

  // ray transform
  dtu_ray_transform #(
    .SIDE_BITS (SIDE_BITS)
  ) u_transform (
    .clk          (clk),
    .rst_n        (reset_n),
    .scan_en      (scan_en),
    .override     (override),
    .in_valid     (xform_valid),
    .in_ray       (xform_ray),
    .in_frame     (xform_frame),
    .in_side      (xform_side),
    .out_valid    (xform_out_valid),
    .out_dispatch (xform_out_dispatch),
    .out_state    (xform_out_state),
    .out_side     (xform_out_side)
  );

  assign retire_valid = xform_out_valid & ~xform_out_dispatch;

  // shell expansion
  for (genvar channel = 0; channel < CHANNELS; channel++) begin : g_channel
    dtu_shell_channel u_channel (
      .clk         (clk),
      .rst_n       (reset_n),
      .scan_en     (scan_en),
      .override    (override),
      .load        (channel_load[channel]),
      .load_base   (load_base),
      .load_second (load_second),
      .load_column (load_column),
      .load_row    (load_row),
      .load_lane   (load_lane),
      .load_half   (load_half),
      .load_id     (load_id),
      .load_limit  (load_limit),
      .load_cull   (load_cull),
      .load_tag    (load_tag),
      .active      (channel_active[channel]),
      .lane        (channel_lane[2*channel +: 2]),
      .kind        (channel_kind[2*channel +: 2]),
      .data        (channel_data[DISP_BITS*channel +: DISP_BITS]),
      .taken       (channel_taken[channel]),
      .finish      (channel_finish[channel])
    );
  end

  always_comb begin
    channel_taken = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      channel_taken = channel_taken | link_taken[lane];
    end
  end

  // dispatch links
  for (genvar lane = 0; lane < LANES; lane++) begin : g_link
    logic [CHANNELS-1:0] serving;
    logic                last_ray;

    for (genvar channel = 0; channel < CHANNELS; channel++) begin : g_serving
      assign serving[channel] = channel_active[channel] & (channel_lane[2*channel +: 2] == 2'(lane));
    end

    assign channel_serving[lane] = |serving;
    assign last_ray = xform_out_valid & xform_out_side[3] & (xform_out_side[1:0] == 2'(lane));

    dtu_dispatch_link u_link (
      .clk              (clk),
      .rst_n            (reset_n),
      .scan_en          (scan_en),
      .override         (override),
      .ray_valid        (xform_out_valid & xform_out_dispatch & (xform_out_side[1:0] == 2'(lane))),
      .ray_half         (xform_out_side[2]),
      .ray_state        (xform_out_state),
      .end_request      (last_ray),
      .end_request_half (xform_out_side[2]),
      .channel_valid    (serving),
      .channel_kind     (channel_kind),
      .channel_data     (channel_data),
      .channel_taken    (link_taken[lane]),
      .load             (link_load[lane]),
      .end_pending      (end_pending[lane]),
      .disp_valid       (disp_valid[lane]),
      .disp_kind        (disp_kind[lane]),
      .disp_data        (disp_data[lane])
    );
  end

  // candidate merge
  dtu_cand_merge u_merge (
    .clk         (clk),
    .rst_n       (reset_n),
    .scan_en     (scan_en),
    .override    (override),
    .listen      (listen),
    .lane_valid  (lane_cand_valid),
    .lane_data   (lane_cand_data),
    .credit      (cand_credit),
    .taking      (merge_taking),
    .reply_valid (reply_valid),
    .reply_word  (reply_word),
    .reply_take  (reply_take),
    .token       (token),
    .token_tag   (token_tag),
    .cand_valid  (cand_valid),
    .cand_ready  (cand_ready),
    .cand_data   (cand_data)
  );

  // lane clock enables
  assign lane_activity = dispatcher_active | channel_serving | end_pending;
  assign lane_transfer = link_load | merge_taking;

  dtu_lane_clock u_lane_clock (
    .clk       (clk),
    .rst_n     (reset_n),
    .override  (override),
    .activity  (lane_activity),
    .transfer  (lane_transfer),
    .stat_busy (stat_busy),
    .clk_en    (clk_en),
    .listen    (listen)
  );

  // lanes
  dtu_lane u_lane0 (
    .clk            (clk),
    .rst_n          (lane_reset_n[0]),
    .clk_en         (clk_en[0]),
    .disp_valid     (disp_valid[0]),
    .disp_kind      (disp_kind[0]),
    .disp_data      (disp_data[0]),
    .cand_valid     (lane_cand_valid[0]),
    .cand_data      (lane_cand_data[63:0]),
    .cand_credit    (cand_credit[0]),
    .stat_release   (stat_release[0]),
    .stat_done      (stat_done[0]),
    .stat_done_half (stat_done_half[0]),
    .stat_busy      (stat_busy[0]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[11:4]),
    .scan_out       (scan_out[11:4])
  );

  dtu_lane u_lane1 (
    .clk            (clk),
    .rst_n          (lane_reset_n[1]),
    .clk_en         (clk_en[1]),
    .disp_valid     (disp_valid[1]),
    .disp_kind      (disp_kind[1]),
    .disp_data      (disp_data[1]),
    .cand_valid     (lane_cand_valid[1]),
    .cand_data      (lane_cand_data[127:64]),
    .cand_credit    (cand_credit[1]),
    .stat_release   (stat_release[1]),
    .stat_done      (stat_done[1]),
    .stat_done_half (stat_done_half[1]),
    .stat_busy      (stat_busy[1]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[19:12]),
    .scan_out       (scan_out[19:12])
  );

  dtu_lane u_lane2 (
    .clk            (clk),
    .rst_n          (lane_reset_n[2]),
    .clk_en         (clk_en[2]),
    .disp_valid     (disp_valid[2]),
    .disp_kind      (disp_kind[2]),
    .disp_data      (disp_data[2]),
    .cand_valid     (lane_cand_valid[2]),
    .cand_data      (lane_cand_data[191:128]),
    .cand_credit    (cand_credit[2]),
    .stat_release   (stat_release[2]),
    .stat_done      (stat_done[2]),
    .stat_done_half (stat_done_half[2]),
    .stat_busy      (stat_busy[2]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[27:20]),
    .scan_out       (scan_out[27:20])
  );

  dtu_lane u_lane3 (
    .clk            (clk),
    .rst_n          (lane_reset_n[3]),
    .clk_en         (clk_en[3]),
    .disp_valid     (disp_valid[3]),
    .disp_kind      (disp_kind[3]),
    .disp_data      (disp_data[3]),
    .cand_valid     (lane_cand_valid[3]),
    .cand_data      (lane_cand_data[255:192]),
    .cand_credit    (cand_credit[3]),
    .stat_release   (stat_release[3]),
    .stat_done      (stat_done[3]),
    .stat_done_half (stat_done_half[3]),
    .stat_busy      (stat_busy[3]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[35:28]),
    .scan_out       (scan_out[35:28])
  );

  // the top's own chains are stitched after synthesis
  assign scan_out[3:0] = '0;

  // Assertions here and in the units wait for four cycles of reset in all, which no power-on state of the reset
  // synchronizer and the registers after it can give. This counter counts them whether or not assertion checking is
  // on during the reset. Only assertions read it, so synthesis removes it.
  logic [2:0] reset_count = '0;
  logic       armed_after_reset;

  always_ff @(posedge clk) begin
    if (!reset_n && !reset_count[2]) begin
      reset_count <= reset_count + 3'd1;
    end
  end

  assign armed_after_reset = reset_count[2];

endmodule
