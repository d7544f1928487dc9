`timescale 1ns / 1ps

module dtu_tb;

  localparam int TRI_LIMIT = 512;
  localparam int RAY_LIMIT = 8192;
  localparam int WORD_LIMIT = 32768;
  localparam int STALL_LIMIT = 5000;
  localparam int DRAIN_CYCLES = 300;
  localparam int IDLE_READY_CYCLES = 10;
  localparam int RESET_CYCLES = 10;
  localparam real BOX_TEST_GOAL = 15.2;
  localparam int BYPASS_WAIT = 200;

  localparam int READY_HIGH = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_STRETCH = 2;

  // ports
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic ray_valid = 1'b0;
  logic ray_ready;
  logic [255:0] ray_data = '0;
  logic tri_valid = 1'b0;
  logic tri_ready;
  logic [319:0] tri_data = '0;
  logic cand_valid;
  logic cand_ready = 1'b0;
  logic [127:0] cand_data;
  logic scan_en = 1'b0;
  logic [35:0] scan_in = '0;
  logic [35:0] scan_out;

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

  // clock
  real period_ns = 1.111;
  real high_ns = 0.555;
  real low_ns = 0.556;
  real settle_ns = 0.222;

  initial begin
    int period_ps;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.111;
    period_ps = int'(period_ns * 1000.0);
    high_ns = (period_ps / 2) / 1000.0;
    low_ns = (period_ps - period_ps / 2) / 1000.0;
    settle_ns = (period_ps / 5) / 1000.0;
    forever begin
      #(low_ns) clk = 1'b1;
      #(high_ns) clk = 1'b0;
    end
  end

  // case files
  logic [319:0] tri_record [TRI_LIMIT];
  logic [255:0] ray_record [RAY_LIMIT];
  logic [63:0] expected_word [WORD_LIMIT];
  logic [31:0] case_length [4];
  logic [31:0] triangle_pops [TRI_LIMIT];
  string case_dir = "tests/cases";
  string case_name = "";
  int tri_total = 0;
  int ray_total = 0;
  int word_total = 0;
  int pops_total = 0;
  int triangle_total = 0;
  int triangle_rays [TRI_LIMIT];
  int triangle_first_ray [TRI_LIMIT];

  // scoreboard
  int unsigned pending [bit [31:0]][$];
  int outstanding [bit [15:0]];
  int triangle_order [bit [15:0]];
  bit earlier_word [logic [63:0]];
  logic [63:0] status_list [$];
  int status_next = 0;
  int candidates_total = 0;
  int candidates_seen = 0;
  int words_seen = 0;
  longint done_cycle [TRI_LIMIT];
  longint done_ray_stalls [TRI_LIMIT];
  longint done_words [TRI_LIMIT];
  longint accept_cycle [RAY_LIMIT];
  longint accept_ray_stalls [RAY_LIMIT];
  longint accept_words [RAY_LIMIT];

  // run state
  string test_name = "normal";
  int seed = 1;
  longint cycle = 0;
  longint cycle_limit = 0;
  longint case_start = 0;
  int error_count = 0;
  int error_limit = 40;
  bit finished = 1'b0;
  bit show_words = 1'b0;
  int quiet_cycles = 0;
  longint ray_stalls = 0;

  bit config_run = 1'b0;
  bit reset_run = 1'b0;
  bit rates_run = 1'b0;
  bit rates_done = 1'b0;
  string rates_suffix = "";
  bit bypass_run = 1'b0;
  int first_triangle_record = -1;
  longint first_triangle_taken = -1;

  // drivers
  bit feed = 1'b0;
  int tri_next = 0;
  int ray_next = 0;
  int tri_taken = 0;
  int ray_taken = 0;
  bit config_taken = 1'b0;
  int tri_gap_percent = 0;
  int ray_gap_percent = 0;
  int ready_mode = READY_HIGH;
  int ready_percent = 100;
  int stretch_left = 0;
  bit stretch_high = 1'b0;
  int hold_low_cycles = 0;
  bit hold_low = 1'b0;
  bit tail_enable = 1'b0;
  int tail_stage = 0;
  bit idle_check = 1'b0;

  // outputs as seen in the current cycle
  logic ray_ready_seen = 1'b0;
  logic tri_ready_seen = 1'b0;
  logic cand_valid_seen = 1'b0;
  logic [127:0] cand_data_seen = '0;
  int ray_low_run = 0;
  int tri_low_run = 0;

  // reset history in edges
  int low_edges = 0;
  int high_edges = 0;
  int low_run = 0;
  bit reset_acted = 1'b0;

  task automatic fail(input string text);
    if (finished)
      return;
    error_count = error_count + 1;
    if (error_count <= error_limit)
      $display("BENCH ERROR cycle %0d (%0.1f ns): %s", cycle, $realtime, text);
  endtask

  task automatic finish_run();
    if (finished)
      return;
    finished = 1'b1;
    $display("BENCH test=%s cycles %0d, %0d errors", test_name, cycle, error_count);
    if (error_count > 0)
      $display("BENCH FAIL");
    else
      $display("BENCH PASS");
    $finish;
  endtask

  // the caller stops here, so that nothing runs on after a broken case
  task automatic fatal(input string text);
    fail(text);
    finish_run();
    wait (1'b0);
  endtask

  function automatic logic [319:0] noise();
    logic [319:0] value;
    for (int i = 0; i < 10; i++)
      value[32 * i +: 32] = $urandom;
    return value;
  endfunction

  // $readmemh aborts the simulation on a file longer than its array, so the records are counted first
  task automatic require_file(input string path, input int limit);
    int handle;
    int records;
    string text;
    handle = $fopen(path, "r");
    if (handle == 0)
      fatal($sformatf("cannot read %s", path));
    records = 0;
    while ($fgets(text, handle) > 0)
      if (text.len() > 1 && text.substr(0, 1) != "//")
        records = records + 1;
    $fclose(handle);
    if (records > limit)
      fatal($sformatf("%s: %0d records, beyond the bench's array of %0d", path, records, limit));
  endtask

  // loading
  task automatic load_case(input string name);
    string stem;
    int rays_stated;
    longint pops_sum;

    case_name = name;
    stem = {case_dir, "/", name};
    foreach (case_length[i])
      case_length[i] = '1;
    foreach (tri_record[i])
      tri_record[i] = {1'b1, 319'd0};
    foreach (ray_record[i])
      ray_record[i] = {1'b1, 255'd0};
    foreach (expected_word[i])
      expected_word[i] = '0;
    foreach (triangle_pops[i])
      triangle_pops[i] = '1;

    require_file({stem, ".len.hex"}, 4);
    require_file({stem, ".tri.hex"}, TRI_LIMIT);
    require_file({stem, ".ray.hex"}, RAY_LIMIT);
    require_file({stem, ".exp.hex"}, WORD_LIMIT);
    require_file({stem, ".pops.hex"}, TRI_LIMIT);
    $readmemh({stem, ".len.hex"}, case_length);
    tri_total = int'(case_length[0]);
    ray_total = int'(case_length[1]);
    word_total = int'(case_length[2]);
    pops_total = int'(case_length[3]);
    if (case_length[3] == '1 || tri_total > TRI_LIMIT || ray_total > RAY_LIMIT || word_total >= WORD_LIMIT)
      fatal($sformatf("%s.len.hex: counts %0d %0d %0d %0d missing or beyond the bench's arrays",
                      name, tri_total, ray_total, word_total, pops_total));
    $readmemh({stem, ".tri.hex"}, tri_record);
    if (ray_total > 0)
      $readmemh({stem, ".ray.hex"}, ray_record);
    $readmemh({stem, ".exp.hex"}, expected_word);

    // every stated line present, and no more
    for (int i = 0; i < tri_total; i++)
      if (tri_record[i][319:312] != 8'd0)
        fatal($sformatf("%s.tri.hex: record %0d missing or malformed", name, i));
    if (tri_total < TRI_LIMIT && tri_record[tri_total][319] !== 1'b1)
      fatal($sformatf("%s.tri.hex: more than %0d records", name, tri_total));
    for (int i = 0; i < ray_total; i++)
      if (ray_record[i][255:240] != 16'd0)
        fatal($sformatf("%s.ray.hex: record %0d missing or malformed", name, i));
    if (ray_total < RAY_LIMIT && ray_record[ray_total][255] !== 1'b1)
      fatal($sformatf("%s.ray.hex: more than %0d records", name, ray_total));
    for (int i = 0; i < word_total; i++)
      if (expected_word[i][63] !== 1'b1)
        fatal($sformatf("%s.exp.hex: word %0d missing or without its valid bit", name, i));
    if (expected_word[word_total] !== 64'd0)
      fatal($sformatf("%s.exp.hex: more than %0d words", name, word_total));

    // triangles, their rays and pops
    triangle_total = 0;
    rays_stated = 0;
    triangle_order.delete();
    for (int i = 0; i < tri_total; i++)
      if (tri_record[i][1:0] == 2'd0) begin
        if (triangle_order.exists(tri_record[i][17:2]))
          fatal($sformatf("%s.tri.hex: triangle id %h used twice", name, tri_record[i][17:2]));
        triangle_order[tri_record[i][17:2]] = triangle_total;
        triangle_rays[triangle_total] = int'(tri_record[i][27:18]);
        triangle_first_ray[triangle_total] = tri_record[i][27:18] == 10'd0 ? -1 : rays_stated;
        rays_stated = rays_stated + int'(tri_record[i][27:18]);
        triangle_total = triangle_total + 1;
      end
    if (rays_stated != ray_total)
      fatal($sformatf("%s: triangle records state %0d rays, the ray file has %0d", name, rays_stated, ray_total));
    first_triangle_record = -1;
    for (int i = tri_total - 1; i >= 0; i--)
      if (tri_record[i][1:0] == 2'd0)
        first_triangle_record = i;
    first_triangle_taken = -1;
    if (bypass_run && (first_triangle_record < 0 || triangle_rays[0] == 0 || triangle_rays[0] > 32))
      fatal($sformatf("%s: the bypass run needs a first triangle of 1 to 32 rays", name));
    if (triangle_total > 0)
      $readmemh({stem, ".pops.hex"}, triangle_pops);
    pops_sum = 0;
    for (int k = 0; k < triangle_total; k++) begin
      if (triangle_pops[k] == '1)
        fatal($sformatf("%s.pops.hex: line %0d missing", name, k));
      pops_sum = pops_sum + longint'(triangle_pops[k]);
    end
    if (triangle_total < TRI_LIMIT && triangle_pops[triangle_total] != '1)
      fatal($sformatf("%s.pops.hex: more than %0d lines", name, triangle_total));
    if (pops_sum != longint'(pops_total))
      fatal($sformatf("%s: pops add up to %0d, the length file states %0d", name, pops_sum, pops_total));
  endtask

  // expectation
  task automatic arm_scoreboard();
    logic [63:0] word;
    pending.delete();
    outstanding.delete();
    status_list.delete();
    status_next = 0;
    candidates_total = 0;
    candidates_seen = 0;
    words_seen = 0;
    foreach (done_cycle[k]) begin
      done_cycle[k] = -1;
      done_ray_stalls[k] = 0;
      done_words[k] = 0;
    end
    foreach (accept_cycle[r]) begin
      accept_cycle[r] = -1;
      accept_ray_stalls[r] = 0;
      accept_words[r] = 0;
    end
    for (int i = 0; i < word_total; i++) begin
      word = expected_word[i];
      if (word[62] == 1'b0) begin
        pending[word[61:30]].push_back(i);
        if (outstanding.exists(word[61:46]))
          outstanding[word[61:46]] = outstanding[word[61:46]] + 1;
        else
          outstanding[word[61:46]] = 1;
        candidates_total = candidates_total + 1;
      end else begin
        status_list.push_back(word);
      end
    end
  endtask

  task automatic arm_nothing();
    word_total = 0;
    tri_total = 0;
    ray_total = 0;
    triangle_total = 0;
    case_name = "none";
    arm_scoreboard();
    cycle_limit = cycle + 100000;
  endtask

  task automatic remember_pending();
    earlier_word.delete();
    foreach (pending[key])
      for (int n = 0; n < pending[key].size(); n++)
        earlier_word[expected_word[pending[key][n]]] = 1'b1;
  endtask

  // candidate port
  task automatic receive_candidate(input logic [63:0] word);
    bit [31:0] key;
    int unsigned index;
    int found;
    string origin;

    key = word[61:30];
    origin = earlier_word.exists(word) ? ", a word still due when the last reset came" : "";
    if (!pending.exists(key) || pending[key].size() == 0) begin
      fail($sformatf("unexpected candidate %h (triangle %h, ray %h%s)", word, word[61:46], word[45:30], origin));
      return;
    end
    index = pending[key][0];
    if (expected_word[index] === word) begin
      void'(pending[key].pop_front());
    end else begin
      found = -1;
      for (int n = 0; n < pending[key].size(); n++)
        if (found < 0 && expected_word[pending[key][n]] === word)
          found = n;
      if (found >= 0) begin
        fail($sformatf("candidate %h ahead of %h, the next expected for its ray", word, expected_word[index]));
        pending[key].delete(found);
      end else begin
        fail($sformatf("candidate %h not expected for its ray, whose next is %h%s", word, expected_word[index], origin));
        return;
      end
    end
    outstanding[word[61:46]] = outstanding[word[61:46]] - 1;
    candidates_seen = candidates_seen + 1;
  endtask

  task automatic receive_status(input logic [63:0] word);
    int order;
    if (status_next >= status_list.size()) begin
      fail($sformatf("unexpected status reply %h", word));
      return;
    end
    if (status_list[status_next] !== word)
      fail($sformatf("status reply %0d: expected %h, seen %h", status_next, status_list[status_next], word));
    if (word[61:60] == 2'd1) begin
      if (outstanding.exists(word[59:44]) && outstanding[word[59:44]] != 0)
        fail($sformatf("triangle done %h with %0d of its candidates still to come",
                       word, outstanding[word[59:44]]));
      if (triangle_order.exists(word[59:44])) begin
        order = triangle_order[word[59:44]];
        done_cycle[order] = cycle;
        done_ray_stalls[order] = ray_stalls;
        done_words[order] = words_seen;
      end
    end
    status_next = status_next + 1;
  endtask

  task automatic receive_word(input logic [127:0] data);
    for (int half = 0; half < 2; half++)
      if (data[64 * half + 63]) begin
        if (show_words)
          $display("BENCH word cycle %0d half %0d: %h", cycle, half, data[64 * half +: 64]);
        words_seen = words_seen + 1;
        if (data[64 * half + 62])
          receive_status(data[64 * half +: 64]);
        else
          receive_candidate(data[64 * half +: 64]);
      end
  endtask

  // in the bypass run the rays wait until the first triangle has been loaded into its lane
  function automatic bit rays_held();
    return bypass_run && (first_triangle_taken < 0 || cycle < first_triangle_taken + BYPASS_WAIT);
  endfunction

  function automatic bit inputs_done();
    return tri_next == tri_total && ray_next == ray_total;
  endfunction

  function automatic bit outputs_done();
    return candidates_seen == candidates_total && status_next == status_list.size();
  endfunction

  function automatic int tail_threshold(input int stage);
    case (stage)
      0: return 40;
      1: return 20;
      2: return 10;
      3: return 5;
      default: return 2;
    endcase
  endfunction

  function automatic logic next_ready();
    logic value;
    case (ready_mode)
      READY_RANDOM: value = $urandom_range(99) < ready_percent;
      READY_STRETCH: begin
        if (stretch_left == 0) begin
          stretch_high = !stretch_high;
          stretch_left = stretch_high ? $urandom_range(200, 20) : $urandom_range(400, 60);
        end
        stretch_left = stretch_left - 1;
        value = stretch_high;
      end
      default: value = 1'b1;
    endcase
    if (hold_low_cycles > 0) begin
      hold_low_cycles = hold_low_cycles - 1;
      value = 1'b0;
    end
    if (hold_low || !reset_acted)
      value = 1'b0;
    return value;
  endfunction

  // one clock cycle: account the transfers of this edge, check, drive
  event cycle_done;

  task automatic cycle_work();
    bit tri_move;
    bit ray_move;
    bit cand_move;
    bit stalled;
    bit must_be_low;
    bit running;
    logic [127:0] held_data;
    logic [319:0] spare;

    cycle = cycle + 1;
    if (cycle_limit > 0 && cycle > cycle_limit)
      fatal($sformatf("watchdog: case %s not finished after %0d cycles", case_name, cycle - case_start));

    if (!rst_n) begin
      low_edges = low_edges + 1;
      high_edges = 0;
    end else begin
      if (high_edges == 0)
        low_run = low_edges;
      low_edges = 0;
      high_edges = high_edges + 1;
    end
    if (low_edges >= 4)
      reset_acted = 1'b1;
    must_be_low = low_edges >= 4 || (high_edges >= 1 && high_edges <= 2 && low_run >= 4);
    running = reset_acted && high_edges >= 3 && low_run >= 4;

    // transfers at this edge
    tri_move = tri_valid && tri_ready_seen;
    ray_move = ray_valid && ray_ready_seen;
    if (tri_move && tri_next == first_triangle_record)
      first_triangle_taken = cycle;

    // a ray of a bundle that is open and loaded, with none waiting ahead of it, goes straight to the transform,
    // so the buffer's port is not wanted and the ray is taken in the cycle it is offered
    if (bypass_run && running && ray_valid && !ray_ready_seen && !rays_held() && ray_next < triangle_rays[0])
      fail($sformatf("ray %0d of the first triangle, whose bundle has been loaded, not taken at once", ray_next));
    cand_move = cand_valid_seen && cand_ready && reset_acted;
    if (tri_move) begin
      if (tri_data[1:0] == 2'd1)
        config_taken = 1'b1;
      tri_next = tri_next + 1;
      tri_taken = tri_taken + 1;
    end
    if (ray_valid && !ray_ready_seen)
      ray_stalls = ray_stalls + 1;
    if (ray_move) begin
      accept_cycle[ray_next] = cycle;
      accept_ray_stalls[ray_next] = ray_stalls;
      accept_words[ray_next] = words_seen;
      ray_next = ray_next + 1;
      ray_taken = ray_taken + 1;
    end
    if (cand_move)
      receive_word(cand_data_seen);
    if (!rst_n) begin
      tri_taken = 0;
      ray_taken = 0;
    end

    if (tri_move || ray_move || cand_move)
      quiet_cycles = 0;
    else if (cand_ready && rst_n && !(inputs_done() && outputs_done()))
      quiet_cycles = quiet_cycles + 1;
    if (quiet_cycles > STALL_LIMIT) begin
      fail($sformatf("watchdog: no transfer on any port for %0d cycles, %0d of %0d words received",
                     STALL_LIMIT, words_seen, word_total));
      if (rates_run)
        report_rates(rates_suffix, rates_suffix == "");
      end_check();
      finish_run();
      return;
    end

    // outputs of the new cycle
    stalled = cand_valid_seen && !cand_ready;
    held_data = cand_data_seen;
    ray_ready_seen = ray_ready;
    tri_ready_seen = tri_ready;
    cand_valid_seen = cand_valid;
    cand_data_seen = cand_data;

    if (reset_acted) begin
      if ($isunknown({ray_ready, tri_ready, cand_valid}))
        fail($sformatf("control output unknown: ray_ready %b tri_ready %b cand_valid %b",
                       ray_ready, tri_ready, cand_valid));
      if (must_be_low && (ray_ready !== 1'b0 || tri_ready !== 1'b0 || cand_valid !== 1'b0))
        fail($sformatf("in or just after reset: ray_ready %b tri_ready %b cand_valid %b",
                       ray_ready, tri_ready, cand_valid));
    end
    if (running) begin
      if (cand_valid !== (cand_data[63] | cand_data[127]))
        fail($sformatf("cand_valid %b with half valid bits %b %b", cand_valid, cand_data[127], cand_data[63]));
      if (cand_valid && cand_data[127] && !cand_data[63])
        fail($sformatf("word with half 1 valid and half 0 empty: %h", cand_data));
      if (cand_valid && cand_data[63] && $isunknown(cand_data[63:0]))
        fail($sformatf("half 0 valid with unknown bits: %h", cand_data));
      if (cand_valid && cand_data[127] && $isunknown(cand_data[127:64]))
        fail($sformatf("half 1 valid with unknown bits: %h", cand_data));
      if (stalled && high_edges >= 4 && (cand_valid !== 1'b1 || cand_data !== held_data))
        fail($sformatf("candidate word not held while cand_ready was low: %b %h, then %b %h",
                       1'b1, held_data, cand_valid, cand_data));
      tri_low_run = tri_ready === 1'b1 ? 0 : tri_low_run + 1;
      if (high_edges >= 4 && tri_low_run >= 2 && tri_taken < 64)
        fail($sformatf("tri_ready low in two cycles running with %0d records taken since reset", tri_taken));
      ray_low_run = ray_ready === 1'b1 ? 0 : ray_low_run + 1;
      if (high_edges >= 5 && ray_low_run >= 2 && ray_taken < 256)
        fail($sformatf("ray_ready low in two cycles running with %0d rays taken since reset", ray_taken));
      if (idle_check && high_edges > IDLE_READY_CYCLES && (ray_ready !== 1'b1 || tri_ready !== 1'b1))
        fail($sformatf("idle unit not ready: ray_ready %b tri_ready %b", ray_ready, tri_ready));
    end else begin
      tri_low_run = 0;
      ray_low_run = 0;
    end

    // triangle port
    if (tri_move || !feed)
      tri_valid = 1'b0;
    if (!tri_valid) begin
      if (feed && tri_next < tri_total && $urandom_range(99) >= tri_gap_percent) begin
        tri_valid = 1'b1;
        tri_data = tri_record[tri_next];
      end else begin
        tri_data = noise();
      end
    end

    // ray port
    if (ray_move || !feed)
      ray_valid = 1'b0;
    if (!ray_valid) begin
      if (feed && ray_next < ray_total && !rays_held() && $urandom_range(99) >= ray_gap_percent) begin
        ray_valid = 1'b1;
        ray_data = ray_record[ray_next];
      end else begin
        spare = noise();
        ray_data = spare[255:0];
      end
    end

    // candidate port, with the long stops near the end of traffic
    if (tail_enable && feed && inputs_done() && hold_low_cycles == 0 && tail_stage < 5
        && word_total - words_seen <= tail_threshold(tail_stage)) begin
      hold_low_cycles = 50;
      tail_stage = tail_stage + 1;
    end
    cand_ready = next_ready();

    // registered outputs must not follow the inputs just driven
    #(settle_ns);
    if (reset_acted && (ray_ready !== ray_ready_seen || tri_ready !== tri_ready_seen
                        || cand_valid !== cand_valid_seen || cand_data !== cand_data_seen))
      fail("an output changed within the cycle after the inputs changed");
    if (error_count >= error_limit) begin
      $display("BENCH ERROR: error limit reached");
      if (rates_run)
        report_rates(rates_suffix, rates_suffix == "");
      finish_run();
    end
  endtask

  always @(posedge clk) begin
    #(settle_ns);
    if (!finished) begin
      cycle_work();
      ->cycle_done;
    end
  end

  task automatic cycles(input int count);
    repeat (count) @(cycle_done);
  endtask

  // phases
  task automatic start_case(input string name);
    load_case(name);
    arm_scoreboard();
    tri_next = 0;
    ray_next = 0;
    tail_stage = 0;
    case_start = cycle;
    cycle_limit = cycle + 20000 + 4 * (longint'(pops_total) + word_total + ray_total);
  endtask

  task automatic reset_pulse(input int length, input bit offer);
    feed = 1'b0;
    rst_n = 1'b0;
    cycles(length);
    feed = offer;
    rst_n = 1'b1;
  endtask

  task automatic run_to_end();
    while (!(inputs_done() && outputs_done()))
      @(cycle_done);
  endtask

  task automatic drain();
    ready_mode = READY_HIGH;
    hold_low = 1'b0;
    hold_low_cycles = 0;
    cycles(20);
    idle_check = 1'b1;
    cycles(DRAIN_CYCLES);
    idle_check = 1'b0;
  endtask

  task automatic end_check();
    int shown;
    shown = 0;
    foreach (pending[key])
      for (int n = 0; n < pending[key].size(); n++) begin
        if (shown < 10)
          fail($sformatf("candidate never received: %h", expected_word[pending[key][n]]));
        shown = shown + 1;
      end
    for (int n = status_next; n < status_list.size(); n++)
      if (n < status_next + 10)
        fail($sformatf("status reply never received: %h", status_list[n]));
    if (!inputs_done())
      fail($sformatf("records not taken: triangle port %0d of %0d, ray port %0d of %0d",
                     tri_next, tri_total, ray_next, ray_total));
    $display("BENCH case %s: %0d triangle-port records, %0d rays, %0d words in %0d cycles",
             case_name, tri_total, ray_total, word_total, cycle - case_start);
  endtask

  // figures of a sustained run
  task automatic report_rates(input string suffix, input bit goal);
    int last;
    int counted;
    longint window_start;
    longint window_end;
    longint cycles_window;
    longint pops_window;
    longint rays_window;
    longint rays_taken;
    longint transfers_window;
    real box_tests;
    real link;
    real rays_rate;
    real port_rate;
    real ray_waits;
    real word_rate;

    if (rates_done)
      return;
    rates_done = 1'b1;

    // window from the first ray taken to the done reply of the fourth triangle from the end
    // it opens at the first ray because rays are taken about 384 ahead of their pops (ray buffer
    // and lane slots), and a later start would leave the pops of that backlog uncounted
    last = triangle_total - 4;
    if (last < 1 || ray_total == 0 || accept_cycle[0] < 0 || done_cycle[last] <= accept_cycle[0]) begin
      fail($sformatf("no measurement window in case %s", case_name));
      return;
    end
    window_start = accept_cycle[0];
    window_end = done_cycle[last];
    cycles_window = window_end - window_start;

    // a pop needs its ray taken and precedes its triangle's done reply, so every pop of a counted
    // triangle lies inside the window and the figure is a lower bound
    counted = 0;
    pops_window = 0;
    rays_window = 0;
    transfers_window = 0;
    for (int k = 0; k < triangle_total; k++)
      if (triangle_first_ray[k] >= 0 && accept_cycle[triangle_first_ray[k]] >= window_start
          && done_cycle[k] >= 0 && done_cycle[k] <= window_end) begin
        counted = counted + 1;
        pops_window = pops_window + longint'(triangle_pops[k]);
        rays_window = rays_window + triangle_rays[k];
        transfers_window = transfers_window + 79 * ((triangle_rays[k] + 31) / 32) + triangle_rays[k];
      end
    rays_taken = 0;
    for (int r = 0; r < ray_total; r++)
      if (accept_cycle[r] >= window_start && accept_cycle[r] <= window_end)
        rays_taken = rays_taken + 1;

    box_tests = 4.0 * pops_window / cycles_window;
    link = transfers_window / (4.0 * cycles_window);
    rays_rate = real'(rays_window) / cycles_window;
    port_rate = real'(rays_taken) / cycles_window;
    ray_waits = real'(done_ray_stalls[last] - accept_ray_stalls[0]) / cycles_window;
    word_rate = real'(done_words[last] - accept_words[0]) / cycles_window;

    if (suffix == "")
      $display("FIGURE box_tests_per_cycle %0.2f", box_tests);
    else
      $display("figure box_tests_per_cycle_%s %0.2f", suffix, box_tests);
    $display("figure window: cycles %0d to %0d (%0d cycles), %0d of %0d triangles counted, %0d of %0d pops",
             window_start, window_end, cycles_window, counted, triangle_total, pops_window, pops_total);
    $display("figure pops_per_ray %0.2f", real'(pops_total) / ray_total);
    $display("figure candidates_per_pop %0.3f", real'(candidates_total) / pops_total);
    $display("figure link_occupancy %0.3f, derived from the transfer counts of the counted triangles, not probed (79 per bundle and 1 per ray, over 4 links)",
             link);
    $display("figure ray_buffer_rate %0.3f rays per cycle against 0.5, derived from the rays of the counted triangles, not probed (ray port %0.3f)",
             rays_rate, port_rate);
    $display("figure ports: ray port waiting on ray_ready in %0.3f of the cycles, %0.3f output words a cycle",
             ray_waits, word_rate);
    if (suffix == "") begin
      $display("FIGURE window_start_ns %0.1f", window_start * period_ns);
      $display("FIGURE window_end_ns %0.1f", window_end * period_ns);
    end
    if (goal && box_tests < BOX_TEST_GOAL)
      fail($sformatf("%0.2f box tests per cycle, below the goal of %0.1f", box_tests, BOX_TEST_GOAL));
  endtask

  // runs
  string first_case = "";
  string next_case = "";

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("cases=%s", case_dir));
    void'($value$plusargs("error_limit=%d", error_limit));
    show_words = $test$plusargs("show_words");
    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));
    arm_nothing();

    first_case = test_name;
    case (test_name)
      "normal": ;
      "backpressure": begin
        ready_mode = READY_RANDOM;
        ready_percent = 50;
        tri_gap_percent = 60;
        ray_gap_percent = 10;
        tail_enable = 1'b1;
      end
      "limits": begin
        ready_mode = READY_STRETCH;
        tail_enable = 1'b1;
      end
      "config": begin
        ready_mode = READY_RANDOM;
        ready_percent = 60;
        tail_enable = 1'b1;
        config_run = 1'b1;
      end
      "cull": begin
        ready_mode = READY_RANDOM;
        ready_percent = 70;
        ray_gap_percent = 40;
        tail_enable = 1'b1;
      end
      "override": begin
        ready_mode = READY_RANDOM;
        ready_percent = 85;
        tail_enable = 1'b1;
      end
      "reset": begin
        ready_mode = READY_RANDOM;
        ready_percent = 70;
        reset_run = 1'b1;
        first_case = "reset_pre";
      end
      "zero": begin
        ready_mode = READY_RANDOM;
        ready_percent = 60;
        tri_gap_percent = 10;
        ray_gap_percent = 50;
        tail_enable = 1'b1;
      end
      "edge": begin
        tail_enable = 1'b1;
        bypass_run = 1'b1;
      end
      "workload": rates_run = 1'b1;
      "workload8": begin
        rates_run = 1'b1;
        rates_suffix = "8ray";
      end
      "oblique": begin
        rates_run = 1'b1;
        rates_suffix = "oblique";
      end
      default: fatal($sformatf("unknown test %s", test_name));
    endcase

    void'($value$plusargs("tri_gap=%d", tri_gap_percent));
    void'($value$plusargs("ray_gap=%d", ray_gap_percent));

    // idle after power-on, so that the next reset comes with no traffic
    if (reset_run) begin
      reset_pulse(RESET_CYCLES, 1'b0);
      idle_check = 1'b1;
      cycles(40);
      idle_check = 1'b0;
    end

    // the queue fills behind a blocked candidate port before the first packet
    hold_low = config_run;
    start_case(first_case);
    reset_pulse(reset_run ? 6 : RESET_CYCLES, 1'b1);
    if (config_run) begin
      while (!config_taken)
        @(cycle_done);
      $display("BENCH first configuration packet taken at cycle %0d behind %0d records, %0d words received",
               cycle, tri_taken - 1, words_seen);
      cycles(100);
      hold_low = 1'b0;
    end

    // one lane busy behind a blocked candidate port, the others idle, then the next case offered in reset
    if (reset_run) begin
      while (!(inputs_done() && candidates_seen >= 64))
        @(cycle_done);
      hold_low = 1'b1;
      cycles(40);
      if (outputs_done())
        fail("reset_pre finished before its reset, so the reset is not in mid-traffic");
      $display("BENCH reset in mid-traffic at cycle %0d, %0d of %0d words of reset_pre received",
               cycle, words_seen, word_total);
      rst_n = 1'b0;
      feed = 1'b0;
      cycles(4);
      remember_pending();
      start_case("reset_post");
      feed = 1'b1;
      cycles(4);
      hold_low = 1'b0;
      rst_n = 1'b1;
    end

    run_to_end();
    if (rates_run)
      report_rates(rates_suffix, rates_suffix == "");
    drain();
    end_check();

    // The case named by +then follows without a reset, so the first case must leave the configuration at its
    // reset values. With +burst it runs with both input ports at full rate and cand_ready high.
    if ($value$plusargs("then=%s", next_case)) begin
      for (int i = 0; i < tri_total; i++)
        if (tri_record[i][1:0] == 2'd1)
          fatal($sformatf("case %s sends a configuration packet, so %s cannot follow it", case_name, next_case));
      if ($test$plusargs("burst")) begin
        tri_gap_percent = 0;
        ray_gap_percent = 0;
        tail_enable = 1'b0;
      end
      start_case(next_case);
      run_to_end();
      drain();
      end_check();
    end
    $display("FIGURE cycles %0d", cycle);
    finish_run();
  end

endmodule
