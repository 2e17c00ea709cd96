// Synchronizer flop chain for one bit entering a clock domain.
module dpd_sync #(
  parameter int STAGES = 2
) (
  input  logic clk,
  input  logic d,
  output logic q
);

  logic [STAGES-1:0] chain;

  always_ff @(posedge clk)
    chain <= {chain[STAGES-2:0], d};

  assign q = chain[STAGES-1];

endmodule
