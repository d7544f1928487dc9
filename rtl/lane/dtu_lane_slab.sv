module dtu_lane_slab
  import dtu_pkg::*;
  import dtu_lane_pkg::*;
#(
  parameter int BOX_TESTERS = 4
) (
  input  logic                                 clk,
  input  logic                                 test_en,
  input  logic [10:2]                          stage_valid,
  input  logic [RAY_FIELD_BITS-1:0]            ray_fields,
  input  logic [CHILDREN-1:0][BOX_BITS-1:0]    stage6_box,
  output logic [BOX_TESTERS-1:0]               hit,
  output logic [BOX_TESTERS-1:0][KEY_BITS-1:0] key
);

  // ray fields from stage 3 to stage 6
  logic [6:2][RAY_FIELD_BITS-1:0] ray;

  assign ray[2] = ray_fields;

  for (genvar k = 3; k <= 6; k++) begin : g_ray
    logic                      stage_clk;
    logic [RAY_FIELD_BITS-1:0] held;

    dtu_clock_gate u_gate (
      .clk    (clk),
      .en     (stage_valid[k-1]),
      .test_en(test_en),
      .gclk   (stage_clk)
    );

    always_ff @(posedge stage_clk) begin
      held <= ray[k-1];
    end

    assign ray[k] = held;
  end

  // fields per axis at stage 6
  logic [AXES-1:0]                     stage6_negative;
  logic [AXES-1:0]                     stage6_parallel;
  logic [AXES-1:0][23:0]               stage6_interval;
  logic [AXES-1:0][1:0][PLANE_BITS+1:0] plane_offset;
  logic [AXES-1:0][PLANE_BITS+2:0]      significand_triple;

  for (genvar a = 0; a < AXES; a++) begin : g_axis
    logic [PLANE_BITS+1:0] significand_full;

    assign stage6_negative[a] = ray[6][AXIS_BITS * a + 33];
    assign stage6_parallel[a] = ray[6][AXIS_BITS * a + 30 +: 3] == EXP_PARALLEL;
    assign stage6_interval[a] = ray[6][AXIS_BITS * a +: 24];

    // the near plane is widened by lo * M - M or hi * M + M, the far plane the other way
    assign significand_full = {2'b01, ray[6][AXIS_BITS * a + 20 +: 10]};
    assign plane_offset[a][0] = stage6_negative[a] ? significand_full : -significand_full;
    assign plane_offset[a][1] = stage6_negative[a] ? -significand_full : significand_full;
    assign significand_triple[a] = {1'b0, significand_full} + {significand_full, 1'b0};
  end

  // later stages keep only what the testers still need
  logic                                 stage7_clk;
  logic                                 stage8_clk;
  logic                                 stage9_clk;
  logic [AXES-1:0][9:0]                 stage7_significand;
  logic [AXES-1:0][1:0][PLANE_BITS+1:0] stage7_plane_offset;
  logic [AXES-1:0][PLANE_BITS+2:0]      stage7_significand_triple;
  logic [AXES-1:0][2:0]                 stage7_exponent;
  logic [AXES-1:0][19:0]                stage7_offset;
  logic [AXES-1:0]                      stage7_negative;
  logic [AXES-1:0]                      stage7_parallel;
  logic [TAU_MAX_BITS-1:0]              stage7_tau_max;
  logic [AXES-1:0][2:0]                 stage8_exponent;
  logic [AXES-1:0][19:0]                stage8_offset;
  logic [AXES-1:0]                      stage8_negative;
  logic [AXES-1:0]                      stage8_parallel;
  logic [TAU_MAX_BITS-1:0]              stage8_tau_max;
  logic [TAU_MAX_BITS-1:0]              stage9_tau_max;

  dtu_clock_gate u_stage7_gate (
    .clk    (clk),
    .en     (stage_valid[6]),
    .test_en(test_en),
    .gclk   (stage7_clk)
  );

  dtu_clock_gate u_stage8_gate (
    .clk    (clk),
    .en     (stage_valid[7]),
    .test_en(test_en),
    .gclk   (stage8_clk)
  );

  dtu_clock_gate u_stage9_gate (
    .clk    (clk),
    .en     (stage_valid[8]),
    .test_en(test_en),
    .gclk   (stage9_clk)
  );

  always_ff @(posedge stage7_clk) begin
    for (int a = 0; a < AXES; a++) begin
      stage7_significand[a] <= ray[6][AXIS_BITS * a + 20 +: 10];
      stage7_exponent[a] <= ray[6][AXIS_BITS * a + 30 +: 3];
      stage7_offset[a] <= ray[6][AXIS_BITS * a +: 20];
    end
    stage7_plane_offset <= plane_offset;
    stage7_significand_triple <= significand_triple;
    stage7_negative <= stage6_negative;
    stage7_parallel <= stage6_parallel;
    stage7_tau_max <= ray[6][TAU_MAX_LSB +: TAU_MAX_BITS];
  end

  always_ff @(posedge stage8_clk) begin
    stage8_exponent <= stage7_exponent;
    stage8_offset <= stage7_offset;
    stage8_negative <= stage7_negative;
    stage8_parallel <= stage7_parallel;
    stage8_tau_max <= stage7_tau_max;
  end

  always_ff @(posedge stage9_clk) begin
    stage9_tau_max <= stage8_tau_max;
  end

  // testers
  logic [3:0]                        pass_valid;
  logic [BOX_TESTERS-1:0][BOX_BITS-1:0] tester_box;

  if (BOX_TESTERS == 4) begin : g_four
    assign pass_valid = stage_valid[9:6];
    assign tester_box = stage6_box;
  end else begin : g_two
    // children 2 and 3 follow children 0 and 1 a cycle later, while the stage registers still hold the pop
    assign pass_valid = stage_valid[9:6] | stage_valid[10:7];
    assign tester_box[0] = stage_valid[7] ? stage6_box[2] : stage6_box[0];
    assign tester_box[1] = stage_valid[7] ? stage6_box[3] : stage6_box[1];
  end

  for (genvar t = 0; t < BOX_TESTERS; t++) begin : g_tester
    dtu_lane_box_tester u_tester (
      .clk           (clk),
      .test_en       (test_en),
      .pass_valid    (pass_valid),
      .box           (tester_box[t]),
      .first_negative(stage6_negative),
      .first_parallel(stage6_parallel),
      .first_interval(stage6_interval),
      .significand   (stage7_significand),
      .significand_triple(stage7_significand_triple),
      .plane_offset  (stage7_plane_offset),
      .exponent      (stage8_exponent),
      .offset        (stage8_offset),
      .negative      (stage8_negative),
      .parallel      (stage8_parallel),
      .tau_max       (stage9_tau_max),
      .hit           (hit[t]),
      .key           (key[t])
    );
  end

endmodule
