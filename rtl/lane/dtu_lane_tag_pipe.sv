module dtu_lane_tag_pipe
  import dtu_lane_pkg::*;
(
  input  logic       clk,
  input  logic       reset_n,
  input  logic       test_en,
  input  logic       pop_valid,
  input  pop_tag_t   stage3_tag,
  output logic [12:2] stage_valid,
  output pop_tag_t   stage12_tag
);

  // one valid bit per stage
  logic [12:3] valid;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      valid <= '0;
    end else begin
      valid <= {valid[11:3], pop_valid};
    end
  end

  assign stage_valid = {valid, pop_valid};

  // pop fields from stage 3 to stage 12
  pop_tag_t [12:3] tag;

  assign tag[3] = stage3_tag;

  for (genvar k = 4; k <= 12; k++) begin : g_stage
    logic     stage_clk;
    pop_tag_t held;

    dtu_clock_gate u_gate (
      .clk    (clk),
      .en     (valid[k-1]),
      .test_en(test_en),
      .gclk   (stage_clk)
    );

    always_ff @(posedge stage_clk) begin
      held <= tag[k-1];
    end

    assign tag[k] = held;
  end

  assign stage12_tag = tag[12];

endmodule
