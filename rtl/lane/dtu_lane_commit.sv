module dtu_lane_commit
  import dtu_pkg::*;
  import dtu_lane_pkg::*;
(
  input  logic                          stage12_valid,
  input  pop_tag_t                      stage12_tag,
  input  logic [7:0]                    stage12_children,
  input  logic [2:0]                    stage12_count,
  input  logic [1:0]                    half_cull,
  output logic                          stack_write,
  output logic [STACK_ADDRESS_BITS-1:0] stack_write_address,
  output logic [GRID_WORD_BITS-1:0]     stack_write_data,
  output logic                          candidate_write,
  output fifo_entry_t                   candidate_entry,
  output logic                          reservation_drop,
  output logic                          commit_valid,
  output logic [SLOT_BITS-1:0]          commit_slot,
  output logic [2:0]                    commit_live,
  output logic                          commit_push,
  output logic [1:0]                    commit_level,
  output logic [1:0]                    commit_cursor,
  output logic [1:0]                    commit_position,
  output logic                          commit_finish,
  output logic                          release_half
);

  logic survivors;
  logic cull;

  assign survivors = stage12_count != 3'd0;
  assign cull = half_cull[stage12_tag.half];

  // survivors below the limit go on the stack at the popped level
  assign commit_push = !stage12_tag.at_limit && survivors;
  assign stack_write = stage12_valid && commit_push;
  assign stack_write_address = {stage12_tag.slot, stage12_tag.level};
  assign stack_write_data = GRID_WORD_BITS'({stage12_children, stage12_count, stage12_tag.path, stage12_tag.level});

  // survivors at the limit take the fifo entry reserved at issue
  assign candidate_write = stage12_valid && stage12_tag.at_limit && survivors;
  assign reservation_drop = stage12_valid && stage12_tag.at_limit && !survivors;

  always_comb begin
    candidate_entry.token = 1'b0;
    candidate_entry.half = stage12_tag.half;
    candidate_entry.ray_id = stage12_tag.ray_id;
    candidate_entry.path = stage12_tag.path;
    candidate_entry.count = cull ? 3'd1 : stage12_count;
    candidate_entry.children = stage12_children;
  end

  // pop fields of the slot
  assign commit_valid = stage12_valid;
  assign commit_slot = stage12_tag.slot;
  assign commit_live = stage12_tag.live | (3'(commit_push) << stage12_tag.level);
  assign commit_level = stage12_tag.level;
  assign commit_cursor = stage12_tag.cursor;
  assign commit_position = stage12_tag.position;
  assign commit_finish = commit_live == 3'd0 || (cull && candidate_write);
  assign release_half = stage12_tag.half;

endmodule
