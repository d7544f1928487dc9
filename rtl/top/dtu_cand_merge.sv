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
  logic              token_next;
  logic [TAG_BITS-1:0] token_tag_next;
  logic [1:0]        turn;
  logic [LANES-1:0]  first_pick;
  logic [LANES-1:0]  second_pick;
  logic [LANES-1:0]  last_pick;
  logic [1:0]        last_lane;
  logic              first_found;
  logic              second_found;
  logic [STORED_BITS-1:0] first_word;
  logic [STORED_BITS-1:0] second_word;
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
    logic incoming_kind;
    logic stay_present;
    logic stay_kind;
    logic move_present;
    logic move_kind;
    logic present_next;
    logic kind_next;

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

    // the head word's kind is kept in flags, prepared for both outcomes of
    // the pop and chosen by it, to keep the read mux out of the pick
    assign incoming_kind = lane_data[lane*64 + 62];
    assign stay_present = (count[lane] != '0) | write[lane];
    assign stay_kind = (count[lane] != '0) ? head_word[lane][KIND_BIT] : incoming_kind;
    assign move_present = (count[lane] > 3'd1) | write[lane];
    assign move_kind = (count[lane] > 3'd1) ? entry[lane][read_pointer[lane] + 2'd1][KIND_BIT] : incoming_kind;
    assign present_next = pop[lane] ? move_present : stay_present;
    assign kind_next = pop[lane] ? move_kind : stay_kind;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        head_token[lane] <= 1'b0;
        head_candidate[lane] <= 1'b0;
      end else begin
        head_token[lane] <= present_next & kind_next;
        head_candidate[lane] <= present_next & ~kind_next;
      end
    end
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

  assign token_next = |head_token;
  assign token_tag_next = head_word[token_lane][TAG_LSB +: TAG_BITS];

  // a done token reaches the completion table a cycle after it leaves the
  // buffer, which only delays the triangle-done reply
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      token <= 1'b0;
    end else begin
      token <= token_next;
    end
  end

  always_ff @(posedge clk) begin
    if (token_next) begin
      token_tag <= token_tag_next;
    end
  end

  // round-robin choice of candidates from turn, one-hot. a lane goes first when
  // no lane ahead of it in that order has a candidate, and second when one has
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      logic [1:0] place;
      logic [LANES-1:0] ahead;
      place = 2'(lane) - turn;
      ahead = '0;
      for (int other = 0; other < LANES; other++) begin
        logic [1:0] other_place;
        other_place = 2'(other) - turn;
        if (other_place < place) begin
          ahead[other] = head_candidate[other];
        end
      end
      first_pick[lane] = head_candidate[lane] & (ahead == '0);
      second_pick[lane] = head_candidate[lane] & (ahead != '0) & ((ahead & (ahead - 1'b1)) == '0);
    end
  end

  assign first_found = |head_candidate;
  assign second_found = |second_pick;

  always_comb begin
    first_word = '0;
    second_word = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      first_word = first_word | ({STORED_BITS{first_pick[lane]}} & head_word[lane]);
      second_word = second_word | ({STORED_BITS{second_pick[lane]}} & head_word[lane]);
    end
  end

  // output word
  assign fill_open = ~skid_valid;
  assign second_wanted = ~reply_valid;
  assign reply_take = fill_open & reply_valid;

  assign candidate_pick = {LANES{fill_open}} & (first_pick | ({LANES{second_wanted}} & second_pick));

  assign pop = candidate_pick | token_pick;
  assign taking = pop;
  assign fill_valid = fill_open & (reply_valid | first_found);

  always_comb begin
    if (reply_valid) begin
      fill_low = reply_word;
      fill_high = {first_found, first_word};
    end else begin
      fill_low = {first_found, first_word};
      fill_high = {second_found, second_word};
    end
  end

  assign last_pick = (second_found && second_wanted) ? second_pick : first_pick;

  always_comb begin
    last_lane = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (last_pick[lane]) begin
        last_lane = 2'(lane);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      turn <= '0;
    end else if (fill_open && first_found) begin
      turn <= last_lane + 1'b1;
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
