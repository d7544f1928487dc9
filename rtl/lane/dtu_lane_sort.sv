module dtu_lane_sort
  import dtu_lane_pkg::*;
#(
  parameter int BOX_TESTERS = 4
) (
  input  logic                                 clk,
  input  logic                                 test_en,
  input  logic [11:10]                         stage_valid,
  input  logic [BOX_TESTERS-1:0]               hit,
  input  logic [BOX_TESTERS-1:0][KEY_BITS-1:0] key,
  output logic [7:0]                           stage12_children,
  output logic [2:0]                           stage12_count
);

  // child x goes before child y (x < y) when it survives and y does not, when both survive and its key is
  // not larger, or when neither survives
  function automatic logic goes_first(input logic hit_x, input logic [KEY_BITS-1:0] key_x,
                                      input logic hit_y, input logic [KEY_BITS-1:0] key_y);
    return hit_x ? !hit_y || key_x <= key_y : !hit_y;
  endfunction

  logic stage11_clk;

  dtu_clock_gate u_stage11_gate (
    .clk    (clk),
    .en     (stage_valid[10]),
    .test_en(test_en),
    .gclk   (stage11_clk)
  );

  // pairs in the order 01, 02, 03, 12, 13, 23
  logic [5:0] order;
  logic [3:0] survivor;

  if (BOX_TESTERS == 4) begin : g_four
    logic [5:0] stage11_order;
    logic [3:0] stage11_hit;

    always_ff @(posedge stage11_clk) begin
      stage11_order[0] <= goes_first(hit[0], key[0], hit[1], key[1]);
      stage11_order[1] <= goes_first(hit[0], key[0], hit[2], key[2]);
      stage11_order[2] <= goes_first(hit[0], key[0], hit[3], key[3]);
      stage11_order[3] <= goes_first(hit[1], key[1], hit[2], key[2]);
      stage11_order[4] <= goes_first(hit[1], key[1], hit[3], key[3]);
      stage11_order[5] <= goes_first(hit[2], key[2], hit[3], key[3]);
      stage11_hit <= hit;
    end

    assign order = stage11_order;
    assign survivor = stage11_hit;
  end else begin : g_two
    // children 0 and 1 are held while the testers finish children 2 and 3
    logic                    stage11_order;
    logic [1:0]              stage11_hit;
    logic [1:0][KEY_BITS-1:0] stage11_key;

    always_ff @(posedge stage11_clk) begin
      stage11_order <= goes_first(hit[0], key[0], hit[1], key[1]);
      stage11_hit <= hit;
      stage11_key <= key;
    end

    assign order[0] = stage11_order;
    assign order[1] = goes_first(stage11_hit[0], stage11_key[0], hit[0], key[0]);
    assign order[2] = goes_first(stage11_hit[0], stage11_key[0], hit[1], key[1]);
    assign order[3] = goes_first(stage11_hit[1], stage11_key[1], hit[0], key[0]);
    assign order[4] = goes_first(stage11_hit[1], stage11_key[1], hit[1], key[1]);
    assign order[5] = goes_first(hit[0], key[0], hit[1], key[1]);
    assign survivor = {hit, stage11_hit};
  end

  // rank of each child and the children in rank order at stage 11
  logic [CHILDREN-1:0][1:0] rank;
  logic [7:0]               children;
  logic [2:0]               count;

  assign rank[0] = 2'(!order[0]) + 2'(!order[1]) + 2'(!order[2]);
  assign rank[1] = 2'(order[0]) + 2'(!order[3]) + 2'(!order[4]);
  assign rank[2] = 2'(order[1]) + 2'(order[3]) + 2'(!order[5]);
  assign rank[3] = 2'(order[2]) + 2'(order[4]) + 2'(order[5]);

  // the ranks are a permutation, so each place takes the child of that rank
  for (genvar place = 0; place < CHILDREN; place++) begin : g_place
    assign children[2 * place +: 2] = (rank[1] == 2'(place) ? 2'd1 : 2'd0)
                                    | (rank[2] == 2'(place) ? 2'd2 : 2'd0)
                                    | (rank[3] == 2'(place) ? 2'd3 : 2'd0);
  end

  assign count = 3'(survivor[0]) + 3'(survivor[1]) + 3'(survivor[2]) + 3'(survivor[3]);

  logic stage12_clk;

  dtu_clock_gate u_stage12_gate (
    .clk    (clk),
    .en     (stage_valid[11]),
    .test_en(test_en),
    .gclk   (stage12_clk)
  );

  always_ff @(posedge stage12_clk) begin
    stage12_children <= children;
    stage12_count <= count;
  end

endmodule
