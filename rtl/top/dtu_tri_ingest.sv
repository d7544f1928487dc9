module dtu_tri_ingest
  import dtu_pkg::*;
  import dtu_top_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,

  input  logic                       tri_valid,
  output logic                       tri_ready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [TRI_BITS-1:0]        tri_data,
  /* verilator lint_on UNUSEDSIGNAL */

  input  logic                       read_request,
  output logic                       read_valid,
  output logic [QUEUE_USED_BITS-1:0] read_word,
  output logic                       override
);

  logic                          accept;
  logic                          input_clock;
  logic                          held;
  logic [311:0]                  record;
  logic [1:0]                    kind;
  logic                          is_config;
  logic                          queued;
  logic                          write;
  logic                          read_blocked;
  logic [2:0]                    limit;
  logic                          cull;
  logic [2:0]                    new_limit;
  logic                          limit_legal;
  logic                          read;
  logic [QUEUE_ADDRESS_BITS-1:0] write_pointer;
  logic [QUEUE_ADDRESS_BITS-1:0] read_pointer;
  logic [QUEUE_ADDRESS_BITS:0]   count;
  logic [QUEUE_ADDRESS_BITS+1:0] count_bound;
  logic                          ram_enable;
  logic [QUEUE_ADDRESS_BITS-1:0] ram_address;
  logic [QUEUE_BITS-1:0]         ram_write_data;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [QUEUE_BITS-1:0]         ram_read_data;
  /* verilator lint_on UNUSEDSIGNAL */

  // input register
  assign accept = tri_valid & tri_ready;

  dtu_clock_gate u_input_gate (
    .clk     (clk),
    .en      (accept | override),
    .test_en (scan_en),
    .gclk    (input_clock)
  );

  always_ff @(posedge input_clock) begin
    if (accept) begin
      record <= tri_data[311:0];
    end
  end

  // a held record waits while a read has the port. a read takes it only while ready is low, so no new record overwrites it
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held <= 1'b0;
    end else begin
      held <= accept | (queued & read);
    end
  end

  // configuration decode, at the queue write
  assign kind = record[1:0];
  assign queued = held & ((kind == TRI_KIND_TRIANGLE) | (kind == TRI_KIND_CONFIG));
  assign write = queued & ~read;
  assign is_config = write & (kind == TRI_KIND_CONFIG);
  assign new_limit = record[20:18];
  assign limit_legal = (new_limit >= 3'd1) & (new_limit <= 3'd4);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      limit <= 3'd4;
      cull <= 1'b0;
      override <= 1'b0;
    end else if (is_config && limit_legal) begin
      limit <= new_limit;
      cull <= record[21];
      override <= record[22];
    end
  end

  // queue, with the read and the write taking turns
  assign read = read_request & (count != '0) & ~(queued & tri_ready);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else begin
      if (write) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (read) begin
        read_pointer <= read_pointer + 1'b1;
      end
      count <= count + {{QUEUE_ADDRESS_BITS{1'b0}}, write} - {{QUEUE_ADDRESS_BITS{1'b0}}, read};
    end
  end

  assign ram_enable = write | read;
  assign ram_address = write ? write_pointer : read_pointer;
  assign ram_write_data = {{(QUEUE_BITS-QUEUE_USED_BITS){1'b0}}, cull, limit, record};

  dtu_tri_queue_ram u_queue (
    .clk        (clk),
    .enable     (ram_enable),
    .write      (write),
    .address    (ram_address),
    .write_data (ram_write_data),
    .read_data  (ram_read_data)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= read;
    end
  end

  assign read_word = ram_read_data[QUEUE_USED_BITS-1:0];

  // ready leaves room for the held record and one more, and drops for a cycle to let a wanted read take the port
  assign count_bound = {1'b0, count} + {{(QUEUE_ADDRESS_BITS+1){1'b0}}, held} + {{(QUEUE_ADDRESS_BITS+1){1'b0}}, tri_ready};
  assign read_blocked = read_request & queued & tri_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tri_ready <= 1'b0;
    end else begin
      tri_ready <= (count_bound < (QUEUE_ADDRESS_BITS+2)'(QUEUE_RECORDS)) & ~read_blocked;
    end
  end

  // assertion arming, by the reset count of the level's top module
  let armed = dtu_top.armed_after_reset;

  a_queue_room: assert property (@(posedge clk) disable iff (!rst_n || !armed) write |-> count != (QUEUE_ADDRESS_BITS+1)'(QUEUE_RECORDS));

endmodule
