// Top level of the seymouria-dpd predistortion engine.
module seymouria_dpd #(
  parameter int CORR_LAGS = 8
) (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        cap_clk,
  input  logic        cap_rst_n,

  input  logic [63:0] cfg_in_data,
  input  logic        cfg_in_valid,
  output logic        cfg_in_ready,
  output logic [63:0] cfg_out_data,
  output logic        cfg_out_valid,
  input  logic        cfg_out_ready,

  output logic [63:0] drv_data,
  output logic        drv_valid,
  output logic        drv_first,
  output logic        drv_last,
  input  logic        drv_ready,

  input  logic [7:0]  cap_lane0_data,
  input  logic        cap_lane0_valid,
  input  logic [7:0]  cap_lane1_data,
  input  logic        cap_lane1_valid,
  input  logic [7:0]  cap_lane2_data,
  input  logic        cap_lane2_valid,
  input  logic [7:0]  cap_lane3_data,
  input  logic        cap_lane3_valid,

  input  logic        test_mode,
  input  logic        scan_en,
  input  logic        scan_clk,
  // The chains are stitched after placement, so scan_in has no load in the RTL.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0] scan_out
);

  localparam logic [3:0] PHASE_IDLE      = 4'd0;
  localparam logic [3:0] PHASE_DRIVE     = 4'd1;
  localparam logic [3:0] PHASE_CAPTURE   = 4'd3;
  localparam logic [3:0] PHASE_ACQUIRE   = 4'd4;
  localparam logic [3:0] PHASE_CORRELATE = 4'd5;
  localparam logic [3:0] PHASE_ERROR     = 4'd6;
  localparam logic [3:0] PHASE_FORWARD   = 4'd7;
  localparam logic [3:0] PHASE_WEIGHT    = 4'd8;
  localparam logic [3:0] PHASE_INVERSE   = 4'd9;
  localparam logic [3:0] PHASE_UPDATE    = 4'd10;

  assign scan_out = '0;

  // CLOCK ROOTS
  logic core_root_clk;
  logic cap_root_clk;

  dpd_clock_mux u_core_clock_mux (
    .clk0    (core_clk),
    .clk1    (scan_clk),
    .select  (test_mode),
    .clk_out (core_root_clk)
  );

  dpd_clock_mux u_cap_clock_mux (
    .clk0    (cap_clk),
    .clk1    (scan_clk),
    .select  (test_mode),
    .clk_out (cap_root_clk)
  );

  // RESET SYNCHRONIZERS
  logic core_reset_core_n;
  logic core_reset_cap_n;
  logic cap_reset_cap_n;
  logic cap_reset_core_n;

  dpd_sync u_core_reset_sync (
    .clk (core_root_clk),
    .d   (core_rst_n),
    .q   (core_reset_core_n)
  );

  dpd_sync u_core_reset_cap_sync (
    .clk (cap_root_clk),
    .d   (core_rst_n),
    .q   (core_reset_cap_n)
  );

  dpd_sync u_cap_reset_sync (
    .clk (cap_root_clk),
    .d   (cap_rst_n),
    .q   (cap_reset_cap_n)
  );

  dpd_sync u_cap_reset_core_sync (
    .clk (core_root_clk),
    .d   (cap_rst_n),
    .q   (cap_reset_core_n)
  );

  logic core_rst;           // core reset in core_clk
  logic cap_seen_rst;       // capture reset in core_clk
  logic cap_rst;            // capture reset in cap_clk
  logic core_seen_rst;      // core reset in cap_clk

  assign core_rst = test_mode ? !core_rst_n : !core_reset_core_n;
  assign cap_seen_rst = test_mode ? !cap_rst_n : !cap_reset_core_n;
  assign cap_rst = test_mode ? !cap_rst_n : !cap_reset_cap_n;
  assign core_seen_rst = test_mode ? !core_rst_n : !core_reset_cap_n;

  // SEQUENCER AND PACKET WIRES
  logic [3:0]  phase;
  logic        running;
  logic [31:0] status_word;
  logic [15:0] iter_done;
  logic [15:0] rejects;
  logic [15:0] aborts;
  logic [31:0] peak_word;
  logic [31:0] peak_value;
  logic [9:0]  work_base;
  logic [4:0]  corr_sel;
  logic [31:0] corr_value;

  logic [15:0] p_iterations;
  logic [1:0]  p_avg_log2;
  logic [15:0] p_settle;
  logic [9:0]  p_window_base;
  logic [7:0]  p_peak_ratio;
  logic [15:0] p_gain;
  logic [15:0] p_norm;
  logic [15:0] p_timeout;
  logic        p_track;
  logic [7:0]  p_retry_limit;

  logic        cmd_start;
  logic        cmd_acquire;
  logic        cmd_stop;

  logic [1:0]  w_avg_log2;
  logic [7:0]  w_peak_ratio;
  logic [15:0] w_gain;
  logic [15:0] w_norm;

  // UNIT HANDSHAKES
  logic        drive_start;
  logic        drive_done;
  logic        cap_start;
  logic        cap_abort;
  logic        cap_done;
  logic [2:0]  cap_result;
  logic [3:0]  cap_short_lanes;
  logic        corr_start;
  logic        corr_abort;
  logic        corr_done;
  logic [9:0]  corr_base;
  logic [5:0]  corr_peak_lag;
  logic [31:0] corr_peak_value;
  logic        corr_qualified;
  logic        err_start;
  logic        err_abort;
  logic        err_done;
  logic [9:0]  err_offset;
  logic        xf_start;
  logic        xf_abort;
  logic        xf_done;
  logic [1:0]  xf_pass;
  logic        upd_start;
  logic        upd_done;

  // CLOCK GATES
  // Each gate is also opened by its unit's abort pulse, because the sequencer
  // leaves the phase in the same cycle and the unit must still see the abort.
  logic capture_enable;
  logic correlator_enable;
  logic error_enable;
  logic transform_enable;
  logic update_enable;
  logic drive_enable;

  assign capture_enable = (phase == PHASE_CAPTURE) || cap_abort || core_rst || cap_seen_rst;
  assign correlator_enable = (phase == PHASE_ACQUIRE) || (phase == PHASE_CORRELATE) || corr_abort || core_rst;
  assign error_enable = (phase == PHASE_ERROR) || err_abort || core_rst;
  assign transform_enable = (phase == PHASE_FORWARD) || (phase == PHASE_WEIGHT) || (phase == PHASE_INVERSE)
                            || xf_abort || core_rst;
  assign update_enable = (phase == PHASE_UPDATE) || core_rst;
  assign drive_enable = (phase == PHASE_DRIVE) || core_rst;

  logic capture_clk;
  logic correlator_clk;
  logic error_clk;
  logic transform_clk;
  logic update_clk;
  logic drive_clk;

  dpd_clock_gate u_capture_clock_gate (
    .clk_in      (core_root_clk),
    .enable      (capture_enable),
    .test_enable (scan_en),
    .clk_out     (capture_clk)
  );

  dpd_clock_gate u_correlator_clock_gate (
    .clk_in      (core_root_clk),
    .enable      (correlator_enable),
    .test_enable (scan_en),
    .clk_out     (correlator_clk)
  );

  dpd_clock_gate u_error_clock_gate (
    .clk_in      (core_root_clk),
    .enable      (error_enable),
    .test_enable (scan_en),
    .clk_out     (error_clk)
  );

  dpd_clock_gate u_transform_clock_gate (
    .clk_in      (core_root_clk),
    .enable      (transform_enable),
    .test_enable (scan_en),
    .clk_out     (transform_clk)
  );

  dpd_clock_gate u_update_clock_gate (
    .clk_in      (core_root_clk),
    .enable      (update_enable),
    .test_enable (scan_en),
    .clk_out     (update_clk)
  );

  dpd_clock_gate u_drive_clock_gate (
    .clk_in      (core_root_clk),
    .enable      (drive_enable),
    .test_enable (scan_en),
    .clk_out     (drive_clk)
  );

  // MEMORY BUSES PER OWNER
  logic [3:0]   packet_drvm_ce;
  logic [3:0]   packet_drvm_we;
  logic [31:0]  packet_drvm_addr;
  logic [255:0] packet_drvm_wdata;
  logic [3:0]   drive_drvm_ce;
  logic [3:0]   drive_drvm_we;
  logic [31:0]  drive_drvm_addr;
  logic [255:0] drive_drvm_wdata;
  logic [3:0]   update_drvm_ce;
  logic [3:0]   update_drvm_we;
  logic [31:0]  update_drvm_addr;
  logic [255:0] update_drvm_wdata;

  logic [3:0]   packet_capm_ce;
  logic [3:0]   packet_capm_we;
  logic [31:0]  packet_capm_addr;
  logic [255:0] packet_capm_wdata;
  logic [3:0]   capture_capm_ce;
  logic [3:0]   capture_capm_we;
  logic [31:0]  capture_capm_addr;
  logic [255:0] capture_capm_wdata;
  logic [3:0]   correlator_capm_ce;
  logic [3:0]   correlator_capm_we;
  logic [31:0]  correlator_capm_addr;
  logic [255:0] correlator_capm_wdata;
  logic [3:0]   error_capm_ce;
  logic [3:0]   error_capm_we;
  logic [31:0]  error_capm_addr;
  logic [255:0] error_capm_wdata;

  logic [7:0]   packet_errm_ce;
  logic [7:0]   packet_errm_we;
  logic [63:0]  packet_errm_addr;
  logic [511:0] packet_errm_wdata;
  logic [7:0]   error_errm_ce;
  logic [7:0]   error_errm_we;
  logic [63:0]  error_errm_addr;
  logic [511:0] error_errm_wdata;
  logic [7:0]   transform_errm_ce;
  logic [7:0]   transform_errm_we;
  logic [63:0]  transform_errm_addr;
  logic [511:0] transform_errm_wdata;
  logic [7:0]   update_errm_ce;
  logic [7:0]   update_errm_we;
  logic [63:0]  update_errm_addr;
  logic [511:0] update_errm_wdata;

  logic         packet_tgtm_ce;
  logic         packet_tgtm_we;
  logic [7:0]   packet_tgtm_addr;
  logic [127:0] packet_tgtm_wdata;
  logic         correlator_tgtm_ce;
  logic         correlator_tgtm_we;
  logic [7:0]   correlator_tgtm_addr;
  logic [127:0] correlator_tgtm_wdata;
  logic         error_tgtm_ce;
  logic         error_tgtm_we;
  logic [7:0]   error_tgtm_addr;
  logic [127:0] error_tgtm_wdata;

  logic [1:0]   packet_coefm_ce;
  logic [1:0]   packet_coefm_we;
  logic [15:0]  packet_coefm_addr;
  logic [255:0] packet_coefm_wdata;
  logic [1:0]   transform_coefm_ce;
  logic [1:0]   transform_coefm_we;
  logic [15:0]  transform_coefm_addr;
  logic [255:0] transform_coefm_wdata;

  logic         packet_twm_ce;
  logic         packet_twm_we;
  logic [7:0]   packet_twm_addr;
  logic [31:0]  packet_twm_wdata;
  logic         transform_twm_ce;
  logic         transform_twm_we;
  logic [7:0]   transform_twm_addr;
  logic [31:0]  transform_twm_wdata;

  // MEMORY BUSES AT THE WRAPPERS
  logic [3:0]   drvm_ce;
  logic [3:0]   drvm_we;
  logic [31:0]  drvm_addr;
  logic [255:0] drvm_wdata;
  logic [255:0] drvm_rdata;

  logic [3:0]   capm_ce;
  logic [3:0]   capm_we;
  logic [31:0]  capm_addr;
  logic [255:0] capm_wdata;
  logic [255:0] capm_rdata;

  logic [7:0]   errm_ce;
  logic [7:0]   errm_we;
  logic [63:0]  errm_addr;
  logic [511:0] errm_wdata;
  logic [511:0] errm_rdata;

  logic         tgtm_ce;
  logic         tgtm_we;
  logic [7:0]   tgtm_addr;
  logic [127:0] tgtm_wdata;
  logic [127:0] tgtm_rdata;

  logic [1:0]   coefm_ce;
  logic [1:0]   coefm_we;
  logic [15:0]  coefm_addr;
  logic [255:0] coefm_wdata;
  logic [255:0] coefm_rdata;

  logic         twm_ce;
  logic         twm_we;
  logic [7:0]   twm_addr;
  logic [31:0]  twm_wdata;
  logic [31:0]  twm_rdata;

  // MEMORY OWNERSHIP BY PHASE
  always_comb begin
    drvm_ce = '0;
    drvm_we = '0;
    drvm_addr = '0;
    drvm_wdata = '0;
    case (phase)
      PHASE_IDLE: begin
        drvm_ce = packet_drvm_ce;
        drvm_we = packet_drvm_we;
        drvm_addr = packet_drvm_addr;
        drvm_wdata = packet_drvm_wdata;
      end
      PHASE_DRIVE: begin
        drvm_ce = drive_drvm_ce;
        drvm_we = drive_drvm_we;
        drvm_addr = drive_drvm_addr;
        drvm_wdata = drive_drvm_wdata;
      end
      PHASE_UPDATE: begin
        drvm_ce = update_drvm_ce;
        drvm_we = update_drvm_we;
        drvm_addr = update_drvm_addr;
        drvm_wdata = update_drvm_wdata;
      end
      default: ;
    endcase
  end

  always_comb begin
    capm_ce = '0;
    capm_we = '0;
    capm_addr = '0;
    capm_wdata = '0;
    case (phase)
      PHASE_IDLE: begin
        capm_ce = packet_capm_ce;
        capm_we = packet_capm_we;
        capm_addr = packet_capm_addr;
        capm_wdata = packet_capm_wdata;
      end
      PHASE_CAPTURE: begin
        capm_ce = capture_capm_ce;
        capm_we = capture_capm_we;
        capm_addr = capture_capm_addr;
        capm_wdata = capture_capm_wdata;
      end
      PHASE_ACQUIRE, PHASE_CORRELATE: begin
        capm_ce = correlator_capm_ce;
        capm_we = correlator_capm_we;
        capm_addr = correlator_capm_addr;
        capm_wdata = correlator_capm_wdata;
      end
      PHASE_ERROR: begin
        capm_ce = error_capm_ce;
        capm_we = error_capm_we;
        capm_addr = error_capm_addr;
        capm_wdata = error_capm_wdata;
      end
      default: ;
    endcase
  end

  always_comb begin
    errm_ce = '0;
    errm_we = '0;
    errm_addr = '0;
    errm_wdata = '0;
    case (phase)
      PHASE_IDLE: begin
        errm_ce = packet_errm_ce;
        errm_we = packet_errm_we;
        errm_addr = packet_errm_addr;
        errm_wdata = packet_errm_wdata;
      end
      PHASE_ERROR: begin
        errm_ce = error_errm_ce;
        errm_we = error_errm_we;
        errm_addr = error_errm_addr;
        errm_wdata = error_errm_wdata;
      end
      PHASE_FORWARD, PHASE_WEIGHT, PHASE_INVERSE: begin
        errm_ce = transform_errm_ce;
        errm_we = transform_errm_we;
        errm_addr = transform_errm_addr;
        errm_wdata = transform_errm_wdata;
      end
      PHASE_UPDATE: begin
        errm_ce = update_errm_ce;
        errm_we = update_errm_we;
        errm_addr = update_errm_addr;
        errm_wdata = update_errm_wdata;
      end
      default: ;
    endcase
  end

  always_comb begin
    tgtm_ce = 1'b0;
    tgtm_we = 1'b0;
    tgtm_addr = '0;
    tgtm_wdata = '0;
    case (phase)
      PHASE_IDLE: begin
        tgtm_ce = packet_tgtm_ce;
        tgtm_we = packet_tgtm_we;
        tgtm_addr = packet_tgtm_addr;
        tgtm_wdata = packet_tgtm_wdata;
      end
      PHASE_ACQUIRE, PHASE_CORRELATE: begin
        tgtm_ce = correlator_tgtm_ce;
        tgtm_we = correlator_tgtm_we;
        tgtm_addr = correlator_tgtm_addr;
        tgtm_wdata = correlator_tgtm_wdata;
      end
      PHASE_ERROR: begin
        tgtm_ce = error_tgtm_ce;
        tgtm_we = error_tgtm_we;
        tgtm_addr = error_tgtm_addr;
        tgtm_wdata = error_tgtm_wdata;
      end
      default: ;
    endcase
  end

  always_comb begin
    coefm_ce = '0;
    coefm_we = '0;
    coefm_addr = '0;
    coefm_wdata = '0;
    twm_ce = 1'b0;
    twm_we = 1'b0;
    twm_addr = '0;
    twm_wdata = '0;
    case (phase)
      PHASE_IDLE: begin
        coefm_ce = packet_coefm_ce;
        coefm_we = packet_coefm_we;
        coefm_addr = packet_coefm_addr;
        coefm_wdata = packet_coefm_wdata;
        twm_ce = packet_twm_ce;
        twm_we = packet_twm_we;
        twm_addr = packet_twm_addr;
        twm_wdata = packet_twm_wdata;
      end
      PHASE_FORWARD, PHASE_WEIGHT, PHASE_INVERSE: begin
        coefm_ce = transform_coefm_ce;
        coefm_we = transform_coefm_we;
        coefm_addr = transform_coefm_addr;
        coefm_wdata = transform_coefm_wdata;
        twm_ce = transform_twm_ce;
        twm_we = transform_twm_we;
        twm_addr = transform_twm_addr;
        twm_wdata = transform_twm_wdata;
      end
      default: ;
    endcase
  end

  // SRAM WRAPPERS
  dpd_sram_256x64 u_drive_ram0 (
    .clk   (core_root_clk),
    .rst   (core_rst),
    .ce    (drvm_ce[0]),
    .we    (drvm_we[0]),
    .addr  (drvm_addr[0*8 +: 8]),
    .wdata (drvm_wdata[0*64 +: 64]),
    .rdata (drvm_rdata[0*64 +: 64])
  );

  dpd_sram_256x64 u_drive_ram1 (
    .clk   (core_root_clk),
    .rst   (core_rst),
    .ce    (drvm_ce[1]),
    .we    (drvm_we[1]),
    .addr  (drvm_addr[1*8 +: 8]),
    .wdata (drvm_wdata[1*64 +: 64]),
    .rdata (drvm_rdata[1*64 +: 64])
  );

  dpd_sram_256x64 u_drive_ram2 (
    .clk   (core_root_clk),
    .rst   (core_rst),
    .ce    (drvm_ce[2]),
    .we    (drvm_we[2]),
    .addr  (drvm_addr[2*8 +: 8]),
    .wdata (drvm_wdata[2*64 +: 64]),
    .rdata (drvm_rdata[2*64 +: 64])
  );

  dpd_sram_256x64 u_drive_ram3 (
    .clk   (core_root_clk),
    .rst   (core_rst),
    .ce    (drvm_ce[3]),
    .we    (drvm_we[3]),
    .addr  (drvm_addr[3*8 +: 8]),
    .wdata (drvm_wdata[3*64 +: 64]),
    .rdata (drvm_rdata[3*64 +: 64])
  );

  dpd_sram_256x64 u_capture_ram0 (
    .clk   (core_root_clk),
    .rst   (core_rst),
    .ce    (capm_ce[0]),
    .we    (capm_we[0]),
    .addr  (capm_addr[0*8 +: 8]),
    .wdata (capm_wdata[0*64 +: 64]),
    .rdata (capm_rdata[0*64 +: 64])
  );

  dpd_sram_256x64 u_capture_ram1 (
    .clk   (core_root_clk),
    .rst   (core_rst),
    .ce    (capm_ce[1]),
    .we    (capm_we[1]),
    .addr  (capm_addr[1*8 +: 8]),
    .wdata (capm_wdata[1*64 +: 64]),
    .rdata (capm_rdata[1*64 +: 64])
  );

  dpd_sram_256x64 u_capture_ram2 (
    .clk   (core_root_clk),
    .rst   (core_rst),
    .ce    (capm_ce[2]),
    .we    (capm_we[2]),
    .addr  (capm_addr[2*8 +: 8]),
    .wdata (capm_wdata[2*64 +: 64]),
    .rdata (capm_rdata[2*64 +: 64])
  );

  dpd_sram_256x64 u_capture_ram3 (
    .clk   (core_root_clk),
    .rst   (core_rst),
    .ce    (capm_ce[3]),
    .we    (capm_we[3]),
    .addr  (capm_addr[3*8 +: 8]),
    .wdata (capm_wdata[3*64 +: 64]),
    .rdata (capm_rdata[3*64 +: 64])
  );

  dpd_sram_256x64 u_error_ram0 (
    .clk   (core_root_clk),
    .rst   (core_rst),
    .ce    (errm_ce[0]),
    .we    (errm_we[0]),
    .addr  (errm_addr[0*8 +: 8]),
    .wdata (errm_wdata[0*64 +: 64]),
    .rdata (errm_rdata[0*64 +: 64])
  );

  dpd_sram_256x64 u_error_ram1 (
    .clk   (core_root_clk),
    .rst   (core_rst),
    .ce    (errm_ce[1]),
    .we    (errm_we[1]),
    .addr  (errm_addr[1*8 +: 8]),
    .wdata (errm_wdata[1*64 +: 64]),
    .rdata (errm_rdata[1*64 +: 64])
  );

  dpd_sram_256x64 u_error_ram2 (
    .clk   (core_root_clk),
    .rst   (core_rst),
    .ce    (errm_ce[2]),
    .we    (errm_we[2]),
    .addr  (errm_addr[2*8 +: 8]),
    .wdata (errm_wdata[2*64 +: 64]),
    .rdata (errm_rdata[2*64 +: 64])
  );

  dpd_sram_256x64 u_error_ram3 (
    .clk   (core_root_clk),
    .rst   (core_rst),
    .ce    (errm_ce[3]),
    .we    (errm_we[3]),
    .addr  (errm_addr[3*8 +: 8]),
    .wdata (errm_wdata[3*64 +: 64]),
    .rdata (errm_rdata[3*64 +: 64])
  );

  dpd_sram_256x64 u_error_ram4 (
    .clk   (core_root_clk),
    .rst   (core_rst),
    .ce    (errm_ce[4]),
    .we    (errm_we[4]),
    .addr  (errm_addr[4*8 +: 8]),
    .wdata (errm_wdata[4*64 +: 64]),
    .rdata (errm_rdata[4*64 +: 64])
  );

  dpd_sram_256x64 u_error_ram5 (
    .clk   (core_root_clk),
    .rst   (core_rst),
    .ce    (errm_ce[5]),
    .we    (errm_we[5]),
    .addr  (errm_addr[5*8 +: 8]),
    .wdata (errm_wdata[5*64 +: 64]),
    .rdata (errm_rdata[5*64 +: 64])
  );

  dpd_sram_256x64 u_error_ram6 (
    .clk   (core_root_clk),
    .rst   (core_rst),
    .ce    (errm_ce[6]),
    .we    (errm_we[6]),
    .addr  (errm_addr[6*8 +: 8]),
    .wdata (errm_wdata[6*64 +: 64]),
    .rdata (errm_rdata[6*64 +: 64])
  );

  dpd_sram_256x64 u_error_ram7 (
    .clk   (core_root_clk),
    .rst   (core_rst),
    .ce    (errm_ce[7]),
    .we    (errm_we[7]),
    .addr  (errm_addr[7*8 +: 8]),
    .wdata (errm_wdata[7*64 +: 64]),
    .rdata (errm_rdata[7*64 +: 64])
  );

  dpd_sram_256x128 u_target_ram (
    .clk   (core_root_clk),
    .rst   (core_rst),
    .ce    (tgtm_ce),
    .we    (tgtm_we),
    .addr  (tgtm_addr),
    .wdata (tgtm_wdata),
    .rdata (tgtm_rdata)
  );

  dpd_sram_256x128 u_coef_ram0 (
    .clk   (core_root_clk),
    .rst   (core_rst),
    .ce    (coefm_ce[0]),
    .we    (coefm_we[0]),
    .addr  (coefm_addr[0*8 +: 8]),
    .wdata (coefm_wdata[0*128 +: 128]),
    .rdata (coefm_rdata[0*128 +: 128])
  );

  dpd_sram_256x128 u_coef_ram1 (
    .clk   (core_root_clk),
    .rst   (core_rst),
    .ce    (coefm_ce[1]),
    .we    (coefm_we[1]),
    .addr  (coefm_addr[1*8 +: 8]),
    .wdata (coefm_wdata[1*128 +: 128]),
    .rdata (coefm_rdata[1*128 +: 128])
  );

  dpd_sram_256x32 u_twiddle_ram (
    .clk   (core_root_clk),
    .rst   (core_rst),
    .ce    (twm_ce),
    .we    (twm_we),
    .addr  (twm_addr),
    .wdata (twm_wdata),
    .rdata (twm_rdata)
  );

  // PACKET DECODER
  dpd_packet #(
    .LAGS (CORR_LAGS)
  ) u_packet (
    .clk           (core_root_clk),
    .rst           (core_rst),
    .cfg_in_data   (cfg_in_data),
    .cfg_in_valid  (cfg_in_valid),
    .cfg_in_ready  (cfg_in_ready),
    .cfg_out_data  (cfg_out_data),
    .cfg_out_valid (cfg_out_valid),
    .cfg_out_ready (cfg_out_ready),
    .running       (running),
    .status_word   (status_word),
    .iter_done     (iter_done),
    .rejects       (rejects),
    .aborts        (aborts),
    .peak_word     (peak_word),
    .peak_value    (peak_value),
    .work_base     (work_base),
    .corr_sel      (corr_sel),
    .corr_value    (corr_value),
    .p_iterations  (p_iterations),
    .p_avg_log2    (p_avg_log2),
    .p_settle      (p_settle),
    .p_window_base (p_window_base),
    .p_peak_ratio  (p_peak_ratio),
    .p_gain        (p_gain),
    .p_norm        (p_norm),
    .p_timeout     (p_timeout),
    .p_track       (p_track),
    .p_retry_limit (p_retry_limit),
    .cmd_start     (cmd_start),
    .cmd_acquire   (cmd_acquire),
    .cmd_stop      (cmd_stop),
    .drvm_ce       (packet_drvm_ce),
    .drvm_we       (packet_drvm_we),
    .drvm_addr     (packet_drvm_addr),
    .drvm_wdata    (packet_drvm_wdata),
    .drvm_rdata    (drvm_rdata),
    .capm_ce       (packet_capm_ce),
    .capm_we       (packet_capm_we),
    .capm_addr     (packet_capm_addr),
    .capm_wdata    (packet_capm_wdata),
    .capm_rdata    (capm_rdata),
    .errm_ce       (packet_errm_ce),
    .errm_we       (packet_errm_we),
    .errm_addr     (packet_errm_addr),
    .errm_wdata    (packet_errm_wdata),
    .errm_rdata    (errm_rdata),
    .tgtm_ce       (packet_tgtm_ce),
    .tgtm_we       (packet_tgtm_we),
    .tgtm_addr     (packet_tgtm_addr),
    .tgtm_wdata    (packet_tgtm_wdata),
    .tgtm_rdata    (tgtm_rdata),
    .coefm_ce      (packet_coefm_ce),
    .coefm_we      (packet_coefm_we),
    .coefm_addr    (packet_coefm_addr),
    .coefm_wdata   (packet_coefm_wdata),
    .coefm_rdata   (coefm_rdata),
    .twm_ce        (packet_twm_ce),
    .twm_we        (packet_twm_we),
    .twm_addr      (packet_twm_addr),
    .twm_wdata     (packet_twm_wdata),
    .twm_rdata     (twm_rdata)
  );

  // SEQUENCER
  dpd_sequencer #(
    .LAGS (CORR_LAGS)
  ) u_sequencer (
    .clk             (core_root_clk),
    .rst             (core_rst),
    .cmd_start       (cmd_start),
    .cmd_acquire     (cmd_acquire),
    .cmd_stop        (cmd_stop),
    .p_iterations    (p_iterations),
    .p_avg_log2      (p_avg_log2),
    .p_settle        (p_settle),
    .p_window_base   (p_window_base),
    .p_peak_ratio    (p_peak_ratio),
    .p_gain          (p_gain),
    .p_norm          (p_norm),
    .p_timeout       (p_timeout),
    .p_track         (p_track),
    .p_retry_limit   (p_retry_limit),
    .cap_short_lanes (cap_short_lanes),
    .running         (running),
    .phase           (phase),
    .status_word     (status_word),
    .iter_done       (iter_done),
    .rejects         (rejects),
    .aborts          (aborts),
    .peak_word       (peak_word),
    .peak_value      (peak_value),
    .work_base       (work_base),
    .w_avg_log2      (w_avg_log2),
    .w_peak_ratio    (w_peak_ratio),
    .w_gain          (w_gain),
    .w_norm          (w_norm),
    .drive_start     (drive_start),
    .drive_done      (drive_done),
    .cap_start       (cap_start),
    .cap_abort       (cap_abort),
    .cap_done        (cap_done),
    .cap_result      (cap_result),
    .corr_start      (corr_start),
    .corr_abort      (corr_abort),
    .corr_done       (corr_done),
    .corr_base       (corr_base),
    .corr_peak_lag   (corr_peak_lag),
    .corr_peak_value (corr_peak_value),
    .corr_qualified  (corr_qualified),
    .err_start       (err_start),
    .err_abort       (err_abort),
    .err_done        (err_done),
    .err_offset      (err_offset),
    .xf_start        (xf_start),
    .xf_abort        (xf_abort),
    .xf_done         (xf_done),
    .xf_pass         (xf_pass),
    .upd_start       (upd_start),
    .upd_done        (upd_done)
  );

  // CAPTURE FRONT END
  dpd_capture u_capture (
    .clk            (capture_clk),
    .rst            (core_rst),
    .fifo_rst       (core_rst || cap_seen_rst),
    .cap_reset_seen (cap_seen_rst),
    .start          (cap_start),
    .abort          (cap_abort),
    .avg_log2       (w_avg_log2),
    .done           (cap_done),
    .result         (cap_result),
    .short_lanes    (cap_short_lanes),
    .capm_ce        (capture_capm_ce),
    .capm_we        (capture_capm_we),
    .capm_addr      (capture_capm_addr),
    .capm_wdata     (capture_capm_wdata),
    .capm_rdata     (capm_rdata),
    .cap_clk        (cap_root_clk),
    .cap_rst        (cap_rst || core_seen_rst),
    .lane_data      ({cap_lane3_data, cap_lane2_data, cap_lane1_data, cap_lane0_data}),
    .lane_valid     ({cap_lane3_valid, cap_lane2_valid, cap_lane1_valid, cap_lane0_valid})
  );

  // CORRELATOR
  dpd_correlator #(
    .LAGS (CORR_LAGS)
  ) u_correlator (
    .clk        (correlator_clk),
    .rst        (core_rst),
    .start      (corr_start),
    .abort      (corr_abort),
    .base       (corr_base),
    .avg_log2   (w_avg_log2),
    .peak_ratio (w_peak_ratio),
    .done       (corr_done),
    .peak_lag   (corr_peak_lag),
    .peak_value (corr_peak_value),
    .qualified  (corr_qualified),
    .corr_sel   (corr_sel),
    .corr_value (corr_value),
    .capm_ce    (correlator_capm_ce),
    .capm_we    (correlator_capm_we),
    .capm_addr  (correlator_capm_addr),
    .capm_wdata (correlator_capm_wdata),
    .capm_rdata (capm_rdata),
    .tgtm_ce    (correlator_tgtm_ce),
    .tgtm_we    (correlator_tgtm_we),
    .tgtm_addr  (correlator_tgtm_addr),
    .tgtm_wdata (correlator_tgtm_wdata),
    .tgtm_rdata (tgtm_rdata)
  );

  // ERROR UNIT
  dpd_error u_error (
    .clk        (error_clk),
    .rst        (core_rst),
    .start      (err_start),
    .abort      (err_abort),
    .offset     (err_offset),
    .avg_log2   (w_avg_log2),
    .norm       (w_norm),
    .done       (err_done),
    .capm_ce    (error_capm_ce),
    .capm_we    (error_capm_we),
    .capm_addr  (error_capm_addr),
    .capm_wdata (error_capm_wdata),
    .capm_rdata (capm_rdata),
    .tgtm_ce    (error_tgtm_ce),
    .tgtm_we    (error_tgtm_we),
    .tgtm_addr  (error_tgtm_addr),
    .tgtm_wdata (error_tgtm_wdata),
    .tgtm_rdata (tgtm_rdata),
    .errm_ce    (error_errm_ce),
    .errm_we    (error_errm_we),
    .errm_addr  (error_errm_addr),
    .errm_wdata (error_errm_wdata)
  );

  // TRANSFORM UNIT
  dpd_transform u_transform (
    .clk         (transform_clk),
    .rst         (core_rst),
    .start       (xf_start),
    .pass        (xf_pass),
    .abort       (xf_abort),
    .done        (xf_done),
    .errm_ce     (transform_errm_ce),
    .errm_we     (transform_errm_we),
    .errm_addr   (transform_errm_addr),
    .errm_wdata  (transform_errm_wdata),
    .errm_rdata  (errm_rdata),
    .twm_ce      (transform_twm_ce),
    .twm_we      (transform_twm_we),
    .twm_addr    (transform_twm_addr),
    .twm_wdata   (transform_twm_wdata),
    .twm_rdata   (twm_rdata),
    .coefm_ce    (transform_coefm_ce),
    .coefm_we    (transform_coefm_we),
    .coefm_addr  (transform_coefm_addr),
    .coefm_wdata (transform_coefm_wdata),
    .coefm_rdata (coefm_rdata)
  );

  // UPDATE UNIT
  dpd_update u_update (
    .clk        (update_clk),
    .rst        (core_rst),
    .start      (upd_start),
    .gain       (w_gain),
    .done       (upd_done),
    .errm_ce    (update_errm_ce),
    .errm_we    (update_errm_we),
    .errm_addr  (update_errm_addr),
    .errm_wdata (update_errm_wdata),
    .errm_rdata (errm_rdata),
    .drvm_ce    (update_drvm_ce),
    .drvm_we    (update_drvm_we),
    .drvm_addr  (update_drvm_addr),
    .drvm_wdata (update_drvm_wdata),
    .drvm_rdata (drvm_rdata)
  );

  // DRIVE OUTPUT
  dpd_drive u_drive (
    .clk        (drive_clk),
    .rst        (core_rst),
    .start      (drive_start),
    .done       (drive_done),
    .drvm_ce    (drive_drvm_ce),
    .drvm_we    (drive_drvm_we),
    .drvm_addr  (drive_drvm_addr),
    .drvm_wdata (drive_drvm_wdata),
    .drvm_rdata (drvm_rdata),
    .drv_data   (drv_data),
    .drv_valid  (drv_valid),
    .drv_first  (drv_first),
    .drv_last   (drv_last),
    .drv_ready  (drv_ready)
  );

endmodule
