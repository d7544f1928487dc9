module dtu_cand_merge
  import dtu_pkg::*;
  import dtu_top_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,
  input  logic                override,
  input  logic                listen,

  input  logic [LANES-1:0]    lane_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [LANES*64-1:0] lane_data,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [LANES-1:0]    credit,
  output logic [LANES-1:0]    taking,

  input  logic                reply_valid,
  input  logic [44:0]         reply_word,
  output logic                reply_take,

  output logic                token,
  output logic [TAG_BITS-1:0] token_tag,

  output logic                cand_valid,
  input  logic                cand_ready,
  output logic [127:0]        cand_data
);

  // bits [18:0] of every word are zero and a lane sends only valid words,
  // so neither is stored
  localparam int unsigned WORD_LSB = 19;
  localparam int unsigned HALF_BITS = 64 - WORD_LSB;
  localparam int unsigned STORED_BITS = HALF_BITS - 1;
  localparam int unsigned KIND_BIT = 62 - WORD_LSB;
  localparam int unsigned TAG_LSB = 56 - WORD_LSB;

  logic [STORED_BITS-1:0] entry [LANES][MERGE_DEPTH];
  logic [1:0]        write_pointer [LANES];
  logic [1:0]        read_pointer [LANES];
  logic [2:0]        count [LANES];
  logic [LANES-1:0]  write;
  logic [LANES-1:0]  pop;
  logic [STORED_BITS-1:0] head_word [LANES];
  logic [LANES-1:0]  head_token;
  logic [LANES-1:0]  head_candidate;
  logic [LANES-1:0]  token_pick;
  logic [1:0]        token_lane;
  logic [1:0]        turn;
  logic [2*LANES-1:0] doubled;
  logic [LANES-1:0]  rotated;
  logic              first_found;
  logic [1:0]        first_offset;
  logic              second_found;
  logic [1:0]        second_offset;
  logic [1:0]        first_lane;
  logic [1:0]        second_lane;
  logic [LANES-1:0]  candidate_pick;
  logic              second_wanted;
  logic              fill_open;
  logic              fill_valid;
  logic [HALF_BITS-1:0] fill_low;
  logic [HALF_BITS-1:0] fill_high;
  logic              skid_valid;
  logic              high_valid;
  logic [2*HALF_BITS-1:0] skid_data;
  logic [2*STORED_BITS-1:0] output_next;
  logic [2*STORED_BITS-1:0] output_data;
  logic              output_free;
  logic              output_load;
  logic              skid_load;
  logic              output_clock;
  logic              skid_clock;

  // lane buffers
  for (genvar lane = 0; lane < LANES; lane++) begin : g_buffer
    assign write[lane] = listen & lane_valid[lane];

    for (genvar slot = 0; slot < MERGE_DEPTH; slot++) begin : g_entry
      logic entry_write;
      logic entry_clock;
      logic [STORED_BITS-1:0] stored;

      assign entry_write = write[lane] & (write_pointer[lane] == 2'(slot));

      dtu_clock_gate u_entry_gate (
        .clk     (clk),
        .en      (entry_write | override),
        .test_en (scan_en),
        .gclk    (entry_clock)
      );

      always_ff @(posedge entry_clock) begin
        if (entry_write) begin
          stored <= lane_data[lane*64 + WORD_LSB +: STORED_BITS];
        end
      end

      assign entry[lane][slot] = stored;
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        write_pointer[lane] <= '0;
        read_pointer[lane] <= '0;
        count[lane] <= '0;
      end else begin
        if (write[lane]) begin
          write_pointer[lane] <= write_pointer[lane] + 1'b1;
        end
        if (pop[lane]) begin
          read_pointer[lane] <= read_pointer[lane] + 1'b1;
        end
        count[lane] <= count[lane] + {2'b0, write[lane]} - {2'b0, pop[lane]};
      end
    end

    assign head_word[lane] = entry[lane][read_pointer[lane]];
    assign head_token[lane] = (count[lane] != '0) & head_word[lane][KIND_BIT];
    assign head_candidate[lane] = (count[lane] != '0) & ~head_word[lane][KIND_BIT];
  end

  // done tokens
  always_comb begin
    token_pick = '0;
    token_lane = '0;
    for (int lane = LANES - 1; lane >= 0; lane--) begin
      if (head_token[lane]) begin
        token_pick = '0;
        token_pick[lane] = 1'b1;
        token_lane = 2'(lane);
      end
    end
  end

  assign token = |head_token;
  assign token_tag = head_word[token_lane][TAG_LSB +: TAG_BITS];

  // round-robin choice of candidates
  assign doubled = {head_candidate, head_candidate};
  assign rotated = doubled[{1'b0, turn} +: LANES];

  always_comb begin
    first_found = 1'b0;
    first_offset = '0;
    second_found = 1'b0;
    second_offset = '0;
    for (int offset = 0; offset < LANES; offset++) begin
      if (rotated[offset]) begin
        if (!first_found) begin
          first_found = 1'b1;
          first_offset = 2'(offset);
        end else if (!second_found) begin
          second_found = 1'b1;
          second_offset = 2'(offset);
        end
      end
    end
  end

  assign first_lane = turn + first_offset;
  assign second_lane = turn + second_offset;

  // output word
  assign fill_open = ~skid_valid;
  assign second_wanted = ~reply_valid;
  assign reply_take = fill_open & reply_valid;

  always_comb begin
    candidate_pick = '0;
    if (fill_open && first_found) begin
      candidate_pick[first_lane] = 1'b1;
    end
    if (fill_open && second_found && second_wanted) begin
      candidate_pick[second_lane] = 1'b1;
    end
  end

  assign pop = candidate_pick | token_pick;
  assign taking = pop;
  assign fill_valid = fill_open & (reply_valid | first_found);

  always_comb begin
    if (reply_valid) begin
      fill_low = reply_word;
      fill_high = first_found ? {1'b1, head_word[first_lane]} : '0;
    end else begin
      fill_low = first_found ? {1'b1, head_word[first_lane]} : '0;
      fill_high = second_found ? {1'b1, head_word[second_lane]} : '0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      turn <= '0;
    end else if (fill_open && first_found) begin
      if (second_found && second_wanted) begin
        turn <= second_lane + 1'b1;
      end else begin
        turn <= first_lane + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit <= '0;
    end else begin
      credit <= pop;
    end
  end

  // a skid register lets cand_ready act only on register enables
  assign output_free = ~cand_valid | cand_ready;
  assign output_load = output_free & (skid_valid | fill_valid);
  assign skid_load = ~output_free & fill_valid;

  dtu_clock_gate u_output_gate (
    .clk     (clk),
    .en      (output_load | override),
    .test_en (scan_en),
    .gclk    (output_clock)
  );

  assign output_next = skid_valid ? {skid_data[2*HALF_BITS-2:HALF_BITS], skid_data[HALF_BITS-2:0]} : {fill_high[HALF_BITS-2:0], fill_low[HALF_BITS-2:0]};

  always_ff @(posedge output_clock) begin
    if (output_load) begin
      output_data <= output_next;
    end
  end

  // the valid bits of the halves fall with cand_valid
  assign cand_data = {high_valid, output_data[2*STORED_BITS-1:STORED_BITS], {WORD_LSB{1'b0}}, cand_valid, output_data[STORED_BITS-1:0], {WORD_LSB{1'b0}}};

  dtu_clock_gate u_skid_gate (
    .clk     (clk),
    .en      (skid_load | override),
    .test_en (scan_en),
    .gclk    (skid_clock)
  );

  always_ff @(posedge skid_clock) begin
    if (skid_load) begin
      skid_data <= {fill_high, fill_low};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cand_valid <= 1'b0;
      high_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      if (output_free) begin
        cand_valid <= skid_valid | fill_valid;
        high_valid <= skid_valid ? skid_data[2*HALF_BITS-1] : (fill_valid & fill_high[HALF_BITS-1]);
      end
      if (output_free) begin
        skid_valid <= 1'b0;
      end else if (fill_valid) begin
        skid_valid <= 1'b1;
      end
    end
  end

endmodule
