package dtu_lane_pkg;

  // slots, stack and banks
  localparam int unsigned SLOT_BITS = 5;
  localparam int unsigned STACK_ADDRESS_BITS = 7;
  localparam int unsigned BANK_ADDRESS_BITS = 6;
  localparam int unsigned RAY_BANK_BITS = 46;
  localparam int unsigned ROLES = 6;
  localparam int unsigned CHILDREN = 4;

  // stack entry fields
  localparam int unsigned ENTRY_PATH_LSB = 2;
  localparam int unsigned ENTRY_COUNT_LSB = 8;
  localparam int unsigned ENTRY_CHILDREN_LSB = 11;

  // boxes and slab test
  localparam int unsigned PLANE_BITS = 10;
  localparam int unsigned BOX_BITS = 60;
  localparam int unsigned AXES = 3;
  localparam int unsigned RAY_FIELD_BITS = 116;
  localparam int unsigned KEY_BITS = 14;
  localparam int unsigned PRODUCT_BITS = 23;
  localparam int unsigned SCALED_BITS = 21;

  // candidate fifo entry
  localparam int unsigned FIFO_POINTER_BITS = 4;

  typedef struct packed {
    logic                 token;
    logic                 half;
    logic [15:0]          ray_id;
    logic [5:0]           path;
    logic [2:0]           count;
    logic [7:0]           children;
  } fifo_entry_t;

  // pop fields that ride with a pop from stage 3 to stage 12
  typedef struct packed {
    logic [SLOT_BITS-1:0] slot;
    logic                 half;
    logic [1:0]           level;
    logic [5:0]           path;
    logic                 at_limit;
    logic [1:0]           position;
    logic [1:0]           cursor;
    logic [2:0]           live;
    logic [15:0]          ray_id;
  } pop_tag_t;

  // lowest set bit, as one-hot and as an index
  // each output is an or-tree, which keeps the scheduler's path short
  function automatic logic [31:0] lowest_one(input logic [31:0] bits);
    logic [31:0] one;
    for (int n = 0; n < 32; n++) begin
      one[n] = bits[n] && !(|(bits & ((32'd1 << n) - 32'd1)));
    end
    return one;
  endfunction

  function automatic logic [SLOT_BITS-1:0] one_index(input logic [31:0] one);
    logic [SLOT_BITS-1:0] index;
    for (int k = 0; k < SLOT_BITS; k++) begin
      logic [31:0] mask;
      for (int n = 0; n < 32; n++) begin
        mask[n] = n[k];
      end
      index[k] = |(one & mask);
    end
    return index;
  endfunction

  // n = 17 j - j (j - 1) / 2 + i
  function automatic logic [7:0] position_number(input logic [4:0] i, input logic [4:0] j);
    logic [8:0] row;
    row = 9'(j) * (9'd35 - 9'(j));
    return 8'(row >> 1) + 8'(i);
  endfunction

  // banks of one pop, with the word each bank reads and the bank of each role (a, b, c, ab, bc, ca)
  typedef struct packed {
    logic [dtu_pkg::SHELL_BANKS-1:0][4:0] word;
    logic [ROLES-1:0][2:0] bank;
  } pop_banks_t;

  function automatic pop_banks_t pop_banks(input logic [1:0] level, input logic [5:0] path);
    logic [4:0]            corner_i;
    logic [4:0]            corner_j;
    logic [4:0]            side;
    logic [4:0]            half_side;
    logic                  flipped;
    logic [ROLES-1:0][4:0] role_i;
    logic [ROLES-1:0][4:0] role_j;
    pop_banks_t            banks;

    // corner a and orientation from the path, one level at a time
    corner_i = 5'd0;
    corner_j = 5'd0;
    flipped = 1'b0;
    for (int k = 0; k < 3; k++) begin
      if (k < int'(level)) begin
        if (path[2 * k]) begin
          corner_i = flipped ? corner_i - 5'(8 >> k) : corner_i + 5'(8 >> k);
        end
        if (path[2 * k + 1]) begin
          corner_j = flipped ? corner_j - 5'(8 >> k) : corner_j + 5'(8 >> k);
        end
        if (&path[2 * k +: 2]) begin
          flipped = !flipped;
        end
      end
    end

    side = flipped ? -(5'd16 >> level) : 5'd16 >> level;
    half_side = flipped ? -(5'd8 >> level) : 5'd8 >> level;
    role_i[0] = corner_i;
    role_j[0] = corner_j;
    role_i[1] = corner_i + side;
    role_j[1] = corner_j;
    role_i[2] = corner_i;
    role_j[2] = corner_j + side;
    role_i[3] = corner_i + half_side;
    role_j[3] = corner_j;
    role_i[4] = corner_i + half_side;
    role_j[4] = corner_j + half_side;
    role_i[5] = corner_i;
    role_j[5] = corner_j + half_side;

    banks = '0;
    for (int r = 0; r < ROLES; r++) begin
      logic [7:0] entry;
      entry = dtu_bank_table_pkg::bank_entry(position_number(role_i[r], role_j[r]));
      banks.bank[r] = entry[7:5];
      banks.word[entry[7:5]] = entry[4:0];
    end
    return banks;
  endfunction

endpackage
