module dtu_dispatch_link
  import dtu_pkg::*;
  import dtu_top_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,
  input  logic                      override,

  input  logic                      ray_valid,
  input  logic                      ray_half,
  input  logic [RAY_STATE_BITS-1:0] ray_state,
  input  logic                      end_request,
  input  logic                      end_request_half,

  input  logic [CHANNELS-1:0]       channel_valid,
  input  logic [2*CHANNELS-1:0]     channel_kind,
  input  logic [CHANNELS*DISP_BITS-1:0] channel_data,
  output logic [CHANNELS-1:0]       channel_taken,

  output logic                      load,
  output logic                      end_pending,
  output logic                      disp_valid,
  output logic [1:0]                disp_kind,
  output logic [DISP_BITS-1:0]      disp_data
);

  logic                 end_half;
  logic                 end_send;
  logic                 channel_send;
  logic [1:0]           next_kind;
  logic [DISP_BITS-1:0] next_data;
  logic                 data_clock;

  // bundle end
  assign end_send = end_pending & ~ray_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      end_pending <= 1'b0;
    end else if (end_request) begin
      end_pending <= 1'b1;
    end else if (end_send) begin
      end_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (end_request) begin
      end_half <= end_request_half;
    end
  end

  // a ray first, then an end, then grid words
  assign channel_send = ~ray_valid & ~end_pending & (|channel_valid);
  assign channel_taken[0] = channel_send & channel_valid[0];
  assign channel_taken[1] = channel_send & ~channel_valid[0] & channel_valid[1];
  assign load = ray_valid | end_pending | (|channel_valid);

  always_comb begin
    next_kind = DISP_GRID;
    next_data = '0;
    if (ray_valid) begin
      next_kind = DISP_RAY;
      next_data[RAY_STATE_BITS] = ray_half;
      next_data[RAY_STATE_BITS-1:0] = ray_state;
    end else if (end_pending) begin
      next_kind = DISP_END;
      next_data[0] = end_half;
    end else if (channel_valid[0]) begin
      next_kind = channel_kind[1:0];
      next_data = channel_data[DISP_BITS-1:0];
    end else begin
      next_kind = channel_kind[3:2];
      next_data = channel_data[2*DISP_BITS-1:DISP_BITS];
    end
  end

  // link register
  dtu_clock_gate u_data_gate (
    .clk     (clk),
    .en      (load | override),
    .test_en (scan_en),
    .gclk    (data_clock)
  );

  always_ff @(posedge data_clock) begin
    if (load) begin
      disp_kind <= next_kind;
      disp_data <= next_data;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      disp_valid <= 1'b0;
    end else begin
      disp_valid <= load;
    end
  end

endmodule
