module dtu_top(clk, data_in, data_out);
  input clk;
  input data_in;
  output data_out;
  wire clk;
  wire data_in;
  wire data_out;

  DFFHQNx1_ASAP7_75t_R early_flop (.CLK(clk), .D(data_in), .QN(data_out));
  dtu_lane u_lane0 (.clk(clk));
  dtu_lane u_lane1 (.clk(clk));
  dtu_lane u_lane2 (.clk(clk));
  dtu_lane u_lane3 (.clk(clk));
endmodule
