// Kit flop model with a delayed input, for the burst sweep.
module DFFHQNx1_ASAP7_75t_L (
  output logic QN,
  input  logic D,
  input  logic CLK
);

  real  delay_ns = 0.0;
  logic late = 1'b0;

  // The delay stands for the routed path into a pointer synchronizer, so
  // only those flops take one (+write_ns into core_clk, +read_ns into
  // cap_clk). It must stay below a period of the sampling clock.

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
