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

  // Cycles from a read request at the port to the write request of time n.
  // The figure must not be a multiple of four, or the write of n would meet
  // the read of n + 8 in the same drive macro.
  localparam int LATENCY = 9;

  function automatic logic [15:0] saturate(input logic signed [19:0] value);
    if (value > 20'sd32767)
      return 16'h7fff;
    else if (value < -20'sd32768)
      return 16'h8000;
    else
      return value[15:0];
  endfunction

  // SEQUENCE

  logic        running;
  logic [10:0] count;
  logic        finish;
  logic [15:0] gain_held;
  logic        launch;

  assign launch = running && !count[10];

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
      end else if (count == 11'd1023 + 11'(LATENCY)) begin
        running <= 1'b0;
        finish  <= 1'b1;
      end else begin
        count <= count + 11'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start && !running)
      gain_held <= gain;
  end

  // TIME PIPELINE

  logic       time_valid [LATENCY];
  logic [9:0] time_index [LATENCY];

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int k = 0; k < LATENCY; k++)
        time_valid[k] <= 1'b0;
    end else begin
      time_valid[0] <= launch;
      for (int k = 1; k < LATENCY; k++)
        time_valid[k] <= time_valid[k-1];
    end
  end

  always_ff @(posedge clk) begin
    time_index[0] <= count[9:0];
    for (int k = 1; k < LATENCY; k++)
      time_index[k] <= time_index[k-1];
  end

  // ERROR WORDS

  // Time n reads the X word in even and the Y word in odd cycles from the
  // same macro. The pair is kept for two cycles so that both n use it.
  logic        fetch_top;
  logic [1:0]  fetch_phase;
  logic [63:0] error_word;
  logic [63:0] x_word;
  logic [63:0] pair_x;
  logic [63:0] pair_y;
  logic [63:0] drive_fetched;
  logic [63:0] drive_word;

  assign fetch_top   = time_index[3][9];
  assign fetch_phase = time_index[3][1:0];
  assign error_word  = errm_rdata[64*{1'b1, fetch_top, fetch_phase[1]} +: 64];

  always_ff @(posedge clk) begin
    if (!fetch_phase[0]) begin
      x_word <= error_word;
    end else begin
      pair_x <= x_word;
      pair_y <= error_word;
    end
    drive_fetched <= drvm_rdata[64*fetch_phase +: 64];
    drive_word    <= drive_fetched;
  end

  // GAIN PRODUCT

  logic        [63:0] result;       // YQ, YI, XQ, XI
  logic signed [24:0] partial_high [4];
  logic signed [24:0] partial_low  [4];
  logic signed [32:0] product      [4];
  logic        [63:0] drive_partial;
  logic        [63:0] drive_product;

  assign result = time_index[5][0] ? {pair_y[63:32], pair_x[63:32]} : {pair_y[31:0], pair_x[31:0]};

  // gain bytes
  always_ff @(posedge clk) begin
    for (int t = 0; t < 4; t++) begin
      partial_high[t] <= $signed(result[16*t +: 16]) * $signed({1'b0, gain_held[15:8]});
      partial_low[t]  <= $signed(result[16*t +: 16]) * $signed({1'b0, gain_held[7:0]});
    end
    drive_partial <= drive_word;
  end

  // full product
  always_ff @(posedge clk) begin
    for (int t = 0; t < 4; t++)
      product[t] <= {partial_high[t], 8'd0} + 33'(partial_low[t]);
    drive_product <= drive_partial;
  end

  // DRIVE SUM

  logic [63:0] drive_next;

  always_ff @(posedge clk) begin
    for (int t = 0; t < 4; t++)
      drive_next[16*t +: 16] <= saturate(20'($signed(drive_product[16*t +: 16])) + 20'($signed(product[t][32:14])));
  end

  // MEMORY PORTS

  logic [9:0]  write_index;
  logic        write_valid;
  logic [7:0]  error_address;
  logic [7:0]  drive_address [4];
  logic [63:0] drive_data;

  assign write_index   = time_index[LATENCY-1];
  assign write_valid   = time_valid[LATENCY-1];
  assign error_address = {count[0], count[8:2]};

  always_ff @(posedge clk) begin
    if (rst) begin
      errm_ce    <= '0;
      drvm_ce    <= '0;
      drvm_we    <= '0;
      drive_data <= '0;
      for (int i = 0; i < 4; i++)
        drive_address[i] <= '0;
    end else begin
      errm_ce <= '0;
      errm_ce[{1'b1, count[9], count[1]}] <= launch;
      for (int i = 0; i < 4; i++) begin
        drvm_ce[i] <= (launch && count[1:0] == 2'(i)) || (write_valid && write_index[1:0] == 2'(i));
        drvm_we[i] <= write_valid && write_index[1:0] == 2'(i);
        if (launch && count[1:0] == 2'(i))
          drive_address[i] <= count[9:2];
        else if (write_valid && write_index[1:0] == 2'(i))
          drive_address[i] <= write_index[9:2];
        else
          drive_address[i] <= '0;
      end
      drive_data <= write_valid ? drive_next : '0;
    end
  end

  // error bank B
  logic [7:0] bank_b_address;

  always_ff @(posedge clk) begin
    if (rst)
      bank_b_address <= '0;
    else
      bank_b_address <= launch ? error_address : '0;
  end

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      drvm_addr[8*i +: 8]    = drive_address[i];
      drvm_wdata[64*i +: 64] = drive_data;
    end
  end

  assign errm_we    = '0;
  assign errm_addr  = {{4{bank_b_address}}, 32'd0};
  assign errm_wdata = '0;

endmodule
