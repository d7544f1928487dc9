module dtu_lane_load
  import dtu_pkg::*;
  import dtu_lane_pkg::*;
(
  input  logic                                     clk,
  input  logic                                     reset_n,
  input  logic                                     test_en,
  input  logic                                     link_valid,
  input  logic [1:0]                               link_kind,
  input  logic [DISP_BITS-1:0]                     link_data,
  input  logic [LANE_SLOTS-1:0]                    slot_valid,
  input  logic                                     release_valid,
  input  logic                                     release_half,
  input  logic                                     token_write,
  input  logic                                     token_half,
  output logic [SHELL_BANKS-1:0]                   bank_write,
  output logic [SHELL_BANKS-1:0][BANK_ADDRESS_BITS-1:0] bank_write_address,
  output logic [SHELL_BANKS-1:0][GRID_WORD_BITS-1:0]    bank_write_data,
  output logic                                     ray_load,
  output logic [SLOT_BITS-1:0]                     ray_load_slot,
  output logic                                     ray_load_half,
  output logic [RAY_STATE_BITS-1:0]                ray_load_state,
  output logic [1:0][15:0]                         half_triangle,
  output logic [1:0][2:0]                          half_limit,
  output logic [1:0]                               half_cull,
  output logic [1:0][3:0]                          half_tag,
  output logic [1:0]                               token_wanted,
  output logic                                     older_half
);

  logic grid;
  logic start;
  logic finish;
  logic link_half;

  assign grid = link_valid && link_kind == DISP_GRID;
  assign ray_load = link_valid && link_kind == DISP_RAY;
  assign start = link_valid && link_kind == DISP_START;
  assign finish = link_valid && link_kind == DISP_END;
  assign link_half = link_data[0];

  // grid words
  logic [1:0][GRID_WORD_BITS-1:0]    word_data;
  logic [1:0][BANK_ADDRESS_BITS-1:0] word_address;
  logic [1:0][2:0]                   word_bank;
  logic [1:0]                        word_valid;

  assign word_data[0] = link_data[63:0];
  assign word_address[0] = link_data[69:64];
  assign word_bank[0] = link_data[72:70];
  assign word_valid[0] = link_data[73];
  assign word_data[1] = link_data[137:74];
  assign word_address[1] = link_data[143:138];
  assign word_bank[1] = link_data[146:144];
  assign word_valid[1] = link_data[147];

  logic [SHELL_BANKS-1:0][1:0] word_hit;

  for (genvar k = 0; k < SHELL_BANKS; k++) begin : g_bank
    assign word_hit[k][0] = grid && word_valid[0] && word_bank[0] == 3'(k);
    assign word_hit[k][1] = grid && word_valid[1] && word_bank[1] == 3'(k);
    assign bank_write[k] = |word_hit[k];
    assign bank_write_address[k] = word_bank[0] == 3'(k) ? word_address[0] : word_address[1];
    assign bank_write_data[k] = {4'd0, word_bank[0] == 3'(k) ? word_data[0][59:0] : word_data[1][59:0]};
  end

  // rays take the lowest free slot
  assign ray_load_slot = one_index(lowest_one(~slot_valid));
  assign ray_load_half = link_data[RAY_STATE_BITS];
  assign ray_load_state = link_data[RAY_STATE_BITS-1:0];

  // bundle fields per half
  logic half_clk;
  logic [1:0][5:0] half_rays;
  logic [1:0] half_ended;
  logic [1:0] half_queued;

  dtu_clock_gate u_half_gate (
    .clk    (clk),
    .en     (link_valid || release_valid || token_write || !reset_n),
    .test_en(test_en),
    .gclk   (half_clk)
  );

  always_ff @(posedge half_clk) begin
    for (int h = 0; h < 2; h++) begin
      if (!reset_n) begin
        half_rays[h] <= '0;
        half_ended[h] <= 1'b0;
        half_queued[h] <= 1'b0;
      end else begin
        half_rays[h] <= half_rays[h] + 6'(ray_load && ray_load_half == 1'(h)) - 6'(release_valid && release_half == 1'(h));
        if (start && link_half == 1'(h)) begin
          half_ended[h] <= 1'b0;
          half_queued[h] <= 1'b0;
        end else begin
          if (finish && link_half == 1'(h)) begin
            half_ended[h] <= 1'b1;
          end
          if (token_write && token_half == 1'(h)) begin
            half_queued[h] <= 1'b1;
          end
        end
      end
    end
  end

  always_ff @(posedge half_clk) begin
    for (int h = 0; h < 2; h++) begin
      if (start && link_half == 1'(h)) begin
        half_triangle[h] <= link_data[16:1];
        half_limit[h] <= link_data[19:17];
        half_cull[h] <= link_data[20];
        half_tag[h] <= link_data[24:21];
      end
    end
  end

  // the half whose bundle started first, so that its last rays are served first
  logic [1:0] half_active;

  always_ff @(posedge half_clk) begin
    if (!reset_n) begin
      half_active <= '0;
      older_half <= 1'b0;
    end else begin
      for (int h = 0; h < 2; h++) begin
        if (start && link_half == 1'(h)) begin
          half_active[h] <= 1'b1;
        end else if (token_write && token_half == 1'(h)) begin
          half_active[h] <= 1'b0;
        end
      end
      if (start) begin
        older_half <= half_active[!link_half] ? !link_half : link_half;
      end else if (token_write && token_half == older_half) begin
        older_half <= !token_half;
      end
    end
  end

  for (genvar h = 0; h < 2; h++) begin : g_token
    assign token_wanted[h] = half_ended[h] && !half_queued[h] && half_rays[h] == '0;
  end

  // assertion arming, by the reset count of the level's top module
  let armed = dtu_lane.armed_after_reset;

  a_free_slot: assert property (@(posedge clk) disable iff (!reset_n || !armed) ray_load |-> !(&slot_valid));
  a_ray_write_free_slot: assert property (@(posedge clk) disable iff (!reset_n || !armed) ray_load |-> !slot_valid[ray_load_slot]);

  for (genvar k = 0; k < SHELL_BANKS; k++) begin : g_bank_check
    a_bank_one_write: assert property (@(posedge clk) disable iff (!reset_n || !armed) !(&word_hit[k]));
  end

  for (genvar w = 0; w < 2; w++) begin : g_word_check
    a_grid_half_idle: assert property (@(posedge clk) disable iff (!reset_n || !armed)
      grid && word_valid[w] |-> half_rays[word_address[w][BANK_ADDRESS_BITS-1]] == '0);
  end

endmodule
