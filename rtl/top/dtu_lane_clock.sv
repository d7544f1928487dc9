module dtu_lane_clock
  import dtu_pkg::*;
  import dtu_top_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             override,
  input  logic [LANES-1:0] activity,
  input  logic [LANES-1:0] transfer,
  input  logic [LANES-1:0] stat_busy,
  output logic [LANES-1:0] clk_en,
  output logic             listen
);

  logic [2:0]       since_reset;
  logic             reset_window;
  logic [LANES-1:0] busy_seen;
  logic [3:0]       hold [LANES];

  // a lane's reset reaches its flops only through its root gate
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      since_reset <= '0;
    end else if (!listen) begin
      since_reset <= since_reset + 1'b1;
    end
  end

  assign reset_window = since_reset < 3'(RESET_CLOCK_CYCLES - 1);
  assign listen = since_reset == 3'(RESET_CLOCK_CYCLES);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy_seen <= '0;
    end else begin
      busy_seen <= stat_busy & {LANES{listen}};
    end
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic wake;
    logic [3:0] remaining;

    assign wake = transfer[lane] | busy_seen[lane];
    assign remaining = (hold[lane] != '0) ? hold[lane] - 1'b1 : '0;

    // A transfer is known a cycle ahead of the lane's pins, while stat_busy arrives
    // through busy_seen a cycle late, so the hold after busy is two cycles shorter.
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        hold[lane] <= '0;
      end else if (transfer[lane]) begin
        hold[lane] <= 4'(CLOCK_HOLD_CYCLES);
      end else if (busy_seen[lane] && remaining < 4'(CLOCK_HOLD_CYCLES - 2)) begin
        hold[lane] <= 4'(CLOCK_HOLD_CYCLES - 2);
      end else begin
        hold[lane] <= remaining;
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        clk_en[lane] <= 1'b1;
      end else begin
        clk_en[lane] <= override | reset_window | activity[lane] | wake | (hold[lane] != '0);
      end
    end
  end

endmodule
