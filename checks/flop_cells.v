// Flip-flops with a clock-to-output delay for the gate-level simulations
`timescale 1ns/1ps

// The kit's models switch in zero time, and clock buffers and gates only add
// delta cycles, so a flip-flop early on the clock would pass its new value to
// the next one within the same edge. The 10 ps output delay lets every
// flip-flop sample before any output moves.

module delayed_SDFHx1 (output QN, input D, input SE, input SI, input CLK);
  wire cell_output;
  SDFHx1_ASAP7_75t_R kit_cell (.QN(cell_output), .D(D), .SE(SE), .SI(SI), .CLK(CLK));
  assign #0.01 QN = cell_output;
endmodule

module delayed_SDFHx2 (output QN, input D, input SE, input SI, input CLK);
  wire cell_output;
  SDFHx2_ASAP7_75t_R kit_cell (.QN(cell_output), .D(D), .SE(SE), .SI(SI), .CLK(CLK));
  assign #0.01 QN = cell_output;
endmodule

module delayed_SDFHx3 (output QN, input D, input SE, input SI, input CLK);
  wire cell_output;
  SDFHx3_ASAP7_75t_R kit_cell (.QN(cell_output), .D(D), .SE(SE), .SI(SI), .CLK(CLK));
  assign #0.01 QN = cell_output;
endmodule

module delayed_SDFHx4 (output QN, input D, input SE, input SI, input CLK);
  wire cell_output;
  SDFHx4_ASAP7_75t_R kit_cell (.QN(cell_output), .D(D), .SE(SE), .SI(SI), .CLK(CLK));
  assign #0.01 QN = cell_output;
endmodule

module delayed_DFFHQNx1 (output QN, input D, input CLK);
  wire cell_output;
  DFFHQNx1_ASAP7_75t_R kit_cell (.QN(cell_output), .D(D), .CLK(CLK));
  assign #0.01 QN = cell_output;
endmodule

module delayed_DFFHQNx2 (output QN, input D, input CLK);
  wire cell_output;
  DFFHQNx2_ASAP7_75t_R kit_cell (.QN(cell_output), .D(D), .CLK(CLK));
  assign #0.01 QN = cell_output;
endmodule

module delayed_DFFHQNx3 (output QN, input D, input CLK);
  wire cell_output;
  DFFHQNx3_ASAP7_75t_R kit_cell (.QN(cell_output), .D(D), .CLK(CLK));
  assign #0.01 QN = cell_output;
endmodule
