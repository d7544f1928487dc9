module dtu_xform_tb;

  localparam int LATENCY = dtu_top_pkg::XFORM_LATENCY;
  localparam int MAX_VECTORS = 16384;
  localparam int SIDE_BITS = 16;

  logic clk;
  logic rst_n;
  logic in_valid;
  logic [255:0] in_ray;
  logic [103:0] in_frame;
  logic [SIDE_BITS-1:0] in_side;
  logic out_valid;
  logic out_dispatch;
  logic [131:0] out_state;
  logic [SIDE_BITS-1:0] out_side;

  dtu_ray_transform #(.SIDE_BITS(SIDE_BITS)) u_dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .override(1'b0),
    .in_valid(in_valid),
    .in_ray(in_ray),
    .in_frame(in_frame),
    .in_side(in_side),
    .out_valid(out_valid),
    .out_dispatch(out_dispatch),
    .out_state(out_state),
    .out_side(out_side)
  );

  logic [255:0] words [3 * MAX_VECTORS + 2];
  int vector_count;
  int checked;
  int errors;
  int sent;
  int cycle;
  int reset_point;

  // what the unit holds, stage by stage
  logic pipe_valid [LATENCY];
  int pipe_index [LATENCY];

  logic [255:0] vector_ray [MAX_VECTORS];
  logic [103:0] vector_frame [MAX_VECTORS];
  logic vector_dispatch [MAX_VECTORS];
  logic [131:0] vector_state [MAX_VECTORS];

  initial begin
    clk = 1'b0;
    forever #1 clk = !clk;
  end

  task automatic load_vectors();
    string path;
    if (!$value$plusargs("vectors=%s", path)) begin
      $fatal(1, "transform: no +vectors= file given");
    end
    for (int i = 0; i < $size(words); i++) begin
      words[i] = '0;
    end
    $readmemh(path, words);
    vector_count = int'(words[0][31:0]);
    if (vector_count == 0 || vector_count > MAX_VECTORS) begin
      $fatal(1, "transform: %s holds no usable count (%0d)", path, vector_count);
    end
    if (words[3 * vector_count + 1] != '1) begin
      $fatal(1, "transform: %s does not end after %0d vectors", path, vector_count);
    end
    for (int i = 0; i < vector_count; i++) begin
      vector_ray[i] = words[3 * i + 1];
      vector_frame[i] = words[3 * i + 2][103:0];
      vector_dispatch[i] = words[3 * i + 3][132];
      vector_state[i] = words[3 * i + 3][131:0];
    end
  endtask

  // frame origin as the dispatcher holds it, per axis {in_range, amount, significand}
  function automatic logic [103:0] decoded_frame(logic [103:0] frame);
    logic signed [7:0] exponent;
    logic [31:0] value;
    logic [7:0] biased;
    logic [24:0] magnitude;
    int shift;
    exponent = frame[103:96];
    decoded_frame = '0;
    decoded_frame[103:96] = exponent;
    for (int axis = 0; axis < 3; axis++) begin
      value = frame[32*axis +: 32];
      biased = value[30:23];
      magnitude = (biased == 8'd0) ? 25'd0 : {2'b01, value[22:0]};
      shift = 166 + int'(exponent) - int'(biased);
      decoded_frame[32*axis +: 25] = value[31] ? -magnitude : magnitude;
      decoded_frame[32*axis + 25 +: 6] = (shift >= 0 && shift <= 63) ? 6'(shift) : 6'd63;
      decoded_frame[32*axis + 31] = (biased == 8'd0) || (biased != 8'd255 && shift >= 1);
    end
  endfunction

  task automatic offer(int index);
    in_valid = 1'b1;
    in_ray = vector_ray[index];
    in_frame = decoded_frame(vector_frame[index]);
    in_side = SIDE_BITS'(index);
  endtask

  task automatic check_output();
    int index;
    if (out_valid !== pipe_valid[LATENCY-1]) begin
      errors++;
      $display("transform: cycle %0d out_valid %b, expected %b", cycle, out_valid, pipe_valid[LATENCY-1]);
      return;
    end
    if (!out_valid) begin
      return;
    end
    index = pipe_index[LATENCY-1];
    checked++;
    if (out_side !== SIDE_BITS'(index)) begin
      errors++;
      $display("transform: cycle %0d side %h, expected %h", cycle, out_side, SIDE_BITS'(index));
      return;
    end
    if (out_dispatch !== vector_dispatch[index]) begin
      $display("transform: vector %0d dispatch %b, expected %b", index, out_dispatch, vector_dispatch[index]);
    end else if (vector_dispatch[index] && out_state !== vector_state[index]) begin
      $display("transform: vector %0d state %h, expected %h", index, out_state, vector_state[index]);
    end else if (out_state[131:116] !== vector_state[index][131:116]) begin
      $display("transform: vector %0d ray id %h, expected %h", index, out_state[131:116], vector_state[index][131:116]);
    end else begin
      return;
    end
    errors++;
    $display("transform: vector %0d ray %h frame %h", index, vector_ray[index], vector_frame[index]);
  endtask

  // reference pipeline, cleared by a synchronous reset
  always @(posedge clk) begin
    cycle <= cycle + 1;
    for (int stage = LATENCY - 1; stage > 0; stage--) begin
      pipe_valid[stage] <= rst_n & pipe_valid[stage-1];
      pipe_index[stage] <= pipe_index[stage-1];
    end
    pipe_valid[0] <= rst_n & in_valid;
    pipe_index[0] <= int'(in_side);
  end

  always @(negedge clk) begin
    if (cycle > 2) begin
      check_output();
    end
  end

  initial begin
    load_vectors();
    cycle = 0;
    checked = 0;
    errors = 0;
    sent = 0;
    rst_n = 1'b0;
    in_valid = 1'b0;
    in_ray = '0;
    in_frame = '0;
    in_side = '0;
    for (int stage = 0; stage < LATENCY; stage++) begin
      pipe_valid[stage] = 1'b0;
      pipe_index[stage] = 0;
    end
    repeat (4) @(negedge clk);

    // rays mostly back to back, with one reset in mid-traffic
    reset_point = vector_count / 2;
    rst_n = 1'b1;
    while (sent < vector_count) begin
      if (sent == reset_point) begin
        // three rays in flight and one offered during reset are lost, then sent again from the first cycle after reset
        for (int i = 0; i < LATENCY; i++) begin
          offer(sent + i);
          if (i == LATENCY - 1) begin
            rst_n = 1'b0;
          end
          @(negedge clk);
        end
        offer(sent + LATENCY);
        @(negedge clk);
        rst_n = 1'b1;
        reset_point = -1;
      end
      if ($urandom_range(0, 9) < 8) begin
        offer(sent);
        sent++;
      end else begin
        in_valid = 1'b0;
        in_ray = {8{$urandom}};
        in_frame = 104'({4{$urandom}});
        in_side = SIDE_BITS'($urandom);
      end
      @(negedge clk);
    end
    in_valid = 1'b0;
    repeat (LATENCY + 2) @(negedge clk);

    if (checked != vector_count) begin
      errors++;
      $display("transform: %0d outputs checked, expected %0d", checked, vector_count);
    end
    if (errors != 0) begin
      $fatal(1, "transform: FAIL, %0d vectors, %0d mismatches", vector_count, errors);
    end
    $display("transform: PASS, %0d vectors, %0d outputs checked", vector_count, checked);
    $finish;
  end

endmodule
