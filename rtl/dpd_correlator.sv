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

  localparam int STEPS = 4 * (1023 + LAGS);  // capture bytes streamed per pass
  localparam int TARGET_DELAY = 4 * (LAGS - 1);
  localparam int WINDOW = 4 * LAGS - 3;      // bytes from lag 0 to lag LAGS-1
  localparam int READ_DELAY = 4;             // counter stage to read data
  localparam int SUM_WIDTH = 28;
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

  logic [12:0] step;
  logic [11:0] capture_position;           // {time index, lane}
  logic [11:0] target_position;            // {time index, tributary}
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
          if (step == 13'(STEPS - 1))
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
  // One tributary moves per cycle, so a time index takes four cycles. Lag 0
  // pairs target n with capture n + base, and the capture stream runs
  // LAGS - 1 time indices ahead of the target to fill the window.
  logic stream_active;
  logic target_active;

  assign stream_active = state == STREAM;
  assign target_active = stream_active && step >= 13'(TARGET_DELAY);

  always_ff @(posedge clk) begin
    if (state == IDLE) begin
      step             <= '0;
      capture_position <= {base, 2'd0};
      target_position  <= '0;
      shift            <= avg_log2;
    end else if (stream_active) begin
      step             <= step + 13'd1;
      capture_position <= capture_position + 12'd1;
      if (target_active)
        target_position <= target_position + 12'd1;
    end
  end

  // READ REQUESTS
  // A word holds four time indices, so a macro is read once every sixteen
  // cycles and the wrapper holds the word in between.
  logic capture_read;
  logic target_read;

  assign capture_read = stream_active && (step == '0 || capture_position[3:0] == 4'd0);
  assign target_read = target_active && target_position[3:0] == 4'd0;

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
    if (rst) begin
      capm_addr <= '0;
      tgtm_addr <= '0;
    end else begin
      capm_addr <= capture_read ? {4{capture_position[11:4]}} : '0;
      tgtm_addr <= target_read ? target_position[11:4] : '0;
    end
  end

  assign capm_we = '0;
  assign capm_wdata = '0;
  assign tgtm_we = 1'b0;
  assign tgtm_wdata = '0;

  // READ PIPELINE
  logic [READ_DELAY-1:0] fetch_valid;
  logic [READ_DELAY-1:0] fetch_target;
  logic [3:0]            fetch_capture_byte [READ_DELAY];
  logic [3:0]            fetch_target_byte [READ_DELAY];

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
    fetch_capture_byte[0] <= capture_position[3:0];
    fetch_target_byte[0]  <= target_position[3:0];
    for (int i = 1; i < READ_DELAY; i++) begin
      fetch_capture_byte[i] <= fetch_capture_byte[i-1];
      fetch_target_byte[i]  <= fetch_target_byte[i-1];
    end
  end

  // SAMPLE SELECT
  logic [7:0] capture_sample;
  logic [7:0] target_sample;

  always_comb begin
    logic [63:0] word;
    logic [15:0] sum;
    word = capm_rdata[64*fetch_capture_byte[READ_DELAY-1][1:0] +: 64];
    sum = word[16*fetch_capture_byte[READ_DELAY-1][3:2] +: 16];
    capture_sample = 8'($signed(sum) >>> shift);
    target_sample = tgtm_rdata[8*fetch_target_byte[READ_DELAY-1] +: 8];
  end

  // LAG WINDOW
  // The window is a byte stream that shifts every cycle, and lag k taps byte
  // 4k, which holds capture n + base + k of the tributary in target_hold.
  // Each stage inverts its byte, so the taps at even positions stay true and
  // the chain needs no inverter behind the QN-only library flops.
  logic [7:0] window [WINDOW];
  logic       target_valid;
  logic [7:0] target_hold;

  always_ff @(posedge clk) begin
    for (int i = 0; i < WINDOW - 1; i++)
      window[i] <= ~window[i+1];
    window[WINDOW-1] <= fetch_valid[READ_DELAY-1] ? capture_sample : '0;
  end

  assign target_valid = fetch_valid[READ_DELAY-1] && fetch_target[READ_DELAY-1];

  // The target byte is zero outside the stream, so every product is zero
  // there and the sums need no enable.
  always_ff @(posedge clk) begin
    if (rst || !target_valid)
      target_hold <= '0;
    else
      target_hold <= target_sample;
  end

  // PRODUCTS
  logic [15:0] product [LAGS];
  logic        hold_valid;
  logic        product_valid;
  logic        carry_valid;

  always_ff @(posedge clk) begin
    for (int k = 0; k < LAGS; k++)
      product[k] <= 16'($signed(window[4*k]) * $signed(target_hold));
  end

  always_ff @(posedge clk) begin
    if (rst || abort) begin
      hold_valid    <= 1'b0;
      product_valid <= 1'b0;
      carry_valid   <= 1'b0;
    end else begin
      hold_valid    <= target_valid;
      product_valid <= hold_valid;
      carry_valid   <= product_valid;
    end
  end

  assign pipeline_busy = |fetch_valid || hold_valid || product_valid || carry_valid;

  // ACCUMULATORS
  // A sum of 4,096 products of at most 2^14 fits 28 bits, so the four upper
  // bits of each 32-bit sum are sign copies and are not stored. The carry of
  // the 16-bit low add, less the product sign, reaches the high part one
  // cycle later to keep the loop short.
  // The sums stay cleared from a reset or start until the first valid
  // product, because before it the window and the products can be unknown
  // in a four-state simulation.
  logic                  sums_valid;
  logic                  clear_sums;
  logic [16:0]           low_total [LAGS];
  logic [15:0]           sum_low [LAGS];
  logic [SUM_WIDTH-17:0] sum_high [LAGS];
  logic [LAGS-1:0]       carry_up;
  logic [LAGS-1:0]       carry_down;
  logic [SUM_WIDTH-1:0]  correlation [LAGS];

  always_ff @(posedge clk) begin
    if (rst || start)
      sums_valid <= 1'b0;
    else if (product_valid)
      sums_valid <= 1'b1;
  end

  assign clear_sums = rst || (!sums_valid && !product_valid);

  always_comb begin
    for (int k = 0; k < LAGS; k++)
      low_total[k] = {1'b0, sum_low[k]} + {1'b0, product[k]};
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < LAGS; k++) begin
      if (clear_sums) begin
        sum_low[k]    <= '0;
        sum_high[k]   <= '0;
        carry_up[k]   <= 1'b0;
        carry_down[k] <= 1'b0;
      end else begin
        sum_low[k]    <= low_total[k][15:0];
        sum_high[k]   <= sum_high[k] + {{(SUM_WIDTH-17){carry_down[k]}}, carry_up[k] || carry_down[k]};
        carry_up[k]   <= low_total[k][16] && !product[k][15];
        carry_down[k] <= !low_total[k][16] && product[k][15];
      end
    end
  end

  always_comb begin
    for (int k = 0; k < LAGS; k++)
      correlation[k] = {sum_high[k], sum_low[k]};
  end

  // SUM SELECT
  // The register read has its own multiplexer, so corr_value follows
  // corr_sel during the search too. While a pass streams, a read returns
  // the sum in progress.
  logic [31:0] correlation_padded [32];
  logic [31:0] search_value;

  always_comb begin
    for (int k = 0; k < 32; k++)
      correlation_padded[k] = k < LAGS ? 32'($signed(correlation[k])) : '0;
  end

  assign corr_value = correlation_padded[corr_sel];
  assign search_value = correlation_padded[search_index[4:0]];

  // PEAK SEARCH
  logic        search_step;
  logic        candidate_valid;
  logic [5:0]  candidate_lag;
  logic [31:0] candidate;
  logic        magnitude_valid;
  logic [26:0] magnitude;                  // at most 2^26
  logic [31:0] magnitude_sum;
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
    candidate     <= search_value;
    candidate_lag <= search_index;
    magnitude     <= candidate[31] ? 27'(-candidate) : 27'(candidate);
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
    if (state == IDLE)
      magnitude_sum <= '0;
    else if (magnitude_valid)
      magnitude_sum <= magnitude_sum + 32'(magnitude);
  end

  // QUALIFICATION
  // The peak side is a constant multiple of the peak. The ratio side is
  // formed by shift and add over eight cycles, most significant bit first,
  // to keep a wide multiplier out of the block.
  logic [39:0] peak_scaled;
  logic [39:0] peak_side;
  logic [39:0] ratio_side;
  logic [7:0]  ratio_bits;

  always_comb begin
    peak_scaled = '0;
    for (int i = 0; i < 8; i++)
      if (LAGS[i])
        peak_scaled = peak_scaled + (40'(best_value[26:0]) << (4 + i));
  end

  always_ff @(posedge clk) begin
    if (state != QUALIFY)
      qualify_step <= '0;
    else
      qualify_step <= qualify_step + 4'd1;
  end

  always_ff @(posedge clk) begin
    if (qualify_step == '0) begin
      peak_side  <= peak_scaled;
      ratio_side <= '0;
      ratio_bits <= peak_ratio;
    end else begin
      ratio_side <= (ratio_side << 1) + (ratio_bits[7] ? 40'(magnitude_sum) : '0);
      ratio_bits <= ratio_bits << 1;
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
