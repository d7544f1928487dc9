module dtu_lane
  import dtu_pkg::*;
  import dtu_lane_pkg::*;
#(
  parameter int BOX_TESTERS = 4
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        clk_en,
  input  logic                        disp_valid,
  input  logic [1:0]                  disp_kind,
  input  logic [DISP_BITS-1:0]        disp_data,
  output logic                        cand_valid,
  output logic [HALF_WORD_BITS-1:0]   cand_data,
  input  logic                        cand_credit,
  output logic                        stat_release,
  output logic                        stat_done,
  output logic                        stat_done_half,
  output logic                        stat_busy,
  input  logic                        scan_en,
  input  logic [SCAN_CHAINS_LANE-1:0] scan_in,
  output logic [SCAN_CHAINS_LANE-1:0] scan_out
);

  // chains are stitched after synthesis
  assign scan_out = '0;

  // root gate and reset register
  logic lane_clk;
  logic reset_n;

  dtu_clock_gate u_root_gate (
    .clk    (clk),
    .en     (clk_en),
    .test_en(scan_en),
    .gclk   (lane_clk)
  );

  always_ff @(posedge lane_clk) begin
    reset_n <= rst_n;
  end

  // input registers
  logic                 link_clk;
  logic                 link_valid;
  logic [1:0]           link_kind;
  logic [DISP_BITS-1:0] link_data;
  logic                 credit_return;

  dtu_clock_gate u_link_gate (
    .clk    (lane_clk),
    .en     (disp_valid),
    .test_en(scan_en),
    .gclk   (link_clk)
  );

  always_ff @(posedge lane_clk) begin
    if (!reset_n) begin
      link_valid <= 1'b0;
      credit_return <= 1'b0;
    end else begin
      link_valid <= disp_valid;
      credit_return <= cand_credit;
    end
  end

  always_ff @(posedge link_clk) begin
    link_kind <= disp_kind;
    link_data <= disp_data;
  end

  // loading
  logic [LANE_SLOTS-1:0]                          slot_valid;
  logic [SHELL_BANKS-1:0]                         bank_write;
  logic [SHELL_BANKS-1:0][BANK_ADDRESS_BITS-1:0]  bank_write_address;
  logic [SHELL_BANKS-1:0][GRID_WORD_BITS-1:0]     bank_write_data;
  logic                                           ray_load;
  logic [SLOT_BITS-1:0]                           ray_load_slot;
  logic                                           ray_load_half;
  logic [RAY_STATE_BITS-1:0]                      ray_load_state;
  logic [1:0][15:0]                               half_triangle;
  logic [1:0][2:0]                                half_limit;
  logic [1:0]                                     half_cull;
  logic [1:0][3:0]                                half_tag;
  logic [1:0]                                     token_wanted;
  logic                                           older_half;
  logic                                           token_write;
  logic                                           token_half;
  logic                                           release_valid;
  logic                                           release_half;

  dtu_lane_load u_load (
    .clk               (lane_clk),
    .reset_n           (reset_n),
    .test_en           (scan_en),
    .link_valid        (link_valid),
    .link_kind         (link_kind),
    .link_data         (link_data),
    .slot_valid        (slot_valid),
    .release_valid     (release_valid),
    .release_half      (release_half),
    .token_write       (token_write),
    .token_half        (token_half),
    .bank_write        (bank_write),
    .bank_write_address(bank_write_address),
    .bank_write_data   (bank_write_data),
    .ray_load          (ray_load),
    .ray_load_slot     (ray_load_slot),
    .ray_load_half     (ray_load_half),
    .ray_load_state    (ray_load_state),
    .half_triangle     (half_triangle),
    .half_limit        (half_limit),
    .half_cull         (half_cull),
    .half_tag          (half_tag),
    .token_wanted      (token_wanted),
    .older_half        (older_half)
  );

  // scheduler at stage 1
  logic                          fifo_room;
  logic                          commit_valid;
  logic [SLOT_BITS-1:0]          commit_slot;
  logic [2:0]                    commit_live;
  logic                          commit_push;
  logic [1:0]                    commit_level;
  logic [1:0]                    commit_cursor;
  logic [1:0]                    commit_position;
  logic                          commit_finish;
  logic                          issue;
  logic [SLOT_BITS-1:0]          issue_slot;
  logic                          issue_at_limit;
  logic                          stack_read;
  logic [STACK_ADDRESS_BITS-1:0] stack_read_address;
  logic                          pop_valid;
  logic [SLOT_BITS-1:0]          pop_slot;
  logic                          pop_half;
  logic                          pop_root;
  logic [1:0]                    pop_position;
  logic [1:0]                    pop_cursor;
  logic [2:0]                    pop_live;
  logic                          pop_at_limit;

  dtu_lane_schedule #(
    .BOX_TESTERS(BOX_TESTERS)
  ) u_schedule (
    .clk               (lane_clk),
    .reset_n           (reset_n),
    .test_en           (scan_en),
    .ray_load          (ray_load),
    .ray_load_slot     (ray_load_slot),
    .ray_load_half     (ray_load_half),
    .half_limit        (half_limit),
    .fifo_room         (fifo_room),
    .older_half        (older_half),
    .commit_valid      (commit_valid),
    .commit_slot       (commit_slot),
    .commit_half       (release_half),
    .commit_live       (commit_live),
    .commit_push       (commit_push),
    .commit_level      (commit_level),
    .commit_cursor     (commit_cursor),
    .commit_position   (commit_position),
    .commit_finish     (commit_finish),
    .slot_valid        (slot_valid),
    .issue             (issue),
    .issue_slot        (issue_slot),
    .issue_at_limit    (issue_at_limit),
    .stack_read        (stack_read),
    .stack_read_address(stack_read_address),
    .pop_valid         (pop_valid),
    .pop_slot          (pop_slot),
    .pop_half          (pop_half),
    .pop_root          (pop_root),
    .pop_position      (pop_position),
    .pop_cursor        (pop_cursor),
    .pop_live          (pop_live),
    .pop_at_limit      (pop_at_limit)
  );

  // stack and ray-state banks
  logic                             stack_write;
  logic [STACK_ADDRESS_BITS-1:0]    stack_write_address;
  logic [GRID_WORD_BITS-1:0]        stack_write_data;
  logic [GRID_WORD_BITS-1:0]        stack_data;
  logic [2:0][RAY_BANK_BITS-1:0]    ray_bank_data;
  logic [2:0][RAY_BANK_BITS-1:0]    ray_bank_write_data;
  logic [RAY_STATE_BITS-1:0]        ray_state;

  dtu_stack_ram u_stack (
    .clk          (lane_clk),
    .read_enable  (stack_read),
    .read_address (stack_read_address),
    .read_data    (stack_data),
    .write_enable (stack_write),
    .write_address(stack_write_address),
    .write_data   (stack_write_data)
  );

  assign ray_bank_write_data[0] = ray_load_state[45:0];
  assign ray_bank_write_data[1] = ray_load_state[91:46];
  assign ray_bank_write_data[2] = RAY_BANK_BITS'(ray_load_state[131:92]);

  for (genvar b = 0; b < 3; b++) begin : g_ray_bank
    dtu_ray_state_bank u_bank (
      .clk          (lane_clk),
      .read_enable  (issue),
      .read_address (issue_slot),
      .read_data    (ray_bank_data[b]),
      .write_enable (ray_load),
      .write_address(ray_load_slot),
      .write_data   (ray_bank_write_data[b])
    );
  end

  assign ray_state = {ray_bank_data[2][39:0], ray_bank_data[1], ray_bank_data[0]};

  // next child and bank addresses at stages 2 and 3
  logic [12:2]                                   stage_valid;
  pop_tag_t                                      stage3_tag;
  pop_tag_t                                      stage12_tag;
  logic [SHELL_BANKS-1:0][BANK_ADDRESS_BITS-1:0] bank_read_address;
  logic [ROLES-1:0][2:0]                         stage4_role_bank;
  logic [SHELL_BANKS-1:0][GRID_WORD_BITS-1:0]    bank_data;

  dtu_lane_walk u_walk (
    .clk              (lane_clk),
    .test_en          (scan_en),
    .pop_valid        (pop_valid),
    .pop_slot         (pop_slot),
    .pop_half         (pop_half),
    .pop_root         (pop_root),
    .pop_position     (pop_position),
    .pop_cursor       (pop_cursor),
    .pop_live         (pop_live),
    .pop_at_limit     (pop_at_limit),
    .stack_data       (stack_data),
    .ray_id           (ray_state[RAY_ID_LSB +: RAY_ID_BITS]),
    .stage3_valid     (stage_valid[3]),
    .stage3_tag       (stage3_tag),
    .bank_read_address(bank_read_address),
    .stage4_role_bank (stage4_role_bank)
  );

  dtu_lane_tag_pipe u_tag_pipe (
    .clk        (lane_clk),
    .reset_n    (reset_n),
    .test_en    (scan_en),
    .pop_valid  (pop_valid),
    .stage3_tag (stage3_tag),
    .stage_valid(stage_valid),
    .stage12_tag(stage12_tag)
  );

  // shell banks
  for (genvar k = 0; k < SHELL_BANKS; k++) begin : g_shell_bank
    dtu_shell_bank u_bank (
      .clk          (lane_clk),
      .read_enable  (stage_valid[3]),
      .read_address (bank_read_address[k]),
      .read_data    (bank_data[k]),
      .write_enable (bank_write[k]),
      .write_address(bank_write_address[k]),
      .write_data   (bank_write_data[k])
    );
  end

  // route and box build at stages 4 and 5
  logic [CHILDREN-1:0][BOX_BITS-1:0] stage6_box;

  dtu_lane_box_build u_box_build (
    .clk             (lane_clk),
    .test_en         (scan_en),
    .stage4_valid    (stage_valid[4]),
    .stage5_valid    (stage_valid[5]),
    .bank_data       (bank_data),
    .stage4_role_bank(stage4_role_bank),
    .stage6_box      (stage6_box)
  );

  // slab tests at stages 6 to 10
  logic [BOX_TESTERS-1:0]               hit;
  logic [BOX_TESTERS-1:0][KEY_BITS-1:0] key;

  dtu_lane_slab #(
    .BOX_TESTERS(BOX_TESTERS)
  ) u_slab (
    .clk        (lane_clk),
    .test_en    (scan_en),
    .stage_valid(stage_valid[10:2]),
    .ray_fields (ray_state[RAY_FIELD_BITS-1:0]),
    .stage6_box (stage6_box),
    .hit        (hit),
    .key        (key)
  );

  // sort at stages 10 and 11
  logic [7:0] stage12_children;
  logic [2:0] stage12_count;

  dtu_lane_sort #(
    .BOX_TESTERS(BOX_TESTERS)
  ) u_sort (
    .clk             (lane_clk),
    .test_en         (scan_en),
    .stage_valid     (stage_valid[11:10]),
    .hit             (hit),
    .key             (key),
    .stage12_children(stage12_children),
    .stage12_count   (stage12_count)
  );

  // push, candidates, pop fields and release at stage 12
  logic        candidate_write;
  fifo_entry_t candidate_entry;
  logic        reservation_drop;

  dtu_lane_commit u_commit (
    .stage12_valid      (stage_valid[12]),
    .stage12_tag        (stage12_tag),
    .stage12_children   (stage12_children),
    .stage12_count      (stage12_count),
    .half_cull          (half_cull),
    .stack_write        (stack_write),
    .stack_write_address(stack_write_address),
    .stack_write_data   (stack_write_data),
    .candidate_write    (candidate_write),
    .candidate_entry    (candidate_entry),
    .reservation_drop   (reservation_drop),
    .commit_valid       (commit_valid),
    .commit_slot        (commit_slot),
    .commit_live        (commit_live),
    .commit_push        (commit_push),
    .commit_level       (commit_level),
    .commit_cursor      (commit_cursor),
    .commit_position    (commit_position),
    .commit_finish      (commit_finish),
    .release_half       (release_half)
  );

  assign release_valid = commit_valid && commit_finish;

  // candidate fifo and output
  logic        head_valid;
  fifo_entry_t head_entry;
  logic        entry_pop;
  logic        credits_full;

  dtu_lane_fifo u_fifo (
    .clk             (lane_clk),
    .reset_n         (reset_n),
    .test_en         (scan_en),
    .reserve         (issue && issue_at_limit),
    .candidate_write (candidate_write),
    .candidate_entry (candidate_entry),
    .reservation_drop(reservation_drop),
    .token_wanted    (token_wanted),
    .entry_pop       (entry_pop),
    .room            (fifo_room),
    .token_write     (token_write),
    .token_half      (token_half),
    .head_valid      (head_valid),
    .head_entry      (head_entry)
  );

  dtu_lane_output u_output (
    .clk           (lane_clk),
    .reset_n       (reset_n),
    .test_en       (scan_en),
    .head_valid    (head_valid),
    .head_entry    (head_entry),
    .credit_return (credit_return),
    .half_triangle (half_triangle),
    .half_limit    (half_limit),
    .half_tag      (half_tag),
    .entry_pop     (entry_pop),
    .credits_full  (credits_full),
    .cand_valid    (cand_valid),
    .cand_data     (cand_data),
    .stat_done     (stat_done),
    .stat_done_half(stat_done_half)
  );

  // status registers
  // a pop in flight always belongs to a valid slot, which keeps stat_busy high for it
  always_ff @(posedge lane_clk) begin
    if (!reset_n) begin
      stat_release <= 1'b0;
      stat_busy <= 1'b0;
    end else begin
      stat_release <= release_valid;
      stat_busy <= |slot_valid || head_valid || cand_valid || !credits_full || stat_release || stat_done;
    end
  end

  // assertion arming
  // Assertions here and in the units wait for four cycles of reset in all, which no power-on state of the reset
  // synchronizer and the registers after it can give. This counter counts them whether or not assertion checking is
  // on during the reset. Only assertions read it, so synthesis removes it.
  logic [2:0] reset_count = '0;
  logic       armed_after_reset;

  always_ff @(posedge lane_clk) begin
    if (!reset_n && !reset_count[2]) begin
      reset_count <= reset_count + 3'd1;
    end
  end

  assign armed_after_reset = reset_count[2];
  let armed = armed_after_reset;

  a_loop_length: assert property (@(posedge clk) disable iff (!reset_n || !armed)
    commit_valid |-> $past(issue, 11) && commit_slot == $past(issue_slot, 11));
  a_busy_clocked: assert property (@(posedge clk) disable iff (!rst_n || !armed) stat_busy |-> clk_en);

endmodule
