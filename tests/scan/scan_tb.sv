`timescale 1ns / 1ps

module scan_tb;

`ifdef SCAN_TOP
  localparam int PORTS = 36;
  localparam int LANES = 4;
  localparam int LANE_CHAINS = 8;
  localparam int TOP_CHAINS = 4;
`else
  localparam int PORTS = 8;
`endif
  localparam int MARGIN = 128;
  localparam int CYCLE_LIMIT = 4096;

  logic clk = 1'b0;
  logic scan_en = 1'b1;
  logic [PORTS-1:0] scan_in = '0;
  wire [PORTS-1:0] scan_out;

  // every functional input floats, so that logic which needs one shows X at a scan output
`ifdef SCAN_TOP
  dtu_top dut (.clk(clk), .scan_en(scan_en), .scan_in(scan_in), .scan_out(scan_out));
`else
  dtu_lane dut (.clk(clk), .scan_en(scan_en), .scan_in(scan_in), .scan_out(scan_out));
`endif

  always #5 clk = ~clk;

  int expected [PORTS];
  bit stimulus [PORTS][CYCLE_LIMIT];
  logic response [PORTS][CYCLE_LIMIT];
  int cycles;
  int failures = 0;
  int passed = 0;

  // expected lengths
  task automatic read_lengths();
    string path;
    int handle;
    int port;
    int length;
    if (!$value$plusargs("expected=%s", path)) begin
      $display("SCAN ERROR: no +expected file");
      $display("SCAN FAIL");
      $finish;
    end
    foreach (expected[p])
      expected[p] = -1;
    handle = $fopen(path, "r");
    if (handle == 0) begin
      $display("SCAN ERROR: cannot read %s", path);
      $display("SCAN FAIL");
      $finish;
    end
    while ($fscanf(handle, "%d %d\n", port, length) == 2)
      if (port >= 0 && port < PORTS)
        expected[port] = length;
    $fclose(handle);
  endtask

  // delay and polarity under which a port's output repeats its input
  function automatic string measured(input int port);
    for (int delay = 1; delay < cycles - MARGIN; delay++)
      for (int flip = 0; flip < 2; flip++) begin
        bit match;
        match = 1'b1;
        for (int t = delay; t < cycles && match; t++)
          if (response[port][t] !== (stimulus[port][t - delay] ^ flip[0]))
            match = 1'b0;
        if (match)
          return $sformatf("seen length %0d, %s", delay, flip ? "inverting" : "not inverting");
      end
    return "no length and polarity reproduces the input";
  endfunction

`ifdef SCAN_TOP
  // each lane's chains on their own top ports
  task automatic check_lane(input int lane, input logic [LANE_CHAINS-1:0] lane_in,
                            input logic [LANE_CHAINS-1:0] lane_out, input int t);
    for (int chain = 0; chain < LANE_CHAINS; chain++) begin
      int port;
      port = TOP_CHAINS + LANE_CHAINS * lane + chain;
      if (lane_in[chain] !== scan_in[port] || lane_out[chain] !== scan_out[port]) begin
        if (failures < 20)
          $display("SCAN ERROR cycle %0d: u_lane%0d chain %0d is not on scan port %0d (in %b/%b, out %b/%b)",
                   t, lane, chain, port, lane_in[chain], scan_in[port], lane_out[chain], scan_out[port]);
        failures++;
      end
    end
  endtask
`endif

  initial begin
    int longest;
    longest = 0;
    read_lengths();
    foreach (expected[p]) begin
      if (expected[p] < 1) begin
        $display("SCAN ERROR: port %0d has no expected length", p);
        failures++;
      end
      longest = expected[p] > longest ? expected[p] : longest;
    end
    cycles = longest + MARGIN;
    if (cycles > CYCLE_LIMIT) begin
      $display("SCAN ERROR: a chain of %0d flops is beyond the bench's %0d cycles", longest, CYCLE_LIMIT);
      $display("SCAN FAIL");
      $finish;
    end

    // shift a random stream into every chain at once
    for (int t = 0; t < cycles; t++) begin
      @(negedge clk);
      foreach (response[p])
        response[p][t] = scan_out[p];
`ifdef SCAN_TOP
      check_lane(0, dut.u_lane0.scan_in, dut.u_lane0.scan_out, t);
      check_lane(1, dut.u_lane1.scan_in, dut.u_lane1.scan_out, t);
      check_lane(2, dut.u_lane2.scan_in, dut.u_lane2.scan_out, t);
      check_lane(3, dut.u_lane3.scan_in, dut.u_lane3.scan_out, t);
`endif
      foreach (stimulus[p]) begin
        stimulus[p][t] = $urandom_range(1);
        scan_in[p] = stimulus[p][t];
      end
    end

    // a chain of L flops returns its input L cycles later, inverted when L is odd
    for (int p = 0; p < PORTS; p++) begin
      int length;
      int wrong;
      int first_wrong;
      length = expected[p];
      wrong = 0;
      first_wrong = -1;
      if (length < 1)
        continue;
      for (int t = length; t < cycles; t++)
        if (response[p][t] !== (stimulus[p][t - length] ^ length[0])) begin
          wrong++;
          if (first_wrong < 0)
            first_wrong = t;
        end
      if (wrong == 0) begin
        $display("SCAN port %0d: length %0d, %s, %0d bits checked: PASS", p, length,
                 length[0] ? "inverting" : "not inverting", cycles - length);
        passed++;
      end else begin
        $display("SCAN port %0d: length %0d expected, %0d of %0d bits wrong from cycle %0d, %s: FAIL",
                 p, length, wrong, cycles - length, first_wrong, measured(p));
        failures++;
      end
    end

    $display("SCAN %0d ports, %0d passed, %0d cycles, %0d failures", PORTS, passed, cycles, failures);
    if (failures == 0 && passed == PORTS)
      $display("SCAN PASS");
    else
      $display("SCAN FAIL");
    $finish;
  end

endmodule
