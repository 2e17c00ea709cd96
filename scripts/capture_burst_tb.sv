`timescale 1ns/1fs

// One capture of the capture unit with a burst of a faster cap_clk.
module capture_burst_tb;

  localparam real CORE_HALF_NS = 8.0 / 17.0;   // 1.0625 GHz
  localparam real SLOW_NS = 2.0;               // 500 MHz

  real fast_ns = 1.0;
  int  burst_pairs = 10;
  int  burst_after = 1600;
  real offset_ns = 0.0;
  int  avg = 2;

  logic clk = 1'b0;
  logic cap_clk = 1'b0;
  logic rst = 1'b1;
  logic cap_rst = 1'b1;
  logic start = 1'b0;
  logic [31:0] lane_data = '0;
  logic [3:0] lane_valid = 4'hf;

  logic         done;
  logic [2:0]   result;
  logic [3:0]   short_lanes;
  logic [3:0]   capm_ce;
  logic [3:0]   capm_we;
  logic [31:0]  capm_addr;
  logic [255:0] capm_wdata;

  dpd_capture dut (
    .clk            (clk),
    .rst            (rst),
    .fifo_rst       (rst),
    .cap_reset_seen (1'b0),
    .start          (start),
    .abort          (1'b0),
    .avg_log2       (avg[1:0]),
    .done           (done),
    .result         (result),
    .short_lanes    (short_lanes),
    .capm_ce        (capm_ce),
    .capm_we        (capm_we),
    .capm_addr      (capm_addr),
    .capm_wdata     (capm_wdata),
    .capm_rdata     ('0),
    .cap_clk        (cap_clk),
    .cap_rst        (cap_rst),
    .lane_data      (lane_data),
    .lane_valid     (lane_valid)
  );

  // CLOCKS
  always #(CORE_HALF_NS) clk = ~clk;

  int  pushes = 0;
  int  burst_left = -1;
  real period_ns = SLOW_NS;

  // The period is chosen at each rising edge for the cycle that it begins.
  // The burst starts at the first rising edge after pair burst_after was
  // pushed and lasts burst_pairs periods of fast_ns.
  initial begin
    void'($value$plusargs("fast=%f", fast_ns));
    void'($value$plusargs("pairs=%d", burst_pairs));
    void'($value$plusargs("after=%d", burst_after));
    void'($value$plusargs("offset=%f", offset_ns));
    void'($value$plusargs("avg=%d", avg));
    #(offset_ns);
    forever begin
      if (burst_left < 0 && pushes >= burst_after)
        burst_left = burst_pairs;
      if (burst_left > 0) begin
        period_ns = fast_ns;
        burst_left--;
      end else
        period_ns = SLOW_NS;
      cap_clk = 1'b1;
      #(period_ns / 2.0) cap_clk = 1'b0;
      #(period_ns / 2.0);
    end
  end

  always @(posedge cap_clk)
    if (dut.push)
      pushes++;

  // Lane data changes a quarter period after each edge. Every valid stays
  // high, except with +drop=<n>, the bad input of the sweep: all four valids
  // are low for the edges while pair n is pushed, a valid gap.
  int drop_at = 0;

  initial
    void'($value$plusargs("drop=%d", drop_at));

  always @(cap_clk) begin
    #(period_ns / 4.0);
    lane_data = $urandom;
    lane_valid = (drop_at > 0 && pushes == drop_at) ? 4'h0 : 4'hf;
  end

  // MONITORS
  bit overflow = 1'b0;
  int pops = 0;
  int max_seen = 0;   // entries that lane 0's write side counts as taken, once pushing began

  function automatic int from_gray(logic [3:0] gray);
    logic [3:0] binary;
    binary[3] = gray[3];
    for (int i = 2; i >= 0; i--)
      binary[i] = binary[i+1] ^ gray[i];
    return binary;
  endfunction

  always @(posedge cap_clk) begin
    if (dut.push_ready && dut.full != '0)
      overflow = 1'b1;
    if (!cap_rst && dut.armed === 1'b1) begin
      int taken;
      taken = (dut.gen_lane[0].fifo.write_binary - from_gray(dut.gen_lane[0].fifo.read_gray_synced)) & 15;
      if (taken > max_seen)
        max_seen = taken;
    end
  end

  always @(posedge clk)
    if (dut.pop)
      pops++;

  // RUN
  real burst_ns;
  real excess;

  initial begin
    string outcome;
    int expected;
    #20.0;
    @(posedge cap_clk) cap_rst <= 1'b0;
    @(posedge clk) rst <= 1'b0;
    repeat (4) @(posedge clk);
    start <= 1'b1;
    @(posedge clk) start <= 1'b0;
    expected = 512 << avg;
    fork
      begin
        do @(posedge clk); while (done !== 1'b1);
      end
      begin
        #(4.0 * expected * SLOW_NS + 2000.0);
      end
    join_any
    disable fork;
    // An overflow must end as the specification says, with the lanes
    // stopped and no done. Any other ending is an error of the run.
    burst_ns = burst_pairs * fast_ns;
    excess = burst_pairs - burst_ns / (4.0 * CORE_HALF_NS);
    if (done === 1'b1 && result === 3'b000 && pops == expected && !overflow && burst_left == 0)
      outcome = "absorbed";
    else if (done !== 1'b1 && overflow && dut.stopped === 1'b1)
      outcome = "overflow";
    else
      outcome = "error";
    $display("RESULT fast=%.4f pairs=%0d after=%0d offset=%.4f avg=%0d excess=%.3f outcome=%s pops=%0d pushes=%0d max_seen=%0d done=%b result=%b",
             fast_ns, burst_pairs, burst_after, offset_ns, avg, excess, outcome, pops, pushes, max_seen, done, result);
    $finish;
  end

endmodule
