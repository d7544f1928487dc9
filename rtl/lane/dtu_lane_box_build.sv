module dtu_lane_box_build
  import dtu_pkg::*;
  import dtu_lane_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  test_en,
  input  logic                                  stage4_valid,
  input  logic                                  stage5_valid,
  input  logic [SHELL_BANKS-1:0][GRID_WORD_BITS-1:0] bank_data,
  input  logic [ROLES-1:0][2:0]                 stage4_role_bank,
  output logic [CHILDREN-1:0][BOX_BITS-1:0]     stage6_box
);

  // bank read data at stage 4
  logic                                 stage5_clk;
  logic [SHELL_BANKS-1:0][BOX_BITS-1:0] stage5_data;
  logic [ROLES-1:0][2:0]                stage5_role_bank;

  dtu_clock_gate u_stage5_gate (
    .clk    (clk),
    .en     (stage4_valid),
    .test_en(test_en),
    .gclk   (stage5_clk)
  );

  always_ff @(posedge stage5_clk) begin
    for (int k = 0; k < SHELL_BANKS; k++) begin
      stage5_data[k] <= bank_data[k][BOX_BITS-1:0];
    end
    stage5_role_bank <= stage4_role_bank;
  end

  // route the words to their roles at stage 5
  logic [ROLES-1:0][BOX_BITS-1:0] role_word;

  always_comb begin
    for (int r = 0; r < ROLES; r++) begin
      role_word[r] = '0;
      for (int k = 0; k < SHELL_BANKS; k++) begin
        if (stage5_role_bank[r] == 3'(k)) begin
          role_word[r] = role_word[r] | stage5_data[k];
        end
      end
    end
  end

  // corners of each child as roles a, b, c, ab, bc, ca
  localparam int CORNER_ROLE [CHILDREN][3] = '{'{0, 3, 5}, '{3, 1, 4}, '{5, 4, 2}, '{4, 5, 3}};

  logic [CHILDREN-1:0][BOX_BITS-1:0] box;

  always_comb begin
    for (int c = 0; c < CHILDREN; c++) begin
      for (int a = 0; a < AXES; a++) begin
        logic [PLANE_BITS-1:0] low;
        logic [PLANE_BITS-1:0] high;
        low = role_word[CORNER_ROLE[c][0]][20 * a +: PLANE_BITS];
        high = role_word[CORNER_ROLE[c][0]][20 * a + PLANE_BITS +: PLANE_BITS];
        for (int n = 1; n < 3; n++) begin
          if (role_word[CORNER_ROLE[c][n]][20 * a +: PLANE_BITS] < low) begin
            low = role_word[CORNER_ROLE[c][n]][20 * a +: PLANE_BITS];
          end
          if (role_word[CORNER_ROLE[c][n]][20 * a + PLANE_BITS +: PLANE_BITS] > high) begin
            high = role_word[CORNER_ROLE[c][n]][20 * a + PLANE_BITS +: PLANE_BITS];
          end
        end
        box[c][20 * a +: PLANE_BITS] = low;
        box[c][20 * a + PLANE_BITS +: PLANE_BITS] = high;
      end
    end
  end

  logic stage6_clk;

  dtu_clock_gate u_stage6_gate (
    .clk    (clk),
    .en     (stage5_valid),
    .test_en(test_en),
    .gclk   (stage6_clk)
  );

  always_ff @(posedge stage6_clk) begin
    stage6_box <= box;
  end

endmodule
