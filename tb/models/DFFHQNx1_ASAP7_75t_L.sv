// Simulation model of the kit's rising-edge flop with inverted output.
module DFFHQNx1_ASAP7_75t_L (
  output logic QN,
  input  logic D,
  input  logic CLK
);

  always_ff @(posedge CLK)
    QN <= ~D;

endmodule
