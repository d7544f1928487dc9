module dtu_tri_queue_ram (
  input  logic         clk,
  input  logic         enable,
  input  logic         write,
  input  logic [5:0]   address,
  input  logic [511:0] write_data,
  output logic [511:0] read_data
);

  fakeram7_64x256 u_low (
    .clk     (clk),
    .ce_in   (enable),
    .we_in   (write),
    .addr_in (address),
    .wd_in   (write_data[255:0]),
    .rd_out  (read_data[255:0])
  );

  fakeram7_64x256 u_high (
    .clk     (clk),
    .ce_in   (enable),
    .we_in   (write),
    .addr_in (address),
    .wd_in   (write_data[511:256]),
    .rd_out  (read_data[511:256])
  );

endmodule
