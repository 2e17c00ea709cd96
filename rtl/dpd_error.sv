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
  localparam int SUM_BITS   = 11;          // significant bits of a capture sum

  // Radix-4 Booth rows of sample * factor, reduced to a sum and a carry
  // word by carry-save adders that take the rows three at a time. Each
  // negative row gets its +1 in the empty low bits of the next row.
  function automatic logic [55:0] norm_product(input logic [SUM_BITS-1:0] sample, input logic [15:0] factor);
    logic [18:0] digits;
    logic [27:0] multiple;
    logic [27:0] row [23];
    logic [27:0] pending;
    logic        negative;
    digits = {2'b0, factor, 1'b0};
    pending = '0;
    for (int i = 0; i < 9; i++) begin
      negative = digits[2*i+2];
      case (digits[2*i +: 3])
        3'b001, 3'b010, 3'b101, 3'b110: multiple = 28'($signed(sample));
        3'b011, 3'b100:                 multiple = 28'($signed(sample)) <<< 1;
        default:                        multiple = '0;
      endcase
      row[i] = ((negative ? ~multiple : multiple) << (2 * i)) | pending;
      pending = 28'(negative) << (2 * i);
    end
    for (int k = 0; k < 7; k++) begin
      row[9+2*k]  = row[3*k] ^ row[3*k+1] ^ row[3*k+2];
      row[10+2*k] = ((row[3*k] & row[3*k+1]) | (row[3*k] & row[3*k+2]) | (row[3*k+1] & row[3*k+2])) << 1;
    end
    return {row[22], row[21]};
  endfunction

  function automatic logic [15:0] saturate(input logic signed [27:0] value);
    if (value > 28'sd16383)
      return 16'h3fff;
    else if (value < -28'sd16384)
      return 16'hc000;
    else
      return value[15:0];
  endfunction

  logic        running;
  logic        streaming;
  logic [10:0] step;                       // pair, polarization, time LSB
  logic [9:0]  time_index;
  logic        polarization;
  logic [9:0]  capture_index;
  logic [9:0]  base;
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
        if (streaming && step == 11'd2047)
          streaming <= 1'b0;
        if (write_last)
          running <= 1'b0;
      end
    end
  end

  // STEP COUNTER
  // One polarization of one time index is taken per cycle. Both times of a
  // pair are taken for X before Y, so that each error word is complete in
  // the second cycle of its polarization.
  always_ff @(posedge clk) begin
    if (!running) begin
      step  <= '0;
      base  <= offset;
      shift <= avg_log2;
      gain  <= norm;
    end else if (streaming) begin
      step <= step + 11'd1;
    end
  end

  assign time_index    = {step[10:2], step[0]};
  assign polarization  = step[1];
  assign capture_index = time_index + base;

  // READ REQUESTS
  // The two capture macros of a polarization are read on their own, because
  // the other pair must still hold the word of an earlier time.
  logic capture_read;
  logic target_read;

  assign capture_read = streaming && (time_index == '0 || capture_index[1:0] == 2'd0);
  assign target_read = streaming && step[2:0] == 3'd0;

  always_ff @(posedge clk) begin
    if (rst || abort) begin
      capm_ce   <= '0;
      capm_addr <= '0;
      tgtm_ce   <= 1'b0;
      tgtm_addr <= '0;
    end else begin
      capm_ce   <= {{2{capture_read && polarization}}, {2{capture_read && !polarization}}};
      capm_addr <= capture_read ? {4{capture_index[9:2]}} : '0;
      tgtm_ce   <= target_read;
      tgtm_addr <= target_read ? time_index[9:2] : '0;
    end
  end

  assign capm_we = '0;
  assign capm_wdata = '0;
  assign tgtm_we = 1'b0;
  assign tgtm_wdata = '0;

  // READ PIPELINE
  logic [READ_DELAY-1:0] fetch_valid;
  logic                  fetch_polarization [READ_DELAY];
  logic [1:0]            fetch_capture_sample [READ_DELAY];
  logic [1:0]            fetch_target_time [READ_DELAY];

  always_ff @(posedge clk) begin
    if (rst || abort)
      fetch_valid <= '0;
    else
      fetch_valid <= {fetch_valid[READ_DELAY-2:0], streaming};
  end

  always_ff @(posedge clk) begin
    fetch_polarization[0]   <= polarization;
    fetch_capture_sample[0] <= capture_index[1:0];
    fetch_target_time[0]    <= time_index[1:0];
    for (int i = 1; i < READ_DELAY; i++) begin
      fetch_polarization[i]   <= fetch_polarization[i-1];
      fetch_capture_sample[i] <= fetch_capture_sample[i-1];
      fetch_target_time[i]    <= fetch_target_time[i-1];
    end
  end

  // SAMPLE SELECT
  // Only the low bits of a capture sum are kept, since a sum of at most
  // eight 8-bit samples never needs more.
  logic                select_polarization;
  logic [SUM_BITS-1:0] capture_sum [2];    // I, Q
  logic [7:0]          target_sample [2];
  logic                select_valid;

  assign select_polarization = fetch_polarization[READ_DELAY-1];

  always_ff @(posedge clk) begin
    for (int part = 0; part < 2; part++) begin
      capture_sum[part]   <= capm_rdata[64*(2*select_polarization + part) + 16*fetch_capture_sample[READ_DELAY-1] +: SUM_BITS];
      target_sample[part] <= tgtm_rdata[32*fetch_target_time[READ_DELAY-1] + 8*(2*select_polarization + part) +: 8];
    end
  end

  // PRODUCT
  // The product is left as a sum and a carry word for the next stage. The
  // target is scaled by 2^(8 + shift) and given shift low ones, so that the
  // whole product can be subtracted before the shift and still round toward
  // minus infinity, as (t << 8) - (product >>> shift) does.
  logic [27:0]        product_sum [2];
  logic [27:0]        product_carry [2];
  logic signed [19:0] target_term [2];
  logic               product_valid;

  always_ff @(posedge clk) begin
    for (int part = 0; part < 2; part++) begin
      {product_carry[part], product_sum[part]} <= norm_product(capture_sum[part], gain);
      target_term[part] <= ((20'($signed(target_sample[part])) <<< 8) <<< shift) | ((20'd1 << shift) - 20'd1);
    end
  end

  // DIFFERENCE
  logic signed [27:0] difference [2];
  logic               difference_valid;

  always_ff @(posedge clk) begin
    for (int part = 0; part < 2; part++)
      difference[part] <= 28'(target_term[part]) - product_sum[part] - product_carry[part];
  end

  always_ff @(posedge clk) begin
    if (rst || abort) begin
      select_valid     <= 1'b0;
      product_valid    <= 1'b0;
      difference_valid <= 1'b0;
    end else begin
      select_valid     <= fetch_valid[READ_DELAY-1];
      product_valid    <= select_valid;
      difference_valid <= product_valid;
    end
  end

  // ERROR WRITES
  // A word holds times 2p and 2p + 1 of one polarization. The low half waits
  // in the write data register while the port is idle, and the high half
  // completes the word. The X and Y words of a pair lie in the same macro and
  // are written two cycles apart.
  logic [10:0] error_step;
  logic [8:0]  pair;
  logic [3:0]  write_enable;
  logic [7:0]  write_address;
  logic [63:0] write_word;
  logic [31:0] error_pair;                 // Q, I

  assign pair = error_step[10:2];
  assign error_pair = {saturate(difference[1] >>> shift), saturate(difference[0] >>> shift)};

  always_ff @(posedge clk) begin
    if (!running)
      error_step <= '0;
    else if (difference_valid)
      error_step <= error_step + 11'd1;
  end

  always_ff @(posedge clk) begin
    if (rst || abort || !running) begin
      write_enable  <= '0;
      write_address <= '0;
      write_word    <= '0;
      write_last    <= 1'b0;
    end else if (difference_valid && !error_step[0]) begin
      write_enable     <= '0;
      write_address    <= '0;
      write_word[31:0] <= error_pair;
      write_last       <= 1'b0;
    end else if (difference_valid) begin
      write_enable      <= 4'(1 << {pair[8], pair[0]});
      write_address     <= {error_step[1], pair[7:1]};
      write_word[63:32] <= error_pair;
      write_last        <= error_step == 11'd2047;
    end else begin
      write_enable  <= '0;
      write_address <= '0;
      write_last    <= 1'b0;
    end
  end

  assign errm_ce = {4'd0, write_enable};
  assign errm_we = {4'd0, write_enable};
  assign errm_addr = {32'd0, {4{write_address}}};
  assign errm_wdata = {256'd0, {4{write_word}}};

endmodule
