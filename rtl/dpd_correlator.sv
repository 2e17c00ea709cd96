// Correlation of the target frame with the averaged capture over a window of lags.
module dpd_correlator #(
  parameter int LAGS = 16
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         start,
  input  logic         abort,
  input  logic [9:0]   base,
  input  logic [1:0]   avg_log2,
  input  logic [7:0]   peak_ratio,
  output logic         done,
  output logic [5:0]   peak_lag,
  output logic [31:0]  peak_value,
  output logic         qualified,
  input  logic [4:0]   corr_sel,
  output logic [31:0]  corr_value,

  output logic [3:0]   capm_ce,
  output logic [3:0]   capm_we,
  output logic [31:0]  capm_addr,
  output logic [255:0] capm_wdata,
  input  logic [255:0] capm_rdata,

  output logic         tgtm_ce,
  output logic         tgtm_we,
  output logic [7:0]   tgtm_addr,
  output logic [127:0] tgtm_wdata,
  input  logic [127:0] tgtm_rdata
);

  localparam int STEPS = 1023 + LAGS;      // capture samples streamed per pass
  localparam int READ_DELAY = 4;           // counter stage to read data
  localparam int SEARCH_STEPS = LAGS + 2;
  localparam int QUALIFY_STEPS = 10;

  typedef enum logic [2:0] {
    IDLE,
    STREAM,
    DRAIN,
    SEARCH,
    QUALIFY
  } state_t;

  state_t state;

  logic [10:0] step;
  logic [9:0]  capture_index;
  logic [9:0]  target_index;
  logic [1:0]  shift;
  logic        pipeline_busy;
  logic [5:0]  search_index;
  logic [3:0]  qualify_step;

  // CONTROL
  always_ff @(posedge clk) begin
    if (rst || abort) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE:
          if (start)
            state <= STREAM;
        STREAM:
          if (step == 11'(STEPS - 1))
            state <= DRAIN;
        DRAIN:
          if (!pipeline_busy)
            state <= SEARCH;
        SEARCH:
          if (search_index == 6'(SEARCH_STEPS - 1))
            state <= QUALIFY;
        QUALIFY:
          if (qualify_step == 4'(QUALIFY_STEPS - 1))
            state <= IDLE;
        default:
          state <= IDLE;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (rst)
      done <= 1'b0;
    else
      done <= !abort && state == QUALIFY && qualify_step == 4'(QUALIFY_STEPS - 1);
  end

  // STREAM COUNTERS
  // Lag 0 pairs target n with capture n + base, so the capture stream runs
  // LAGS - 1 samples ahead of the target to fill the window.
  logic stream_active;
  logic target_active;

  assign stream_active = state == STREAM;
  assign target_active = stream_active && step >= 11'(LAGS - 1);

  always_ff @(posedge clk) begin
    if (state == IDLE) begin
      step          <= '0;
      capture_index <= base;
      target_index  <= '0;
      shift         <= avg_log2;
    end else if (stream_active) begin
      step          <= step + 11'd1;
      capture_index <= capture_index + 10'd1;
      if (target_active)
        target_index <= target_index + 10'd1;
    end
  end

  // READ REQUESTS
  // A word holds four time indices, so a macro is read once every four
  // samples and the wrapper holds the word in between.
  logic capture_read;
  logic target_read;

  assign capture_read = stream_active && (step == '0 || capture_index[1:0] == 2'd0);
  assign target_read = target_active && target_index[1:0] == 2'd0;

  always_ff @(posedge clk) begin
    if (rst) begin
      capm_ce <= '0;
      tgtm_ce <= 1'b0;
    end else begin
      capm_ce <= {4{capture_read}};
      tgtm_ce <= target_read;
    end
  end

  always_ff @(posedge clk) begin
    capm_addr <= capture_read ? {4{capture_index[9:2]}} : '0;
    tgtm_addr <= target_read ? target_index[9:2] : '0;
  end

  assign capm_we = '0;
  assign capm_wdata = '0;
  assign tgtm_we = 1'b0;
  assign tgtm_wdata = '0;

  // READ PIPELINE
  logic [READ_DELAY-1:0] fetch_valid;
  logic [READ_DELAY-1:0] fetch_target;
  logic [1:0]            fetch_capture_sample [READ_DELAY];
  logic [1:0]            fetch_target_time [READ_DELAY];

  always_ff @(posedge clk) begin
    if (rst || abort) begin
      fetch_valid  <= '0;
      fetch_target <= '0;
    end else begin
      fetch_valid  <= {fetch_valid[READ_DELAY-2:0], stream_active};
      fetch_target <= {fetch_target[READ_DELAY-2:0], target_active};
    end
  end

  always_ff @(posedge clk) begin
    fetch_capture_sample[0] <= capture_index[1:0];
    fetch_target_time[0]    <= target_index[1:0];
    for (int i = 1; i < READ_DELAY; i++) begin
      fetch_capture_sample[i] <= fetch_capture_sample[i-1];
      fetch_target_time[i]    <= fetch_target_time[i-1];
    end
  end

  // SAMPLE SELECT
  logic [31:0] capture_sample;
  logic [31:0] target_sample;

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      logic [63:0] word;
      logic [15:0] sum;
      word = capm_rdata[64*lane +: 64];
      sum = word[16*fetch_capture_sample[READ_DELAY-1] +: 16];
      capture_sample[8*lane +: 8] = 8'($signed(sum) >>> shift);
    end
    target_sample = tgtm_rdata[32*fetch_target_time[READ_DELAY-1] +: 32];
  end

  // LAG WINDOW
  // After the shift, window[k] holds capture n + base + k for the target n
  // held beside it.
  logic [31:0] window [LAGS];
  logic [31:0] target_hold;
  logic        window_valid;

  always_ff @(posedge clk) begin
    for (int k = 0; k < LAGS - 1; k++)
      window[k] <= window[k+1];
    window[LAGS-1] <= capture_sample;
    target_hold <= target_sample;
  end

  // PRODUCTS
  logic [15:0] product [LAGS][4];
  logic        product_valid;

  always_ff @(posedge clk) begin
    for (int k = 0; k < LAGS; k++)
      for (int lane = 0; lane < 4; lane++)
        product[k][lane] <= 16'($signed(window[k][8*lane +: 8]) * $signed(target_hold[8*lane +: 8]));
  end

  // LANE SUMS
  logic [17:0] lane_sum [LAGS];
  logic        lane_sum_valid;

  always_ff @(posedge clk) begin
    for (int k = 0; k < LAGS; k++)
      lane_sum[k] <= 18'($signed(product[k][0])) + 18'($signed(product[k][1]))
                   + 18'($signed(product[k][2])) + 18'($signed(product[k][3]));
  end

  always_ff @(posedge clk) begin
    if (rst || abort) begin
      window_valid   <= 1'b0;
      product_valid  <= 1'b0;
      lane_sum_valid <= 1'b0;
    end else begin
      window_valid   <= fetch_valid[READ_DELAY-1] && fetch_target[READ_DELAY-1];
      product_valid  <= window_valid;
      lane_sum_valid <= product_valid;
    end
  end

  assign pipeline_busy = |fetch_valid || window_valid || product_valid || lane_sum_valid;

  // ACCUMULATORS
  logic [31:0] correlation [LAGS];

  always_ff @(posedge clk) begin
    for (int k = 0; k < LAGS; k++) begin
      if (rst || start)
        correlation[k] <= '0;
      else if (lane_sum_valid)
        correlation[k] <= correlation[k] + 32'($signed(lane_sum[k]));
    end
  end

  // SUM SELECT
  // The search and the register read share one multiplexer. While a pass
  // runs, a read returns the sum in progress.
  logic [31:0] correlation_padded [32];
  logic [4:0]  select_index;

  always_comb begin
    for (int k = 0; k < 32; k++)
      correlation_padded[k] = k < LAGS ? correlation[k] : '0;
  end

  assign select_index = state == SEARCH ? search_index[4:0] : corr_sel;
  assign corr_value = correlation_padded[select_index];

  // PEAK SEARCH
  logic        search_step;
  logic        candidate_valid;
  logic [5:0]  candidate_lag;
  logic [31:0] candidate;
  logic        magnitude_valid;
  logic [31:0] magnitude;
  logic [36:0] magnitude_sum;
  logic [31:0] best_value;
  logic [5:0]  best_lag;

  assign search_step = state == SEARCH && search_index < 6'(LAGS);

  always_ff @(posedge clk) begin
    if (state != SEARCH)
      search_index <= '0;
    else
      search_index <= search_index + 6'd1;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      candidate_valid <= 1'b0;
      magnitude_valid <= 1'b0;
    end else begin
      candidate_valid <= search_step;
      magnitude_valid <= candidate_valid;
    end
  end

  always_ff @(posedge clk) begin
    candidate     <= corr_value;
    candidate_lag <= search_index;
    magnitude     <= candidate[31] ? 32'(-candidate) : candidate;
  end

  // The lowest lag wins a tie because only a strictly larger sum replaces
  // the best one.
  always_ff @(posedge clk) begin
    if (rst) begin
      best_value <= '0;
      best_lag   <= '0;
    end else if (candidate_valid && (candidate_lag == '0 || $signed(candidate) > $signed(best_value))) begin
      best_value <= candidate;
      best_lag   <= candidate_lag;
    end
  end

  always_ff @(posedge clk) begin
    if (state != SEARCH)
      magnitude_sum <= '0;
    else if (magnitude_valid)
      magnitude_sum <= magnitude_sum + 37'(magnitude);
  end

  // QUALIFICATION
  // Both sides of peak * 16 * LAGS > ratio * sum |C| are formed by shift and
  // add over eight cycles, to keep the wide multipliers out of the block.
  logic [45:0] peak_side;
  logic [45:0] peak_addend;
  logic [45:0] ratio_side;
  logic [45:0] ratio_addend;
  logic [7:0]  ratio_bits;
  logic [7:0]  lags_bits;

  always_ff @(posedge clk) begin
    if (state != QUALIFY)
      qualify_step <= '0;
    else
      qualify_step <= qualify_step + 4'd1;
  end

  always_ff @(posedge clk) begin
    if (qualify_step == '0) begin
      peak_side    <= '0;
      ratio_side   <= '0;
      peak_addend  <= {11'd0, best_value[30:0], 4'd0};
      ratio_addend <= {9'd0, magnitude_sum};
      ratio_bits   <= peak_ratio;
      lags_bits    <= 8'(LAGS);
    end else begin
      if (lags_bits[0])
        peak_side <= peak_side + peak_addend;
      if (ratio_bits[0])
        ratio_side <= ratio_side + ratio_addend;
      peak_addend  <= peak_addend << 1;
      ratio_addend <= ratio_addend << 1;
      lags_bits    <= lags_bits >> 1;
      ratio_bits   <= ratio_bits >> 1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst)
      qualified <= 1'b0;
    else if (state == QUALIFY && qualify_step == 4'(QUALIFY_STEPS - 1))
      qualified <= !best_value[31] && best_value != '0 && peak_side > ratio_side;
  end

  assign peak_lag = best_lag;
  assign peak_value = best_value;

endmodule
