module dtu_ray_ingest
  import dtu_top_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,
  input  logic                       override,

  input  logic                       ray_valid,
  output logic                       ray_ready,
  input  logic [255:0]               ray_data,

  output logic                       held,
  output logic [RAY_NUMBER_BITS-1:0] arrived,
  output logic                       leaving,
  input  logic                       bypass,
  input  logic                       read,
  input  logic [7:0]                 read_address,
  input  logic                       read_wanted,
  input  logic [RAY_NUMBER_BITS-1:0] base_distance,
  output logic [255:0]               ray_word
);

  logic                       accept;
  logic                       input_clock;
  logic [255:0]               input_ray;
  logic                       write;
  logic                       read_pending;
  logic                       buffer_enable;
  logic [7:0]                 buffer_address;
  logic [255:0]               buffer_data;
  logic [RAY_NUMBER_BITS-1:0] waiting;
  logic [RAY_NUMBER_BITS:0]   waiting_bound;
  logic                       window_open;
  logic                       read_blocked;

  // input register
  assign accept = ray_valid & ray_ready;

  dtu_clock_gate u_input_gate (
    .clk     (clk),
    .en      (accept | override),
    .test_en (scan_en),
    .gclk    (input_clock)
  );

  always_ff @(posedge input_clock) begin
    if (accept) begin
      input_ray <= ray_data;
    end
  end

  // a held ray leaves by bypass or by a buffer write. the dispatcher reads
  // only in a cycle where the held ray may stay, because ready was low
  assign write = held & ~bypass & ~read;
  assign leaving = held & (bypass | ~read);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held <= 1'b0;
    end else if (accept) begin
      held <= 1'b1;
    end else if (leaving) begin
      held <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      arrived <= '0;
    end else if (leaving) begin
      arrived <= arrived + 1'b1;
    end
  end

  // ray buffer
  assign buffer_enable = write | read;
  assign buffer_address = write ? arrived[7:0] : read_address;

  dtu_ray_buffer_ram u_buffer (
    .clk        (clk),
    .enable     (buffer_enable),
    .write      (write),
    .address    (buffer_address),
    .write_data (input_ray),
    .read_data  (buffer_data)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
    end else begin
      read_pending <= read;
    end
  end

  assign ray_word = read_pending ? buffer_data : input_ray;

  // ready, with room for every ray that can still arrive
  assign waiting = -base_distance;
  assign waiting_bound = {waiting[RAY_NUMBER_BITS-1], waiting} + {{RAY_NUMBER_BITS{1'b0}}, held} + {{RAY_NUMBER_BITS{1'b0}}, ray_ready};
  assign window_open = waiting_bound[RAY_NUMBER_BITS] | (waiting_bound[RAY_NUMBER_BITS-1:BUFFER_ADDRESS_BITS] == '0);
  assign read_blocked = read_wanted & held & ray_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ray_ready <= 1'b0;
    end else begin
      ray_ready <= window_open & ~read_blocked;
    end
  end

endmodule
