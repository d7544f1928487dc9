module dtu_clock_gate (
  input  logic clk,
  input  logic en,
  input  logic test_en,
  output logic gclk
);

  // the kit cell is instantiated by name, which keeps it through synthesis and lets simulation use its library model
  ICGx1_ASAP7_75t_R u_cell (
    .CLK (clk),
    .ENA (en),
    .SE  (test_en),
    .GCLK(gclk)
  );

endmodule
