// Synchronizer flop chain for one bit entering a clock domain.
module dpd_sync #(
  parameter int STAGES = 2
) (
  input  logic clk,
  input  logic d,
  output logic q
);

  // Kit flops chained QN to D, so that no inverter sits between the stages
  // and each stage feeds only the next one. An even count restores polarity.
  logic [STAGES:0] level;

  assign level[0] = d;

  for (genvar stage = 0; stage < STAGES; stage++) begin : stage_flop
    DFFHQNx1_ASAP7_75t_L flop (
      .CLK (clk),
      .D   (level[stage]),
      .QN  (level[stage+1])
    );
  end

  assign q = (STAGES % 2 == 0) ? level[STAGES] : ~level[STAGES];

endmodule
