module dtu_lane_fifo
  import dtu_pkg::*;
  import dtu_lane_pkg::*;
(
  input  logic        clk,
  input  logic        reset_n,
  input  logic        test_en,
  input  logic        reserve,
  input  logic        candidate_write,
  input  fifo_entry_t candidate_entry,
  input  logic        reservation_drop,
  input  logic [1:0]  token_wanted,
  input  logic        entry_pop,
  output logic        room,
  output logic        token_write,
  output logic        token_half,
  output logic        head_valid,
  output fifo_entry_t head_entry
);

  localparam int unsigned COUNT_BITS = FIFO_POINTER_BITS + 1;

  // claimed counts entries and reservations together
  logic [COUNT_BITS-1:0]        claimed;
  logic [COUNT_BITS-1:0]        count;
  logic [FIFO_POINTER_BITS-1:0] write_pointer;
  logic [FIFO_POINTER_BITS-1:0] read_pointer;

  // a done token uses a cycle in which stage 12 writes nothing
  assign token_write = |token_wanted && !candidate_write && claimed != COUNT_BITS'(FIFO_ENTRIES);
  assign token_half = !token_wanted[0];

  // a waiting token keeps one entry free, so that issue never waits on stage 12
  assign room = claimed + COUNT_BITS'(|token_wanted) < COUNT_BITS'(FIFO_ENTRIES);

  logic        write;
  fifo_entry_t write_entry;

  assign write = candidate_write || token_write;

  always_comb begin
    write_entry = candidate_entry;
    if (!candidate_write) begin
      write_entry = '0;
      write_entry.token = 1'b1;
      write_entry.half = token_half;
    end
  end

  // pointers and counts
  logic control_clk;

  dtu_clock_gate u_control_gate (
    .clk    (clk),
    .en     (reserve || write || reservation_drop || entry_pop || !reset_n),
    .test_en(test_en),
    .gclk   (control_clk)
  );

  always_ff @(posedge control_clk) begin
    if (!reset_n) begin
      claimed <= '0;
      count <= '0;
      write_pointer <= '0;
      read_pointer <= '0;
    end else begin
      claimed <= claimed + COUNT_BITS'(reserve) + COUNT_BITS'(token_write)
                 - COUNT_BITS'(reservation_drop) - COUNT_BITS'(entry_pop);
      count <= count + COUNT_BITS'(write) - COUNT_BITS'(entry_pop);
      if (write) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (entry_pop) begin
        read_pointer <= read_pointer + 1'b1;
      end
    end
  end

  // storage, one gate per entry
  fifo_entry_t [FIFO_ENTRIES-1:0] storage;

  for (genvar e = 0; e < FIFO_ENTRIES; e++) begin : g_entry
    logic        entry_clk;
    fifo_entry_t held;

    dtu_clock_gate u_gate (
      .clk    (clk),
      .en     (write && write_pointer == FIFO_POINTER_BITS'(e)),
      .test_en(test_en),
      .gclk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      held <= write_entry;
    end

    assign storage[e] = held;
  end

  assign head_valid = count != '0;
  assign head_entry = storage[read_pointer];

  // assertion arming, by the reset count of the level's top module
  let armed = dtu_lane.armed_after_reset;

  a_fifo_overflow: assert property (@(posedge clk) disable iff (!reset_n || !armed) write |-> count != COUNT_BITS'(FIFO_ENTRIES));
  a_fifo_claimed: assert property (@(posedge clk) disable iff (!reset_n || !armed) claimed <= COUNT_BITS'(FIFO_ENTRIES));
  a_fifo_underflow: assert property (@(posedge clk) disable iff (!reset_n || !armed) entry_pop |-> head_valid);

endmodule
