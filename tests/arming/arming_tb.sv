`timescale 1ns / 1ps

module arming_tb;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic ray_ready;
  logic tri_ready;
  logic cand_valid;
  logic [127:0] cand_data;
  logic [35:0] scan_out;
  string violation = "";

  dtu_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .ray_valid(1'b0),
    .ray_ready(ray_ready),
    .ray_data(256'd0),
    .tri_valid(1'b0),
    .tri_ready(tri_ready),
    .tri_data(320'd0),
    .cand_valid(cand_valid),
    .cand_ready(1'b1),
    .cand_data(cand_data),
    .scan_en(1'b0),
    .scan_in(36'd0),
    .scan_out(scan_out)
  );

  initial begin
    forever begin
      #0.556 clk = 1'b1;
      #0.555 clk = 1'b0;
    end
  end

  initial begin
    #2000;
    $display("ARMING FAIL: watchdog");
    $finish;
  end

  initial begin
    // checking off through the power-up reset, as many testbenches have it
    $assertoff;
    if (!$value$plusargs("violation=%s", violation)) begin
      $display("ARMING FAIL: no +violation given");
      $finish;
    end

    repeat (12) @(negedge clk);
    rst_n = 1'b1;
    repeat (30) @(negedge clk);
    $asserton;
    repeat (10) @(negedge clk);

    // one cycle that breaks the named assertion, with the lanes idle and their clocks gated off
    $display("ARMING forcing %s at %0t", violation, $time);
    case (violation)
      "a_queue_room": begin
        force dut.u_tri_ingest.count = 7'd64;
        force dut.u_tri_ingest.write = 1'b1;
        @(negedge clk);
        release dut.u_tri_ingest.count;
        release dut.u_tri_ingest.write;
      end
      "a_busy_clocked": begin
        force dut.u_lane0.stat_busy = 1'b1;
        @(negedge clk);
        release dut.u_lane0.stat_busy;
      end
      default: begin
        $display("ARMING FAIL: no violation named %s", violation);
        $finish;
      end
    endcase

    repeat (20) @(negedge clk);
    $display("ARMING end at %0t", $time);
    $finish;
  end

endmodule
