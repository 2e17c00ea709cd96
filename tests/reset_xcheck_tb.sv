`timescale 1ns/1ps

module reset_xcheck_tb;

  localparam real CORE_PERIOD = 0.941;
  localparam real CAP_PERIOD = 2.0;
  localparam int RESET_CORE_CYCLES = 16;
  localparam int RESET_CAP_CYCLES = 8;
  localparam int IDLE_CYCLES = 400;
  localparam int RESPONSE_TIMEOUT = 100;
  localparam int PORTS = 8;

  // PORTS
  logic core_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic cap_clk = 1'b0;
  logic cap_rst_n = 1'b0;

  logic [63:0] cfg_in_data = '0;
  logic cfg_in_valid = 1'b0;
  wire cfg_in_ready;
  wire [63:0] cfg_out_data;
  wire cfg_out_valid;
  logic cfg_out_ready = 1'b0;

  wire [63:0] drv_data;
  wire drv_valid;
  wire drv_first;
  wire drv_last;
  logic drv_ready = 1'b0;

  logic [7:0] lane_data = '0;
  logic lane_valid = 1'b0;

  wire [15:0] scan_out;

  seymouria_dpd dut (
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .cap_clk         (cap_clk),
    .cap_rst_n       (cap_rst_n),
    .cfg_in_data     (cfg_in_data),
    .cfg_in_valid    (cfg_in_valid),
    .cfg_in_ready    (cfg_in_ready),
    .cfg_out_data    (cfg_out_data),
    .cfg_out_valid   (cfg_out_valid),
    .cfg_out_ready   (cfg_out_ready),
    .drv_data        (drv_data),
    .drv_valid       (drv_valid),
    .drv_first       (drv_first),
    .drv_last        (drv_last),
    .drv_ready       (drv_ready),
    .cap_lane0_data  (lane_data),
    .cap_lane0_valid (lane_valid),
    .cap_lane1_data  (lane_data),
    .cap_lane1_valid (lane_valid),
    .cap_lane2_data  (lane_data),
    .cap_lane2_valid (lane_valid),
    .cap_lane3_data  (lane_data),
    .cap_lane3_valid (lane_valid),
    .test_mode       (1'b0),
    .scan_en         (1'b0),
    .scan_clk        (1'b0),
    .scan_in         (16'h0),
    .scan_out        (scan_out)
  );

  // CLOCKS
  // cap_clk starts a quarter period late so that its edges never meet core_clk's at time zero.
  always #(CORE_PERIOD / 2) core_clk = !core_clk;

  initial begin
    #(CAP_PERIOD / 4);
    forever #(CAP_PERIOD / 2) cap_clk = !cap_clk;
  end

  // UNKNOWN COUNTS
  function automatic string port_name(input int index);
    case (index)
      0: return "cfg_in_ready";
      1: return "cfg_out_valid";
      2: return "drv_valid";
      3: return "drv_first";
      4: return "drv_last";
      5: return "scan_out";
      6: return "cfg_out_data";
      default: return "drv_data";
    endcase
  endfunction

  int checked [PORTS];
  int unknown [PORTS];
  real first_unknown [PORTS];
  bit checking = 1'b0;

  function automatic void sample(input int index, input logic [63:0] value, input logic active);
    if (active !== 1'b1)
      return;
    checked[index]++;
    if ($isunknown(value)) begin
      if (unknown[index] == 0)
        first_unknown[index] = $realtime;
      unknown[index]++;
    end
  endfunction

  always @(negedge core_clk) begin
    if (checking) begin
      sample(0, {63'h0, cfg_in_ready}, 1'b1);
      sample(1, {63'h0, cfg_out_valid}, 1'b1);
      sample(2, {63'h0, drv_valid}, 1'b1);
      sample(3, {63'h0, drv_first}, 1'b1);
      sample(4, {63'h0, drv_last}, 1'b1);
      sample(5, {48'h0, scan_out}, 1'b1);
      sample(6, cfg_out_data, cfg_out_valid);
      sample(7, drv_data, drv_valid);
    end
  end

  // RESET AND IDLE RUN
  // Both readies stay low through reset and the idle run, so that a register
  // without reset is not cleared by its own handshake logic.
  real reset_ns;
  int wait_cycles;
  int responses = 0;

  initial begin
    reset_ns = RESET_CORE_CYCLES * CORE_PERIOD;
    if (RESET_CAP_CYCLES * CAP_PERIOD > reset_ns)
      reset_ns = RESET_CAP_CYCLES * CAP_PERIOD;
    $display("reset held %0.3f ns from time zero", reset_ns);

    #(reset_ns);
    core_rst_n = 1'b1;
    cap_rst_n = 1'b1;
    checking = 1'b1;

    repeat (IDLE_CYCLES) @(posedge core_clk);

    // One register read (ID), so that cfg_out_data is seen while valid.
    @(negedge core_clk);
    cfg_out_ready = 1'b1;
    cfg_in_data = {8'h02, 8'h5A, 8'h00, 8'h00, 32'h0};
    cfg_in_valid = 1'b1;
    wait_cycles = 0;
    while (cfg_in_ready !== 1'b1 && wait_cycles < RESPONSE_TIMEOUT) begin
      @(negedge core_clk);
      wait_cycles++;
    end
    @(negedge core_clk);
    cfg_in_valid = 1'b0;
    cfg_in_data = '0;

    repeat (RESPONSE_TIMEOUT) begin
      @(negedge core_clk);
      if (cfg_out_valid === 1'b1)
        responses++;
    end
    checking = 1'b0;

    // RESULTS
    for (int index = 0; index < PORTS; index++) begin
      if (unknown[index] > 0)
        $display("FAIL %-14s X or Z in %0d of %0d cycles, first at %0.3f ns",
                 port_name(index), unknown[index], checked[index], first_unknown[index]);
      else if (index == 6 && responses == 0)
        $display("FAIL %-14s no response to the ID read", port_name(index));
      else
        $display("PASS %-14s %0d cycles checked", port_name(index), checked[index]);
    end
    $finish;
  end

endmodule
