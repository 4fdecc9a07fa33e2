// Behavioural stand-ins for the two ASAP7 cells that the RTL instantiates, for the proof only: the reset
// synchroniser's flop (QN is the inverse of D at the last rising edge) and the clock gate, whose gated clock
// feeds only the datapath that the proof leaves out.

module DFFHQNx1_ASAP7_75t_R (
  input  wire CLK,
  input  wire D,
  output reg  QN
);
  always @(posedge CLK) QN <= ~D;
endmodule

(* blackbox *)
module ICGx5_ASAP7_75t_R (
  input  wire CLK,
  input  wire ENA,
  input  wire SE,
  output wire GCLK
);
endmodule
