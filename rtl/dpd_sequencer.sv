// Iteration sequencer with the run status, counters and working parameters.
module dpd_sequencer #(
  parameter int LAGS = 16
) (
  input  logic        clk,
  input  logic        rst,

  input  logic        cmd_start,
  input  logic        cmd_acquire,
  input  logic        cmd_stop,

  input  logic [15:0] p_iterations,
  input  logic [1:0]  p_avg_log2,
  input  logic [15:0] p_settle,
  input  logic [9:0]  p_window_base,
  input  logic [7:0]  p_peak_ratio,
  input  logic [15:0] p_gain,
  input  logic [15:0] p_norm,
  input  logic [15:0] p_timeout,
  input  logic        p_track,
  input  logic [7:0]  p_retry_limit,

  input  logic [3:0]  cap_short_lanes,

  output logic        running,
  output logic [3:0]  phase,
  output logic [31:0] status_word,
  output logic [15:0] iter_done,
  output logic [15:0] rejects,
  output logic [15:0] aborts,
  output logic [31:0] peak_word,
  output logic [31:0] peak_value,
  output logic [9:0]  work_base,

  output logic [1:0]  w_avg_log2,
  output logic [7:0]  w_peak_ratio,
  output logic [15:0] w_gain,
  output logic [15:0] w_norm,

  output logic        drive_start,
  input  logic        drive_done,

  output logic        cap_start,
  output logic        cap_abort,
  input  logic        cap_done,
  input  logic [2:0]  cap_result,

  output logic        corr_start,
  output logic        corr_abort,
  input  logic        corr_done,
  output logic [9:0]  corr_base,
  input  logic [5:0]  corr_peak_lag,
  input  logic [31:0] corr_peak_value,
  input  logic        corr_qualified,

  output logic        err_start,
  output logic        err_abort,
  input  logic        err_done,
  output logic [9:0]  err_offset,

  output logic        xf_start,
  output logic        xf_abort,
  input  logic        xf_done,
  output logic [1:0]  xf_pass,

  output logic        upd_start,
  input  logic        upd_done
);

  // PHASES
  localparam logic [3:0] PHASE_IDLE      = 4'd0;
  localparam logic [3:0] PHASE_DRIVE     = 4'd1;
  localparam logic [3:0] PHASE_SETTLE    = 4'd2;
  localparam logic [3:0] PHASE_CAPTURE   = 4'd3;
  localparam logic [3:0] PHASE_ACQUIRE   = 4'd4;
  localparam logic [3:0] PHASE_CORRELATE = 4'd5;
  localparam logic [3:0] PHASE_ERROR     = 4'd6;
  localparam logic [3:0] PHASE_FORWARD   = 4'd7;
  localparam logic [3:0] PHASE_WEIGHT    = 4'd8;
  localparam logic [3:0] PHASE_INVERSE   = 4'd9;
  localparam logic [3:0] PHASE_UPDATE    = 4'd10;

  localparam logic [1:0] PASS_FORWARD = 2'd0;
  localparam logic [1:0] PASS_WEIGHT  = 2'd1;
  localparam logic [1:0] PASS_INVERSE = 2'd2;

  localparam int         ACQUIRE_PASSES = (1024 + LAGS - 1) / LAGS;
  localparam logic [7:0] LAST_ACQUIRE   = 8'(ACQUIRE_PASSES - 1);
  localparam logic [9:0] LAG_STEP       = 10'(LAGS);
  localparam logic [9:0] HALF_WINDOW    = 10'(LAGS / 2);
  localparam logic [5:0] LAST_INNER_LAG = 6'(LAGS - 2);

  // WORKING PARAMETERS
  logic [15:0] iterations;
  logic [15:0] settle;
  logic [15:0] timeout;
  logic        track;
  logic [7:0]  retry_limit;

  // RUN STATE
  logic        acquire_pending;
  logic        final_drive;
  logic        stop_pending;
  logic [7:0]  failures;          // failed captures and rejected peaks in a row
  logic [15:0] count;             // settle count, then capture time
  logic [7:0]  acquire_pass;
  logic [31:0] best_value;
  logic [9:0]  best_position;

  // STATUS FLAGS
  logic       done_flag;
  logic       stopped_flag;
  logic       timeout_flag;
  logic [3:0] short_lanes;
  logic       mismatch_flag;
  logic       gap_flag;
  logic       cap_reset_flag;
  logic       retry_flag;

  assign running = (phase != PHASE_IDLE);

  assign status_word = {16'd0, phase, retry_flag, cap_reset_flag, gap_flag, mismatch_flag,
                        short_lanes, timeout_flag, stopped_flag, done_flag, running};

  // PEAK OUTCOME
  logic [9:0] peak_position;
  logic       inner_lag;
  logic       peak_accepted;
  logic       give_up;
  logic       new_best;
  logic [9:0] acquired_position;

  assign peak_position = corr_base + {4'd0, corr_peak_lag};
  assign inner_lag = (corr_peak_lag != 6'd0) && (corr_peak_lag <= LAST_INNER_LAG);
  assign peak_accepted = corr_qualified && inner_lag;
  assign give_up = ({1'b0, failures} + 9'd1) >= {1'b0, retry_limit};
  assign new_best = (acquire_pass == 8'd0) || ($signed(corr_peak_value) > $signed(best_value));
  assign acquired_position = new_best ? peak_position : best_position;

  // SEQUENCE
  always_ff @(posedge clk) begin
    if (rst) begin
      phase <= PHASE_IDLE;
      iterations <= '0;
      settle <= '0;
      timeout <= '0;
      track <= 1'b0;
      retry_limit <= '0;
      w_avg_log2 <= '0;
      w_peak_ratio <= '0;
      w_gain <= '0;
      w_norm <= '0;
      work_base <= '0;
      acquire_pending <= 1'b0;
      final_drive <= 1'b0;
      stop_pending <= 1'b0;
      failures <= '0;
      count <= '0;
      acquire_pass <= '0;
      best_value <= '0;
      best_position <= '0;
      iter_done <= '0;
      rejects <= '0;
      aborts <= '0;
      peak_word <= '0;
      peak_value <= '0;
      done_flag <= 1'b0;
      stopped_flag <= 1'b0;
      timeout_flag <= 1'b0;
      short_lanes <= '0;
      mismatch_flag <= 1'b0;
      gap_flag <= 1'b0;
      cap_reset_flag <= 1'b0;
      retry_flag <= 1'b0;
      corr_base <= '0;
      err_offset <= '0;
      xf_pass <= PASS_FORWARD;
      drive_start <= 1'b0;
      cap_start <= 1'b0;
      cap_abort <= 1'b0;
      corr_start <= 1'b0;
      corr_abort <= 1'b0;
      err_start <= 1'b0;
      err_abort <= 1'b0;
      xf_start <= 1'b0;
      xf_abort <= 1'b0;
      upd_start <= 1'b0;
    end else begin
      drive_start <= 1'b0;
      cap_start <= 1'b0;
      cap_abort <= 1'b0;
      corr_start <= 1'b0;
      corr_abort <= 1'b0;
      err_start <= 1'b0;
      err_abort <= 1'b0;
      xf_start <= 1'b0;
      xf_abort <= 1'b0;
      upd_start <= 1'b0;

      case (phase)
        PHASE_IDLE: begin
          if (cmd_start) begin
            iterations <= p_iterations;
            settle <= p_settle;
            timeout <= p_timeout;
            track <= p_track;
            retry_limit <= p_retry_limit;
            w_avg_log2 <= p_avg_log2;
            w_peak_ratio <= p_peak_ratio;
            w_gain <= p_gain;
            w_norm <= p_norm;
            work_base <= p_window_base;
            acquire_pending <= cmd_acquire;
            final_drive <= 1'b0;
            stop_pending <= 1'b0;
            failures <= '0;
            iter_done <= '0;
            rejects <= '0;
            aborts <= '0;
            done_flag <= 1'b0;
            stopped_flag <= 1'b0;
            timeout_flag <= 1'b0;
            short_lanes <= '0;
            mismatch_flag <= 1'b0;
            gap_flag <= 1'b0;
            cap_reset_flag <= 1'b0;
            retry_flag <= 1'b0;
            phase <= PHASE_DRIVE;
            drive_start <= 1'b1;
          end
        end

        // A drive pass always runs to drv_last, so STOP is held until then.
        PHASE_DRIVE: begin
          if (cmd_stop) begin
            stop_pending <= 1'b1;
          end
          if (drive_done) begin
            if (stop_pending || cmd_stop) begin
              phase <= PHASE_IDLE;
              stopped_flag <= 1'b1;
            end else if (final_drive) begin
              phase <= PHASE_IDLE;
              done_flag <= 1'b1;
            end else begin
              phase <= PHASE_SETTLE;
              count <= settle;
            end
          end
        end

        PHASE_SETTLE: begin
          if (cmd_stop) begin
            phase <= PHASE_IDLE;
            stopped_flag <= 1'b1;
          end else if (count == '0) begin
            phase <= PHASE_CAPTURE;
            cap_start <= 1'b1;
          end else begin
            count <= count - 16'd1;
          end
        end

        // The count starts at zero in the cycle that carries cap_start.
        PHASE_CAPTURE: begin
          if (cap_done) begin
            if (cap_result != 3'd0) begin
              aborts <= aborts + 16'd1;
              gap_flag <= gap_flag | cap_result[0];
              mismatch_flag <= mismatch_flag | cap_result[1];
              cap_reset_flag <= cap_reset_flag | cap_result[2];
              failures <= failures + 8'd1;
              if (cmd_stop) begin
                phase <= PHASE_IDLE;
                stopped_flag <= 1'b1;
              end else if (give_up) begin
                phase <= PHASE_IDLE;
                retry_flag <= 1'b1;
              end else begin
                phase <= PHASE_DRIVE;
                drive_start <= 1'b1;
              end
            end else if (cmd_stop) begin
              phase <= PHASE_IDLE;
              stopped_flag <= 1'b1;
            end else if (acquire_pending) begin
              phase <= PHASE_ACQUIRE;
              acquire_pass <= '0;
              corr_base <= '0;
              corr_start <= 1'b1;
            end else begin
              phase <= PHASE_CORRELATE;
              corr_base <= work_base;
              corr_start <= 1'b1;
            end
          end else if (cmd_stop) begin
            phase <= PHASE_IDLE;
            stopped_flag <= 1'b1;
            cap_abort <= 1'b1;
          end else if (count == timeout) begin
            phase <= PHASE_IDLE;
            timeout_flag <= 1'b1;
            short_lanes <= cap_short_lanes;
            cap_abort <= 1'b1;
          end else begin
            count <= count + 16'd1;
          end
        end

        PHASE_ACQUIRE: begin
          if (corr_done) begin
            if (new_best) begin
              best_value <= corr_peak_value;
              best_position <= peak_position;
            end
            if (cmd_stop) begin
              phase <= PHASE_IDLE;
              stopped_flag <= 1'b1;
            end else if (acquire_pass == LAST_ACQUIRE) begin
              phase <= PHASE_CORRELATE;
              acquire_pending <= 1'b0;
              work_base <= acquired_position - HALF_WINDOW;
              corr_base <= acquired_position - HALF_WINDOW;
              corr_start <= 1'b1;
            end else begin
              acquire_pass <= acquire_pass + 8'd1;
              corr_base <= corr_base + LAG_STEP;
              corr_start <= 1'b1;
            end
          end else if (cmd_stop) begin
            phase <= PHASE_IDLE;
            stopped_flag <= 1'b1;
            corr_abort <= 1'b1;
          end
        end

        // The error offset takes the base of this pass, before tracking moves it.
        PHASE_CORRELATE: begin
          if (corr_done) begin
            peak_word <= {22'd0, peak_accepted, corr_qualified, 2'd0, corr_peak_lag};
            peak_value <= corr_peak_value;
            err_offset <= peak_position;
            if (corr_qualified && track) begin
              work_base <= peak_position - HALF_WINDOW;
            end
            if (peak_accepted) begin
              failures <= '0;
              if (cmd_stop) begin
                phase <= PHASE_IDLE;
                stopped_flag <= 1'b1;
              end else begin
                phase <= PHASE_ERROR;
                err_start <= 1'b1;
              end
            end else begin
              rejects <= rejects + 16'd1;
              failures <= failures + 8'd1;
              if (cmd_stop) begin
                phase <= PHASE_IDLE;
                stopped_flag <= 1'b1;
              end else if (give_up) begin
                phase <= PHASE_IDLE;
                retry_flag <= 1'b1;
              end else begin
                phase <= PHASE_DRIVE;
                drive_start <= 1'b1;
              end
            end
          end else if (cmd_stop) begin
            phase <= PHASE_IDLE;
            stopped_flag <= 1'b1;
            corr_abort <= 1'b1;
          end
        end

        PHASE_ERROR: begin
          if (err_done) begin
            if (cmd_stop) begin
              phase <= PHASE_IDLE;
              stopped_flag <= 1'b1;
            end else begin
              phase <= PHASE_FORWARD;
              xf_pass <= PASS_FORWARD;
              xf_start <= 1'b1;
            end
          end else if (cmd_stop) begin
            phase <= PHASE_IDLE;
            stopped_flag <= 1'b1;
            err_abort <= 1'b1;
          end
        end

        PHASE_FORWARD, PHASE_WEIGHT, PHASE_INVERSE: begin
          if (xf_done) begin
            if (cmd_stop) begin
              phase <= PHASE_IDLE;
              stopped_flag <= 1'b1;
            end else if (phase == PHASE_FORWARD) begin
              phase <= PHASE_WEIGHT;
              xf_pass <= PASS_WEIGHT;
              xf_start <= 1'b1;
            end else if (phase == PHASE_WEIGHT) begin
              phase <= PHASE_INVERSE;
              xf_pass <= PASS_INVERSE;
              xf_start <= 1'b1;
            end else begin
              phase <= PHASE_UPDATE;
              upd_start <= 1'b1;
            end
          end else if (cmd_stop) begin
            phase <= PHASE_IDLE;
            stopped_flag <= 1'b1;
            xf_abort <= 1'b1;
          end
        end

        // The update always completes, so the drive frame is never left half written.
        PHASE_UPDATE: begin
          if (cmd_stop) begin
            stop_pending <= 1'b1;
          end
          if (upd_done) begin
            iter_done <= iter_done + 16'd1;
            if (stop_pending || cmd_stop) begin
              phase <= PHASE_IDLE;
              stopped_flag <= 1'b1;
            end else begin
              phase <= PHASE_DRIVE;
              drive_start <= 1'b1;
              final_drive <= (iterations != 16'd0) && ((iter_done + 16'd1) == iterations);
            end
          end
        end

        default: begin
          phase <= PHASE_IDLE;
        end
      endcase
    end
  end

endmodule
