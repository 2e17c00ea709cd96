// Simulation model of the kit's rising-edge flop with inverted output, for
// the burst sweep (scripts/capture_burst.py --delays). It samples D after a
// transport delay that stands for the routed path into a synchronizer: the
// plusarg +write_ns=<ns> for the flops of a write pointer synchronizer (into
// core_clk), +read_ns=<ns> for those of a read pointer synchronizer (into
// cap_clk), and none for the other flops. A delay below one period of the
// sampling clock moves only the first stage's sampling.
module DFFHQNx1_ASAP7_75t_L (
  output logic QN,
  input  logic D,
  input  logic CLK
);

  real  delay_ns = 0.0;
  logic late = 1'b0;

  initial begin
    string path;
    path = $sformatf("%m");
    for (int i = 0; i + 17 < path.len(); i++) begin
      if (path.substr(i, i + 17) == "write_pointer_sync")
        void'($value$plusargs("write_ns=%f", delay_ns));
      if (path.substr(i, i + 16) == "read_pointer_sync")
        void'($value$plusargs("read_ns=%f", delay_ns));
    end
  end

  always @(D)
    late <= #(delay_ns) D;

  always_ff @(posedge CLK)
    QN <= ~late;

endmodule
