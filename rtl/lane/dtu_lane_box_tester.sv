module dtu_lane_box_tester
  import dtu_pkg::*;
  import dtu_lane_pkg::*;
(
  input  logic                                   clk,
  input  logic                                   test_en,
  input  logic [3:0]                             pass_valid,
  input  logic [BOX_BITS-1:0]                    box,
  input  logic [AXES-1:0]                        first_negative,
  input  logic [AXES-1:0]                        first_parallel,
  input  logic [AXES-1:0][23:0]                  first_interval,
  input  logic [AXES-1:0][9:0]                   significand,
  input  logic [AXES-1:0][PLANE_BITS+2:0]        significand_triple,
  input  logic [AXES-1:0][1:0][PLANE_BITS+1:0]   plane_offset,
  input  logic [AXES-1:0][2:0]                   exponent,
  input  logic [AXES-1:0][19:0]                  offset,
  input  logic [AXES-1:0]                        negative,
  input  logic [AXES-1:0]                        parallel,
  input  logic [TAU_MAX_BITS-1:0]                tau_max,
  output logic                                   hit,
  output logic [KEY_BITS-1:0]                    key
);

  logic [3:0] pass_clk;

  for (genvar n = 0; n < 4; n++) begin : g_gate
    dtu_clock_gate u_gate (
      .clk    (clk),
      .en     (pass_valid[n]),
      .test_en(test_en),
      .gclk   (pass_clk[n])
    );
  end

  // near and far planes and the parallel-axis test at stage 6
  logic [AXES-1:0][1:0][PLANE_BITS-1:0] plane;
  logic [AXES-1:0]                      outside;

  for (genvar a = 0; a < AXES; a++) begin : g_planes
    logic [PLANE_BITS-1:0] low;
    logic [PLANE_BITS-1:0] high;
    logic signed [12:0]    interval_min;
    logic signed [12:0]    interval_max;

    assign low = box[20 * a +: PLANE_BITS];
    assign high = box[20 * a + PLANE_BITS +: PLANE_BITS];
    assign plane[a][0] = first_negative[a] ? high : low;
    assign plane[a][1] = first_negative[a] ? low : high;

    assign interval_min = 13'(signed'(first_interval[a][11:0]));
    assign interval_max = 13'(signed'(first_interval[a][23:12]));
    assign outside[a] = first_parallel[a]
                        && (interval_min > signed'({3'b0, high}) + 13'sd1
                            || interval_max < signed'({3'b0, low}) - 13'sd1);
  end

  logic [AXES-1:0][1:0][PLANE_BITS-1:0] stage7_plane;
  logic                                 stage7_outside;

  always_ff @(posedge pass_clk[0]) begin
    stage7_plane <= plane;
    stage7_outside <= |outside;
  end

  // products at stage 7
  // rows of radix 4 pick 0, M, 2M or the shared 3M, and the widening by one unit enters as -M or +M
  logic [AXES-1:0][1:0][PRODUCT_BITS-1:0] product;

  for (genvar a = 0; a < AXES; a++) begin : g_products
    logic [PLANE_BITS+2:0] single;
    logic [PLANE_BITS+2:0] double;

    assign single = {3'b001, significand[a]};
    assign double = {2'b01, significand[a], 1'b0};

    for (genvar p = 0; p < 2; p++) begin : g_plane
      logic [4:0][PLANE_BITS+2:0] row;

      always_comb begin
        for (int d = 0; d < 5; d++) begin
          case (stage7_plane[a][p][2 * d +: 2])
            2'd0: row[d] = '0;
            2'd1: row[d] = single;
            2'd2: row[d] = double;
            default: row[d] = significand_triple[a];
          endcase
        end
      end

      assign product[a][p] = PRODUCT_BITS'(row[0]) + (PRODUCT_BITS'(row[1]) << 2) + (PRODUCT_BITS'(row[2]) << 4)
                             + (PRODUCT_BITS'(row[3]) << 6) + (PRODUCT_BITS'(row[4]) << 8)
                             + PRODUCT_BITS'(signed'(plane_offset[a][p]));
    end
  end

  logic [AXES-1:0][1:0][PRODUCT_BITS-1:0] stage8_product;
  logic                                   stage8_outside;

  always_ff @(posedge pass_clk[1]) begin
    stage8_product <= product;
    stage8_outside <= stage7_outside;
  end

  // T(p) = (p * M * 2**e) >>> 8 and tau = c + T or c - T at stage 8
  logic [AXES-1:0][1:0][KEY_BITS-1:0] tau;
  logic [AXES-1:0]                    near_late;
  logic [AXES-1:0]                    far_early;

  for (genvar a = 0; a < AXES; a++) begin : g_tau
    logic [1:0][KEY_BITS-1:0] clipped;
    logic [1:0]               below;
    logic [1:0]               above;

    for (genvar p = 0; p < 2; p++) begin : g_plane
      logic signed [PRODUCT_BITS+5:0] shifted;
      logic signed [SCALED_BITS-1:0]  scaled;
      logic signed [21:0]             sum;

      assign shifted = (PRODUCT_BITS + 6)'(signed'(stage8_product[a][p])) <<< exponent[a];
      assign scaled = SCALED_BITS'(shifted >>> 8);
      assign sum = negative[a] ? 22'(signed'(offset[a])) - 22'(scaled) : 22'(signed'(offset[a])) + 22'(scaled);
      assign below[p] = sum[21];
      assign above[p] = !sum[21] && |sum[20:KEY_BITS];
      assign clipped[p] = sum[KEY_BITS-1:0];
    end

    // tau_max is below 2**14, so a near plane past it misses and a far plane past it binds nothing
    assign tau[a][0] = below[0] || parallel[a] ? '0 : clipped[0];
    assign tau[a][1] = above[1] || parallel[a] ? '1 : clipped[1];
    assign near_late[a] = above[0] && !parallel[a];
    assign far_early[a] = below[1] && !parallel[a];
  end

  logic [AXES-1:0][1:0][KEY_BITS-1:0] stage9_tau;
  logic                               stage9_miss;

  always_ff @(posedge pass_clk[2]) begin
    stage9_tau <= tau;
    stage9_miss <= stage8_outside || |near_late || |far_early;
  end

  // A, B and the hit at stage 9
  // A is picked by pairwise comparisons and then checked against every bound of B, which keeps two comparators
  // in series
  logic [2:0]          larger;
  logic [KEY_BITS-1:0] entry_tau;
  logic [3:0]          bounded;

  assign larger[0] = stage9_tau[0][0] >= stage9_tau[1][0];
  assign larger[1] = stage9_tau[0][0] >= stage9_tau[2][0];
  assign larger[2] = stage9_tau[1][0] >= stage9_tau[2][0];
  assign entry_tau = larger[0] && larger[1] ? stage9_tau[0][0] : (larger[2] ? stage9_tau[1][0] : stage9_tau[2][0]);

  for (genvar a = 0; a < AXES; a++) begin : g_exit
    assign bounded[a] = entry_tau <= stage9_tau[a][1];
  end

  assign bounded[3] = entry_tau <= tau_max;

  always_ff @(posedge pass_clk[3]) begin
    hit <= &bounded && !stage9_miss;
    key <= entry_tau;
  end

endmodule
