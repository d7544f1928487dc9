module dtu_lane_output
  import dtu_pkg::*;
  import dtu_lane_pkg::*;
(
  input  logic                      clk,
  input  logic                      reset_n,
  input  logic                      test_en,
  input  logic                      head_valid,
  input  fifo_entry_t               head_entry,
  input  logic                      credit_return,
  input  logic [1:0][15:0]          half_triangle,
  input  logic [1:0][2:0]           half_limit,
  input  logic [1:0][3:0]           half_tag,
  output logic                      entry_pop,
  output logic                      credits_full,
  output logic                      cand_valid,
  output logic [HALF_WORD_BITS-1:0] cand_data,
  output logic                      stat_done,
  output logic                      stat_done_half
);

  logic [2:0] credits;
  logic [1:0] word_index;
  logic       send;

  assign send = head_valid && credits != 3'd0;
  assign entry_pop = send && (head_entry.token || 3'(word_index) + 3'd1 == head_entry.count);
  assign credits_full = credits == 3'(LANE_CREDITS);

  // word of the head entry
  logic [15:0]               triangle;
  logic [2:0]                level;
  logic [1:0]                child;
  logic [7:0]                path;
  logic [HALF_WORD_BITS-1:0] word;

  assign triangle = half_triangle[head_entry.half];
  assign level = half_limit[head_entry.half];
  assign child = head_entry.children[2 * word_index +: 2];
  assign path = {2'b0, head_entry.path} | ({6'd0, child} << (2 * (level - 3'd1)));

  always_comb begin
    if (head_entry.token) begin
      word = {1'b1, 1'b1, STATUS_BUNDLE_DONE, half_tag[head_entry.half], triangle, head_entry.half, 39'd0};
    end else begin
      word = {1'b1, 1'b0, triangle, head_entry.ray_id, level, path, 19'd0};
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      credits <= 3'(LANE_CREDITS);
      word_index <= '0;
      cand_valid <= 1'b0;
      stat_done <= 1'b0;
      stat_done_half <= 1'b0;
    end else begin
      credits <= credits - 3'(send) + 3'(credit_return);
      if (entry_pop) begin
        word_index <= '0;
      end else if (send) begin
        word_index <= word_index + 2'd1;
      end
      cand_valid <= send;
      stat_done <= send && head_entry.token;
      stat_done_half <= send && head_entry.token && head_entry.half;
    end
  end

  // word register, loaded only when a word leaves
  logic word_clk;

  dtu_clock_gate u_word_gate (
    .clk    (clk),
    .en     (send),
    .test_en(test_en),
    .gclk   (word_clk)
  );

  always_ff @(posedge word_clk) begin
    cand_data <= word;
  end

  // assertion arming, by the reset count of the level's top module
  let armed = dtu_lane.armed_after_reset;

  a_credit_limit: assert property (@(posedge clk) disable iff (!reset_n || !armed)
    credits != 3'(LANE_CREDITS) || !credit_return);

endmodule
