module dtu_lane_schedule
  import dtu_pkg::*;
  import dtu_lane_pkg::*;
#(
  parameter int BOX_TESTERS = 4
) (
  input  logic                          clk,
  input  logic                          reset_n,
  input  logic                          test_en,
  input  logic                          ray_load,
  input  logic [SLOT_BITS-1:0]          ray_load_slot,
  input  logic                          ray_load_half,
  input  logic [1:0][2:0]               half_limit,
  input  logic                          fifo_room,
  input  logic                          older_half,
  input  logic                          commit_valid,
  input  logic [SLOT_BITS-1:0]          commit_slot,
  input  logic                          commit_half,
  input  logic [2:0]                    commit_live,
  input  logic                          commit_push,
  input  logic [1:0]                    commit_level,
  input  logic [1:0]                    commit_cursor,
  input  logic [1:0]                    commit_position,
  input  logic                          commit_finish,
  output logic [LANE_SLOTS-1:0]         slot_valid,
  output logic                          issue,
  output logic [SLOT_BITS-1:0]          issue_slot,
  output logic                          issue_at_limit,
  output logic                          stack_read,
  output logic [STACK_ADDRESS_BITS-1:0] stack_read_address,
  output logic                          pop_valid,
  output logic [SLOT_BITS-1:0]          pop_slot,
  output logic                          pop_half,
  output logic                          pop_root,
  output logic [1:0]                    pop_position,
  output logic [1:0]                    pop_cursor,
  output logic [2:0]                    pop_live,
  output logic                          pop_at_limit
);

  // pop fields per slot
  logic [LANE_SLOTS-1:0]           slot_half;
  logic [LANE_SLOTS-1:0]           slot_root;
  logic [LANE_SLOTS-1:0]           slot_flight;
  logic [LANE_SLOTS-1:0][2:0]      slot_live;
  logic [LANE_SLOTS-1:0][2:0][1:0] slot_cursor;
  logic [SLOT_BITS-1:0]            pointer;

  // the deepest live position and whether the next pop reaches the limit are kept in flops,
  // because stage 1 has no time to derive them
  logic [LANE_SLOTS-1:0][1:0]      slot_deepest;
  logic [LANE_SLOTS-1:0]           slot_at_limit;

  logic [LANE_SLOTS-1:0] ready;
  logic [LANE_SLOTS-1:0] ready_after;

  assign ready = slot_valid & ~slot_flight & (~slot_at_limit | {LANE_SLOTS{fifo_room}});

  // the older bundle's rays go first, so that its half is freed for the next load sooner
  logic [LANE_SLOTS-1:0] older;
  logic [LANE_SLOTS-1:0] ready_older;
  logic [LANE_SLOTS-1:0] candidates;

  assign older = older_half ? slot_half : ~slot_half;
  assign ready_older = ready & older;
  assign candidates = |ready_older ? ready_older : ready;

  // slots above the last one issued
  logic [LANE_SLOTS-1:0] above;

  assign above = ~((LANE_SLOTS'(2) << pointer) - LANE_SLOTS'(1));
  assign ready_after = candidates & above;

  // round robin from the slot after the last one issued
  logic blocked;

  if (BOX_TESTERS == 2) begin : g_two_testers
    assign blocked = pop_valid;
  end else begin : g_four_testers
    assign blocked = 1'b0;
  end

  logic [LANE_SLOTS-1:0]      grant;
  logic [1:0]                 issue_position;
  logic [LANE_SLOTS-1:0][1:0] slot_next_cursor;

  assign issue = |ready && !blocked;
  assign grant = |ready_after ? lowest_one(ready_after) : lowest_one(candidates);
  assign issue_slot = one_index(grant);
  assign issue_at_limit = |(grant & slot_at_limit);

  // fields of the granted slot
  logic [1:0] issue_cursor;
  logic [2:0] issue_live;

  always_comb begin
    issue_position = '0;
    issue_cursor = '0;
    issue_live = '0;
    for (int s = 0; s < LANE_SLOTS; s++) begin
      issue_position = issue_position | (grant[s] ? slot_deepest[s] : 2'd0);
      issue_cursor = issue_cursor | (grant[s] ? slot_next_cursor[s] : 2'd0);
      issue_live = issue_live | (grant[s] ? slot_live[s] : 3'd0);
    end
  end

  assign stack_read = issue && !(|(grant & slot_root));
  assign stack_read_address = {issue_slot, issue_position};

  // next state of the pop fields
  logic [1:0] commit_deepest;
  logic       commit_at_limit;
  logic       load_at_limit;

  assign commit_deepest = commit_live[2] ? 2'd2 : (commit_live[1] ? 2'd1 : 2'd0);
  assign commit_at_limit = {1'b0, commit_deepest} + 3'd2 == half_limit[commit_half];
  assign load_at_limit = half_limit[ray_load_half] == 3'd1;

  // slot updates at load, issue and stage 12
  logic slot_clk;

  dtu_clock_gate u_slot_gate (
    .clk    (clk),
    .en     (ray_load || issue || commit_valid || !reset_n),
    .test_en(test_en),
    .gclk   (slot_clk)
  );

  always_ff @(posedge slot_clk) begin
    if (!reset_n) begin
      slot_valid <= '0;
      pointer <= '0;
    end else begin
      for (int s = 0; s < LANE_SLOTS; s++) begin
        if (ray_load && ray_load_slot == SLOT_BITS'(s)) begin
          slot_valid[s] <= 1'b1;
        end else if (commit_valid && commit_finish && commit_slot == SLOT_BITS'(s)) begin
          slot_valid[s] <= 1'b0;
        end
      end
      if (issue) begin
        pointer <= issue_slot;
      end
    end
  end

  always_ff @(posedge slot_clk) begin
    for (int s = 0; s < LANE_SLOTS; s++) begin
      if (ray_load && ray_load_slot == SLOT_BITS'(s)) begin
        slot_half[s] <= ray_load_half;
        slot_root[s] <= 1'b1;
        slot_flight[s] <= 1'b0;
        slot_live[s] <= '0;
        slot_deepest[s] <= 2'd0;
        slot_at_limit[s] <= load_at_limit;
      end
      if (issue && issue_slot == SLOT_BITS'(s)) begin
        slot_flight[s] <= 1'b1;
      end
      if (commit_valid && commit_slot == SLOT_BITS'(s)) begin
        slot_root[s] <= 1'b0;
        slot_flight[s] <= 1'b0;
        slot_live[s] <= commit_live;
        slot_deepest[s] <= commit_deepest;
        slot_at_limit[s] <= commit_at_limit;
        slot_cursor[s][commit_position] <= commit_cursor;
        if (commit_push) begin
          slot_cursor[s][commit_level] <= 2'd0;
        end
      end
    end
  end

  // stage 2 registers
  logic issue_clk;

  dtu_clock_gate u_issue_gate (
    .clk    (clk),
    .en     (issue),
    .test_en(test_en),
    .gclk   (issue_clk)
  );

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      pop_valid <= 1'b0;
    end else begin
      pop_valid <= issue;
    end
  end

  for (genvar s = 0; s < LANE_SLOTS; s++) begin : g_cursor
    assign slot_next_cursor[s] = slot_cursor[s][slot_deepest[s]];
  end

  always_ff @(posedge issue_clk) begin
    pop_slot <= issue_slot;
    pop_half <= |(grant & slot_half);
    pop_root <= |(grant & slot_root);
    pop_position <= issue_position;
    pop_cursor <= issue_cursor;
    pop_live <= issue_live;
    pop_at_limit <= issue_at_limit;
  end

endmodule
