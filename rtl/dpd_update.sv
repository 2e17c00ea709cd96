// Adds the filtered error, scaled by the learning gain, to the drive frame.
module dpd_update (
  input  logic         clk,
  input  logic         rst,
  input  logic         start,
  input  logic [15:0]  gain,
  output logic         done,

  output logic [7:0]   errm_ce,
  output logic [7:0]   errm_we,
  output logic [63:0]  errm_addr,
  output logic [511:0] errm_wdata,
  input  logic [511:0] errm_rdata,

  output logic [3:0]   drvm_ce,
  output logic [3:0]   drvm_we,
  output logic [31:0]  drvm_addr,
  output logic [255:0] drvm_wdata,
  input  logic [255:0] drvm_rdata
);

  // Cycles from the drive read of a time index to its write, both at the
  // port, as set by the stages below. The figure must stay odd. Drive reads
  // are requested only in Y steps, every second cycle, so each write falls
  // in a cycle without a read and a drive macro never sees both.
  localparam int LATENCY = 7;

  function automatic logic [15:0] saturate(input logic signed [18:0] value);
    if (value > 19'sd32767)
      return 16'h7fff;
    else if (value < -19'sd32768)
      return 16'h8000;
    else
      return value[15:0];
  endfunction

  // Radix-4 Booth rows of sample * gain, reduced to a sum and a carry word
  // by carry-save adders that take the rows three at a time. Each negative
  // row gets its +1 in the empty low bits of the next row.
  function automatic logic [67:0] gain_product(input logic [15:0] sample, input logic [15:0] factor);
    logic [18:0] digits;
    logic [33:0] multiple;
    logic [33:0] row [23];
    logic [33:0] pending;
    logic        negative;
    digits = {2'b0, factor, 1'b0};
    pending = '0;
    for (int i = 0; i < 9; i++) begin
      negative = digits[2*i+2];
      case (digits[2*i +: 3])
        3'b001, 3'b010, 3'b101, 3'b110: multiple = 34'($signed(sample));
        3'b011, 3'b100:                 multiple = 34'($signed(sample)) <<< 1;
        default:                        multiple = '0;
      endcase
      row[i] = ((negative ? ~multiple : multiple) << (2 * i)) | pending;
      pending = 34'(negative) << (2 * i);
    end
    for (int k = 0; k < 7; k++) begin
      row[9+2*k]  = row[3*k] ^ row[3*k+1] ^ row[3*k+2];
      row[10+2*k] = ((row[3*k] & row[3*k+1]) | (row[3*k] & row[3*k+2]) | (row[3*k+1] & row[3*k+2])) << 1;
    end
    return {row[22], row[21]};
  endfunction

  // SEQUENCE

  logic        running;
  logic [11:0] count;                      // time index and polarization
  logic        finish;
  logic [15:0] gain_held;
  logic        launch;

  assign launch = running && !count[11];

  always_ff @(posedge clk) begin
    if (rst) begin
      running <= 1'b0;
      count   <= '0;
      finish  <= 1'b0;
      done    <= 1'b0;
    end else begin
      finish <= 1'b0;
      done   <= finish;
      if (!running) begin
        if (start) begin
          running <= 1'b1;
          count   <= '0;
        end
      end else if (count == 12'd2047 + 12'(LATENCY)) begin
        running <= 1'b0;
        finish  <= 1'b1;
      end else begin
        count <= count + 12'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start && !running)
      gain_held <= gain;
  end

  // STEP PIPELINE

  // Only the bits that pick the error macro, the word half and the drive
  // macro travel with a step. The write address is taken from the count.
  logic       step_valid [LATENCY];
  logic       step_polarization [LATENCY];
  logic       step_top [4];
  logic [1:0] step_time [5];

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int k = 0; k < LATENCY; k++)
        step_valid[k] <= 1'b0;
    end else begin
      step_valid[0] <= launch;
      for (int k = 1; k < LATENCY; k++)
        step_valid[k] <= step_valid[k-1];
    end
  end

  always_ff @(posedge clk) begin
    step_polarization[0] <= count[0];
    step_top[0]          <= count[10];
    step_time[0]         <= count[2:1];
    for (int k = 1; k < LATENCY; k++)
      step_polarization[k] <= step_polarization[k-1];
    for (int k = 1; k < 4; k++)
      step_top[k] <= step_top[k-1];
    for (int k = 1; k < 5; k++)
      step_time[k] <= step_time[k-1];
  end

  // SAMPLE SELECT

  // The error word is read again in every step, because the X and Y words
  // of a pair share a macro and the port keeps only the last one read. The
  // drive word is read in the Y step of its time index and stays at the
  // port until the next read of that macro, eight cycles later.
  logic [31:0] error_pair;                 // Q, I
  logic [31:0] drive_pair;                 // Q, I

  always_ff @(posedge clk) begin
    error_pair <= errm_rdata[64*{1'b1, step_top[3], step_time[3][1]} + 32*step_time[3][0] +: 32];
    drive_pair <= drvm_rdata[64*step_time[4] + 32*step_polarization[4] +: 32];
  end

  // GAIN PRODUCT

  logic [33:0] product_sum   [2];
  logic [33:0] product_carry [2];

  always_ff @(posedge clk) begin
    for (int t = 0; t < 2; t++)
      {product_carry[t], product_sum[t]} <= gain_product(error_pair[16*t +: 16], gain_held);
  end

  // DRIVE SUM

  // The drive sample enters the sum at 2^14, so that one adder gives
  // d + (product >>> 14) with the floor of the shift intact.
  logic signed [18:0] drive_sum [2];

  always_ff @(posedge clk) begin
    for (int t = 0; t < 2; t++)
      drive_sum[t] <= 19'(((34'($signed(drive_pair[16*t +: 16])) << 14) + product_sum[t] + product_carry[t]) >> 14);
  end

  // MEMORY PORTS

  logic [9:0]  write_index;
  logic        write_valid;
  logic        drive_read;
  logic [7:0]  drive_address;
  logic [7:0]  error_address;
  logic [63:0] drive_data;

  assign write_index = 10'((count - 12'(LATENCY)) >> 1);
  assign write_valid = step_valid[LATENCY-1] && step_polarization[LATENCY-1];
  assign drive_read  = launch && count[0];

  // The X half waits in the write data register for one cycle while the
  // port is idle or reading, and the Y half completes the word.
  always_ff @(posedge clk) begin
    if (rst) begin
      drvm_ce       <= '0;
      drvm_we       <= '0;
      drive_address <= '0;
      drive_data    <= '0;
    end else begin
      drvm_ce <= '0;
      drvm_we <= '0;
      if (drive_read) begin
        drvm_ce[count[2:1]] <= 1'b1;
        drive_address       <= count[10:3];
      end else if (write_valid) begin
        drvm_ce[write_index[1:0]] <= 1'b1;
        drvm_we[write_index[1:0]] <= 1'b1;
        drive_address             <= write_index[9:2];
      end else begin
        drive_address <= '0;
      end
      if (!running)
        drive_data <= '0;
      else if (write_valid)
        drive_data[63:32] <= {saturate(drive_sum[1]), saturate(drive_sum[0])};
      else if (step_valid[LATENCY-1])
        drive_data[31:0] <= {saturate(drive_sum[1]), saturate(drive_sum[0])};
    end
  end

  // error bank B
  assign error_address = {count[0], count[9:3]};

  always_ff @(posedge clk) begin
    if (rst) begin
      errm_ce   <= '0;
      errm_addr <= '0;
    end else begin
      errm_ce <= '0;
      errm_ce[{1'b1, count[10], count[2]}] <= launch;
      errm_addr <= launch ? {{4{error_address}}, 32'd0} : '0;
    end
  end

  assign drvm_addr  = {4{drive_address}};
  assign drvm_wdata = {4{drive_data}};
  assign errm_we    = '0;
  assign errm_wdata = '0;

endmodule
