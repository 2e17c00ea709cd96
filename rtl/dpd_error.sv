// Error between the target frame and the aligned, normalized capture.
module dpd_error (
  input  logic         clk,
  input  logic         rst,
  input  logic         start,
  input  logic         abort,
  input  logic [9:0]   offset,
  input  logic [1:0]   avg_log2,
  input  logic [15:0]  norm,
  output logic         done,

  output logic [3:0]   capm_ce,
  output logic [3:0]   capm_we,
  output logic [31:0]  capm_addr,
  output logic [255:0] capm_wdata,
  input  logic [255:0] capm_rdata,

  output logic         tgtm_ce,
  output logic         tgtm_we,
  output logic [7:0]   tgtm_addr,
  output logic [127:0] tgtm_wdata,
  input  logic [127:0] tgtm_rdata,

  output logic [7:0]   errm_ce,
  output logic [7:0]   errm_we,
  output logic [63:0]  errm_addr,
  output logic [511:0] errm_wdata
);

  localparam int READ_DELAY = 4;           // counter stage to read data

  logic        running;
  logic        streaming;
  logic [9:0]  time_index;
  logic [9:0]  capture_index;
  logic [1:0]  shift;
  logic [15:0] gain;
  logic        write_last;

  // CONTROL
  always_ff @(posedge clk) begin
    if (rst || abort) begin
      running   <= 1'b0;
      streaming <= 1'b0;
      done      <= 1'b0;
    end else begin
      done <= running && write_last;
      if (start && !running) begin
        running   <= 1'b1;
        streaming <= 1'b1;
      end else begin
        if (streaming && time_index == 10'd1023)
          streaming <= 1'b0;
        if (write_last)
          running <= 1'b0;
      end
    end
  end

  // STREAM COUNTERS
  always_ff @(posedge clk) begin
    if (!running) begin
      time_index    <= '0;
      capture_index <= offset;
      shift         <= avg_log2;
      gain          <= norm;
    end else if (streaming) begin
      time_index    <= time_index + 10'd1;
      capture_index <= capture_index + 10'd1;
    end
  end

  // READ REQUESTS
  logic capture_read;
  logic target_read;

  assign capture_read = streaming && (time_index == '0 || capture_index[1:0] == 2'd0);
  assign target_read = streaming && time_index[1:0] == 2'd0;

  always_ff @(posedge clk) begin
    if (rst || abort) begin
      capm_ce <= '0;
      tgtm_ce <= 1'b0;
    end else begin
      capm_ce <= {4{capture_read}};
      tgtm_ce <= target_read;
    end
  end

  always_ff @(posedge clk) begin
    capm_addr <= capture_read ? {4{capture_index[9:2]}} : '0;
    tgtm_addr <= target_read ? time_index[9:2] : '0;
  end

  assign capm_we = '0;
  assign capm_wdata = '0;
  assign tgtm_we = 1'b0;
  assign tgtm_wdata = '0;

  // READ PIPELINE
  logic [READ_DELAY-1:0] fetch_valid;
  logic [1:0]            fetch_capture_sample [READ_DELAY];
  logic [1:0]            fetch_target_time [READ_DELAY];

  always_ff @(posedge clk) begin
    if (rst || abort)
      fetch_valid <= '0;
    else
      fetch_valid <= {fetch_valid[READ_DELAY-2:0], streaming};
  end

  always_ff @(posedge clk) begin
    fetch_capture_sample[0] <= capture_index[1:0];
    fetch_target_time[0]    <= time_index[1:0];
    for (int i = 1; i < READ_DELAY; i++) begin
      fetch_capture_sample[i] <= fetch_capture_sample[i-1];
      fetch_target_time[i]    <= fetch_target_time[i-1];
    end
  end

  // SAMPLE SELECT
  logic [15:0] capture_sum [4];
  logic [7:0]  target_sample [4];
  logic        select_valid;

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 4; lane++) begin
      capture_sum[lane]   <= capm_rdata[64*lane + 16*fetch_capture_sample[READ_DELAY-1] +: 16];
      target_sample[lane] <= tgtm_rdata[32*fetch_target_time[READ_DELAY-1] + 8*lane +: 8];
    end
  end

  // PARTIAL PRODUCTS
  // The 16 x 16 normalization is split by bytes of the gain, one cycle for
  // the two partial products and one for their sum.
  logic signed [24:0] partial_low [4];
  logic signed [24:0] partial_high [4];
  logic [7:0]         partial_target [4];
  logic               partial_valid;

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 4; lane++) begin
      partial_low[lane]    <= $signed(capture_sum[lane]) * $signed({1'b0, gain[7:0]});
      partial_high[lane]   <= $signed(capture_sum[lane]) * $signed({1'b0, gain[15:8]});
      partial_target[lane] <= target_sample[lane];
    end
  end

  // PRODUCT
  logic signed [32:0] product [4];
  logic [7:0]         product_target [4];
  logic               product_valid;

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 4; lane++) begin
      product[lane]        <= (33'(partial_high[lane]) <<< 8) + 33'(partial_low[lane]);
      product_target[lane] <= partial_target[lane];
    end
  end

  // DIFFERENCE
  logic signed [33:0] difference [4];
  logic               difference_valid;

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 4; lane++)
      difference[lane] <= (34'($signed(product_target[lane])) <<< 8) - 34'(product[lane] >>> shift);
  end

  // SATURATION
  logic [15:0] error_sample [4];
  logic        error_valid;
  logic [9:0]  error_index;

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 4; lane++) begin
      if (difference[lane] > 34'sd16383)
        error_sample[lane] <= 16'sd16383;
      else if (difference[lane] < -34'sd16384)
        error_sample[lane] <= -16'sd16384;
      else
        error_sample[lane] <= difference[lane][15:0];
    end
  end

  always_ff @(posedge clk) begin
    if (rst || abort) begin
      select_valid     <= 1'b0;
      partial_valid    <= 1'b0;
      product_valid    <= 1'b0;
      difference_valid <= 1'b0;
      error_valid      <= 1'b0;
    end else begin
      select_valid     <= fetch_valid[READ_DELAY-1];
      partial_valid    <= select_valid;
      product_valid    <= partial_valid;
      difference_valid <= product_valid;
      error_valid      <= difference_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (!running)
      error_index <= '0;
    else if (error_valid)
      error_index <= error_index + 10'd1;
  end

  // ERROR WRITES
  // A word holds times 2p and 2p + 1 of one polarization. The X and Y words
  // of one pair lie in the same macro, so they are written in consecutive
  // cycles, and the next pair completes two cycles later.
  logic [31:0] even_x;
  logic [31:0] even_y;
  logic [63:0] pending_y;
  logic        pending_valid;
  logic        pending_last;
  logic [8:0]  pair;
  logic [1:0]  write_macro;
  logic [6:0]  write_row;
  logic [3:0]  write_enable;
  logic [7:0]  write_address;
  logic [63:0] write_word;

  assign pair = error_index[9:1];

  always_ff @(posedge clk) begin
    if (error_valid && !error_index[0]) begin
      even_x <= {error_sample[1], error_sample[0]};
      even_y <= {error_sample[3], error_sample[2]};
    end
  end

  always_ff @(posedge clk) begin
    if (error_valid && error_index[0]) begin
      pending_y   <= {error_sample[3], error_sample[2], even_y};
      write_macro <= {pair[8], pair[0]};
      write_row   <= pair[7:1];
    end
  end

  always_ff @(posedge clk) begin
    if (rst || abort || !running) begin
      pending_valid <= 1'b0;
      pending_last  <= 1'b0;
      write_enable  <= '0;
      write_address <= '0;
      write_word    <= '0;
      write_last    <= 1'b0;
    end else if (error_valid && error_index[0]) begin
      pending_valid <= 1'b1;
      pending_last  <= pair == 9'd511;
      write_enable  <= 4'(1 << {pair[8], pair[0]});
      write_address <= {1'b0, pair[7:1]};
      write_word    <= {error_sample[1], error_sample[0], even_x};
      write_last    <= 1'b0;
    end else if (pending_valid) begin
      pending_valid <= 1'b0;
      write_enable  <= 4'(1 << write_macro);
      write_address <= {1'b1, write_row};
      write_word    <= pending_y;
      write_last    <= pending_last;
    end else begin
      write_enable  <= '0;
      write_address <= '0;
      write_word    <= '0;
      write_last    <= 1'b0;
    end
  end

  assign errm_ce = {4'd0, write_enable};
  assign errm_we = {4'd0, write_enable};
  assign errm_addr = {32'd0, {4{write_address}}};
  assign errm_wdata = {256'd0, {4{write_word}}};

endmodule
