module dtu_completion_table
  import dtu_top_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,
  input  logic                override,

  input  logic                allocate,
  input  logic                allocate_config,
  input  logic [15:0]         allocate_id,
  input  logic                allocate_rejected,
  input  logic                allocate_formed,
  output logic                full,
  output logic [TAG_BITS-1:0] tail,

  input  logic                bundle_sent,
  input  logic [TAG_BITS-1:0] bundle_tag,
  input  logic                bundle_last,

  input  logic                token,
  input  logic [TAG_BITS-1:0] token_tag,

  output logic                reply_valid,
  output logic [44:0]         reply_word,
  input  logic                reply_take
);

  logic [TABLE_ENTRIES-1:0]     entry_config;
  logic [TABLE_ENTRIES-1:0]     entry_rejected;
  logic [TABLE_ENTRIES-1:0]     entry_formed;
  logic [15:0]                  entry_id [TABLE_ENTRIES];
  logic [BUNDLE_COUNT_BITS-1:0] entry_open [TABLE_ENTRIES];
  logic [TAG_BITS-1:0]          head;
  logic [TAG_BITS:0]            count;
  logic                         head_complete;
  logic                         reply_load;
  logic                         table_clock;
  logic                         reply_clock;
  logic                         reply_config;
  logic [15:0]                  reply_id;
  logic                         reply_rejected;

  // entries
  dtu_clock_gate u_table_gate (
    .clk     (clk),
    .en      (allocate | bundle_sent | token | override),
    .test_en (scan_en),
    .gclk    (table_clock)
  );

  always_ff @(posedge table_clock) begin
    for (int index = 0; index < TABLE_ENTRIES; index++) begin
      if (allocate && (tail == TAG_BITS'(index))) begin
        entry_config[index] <= allocate_config;
        entry_rejected[index] <= allocate_rejected;
        entry_formed[index] <= allocate_formed;
        entry_id[index] <= allocate_id;
        entry_open[index] <= '0;
      end else begin
        if (bundle_sent && (bundle_tag == TAG_BITS'(index))) begin
          entry_formed[index] <= bundle_last;
        end
        entry_open[index] <= entry_open[index] + BUNDLE_COUNT_BITS'(bundle_sent && (bundle_tag == TAG_BITS'(index))) - BUNDLE_COUNT_BITS'(token && (token_tag == TAG_BITS'(index)));
      end
    end
  end

  // pointers
  assign full = count[TAG_BITS];
  assign head_complete = (count != '0) & (entry_config[head] | (entry_formed[head] & (entry_open[head] == '0)));
  assign reply_load = head_complete & (~reply_valid | reply_take);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head <= '0;
      tail <= '0;
      count <= '0;
    end else begin
      if (allocate) begin
        tail <= tail + 1'b1;
      end
      if (reply_load) begin
        head <= head + 1'b1;
      end
      count <= count + {{TAG_BITS{1'b0}}, allocate} - {{TAG_BITS{1'b0}}, reply_load};
    end
  end

  // reply register
  dtu_clock_gate u_reply_gate (
    .clk     (clk),
    .en      (reply_load | override),
    .test_en (scan_en),
    .gclk    (reply_clock)
  );

  always_ff @(posedge reply_clock) begin
    if (reply_load) begin
      reply_config <= entry_config[head];
      reply_id <= entry_id[head];
      reply_rejected <= entry_config[head] & entry_rejected[head];
    end
  end

  // bits [63:19] of the status word
  assign reply_word = {1'b1, 1'b1, reply_config ? dtu_pkg::STATUS_CONFIG_ACK : dtu_pkg::STATUS_TRIANGLE_DONE, reply_id, reply_rejected, 24'b0};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reply_valid <= 1'b0;
    end else if (reply_load) begin
      reply_valid <= 1'b1;
    end else if (reply_take) begin
      reply_valid <= 1'b0;
    end
  end

endmodule
