`timescale 1ns / 1ps

module fourstate_tb;

  localparam int LANES = 4;
  localparam int RESET_CYCLES = 10;
  localparam int WATCH_CYCLES = 400;
  localparam int RESET_CLOCK_CYCLES = 4;
  localparam int HOLD_CYCLES = 8;
  localparam int TRAFFIC_LIMIT = 6000;
  localparam int CYCLE_LIMIT = 2 * RESET_CYCLES + WATCH_CYCLES + TRAFFIC_LIMIT + 8;
  localparam int RECORD_LIMIT = 512;
  localparam logic [15:0] TRIANGLE_ID = 16'h0123;
  localparam logic [15:0] RAY_ID = 16'h0456;

  // inputs are driven, the design starts with every register and memory unknown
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

  int failures = 0;
  int cycle = 0;
  int released = -1;
  int first_cycle = -1;
  bit traffic = 1'b0;
  int tri_next = 0;
  int ray_next = 0;

  // Icarus gives 1 for $isunknown of a concatenation of single bits, so a reduction is used instead
  function automatic bit unknown(input logic [255:0] value);
    return (^value) === 1'bx;
  endfunction

  task automatic fail(input string text);
    failures++;
    if (failures <= 30)
      $display("FOURSTATE ERROR cycle %0d: %s", cycle, text);
  endtask

  // lane pins as seen inside
  wire [LANES-1:0] clk_en = dut.clk_en;
  wire [LANES-1:0] disp_valid = dut.disp_valid;
  wire [LANES-1:0] cand_credit = dut.cand_credit;
  wire [LANES-1:0] lane_cand_valid = dut.lane_cand_valid;
  wire [LANES-1:0] stat_release = dut.stat_release;
  wire [LANES-1:0] stat_done = dut.stat_done;
  wire [LANES-1:0] stat_done_half = dut.stat_done_half;
  wire [LANES-1:0] stat_busy = dut.stat_busy;
  wire reset_n = dut.reset_n;

  // per cycle record for the clock enable rule
  logic [LANES-1:0] enable_seen [CYCLE_LIMIT];
  logic [LANES-1:0] event_seen [CYCLE_LIMIT];
  logic [LANES-1:0] busy_seen [CYCLE_LIMIT];
  bit reset_seen [CYCLE_LIMIT];

  // a transfer offered in the first cycle after reset
  bit tri_taken = 1'b0;
  bit ray_taken = 1'b0;
  int replies = 0;

  function automatic logic [319:0] empty_triangle();
    logic [319:0] record;
    record = '0;
    record[1:0] = 2'd0;
    record[17:2] = TRIANGLE_ID;
    return record;
  endfunction

  // signals are read in the middle of each cycle, after the outputs of its rising edge have settled
  always @(negedge clk) begin
    if (cycle < CYCLE_LIMIT) begin
      enable_seen[cycle] = clk_en;
      event_seen[cycle] = disp_valid | cand_credit;
      busy_seen[cycle] = stat_busy;
      reset_seen[cycle] = reset_n !== 1'b1;
    end

    if (released >= 0 && cycle >= released) begin
      if (unknown({ray_ready, tri_ready, cand_valid}))
        fail($sformatf("ray_ready %b tri_ready %b cand_valid %b", ray_ready, tri_ready, cand_valid));
      if (unknown({cand_data[127], cand_data[63]}))
        fail($sformatf("valid bits of cand_data %b %b", cand_data[127], cand_data[63]));
      if ((cand_data[127] === 1'b1 && unknown(cand_data[126])) || (cand_data[63] === 1'b1 && unknown(cand_data[62])))
        fail($sformatf("kind bit of a valid half unknown: %b %b", cand_data[127:126], cand_data[63:62]));
      if (cand_valid === 1'b1 && unknown(cand_data))
        fail($sformatf("cand_data %h while cand_valid", cand_data));
      if (scan_out !== '0)
        fail($sformatf("scan_out %h in func", scan_out));
      if (unknown({clk_en, lane_cand_valid, stat_release, stat_done, stat_done_half, stat_busy}))
        fail($sformatf("lane pins: clk_en %b cand_valid %b stat_release %b stat_done %b stat_done_half %b stat_busy %b",
                       clk_en, lane_cand_valid, stat_release, stat_done, stat_done_half, stat_busy));
      if (unknown({disp_valid, cand_credit}))
        fail($sformatf("lane inputs: disp_valid %b cand_credit %b", disp_valid, cand_credit));
      if (first_cycle < 0 && reset_n === 1'b1)
        first_cycle = cycle;
      if ((first_cycle < 0 || first_cycle == cycle) && (ray_ready !== 1'b0 || tri_ready !== 1'b0 || cand_valid !== 1'b0))
        fail($sformatf("in reset or its first cycle after: ray_ready %b tri_ready %b cand_valid %b",
                       ray_ready, tri_ready, cand_valid));
    end
  end

  // transfers at each rising edge after reset
  always @(posedge clk) begin
    if (released >= 0 && cycle >= released) begin
      if (tri_valid && tri_ready === 1'b1)
        tri_taken = 1'b1;
      if (ray_valid && ray_ready === 1'b1)
        ray_taken = 1'b1;
      if (cand_valid === 1'b1 && cand_ready)
        for (int half = 0; half < 2; half++)
          if (cand_data[64 * half + 63]) begin
            replies++;
            if (!traffic && cand_data[64 * half +: 64] !== {2'b11, 2'd1, TRIANGLE_ID, 44'd0})
              fail($sformatf("word %h, expected only the done reply of triangle %h", cand_data[64 * half +: 64],
                             TRIANGLE_ID));
          end
      if (traffic && tri_valid && tri_ready === 1'b1)
        tri_next++;
      if (traffic && ray_valid && ray_ready === 1'b1)
        ray_next++;
    end
    cycle++;
  end

  // traffic of the normal case, so that the clock enables are judged under load
  logic [319:0] tri_record [RECORD_LIMIT];
  logic [255:0] ray_record [RECORD_LIMIT];
  logic [31:0] case_length [4];

  task automatic reset_again();
    rst_n = 1'b0;
    repeat (RESET_CYCLES) @(negedge clk);
    rst_n = 1'b1;
    first_cycle = -1;
  endtask

  task automatic run_traffic();
    int started;
    $readmemh("tests/cases/normal.len.hex", case_length);
    $readmemh("tests/cases/normal.tri.hex", tri_record);
    $readmemh("tests/cases/normal.ray.hex", ray_record);
    if (unknown({case_length[0], case_length[1], case_length[2]}) || case_length[0] > RECORD_LIMIT
        || case_length[1] > RECORD_LIMIT) begin
      fail("tests/cases/normal is missing or larger than the bench's arrays");
      return;
    end
    reset_again();
    replies = 0;
    traffic = 1'b1;
    started = cycle;
    while ((tri_next < case_length[0] || ray_next < case_length[1] || replies < case_length[2])
           && cycle < started + TRAFFIC_LIMIT - 100) begin
      @(negedge clk);
      tri_valid = tri_next < case_length[0];
      tri_data = tri_valid ? tri_record[tri_next] : '0;
      ray_valid = ray_next < case_length[1];
      ray_data = ray_valid ? ray_record[ray_next] : '0;
      cand_ready = $urandom_range(99) < 70;
    end
    tri_valid = 1'b0;
    ray_valid = 1'b0;
    cand_ready = 1'b1;
    repeat (60) @(negedge clk);
    if (tri_next != case_length[0] || ray_next != case_length[1] || replies != case_length[2])
      fail($sformatf("normal case: %0d of %0d records, %0d of %0d rays, %0d of %0d words", tri_next, case_length[0],
                     ray_next, case_length[1], replies, case_length[2]));
    $display("FOURSTATE normal case: %0d words in %0d cycles", replies, cycle - started);
  endtask

  initial begin
    // reset from an unknown start, every lane idle
    repeat (RESET_CYCLES) @(negedge clk);
    rst_n = 1'b1;
    released = cycle;

    // one empty triangle and one ray offered from the cycle rst_n rises, which no port may take up to the first
    // cycle after the synchronized reset
    tri_valid = 1'b1;
    tri_data = empty_triangle();
    ray_valid = 1'b1;
    ray_data = '0;
    ray_data[239:224] = RAY_ID;
    ray_data[223:192] = 32'h3f800000;
    @(posedge clk);
    if (tri_taken || ray_taken)
      fail("a transfer was taken in the first cycle after reset");
    while (!(tri_taken && ray_taken) && cycle < released + 40) begin
      @(negedge clk);
      if (tri_taken)
        tri_valid = 1'b0;
      if (ray_taken)
        ray_valid = 1'b0;
    end
    tri_valid = 1'b0;
    ray_valid = 1'b0;
    if (!tri_taken || !ray_taken)
      fail($sformatf("offered records not taken within 40 cycles: triangle %b ray %b", tri_taken, ray_taken));

    while (cycle < released + WATCH_CYCLES)
      @(negedge clk);
    if (replies != 1)
      fail($sformatf("%0d status words, expected the one done reply", replies));
    if (ray_ready !== 1'b1 || tri_ready !== 1'b1)
      fail($sformatf("idle unit not ready: ray_ready %b tri_ready %b", ray_ready, tri_ready));
    $display("FOURSTATE %0d idle cycles after reset", cycle - released);

    run_traffic();
    check_clock_enables();

    $display("FOURSTATE %0d cycles, %0d failures", cycle, failures);
    if (failures == 0)
      $display("FOURSTATE PASS");
    else
      $display("FOURSTATE FAIL");
    $finish;
  end

  // Every lane's clk_en is high during the top's reset and four cycles after it, in the cycle of and before a
  // transfer or credit at the lane's pins, while the lane reports busy, and low once none of these has happened
  // for eight cycles. clk_en is a register, so it rises in the second cycle of the synchronized reset. A lane
  // may be enabled up to eight cycles ahead of a transfer, because the dispatcher knows of it that early. Only
  // the cycles after the reset has taken hold are judged, from the first one sampled.
  task automatic check_clock_enables();
    int start;
    int last;
    int needed_low = 0;
    int idle_high = 0;
    last = cycle - 1;
    start = 1;
    while (start < last && reset_seen[start] && unknown(enable_seen[start]))
      start++;
    for (int t = start; t < last; t++)
      for (int lane = 0; lane < LANES; lane++) begin
        bit wanted;
        bit recent;
        wanted = (reset_seen[t] && reset_seen[t - 1]) || busy_seen[t][lane] === 1'b1
                 || event_seen[t][lane] === 1'b1 || event_seen[t + 1][lane] === 1'b1;
        for (int back = 1; back <= RESET_CLOCK_CYCLES && t - back >= 0; back++)
          wanted = wanted || reset_seen[t - back];
        recent = reset_seen[t];
        for (int back = 1; back <= HOLD_CYCLES && t - back >= 0; back++)
          recent = recent || reset_seen[t - back] || busy_seen[t - back][lane] !== 1'b0
                   || event_seen[t - back][lane] !== 1'b0;
        for (int ahead = 2; ahead <= HOLD_CYCLES && t + ahead <= last; ahead++)
          recent = recent || event_seen[t + ahead][lane] !== 1'b0;
        if (wanted && enable_seen[t][lane] !== 1'b1) begin
          needed_low++;
          fail($sformatf("cycle %0d: lane %0d clk_en %b where the rule needs it high", t, lane,
                         enable_seen[t][lane]));
        end
        if (!wanted && !recent && enable_seen[t][lane] !== 1'b0) begin
          idle_high++;
          fail($sformatf("cycle %0d: lane %0d clk_en %b on a lane idle for eight cycles", t, lane,
                         enable_seen[t][lane]));
        end
      end
    $display("FOURSTATE clock enables over %0d cycles: %0d low where needed, %0d high on an idle lane",
             last - start, needed_low, idle_high);
  endtask

endmodule
