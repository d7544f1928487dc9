`timescale 1ns / 1ps

module power_tb;

  localparam int RESET_CYCLES = 10;
  localparam int TRI_LIMIT = 512;
  localparam int RAY_LIMIT = 8192;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic ray_valid = 1'b0;
  logic [255:0] ray_data = '0;
  logic tri_valid = 1'b0;
  logic [319:0] tri_data = '0;
  logic cand_ready = 1'b1;
  logic scan_en = 1'b0;
  logic [35:0] scan_in = '0;
  wire ray_ready;
  wire tri_ready;
  wire cand_valid;
  wire [127:0] cand_data;
  wire [35:0] scan_out;

  dtu_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .ray_valid(ray_valid),
    .ray_ready(ray_ready),
    .ray_data(ray_data),
    .tri_valid(tri_valid),
    .tri_ready(tri_ready),
    .tri_data(tri_data),
    .cand_valid(cand_valid),
    .cand_ready(cand_ready),
    .cand_data(cand_data),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  always begin
    #0.556 clk = 1'b1;
    #0.555 clk = 1'b0;
  end

  logic [319:0] tri_record [TRI_LIMIT];
  logic [255:0] ray_record [RAY_LIMIT];
  logic [31:0] case_length [4];
  string activity = "idle";
  string case_stem = "tests/cases/workload";
  string vcd = "power.vcd";
  int start_cycle = 300;
  int window_cycles = 1000;
  int tri_total = 0;
  int ray_total = 0;
  int tri_next = 0;
  int ray_next = 0;
  int cycle = 0;
  int words = 0;
  int unknown = 0;
  int window_rays = 0;
  int window_words = 0;
  bit feed = 1'b0;
  bit dumping = 1'b0;

  // inputs change a fifth of a period after the edge, as in the main testbench
  always @(posedge clk) begin
    if (feed && tri_valid && tri_ready === 1'b1)
      tri_next = tri_next + 1;
    if (feed && ray_valid && ray_ready === 1'b1) begin
      ray_next = ray_next + 1;
      if (dumping)
        window_rays = window_rays + 1;
    end
    if (cand_valid === 1'b1 && cand_ready) begin
      words = words + 1;
      if (dumping)
        window_words = window_words + 1;
    end
    if (rst_n && ($isunknown(cand_valid) || $isunknown(ray_ready) || $isunknown(tri_ready)))
      unknown = unknown + 1;
    cycle = cycle + 1;
    #0.222;
    tri_valid = feed && tri_next < tri_total;
    tri_data = tri_valid ? tri_record[tri_next] : '0;
    ray_valid = feed && ray_next < ray_total;
    ray_data = ray_valid ? ray_record[ray_next] : '0;
  end

  initial begin
    void'($value$plusargs("activity=%s", activity));
    void'($value$plusargs("case=%s", case_stem));
    void'($value$plusargs("vcd=%s", vcd));
    void'($value$plusargs("start=%d", start_cycle));
    void'($value$plusargs("window=%d", window_cycles));
    if (activity == "workload") begin
      $readmemh({case_stem, ".len.hex"}, case_length);
      $readmemh({case_stem, ".tri.hex"}, tri_record);
      $readmemh({case_stem, ".ray.hex"}, ray_record);
      tri_total = case_length[0];
      ray_total = case_length[1];
      if (tri_total == 0 || tri_total > TRI_LIMIT || ray_total == 0 || ray_total > RAY_LIMIT) begin
        $display("POWER FAIL: case %s gives %0d records and %0d rays", case_stem, tri_total, ray_total);
        $finish;
      end
    end else if (activity != "idle") begin
      $display("POWER FAIL: unknown activity %s", activity);
      $finish;
    end

    repeat (RESET_CYCLES) @(posedge clk);
    #0.222;
    rst_n = 1'b1;
    feed = activity == "workload";

    wait (cycle == start_cycle);
    #0.3;
    $dumpfile(vcd);
    $dumpvars(`DUMP_DEPTH, `DUMP_SCOPE);
`ifdef DUMP_LANES
    $dumpvars(`DUMP_DEPTH, dut.u_lane0, dut.u_lane1, dut.u_lane2, dut.u_lane3);
`endif
    dumping = 1'b1;
    wait (cycle == start_cycle + window_cycles);
    #0.3;
    dumping = 1'b0;
    $dumpflush;
    $display("POWER %s window: cycles %0d to %0d, %0d rays taken, %0d output words, %0d of %0d records and %0d of %0d rays taken so far",
             activity, start_cycle, start_cycle + window_cycles, window_rays, window_words, tri_next, tri_total, ray_next,
             ray_total);
    if (unknown > 0)
      $display("POWER FAIL: outputs unknown in %0d cycles after reset", unknown);
    else if (activity == "workload" && (window_rays == 0 || window_words == 0))
      $display("POWER FAIL: no traffic in the window");
    else if (activity == "idle" && words > 0)
      $display("POWER FAIL: %0d output words with no input", words);
    else
      $display("POWER PASS");
    $finish;
  end

endmodule
