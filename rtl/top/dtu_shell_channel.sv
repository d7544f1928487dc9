module dtu_shell_channel
  import dtu_pkg::*;
  import dtu_top_pkg::*;
(
  input  logic                               clk,
  input  logic                               rst_n,
  input  logic                               scan_en,
  input  logic                               override,

  input  logic                               load,
  input  logic [SHELL_VALUES*COORD_BITS-1:0] load_base,
  input  logic [SHELL_VALUES*SIXTEENTHS_BITS-1:0] load_second,
  input  logic [SHELL_VALUES*STEP_BITS-1:0]  load_column,
  input  logic [SHELL_VALUES*STEP_BITS-1:0]  load_row,
  input  logic [1:0]                         load_lane,
  input  logic                               load_half,
  input  logic [15:0]                        load_id,
  input  logic [2:0]                         load_limit,
  input  logic                               load_cull,
  input  logic [TAG_BITS-1:0]                load_tag,

  output logic                               active,
  output logic [1:0]                         lane,
  output logic [1:0]                         kind,
  output logic [DISP_BITS-1:0]               data,
  input  logic                               taken,
  output logic                               finish
);

  // per axis, the low bound, the floor of the high bound and its round-up bit
  localparam int unsigned BOUNDS_BITS = 3 * (2 * COORD_BITS + 1);

  logic                       starting;
  logic                       half;
  logic [15:0]                id;
  logic [2:0]                 limit;
  logic                       cull;
  logic [TAG_BITS-1:0]        tag;
  logic [6:0]                 transfer;
  logic [4:0]                 column;
  logic [4:0]                 row;
  logic [4:0]                 row_end;
  logic [SIXTEENTHS_BITS-1:0] first [SHELL_VALUES];
  logic [SIXTEENTHS_BITS-1:0] second [SHELL_VALUES];
  logic [SIXTEENTHS_BITS-1:0] row_next [SHELL_VALUES];
  logic [STEP_BITS-1:0]       step_column [SHELL_VALUES];
  logic [STEP_BITS-1:0]       step_row [SHELL_VALUES];
  logic [SHELL_VALUES*SIXTEENTHS_BITS-1:0] first_values;
  logic [SHELL_VALUES*SIXTEENTHS_BITS-1:0] second_values;
  logic [BOUNDS_BITS-1:0]     first_bounds;
  logic [BOUNDS_BITS-1:0]     second_bounds;
  logic [SIXTEENTHS_BITS-1:0] along [SHELL_VALUES];
  logic [SIXTEENTHS_BITS-1:0] along_twice [SHELL_VALUES];
  logic [SIXTEENTHS_BITS-1:0] down [SHELL_VALUES];
  logic [SIXTEENTHS_BITS-1:0] down_along [SHELL_VALUES];
  logic                       row_change;
  logic                       in_row;
  logic                       two_in_row;
  logic [63:0]                first_word;
  logic [63:0]                second_word;
  logic [7:0]                 first_entry;
  logic [7:0]                 second_entry;
  logic [7:0]                 next_position;
  logic                       last;
  logic                       ending;
  logic                       step;
  logic                       advance;
  logic                       state_clock;

  // fields of one load
  dtu_clock_gate u_state_gate (
    .clk     (clk),
    .en      (load | active | override),
    .test_en (scan_en),
    .gclk    (state_clock)
  );

  always_ff @(posedge state_clock) begin
    if (load) begin
      lane <= load_lane;
      half <= load_half;
      id <= load_id;
      limit <= load_limit;
      cull <= load_cull;
      tag <= load_tag;
    end
  end

  // walk per shell and axis
  for (genvar combo = 0; combo < SHELL_VALUES; combo++) begin : g_combo
    logic [SIXTEENTHS_BITS-1:0] column_step;
    logic [SIXTEENTHS_BITS-1:0] row_step;

    assign column_step = {{3{step_column[combo][STEP_BITS-1]}}, step_column[combo]};
    assign row_step = {{3{step_row[combo][STEP_BITS-1]}}, step_row[combo]};
    assign along[combo] = second[combo] + column_step;
    assign along_twice[combo] = second[combo] + {column_step[SIXTEENTHS_BITS-2:0], 1'b0};
    assign down[combo] = row_next[combo] + row_step;
    assign down_along[combo] = row_next[combo] + column_step;

    assign first_values[combo*SIXTEENTHS_BITS +: SIXTEENTHS_BITS] = first[combo];
    assign second_values[combo*SIXTEENTHS_BITS +: SIXTEENTHS_BITS] = second[combo];

    // row_next is position 0 of the row below the second position, so that no
    // step chains two additions. it takes its first row step at the start
    always_ff @(posedge state_clock) begin
      if (load) begin
        first[combo] <= {load_base[combo*COORD_BITS +: COORD_BITS], 4'b0};
        second[combo] <= load_second[combo*SIXTEENTHS_BITS +: SIXTEENTHS_BITS];
        row_next[combo] <= {load_base[combo*COORD_BITS +: COORD_BITS], 4'b0};
        step_column[combo] <= load_column[combo*STEP_BITS +: STEP_BITS];
        step_row[combo] <= load_row[combo*STEP_BITS +: STEP_BITS];
      end else if (step) begin
        if (two_in_row) begin
          first[combo] <= along[combo];
          second[combo] <= along_twice[combo];
        end else if (in_row) begin
          first[combo] <= along[combo];
          second[combo] <= row_next[combo];
        end else begin
          first[combo] <= row_next[combo];
          second[combo] <= down_along[combo];
        end
        if (row_change) begin
          row_next[combo] <= down[combo];
        end
      end
    end
  end

  // the walk runs one transfer ahead of the bounds registers, which hold the
  // transfer on the link. a load primes it with positions 0 and 1, and column
  // and row follow the second position
  assign row_end = 5'd16 - row;
  assign in_row = column < row_end;
  assign two_in_row = (column + 5'd2) <= row_end;
  assign next_position = {transfer + 7'd1, 1'b0};
  assign last = transfer == 7'(GRID_TRANSFERS - 1);
  assign step = active & taken;
  assign row_change = starting | ~two_in_row;
  assign advance = step & ~starting;
  assign ending = advance & last;

  // finish is raised as many transfers before the last one as a ray takes from
  // the dispatcher through the transform, so the bundle's first ray reaches the
  // link in the cycle after the last grid words. nothing else for the lane can
  // come between, because the dispatcher opens no bundle on a lane that a
  // channel is still loading
  assign finish = advance & (transfer == 7'(GRID_TRANSFERS - 2 - XFORM_LATENCY));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
    end else if (load) begin
      active <= 1'b1;
    end else if (ending) begin
      active <= 1'b0;
    end
  end

  always_ff @(posedge state_clock) begin
    if (load) begin
      starting <= 1'b1;
      transfer <= '0;
      column <= 5'd1;
      row <= '0;
    end else if (step) begin
      starting <= 1'b0;
      if (advance) begin
        transfer <= transfer + 1'b1;
      end
      if (two_in_row) begin
        column <= column + 5'd2;
      end else if (in_row) begin
        column <= '0;
        row <= row + 1'b1;
      end else begin
        column <= 5'd1;
        row <= row + 1'b1;
      end
    end
  end

  // grid word bounds
  function automatic logic [BOUNDS_BITS-1:0] grid_bounds(input logic [SHELL_VALUES*SIXTEENTHS_BITS-1:0] values);
    logic [BOUNDS_BITS-1:0] bounds;
    for (int axis = 0; axis < 3; axis++) begin
      logic [SIXTEENTHS_BITS-1:0] lower;
      logic [SIXTEENTHS_BITS-1:0] upper;
      logic [SIXTEENTHS_BITS-1:0] low;
      logic [SIXTEENTHS_BITS-1:0] high;
      lower = values[axis*SIXTEENTHS_BITS +: SIXTEENTHS_BITS];
      upper = values[(axis + 3)*SIXTEENTHS_BITS +: SIXTEENTHS_BITS];
      if (lower < upper) begin
        low = lower;
        high = upper;
      end else begin
        low = upper;
        high = lower;
      end
      bounds[21*axis +: 21] = {high[3:0] != 4'b0, high[13:4], low[13:4]};
    end
    return bounds;
  endfunction

  function automatic logic [63:0] grid_word(input logic [BOUNDS_BITS-1:0] bounds);
    logic [63:0] word;
    word = '0;
    for (int axis = 0; axis < 3; axis++) begin
      word[20*axis +: 10] = bounds[21*axis +: 10];
      word[20*axis + 10 +: 10] = bounds[21*axis + 10 +: 10] + {9'b0, bounds[21*axis + 20]};
    end
    return word;
  endfunction

  always_ff @(posedge state_clock) begin
    if (step) begin
      first_bounds <= grid_bounds(first_values);
      second_bounds <= grid_bounds(second_values);
    end
  end

  always_ff @(posedge state_clock) begin
    if (load) begin
      first_entry <= dtu_bank_table_pkg::bank_entry(8'd0);
      second_entry <= dtu_bank_table_pkg::bank_entry(8'd1);
    end else if (advance) begin
      first_entry <= dtu_bank_table_pkg::bank_entry(next_position);
      second_entry <= dtu_bank_table_pkg::bank_entry(next_position + 8'd1);
    end
  end

  assign first_word = grid_word(first_bounds);
  assign second_word = grid_word(second_bounds);

  // transfer
  assign kind = starting ? DISP_START : DISP_GRID;

  always_comb begin
    data = '0;
    if (starting) begin
      data[0] = half;
      data[16:1] = id;
      data[19:17] = limit;
      data[20] = cull;
      data[24:21] = tag;
    end else begin
      data[63:0] = first_word;
      data[69:64] = {half, first_entry[4:0]};
      data[72:70] = first_entry[7:5];
      data[73] = 1'b1;
      data[137:74] = second_word;
      data[143:138] = {half, second_entry[4:0]};
      data[146:144] = second_entry[7:5];
      data[147] = ~last;
    end
  end

  // assertion arming, by the reset count of the level's top module
  let armed = dtu_top.armed_after_reset;

  a_grid_unbroken: assert property (@(posedge clk) disable iff (!rst_n || !armed)
    active && !starting && transfer > 7'(GRID_TRANSFERS - 2 - XFORM_LATENCY) |-> taken);

endmodule
