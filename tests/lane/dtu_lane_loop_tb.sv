`timescale 1ns / 1ps

module dtu_lane_loop_tb;

  parameter int BOX_TESTERS = 4;

  localparam int LOOP_CYCLES = 12;
  localparam int RAY_LIMIT = 64;
  localparam int WORD_LIMIT = 4096;
  localparam int POSITIONS = 153;

  // pin register, ray-state write, scheduler choice and the release register
  localparam int LOAD_OVERHEAD = 4;

  // token queued after the release, FIFO, output stage, output register, four words of the last pop
  localparam int DONE_OVERHEAD = 8;

  localparam logic [1:0] DISP_GRID = 2'd0;
  localparam logic [1:0] DISP_RAY = 2'd1;
  localparam logic [1:0] DISP_START = 2'd2;
  localparam logic [1:0] DISP_END = 2'd3;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic clk_en = 1'b1;
  logic disp_valid = 1'b0;
  logic [1:0] disp_kind = 2'd0;
  logic [147:0] disp_data = '0;
  logic cand_valid;
  logic [63:0] cand_data;
  logic cand_credit = 1'b0;
  logic stat_release;
  logic stat_done;
  logic stat_done_half;
  logic stat_busy;
  logic scan_en = 1'b0;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;

  dtu_lane #(
    .BOX_TESTERS(BOX_TESTERS)
  ) dut (
    .clk(clk),
    .rst_n(rst_n),
    .clk_en(clk_en),
    .disp_valid(disp_valid),
    .disp_kind(disp_kind),
    .disp_data(disp_data),
    .cand_valid(cand_valid),
    .cand_data(cand_data),
    .cand_credit(cand_credit),
    .stat_release(stat_release),
    .stat_done(stat_done),
    .stat_done_half(stat_done_half),
    .stat_busy(stat_busy),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  initial begin
    forever begin
      #0.556 clk = 1'b1;
      #0.555 clk = 1'b0;
    end
  end

  // vectors
  string vector_dir = "build/lane_loop/vectors";
  logic [191:0] ray_vector [RAY_LIMIT];
  logic [63:0] cand_vector [WORD_LIMIT];
  logic [63:0] model_grid [POSITIONS];
  logic [191:0] triangle_vector [1];
  logic [31:0] counts [4];
  logic [63:0] grid [POSITIONS];
  int cand_offset [RAY_LIMIT];
  int lone_count = 0;
  int bundle_count = 0;
  int word_count = 0;
  logic [15:0] triangle_id = '0;

  // monitor state
  longint cycle = 0;
  longint cycle_limit = 200000;
  int errors = 0;
  int unsigned expected [bit [15:0]][$];
  int candidates_left = 0;
  int releases = 0;
  longint first_release = -1;
  longint last_release = -1;
  bit done_seen = 1'b0;
  longint done_cycle = 0;
  logic [63:0] done_expected = '0;
  bit busy_expected = 1'b0;
  bit idle_expected = 1'b0;
  event cycle_done;

  task automatic fail(input string text);
    errors = errors + 1;
    if (errors <= 30)
      $display("LANE ERROR cycle %0d: %s", cycle, text);
  endtask

  task automatic finish();
    $display("LANE BOX_TESTERS=%0d: %0d errors in %0d cycles", BOX_TESTERS, errors, cycle);
    if (errors == 0)
      $display("LANE PASS");
    else
      $display("LANE FAIL");
    $finish;
  endtask

  task automatic take_word(input logic [63:0] word);
    logic [15:0] ray_id;
    if (word[62] == 1'b0) begin
      ray_id = word[45:30];
      if (!expected.exists(ray_id) || expected[ray_id].size() == 0) begin
        fail($sformatf("unexpected candidate %h", word));
        return;
      end
      if (cand_vector[expected[ray_id][0]] !== word)
        fail($sformatf("candidate %h, expected %h", word, cand_vector[expected[ray_id][0]]));
      void'(expected[ray_id].pop_front());
      candidates_left = candidates_left - 1;
    end else begin
      if (word !== done_expected)
        fail($sformatf("done token %h, expected %h", word, done_expected));
      if (stat_done !== 1'b1 || stat_done_half !== done_expected[39])
        fail($sformatf("done token left with stat_done %b stat_done_half %b", stat_done, stat_done_half));
      if (candidates_left != 0)
        fail($sformatf("done token ahead of %0d candidates", candidates_left));
      if (done_seen)
        fail("second done token");
      done_seen = 1'b1;
      done_cycle = cycle;
    end
  endtask

  // outputs are sampled after each edge, and one credit goes back for every word
  always @(posedge clk) begin
    #0.2;
    cycle = cycle + 1;
    if (cycle > cycle_limit) begin
      fail("watchdog");
      finish();
    end
    cand_credit = 1'b0;
    if (rst_n) begin
      if ($isunknown({cand_valid, stat_release, stat_done, stat_busy}))
        fail($sformatf("unknown output: cand_valid %b stat_release %b stat_done %b stat_busy %b",
                       cand_valid, stat_release, stat_done, stat_busy));
      if (cand_valid === 1'b1) begin
        cand_credit = 1'b1;
        take_word(cand_data);
      end
      if (stat_done === 1'b1 && !(cand_valid === 1'b1 && cand_data[62] === 1'b1))
        fail("stat_done without a done token");
      if (stat_release === 1'b1) begin
        releases = releases + 1;
        if (first_release < 0)
          first_release = cycle;
        last_release = cycle;
      end
      if (busy_expected && stat_busy !== 1'b1)
        fail("stat_busy low while the lane holds a ray");
      if (idle_expected && (stat_busy !== 1'b0 || cand_valid !== 1'b0 || stat_release !== 1'b0 || stat_done !== 1'b0))
        fail($sformatf("idle lane shows stat_busy %b cand_valid %b stat_release %b stat_done %b",
                       stat_busy, cand_valid, stat_release, stat_done));
    end
    ->cycle_done;
  end

  function automatic logic [63:0] grid_word(input int i, input int j);
    logic [63:0] word;
    int low;
    int high;
    int value [2];
    int corner [2][3];
    word = '0;
    for (int a = 0; a < 3; a++) begin
      for (int s = 0; s < 2; s++) begin
        for (int k = 0; k < 3; k++)
          corner[s][k] = int'(triangle_vector[0][10 * (3 * (3 * s + k) + a) +: 10]);
        value[s] = 16 * corner[s][0] + i * (corner[s][1] - corner[s][0]) + j * (corner[s][2] - corner[s][0]);
      end
      low = value[0] < value[1] ? value[0] : value[1];
      high = value[0] < value[1] ? value[1] : value[0];
      word[20 * a +: 10] = 10'(low >>> 4);
      word[20 * a + 10 +: 10] = 10'((high + 15) >>> 4);
    end
    return word;
  endfunction

  function automatic logic [147:0] grid_transfer(input int k, input bit half);
    logic [147:0] data;
    logic [7:0] entry;
    data = '0;
    entry = dtu_bank_table_pkg::bank_entry(8'(2 * k));
    data[63:0] = grid[2 * k];
    data[69:64] = {half, entry[4:0]};
    data[72:70] = entry[7:5];
    data[73] = 1'b1;
    if (2 * k + 1 < POSITIONS) begin
      entry = dtu_bank_table_pkg::bank_entry(8'(2 * k + 1));
      data[137:74] = grid[2 * k + 1];
      data[143:138] = {half, entry[4:0]};
      data[146:144] = entry[7:5];
      data[147] = 1'b1;
    end
    return data;
  endfunction

  task automatic send(input logic [1:0] kind, input logic [147:0] data);
    @(cycle_done);
    disp_valid = 1'b1;
    disp_kind = kind;
    disp_data = data;
  endtask

  task automatic quiet(input int length);
    @(cycle_done);
    disp_valid = 1'b0;
    disp_kind = 2'($urandom);
    disp_data = {$urandom, $urandom, $urandom, $urandom, $urandom};
    repeat (length - 1) @(cycle_done);
  endtask

  // one bundle: start, the grid, its rays back to back and the end; returns the load edge of each ray
  task automatic run_bundle(input int first, input int count, input bit half, input logic [3:0] tag,
                            output longint load_edge [RAY_LIMIT], output longint total_pops);
    logic [15:0] ray_id;
    logic [191:0] vector;
    int pops_max;

    expected.delete();
    candidates_left = 0;
    total_pops = 0;
    pops_max = 0;
    for (int r = first; r < first + count; r++) begin
      vector = ray_vector[r];
      ray_id = vector[131:116];
      for (int n = 0; n < int'(vector[167:152]); n++)
        expected[ray_id].push_back(cand_offset[r] + n);
      candidates_left = candidates_left + int'(vector[167:152]);
      total_pops = total_pops + longint'(vector[151:136]);
      if (int'(vector[151:136]) > pops_max)
        pops_max = int'(vector[151:136]);
    end
    done_expected = {2'b11, 2'b00, tag, triangle_id, half, 39'd0};
    done_seen = 1'b0;
    releases = 0;
    first_release = -1;
    last_release = -1;
    vector = ray_vector[first];
    idle_expected = 1'b0;

    send(DISP_START, {123'd0, tag, vector[172], vector[170:168], triangle_id, half});
    for (int k = 0; k < (POSITIONS + 1) / 2; k++)
      send(DISP_GRID, grid_transfer(k, half));
    for (int r = first; r < first + count; r++) begin
      vector = ray_vector[r];
      send(DISP_RAY, {15'd0, half, vector[131:0]});
      load_edge[r - first] = cycle + 1;
    end
    send(DISP_END, {147'd0, half});
    quiet(3);
    busy_expected = 1'b1;

    while (!done_seen && cycle < load_edge[0] + 2 * LOOP_CYCLES * (total_pops + count) + 400) begin
      if (releases >= count)
        busy_expected = 1'b0;
      @(cycle_done);
    end
    busy_expected = 1'b0;
    if (!done_seen)
      fail($sformatf("no done token for the bundle of rays %0d to %0d", first, first + count - 1));
    quiet(8);
    if (releases != count)
      fail($sformatf("%0d releases for %0d rays", releases, count));
    if (candidates_left != 0)
      fail($sformatf("%0d candidates never received", candidates_left));
    idle_expected = 1'b1;
    quiet(4);
  endtask

  initial begin
    longint load_edge [RAY_LIMIT];
    longint total_pops;
    longint span;
    longint offset;
    longint first_offset;
    longint pops;
    longint lower;
    longint upper;
    int pops_max;
    int position;

    void'($value$plusargs("vectors=%s", vector_dir));
    foreach (counts[i])
      counts[i] = '1;
    $readmemh({vector_dir, "/counts.hex"}, counts);
    if (counts[3] == '1) begin
      fail($sformatf("cannot read %s/counts.hex", vector_dir));
      finish();
      wait (1'b0);
    end
    lone_count = int'(counts[0]);
    bundle_count = int'(counts[1]);
    word_count = int'(counts[2]);
    triangle_id = counts[3][15:0];
    foreach (ray_vector[i])
      ray_vector[i] = '1;
    foreach (model_grid[i])
      model_grid[i] = '1;
    $readmemh({vector_dir, "/rays.hex"}, ray_vector);
    $readmemh({vector_dir, "/cands.hex"}, cand_vector);
    $readmemh({vector_dir, "/grid.hex"}, model_grid);
    $readmemh({vector_dir, "/triangle.hex"}, triangle_vector);
    if (lone_count + bundle_count > RAY_LIMIT || ray_vector[lone_count + bundle_count - 1][191:180] != 12'd0) begin
      fail("ray vectors missing");
      finish();
      wait (1'b0);
    end

    // the grid from the shell corners, against the model's expansion
    for (int j = 0; j <= 16; j++)
      for (int i = 0; i <= 16 - j; i++) begin
        position = 17 * j - j * (j - 1) / 2 + i;
        grid[position] = grid_word(i, j);
        if (grid[position] !== model_grid[position])
          fail($sformatf("grid word %0d is %h, the model gives %h", position, grid[position], model_grid[position]));
      end
    cand_offset[0] = 0;
    for (int r = 1; r < lone_count + bundle_count; r++)
      cand_offset[r] = cand_offset[r - 1] + int'(ray_vector[r - 1][167:152]);

    repeat (8) @(cycle_done);
    rst_n = 1'b1;
    repeat (8) @(cycle_done);
    idle_expected = 1'b1;
    repeat (4) @(cycle_done);

    // lone rays: release and done token against 12 cycles a pop
    first_offset = -1;
    for (int r = 0; r < lone_count; r++) begin
      pops = longint'(ray_vector[r][151:136]);
      run_bundle(r, 1, r[0], 4'(r + 1), load_edge, total_pops);
      span = first_release - load_edge[0];
      offset = span - LOOP_CYCLES * pops;
      $display("LANE lone ray %0d: %0d pops, release %0d and done token %0d cycles after its load",
               r, pops, span, done_cycle - load_edge[0]);
      if (offset < 0 || offset > LOAD_OVERHEAD)
        fail($sformatf("lone ray %0d: release %0d cycles after its load, outside %0d to %0d",
                       r, span, LOOP_CYCLES * pops, LOOP_CYCLES * pops + LOAD_OVERHEAD));
      if (first_offset >= 0 && offset != first_offset)
        fail($sformatf("lone ray %0d: %0d cycles beyond 12 a pop, the first ray took %0d", r, offset, first_offset));
      if (first_offset < 0)
        first_offset = offset;
      span = done_cycle - load_edge[0];
      if (span < LOOP_CYCLES * pops || span > LOOP_CYCLES * pops + LOAD_OVERHEAD + DONE_OVERHEAD)
        fail($sformatf("lone ray %0d: done token %0d cycles after its load, outside %0d to %0d",
                       r, span, LOOP_CYCLES * pops, LOOP_CYCLES * pops + LOAD_OVERHEAD + DONE_OVERHEAD));
    end

    // a full bundle: one pop a cycle with four testers, one every other cycle with two.
    // a cycle without an issue needs every live slot in flight, and the last ray to finish
    // sees at most 11 such cycles per pop, which bounds the idle cycles of the bundle.
    pops_max = 0;
    for (int r = lone_count; r < lone_count + bundle_count; r++)
      if (int'(ray_vector[r][151:136]) > pops_max)
        pops_max = int'(ray_vector[r][151:136]);
    run_bundle(lone_count, bundle_count, lone_count[0], 4'hA, load_edge, total_pops);
    span = last_release - load_edge[0];
    $display("LANE bundle of %0d rays: %0d pops, last release %0d cycles after the first load, %0.2f pops a cycle",
             bundle_count, total_pops, span, real'(total_pops) / span);
    if (BOX_TESTERS == 4) begin
      lower = total_pops;
      upper = total_pops + (LOOP_CYCLES - 1) * pops_max + bundle_count + LOAD_OVERHEAD + LOOP_CYCLES;
    end else begin
      lower = 2 * (total_pops - 1) + LOOP_CYCLES;
      upper = 2 * total_pops + (LOOP_CYCLES - 1) * pops_max + bundle_count + LOAD_OVERHEAD + LOOP_CYCLES;
    end
    if (span < lower || span > upper)
      fail($sformatf("bundle took %0d cycles, outside %0d to %0d", span, lower, upper));

    finish();
  end

endmodule
