`timescale 1ns / 1ps

// The kit's flop, with 20 ps on QN. In a zero-delay netlist a flop behind a deeper clock branch would
// otherwise sample its SI after the previous flop of its chain has already changed.
module delayed_SDFHx1_ASAP7_75t_R (QN, D, SE, SI, CLK);
  output QN;
  input D, SE, SI, CLK;

  wire cell_qn;

  SDFHx1_ASAP7_75t_R u_cell (.QN(cell_qn), .D(D), .SE(SE), .SI(SI), .CLK(CLK));

  assign #0.02 QN = cell_qn;

endmodule
