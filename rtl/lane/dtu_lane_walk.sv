module dtu_lane_walk
  import dtu_pkg::*;
  import dtu_lane_pkg::*;
(
  input  logic                                          clk,
  input  logic                                          test_en,
  input  logic                                          pop_valid,
  input  logic [SLOT_BITS-1:0]                          pop_slot,
  input  logic                                          pop_half,
  input  logic                                          pop_root,
  input  logic [1:0]                                    pop_position,
  input  logic [1:0]                                    pop_cursor,
  input  logic [2:0]                                    pop_live,
  input  logic                                          pop_at_limit,
  input  logic [GRID_WORD_BITS-1:0]                     stack_data,
  input  logic [RAY_ID_BITS-1:0]                        ray_id,
  input  logic                                          stage3_valid,
  output pop_tag_t                                      stage3_tag,
  output logic [SHELL_BANKS-1:0][BANK_ADDRESS_BITS-1:0] bank_read_address,
  output logic [ROLES-1:0][2:0]                         stage4_role_bank
);

  // next child of the deepest live entry at stage 2
  logic [5:0] entry_path;
  logic [2:0] entry_count;
  logic [7:0] entry_children;
  logic [1:0] child;
  logic       exhausted;

  assign entry_path = stack_data[ENTRY_PATH_LSB +: 6];
  assign entry_count = stack_data[ENTRY_COUNT_LSB +: 3];
  assign entry_children = stack_data[ENTRY_CHILDREN_LSB +: 8];
  assign child = entry_children[2 * pop_cursor +: 2];
  assign exhausted = !pop_root && {1'b0, pop_cursor} + 3'd1 == entry_count;

  pop_tag_t tag;

  always_comb begin
    tag.slot = pop_slot;
    tag.half = pop_half;
    tag.at_limit = pop_at_limit;
    tag.position = pop_position;
    tag.cursor = pop_cursor + 2'd1;
    tag.live = exhausted ? pop_live & ~(3'd1 << pop_position) : pop_live;
    tag.ray_id = ray_id;
    if (pop_root) begin
      tag.level = 2'd0;
      tag.path = 6'd0;
    end else begin
      tag.level = pop_position + 2'd1;
      tag.path = entry_path | ({4'd0, child} << (2 * pop_position));
    end
  end

  logic stage3_clk;

  dtu_clock_gate u_stage3_gate (
    .clk    (clk),
    .en     (pop_valid),
    .test_en(test_en),
    .gclk   (stage3_clk)
  );

  always_ff @(posedge stage3_clk) begin
    stage3_tag <= tag;
  end

  // banks of the six grid positions at stage 3, from a table over level and path
  localparam int unsigned POPS = 256;

  typedef pop_banks_t [POPS-1:0] pop_table_t;

  function automatic pop_table_t build_table();
    pop_table_t entries;
    for (int n = 0; n < POPS; n++) begin
      entries[n] = pop_banks(2'(n >> 6), 6'(n));
    end
    return entries;
  endfunction

  localparam pop_table_t POP_TABLE = build_table();

  pop_banks_t banks;

  assign banks = POP_TABLE[{stage3_tag.level, stage3_tag.path}];

  for (genvar k = 0; k < SHELL_BANKS; k++) begin : g_address
    assign bank_read_address[k] = {stage3_tag.half, banks.word[k]};
  end

  logic stage4_clk;

  dtu_clock_gate u_stage4_gate (
    .clk    (clk),
    .en     (stage3_valid),
    .test_en(test_en),
    .gclk   (stage4_clk)
  );

  always_ff @(posedge stage4_clk) begin
    stage4_role_bank <= banks.bank;
  end

endmodule
