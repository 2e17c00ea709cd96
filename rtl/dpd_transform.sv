// Constant-geometry FFT, bin weighting and inverse FFT on the error store.
module dpd_transform (
  input  logic         clk,
  input  logic         rst,
  input  logic         start,
  input  logic [1:0]   pass,
  input  logic         abort,
  output logic         done,

  output logic [7:0]   errm_ce,
  output logic [7:0]   errm_we,
  output logic [63:0]  errm_addr,
  output logic [511:0] errm_wdata,
  input  logic [511:0] errm_rdata,

  output logic         twm_ce,
  output logic         twm_we,
  output logic [7:0]   twm_addr,
  output logic [31:0]  twm_wdata,
  input  logic [31:0]  twm_rdata,

  output logic [1:0]   coefm_ce,
  output logic [1:0]   coefm_we,
  output logic [15:0]  coefm_addr,
  output logic [255:0] coefm_wdata,
  input  logic [255:0] coefm_rdata
);

  // A stage waits this many cycles after its last read, so that the next
  // stage reads the other bank only after every write has reached it.
  localparam int LATENCY = 10;

  function automatic logic [15:0] saturate(input logic signed [21:0] value);
    if (value > 22'sd32767)
      return 16'h7fff;
    else if (value < -22'sd32768)
      return 16'h8000;
    else
      return value[15:0];
  endfunction

  // PASS AND STAGE SEQUENCE

  logic        running;
  logic        mode_forward;
  logic        mode_weight;
  logic        mode_inverse;
  logic [3:0]  stage;
  logic [10:0] count;
  logic        finish;

  logic        half_rate;
  logic        wide;          // one slot per butterfly or per word
  logic        read_bank;
  logic        write_bank;
  logic [8:0]  twiddle_mask;
  logic [10:0] last_read;
  logic        last_stage;
  logic        stage_end;

  always_comb begin
    half_rate    = (mode_forward && stage == 4'd0) || (mode_inverse && stage == 4'd9);
    wide         = half_rate || mode_weight;
    read_bank    = mode_forward ? stage[0] : mode_inverse ? ~stage[0] : 1'b0;
    write_bank   = ~read_bank;
    twiddle_mask = 9'h1ff << (mode_forward ? stage : 4'd9 - stage);
    last_read    = wide ? 11'd1023 : 11'd511;
    last_stage   = mode_weight || stage == 4'd9;
    stage_end    = count == last_read + 11'(LATENCY);
  end

  always_ff @(posedge clk) begin
    if (rst || abort) begin
      running      <= 1'b0;
      mode_forward <= 1'b0;
      mode_weight  <= 1'b0;
      mode_inverse <= 1'b0;
      stage        <= '0;
      count        <= '0;
      finish       <= 1'b0;
      done         <= 1'b0;
    end else begin
      finish <= 1'b0;
      done   <= finish;
      if (!running) begin
        if (start) begin
          running      <= 1'b1;
          mode_forward <= pass == 2'd0;
          mode_weight  <= pass == 2'd1;
          mode_inverse <= pass[1];
          stage        <= '0;
          count        <= '0;
        end
      end else if (stage_end) begin
        count <= '0;
        if (last_stage) begin
          running <= 1'b0;
          finish  <= 1'b1;
        end else begin
          stage <= stage + 4'd1;
        end
      end else begin
        count <= count + 11'd1;
      end
    end
  end

  // READ REQUESTS

  // A slot is {polarization, index}. The index is the butterfly i of lane 0
  // (forward and inverse) or the word w' within the polarization (weighting).
  logic       slot_launch;
  logic       slot_pol;
  logic [8:0] slot_index;
  logic [7:0] slot_exponent;
  logic [7:0] read_ce;
  logic [6:0] read_address;

  always_comb begin
    slot_launch         = running && count <= last_read;
    {slot_pol, slot_index} = wide ? count[9:0] : {count[8], count[7:0], 1'b0};
    slot_exponent = slot_index[7:0] & twiddle_mask[7:0];
    read_ce        = '0;
    if (mode_forward) begin
      read_address = slot_index[8:2];
      read_ce[{read_bank, 1'b0, slot_index[1]}] = slot_launch;
      read_ce[{read_bank, 1'b1, slot_index[1]}] = slot_launch;
    end else if (mode_inverse) begin
      read_address = slot_index[7:1];
      read_ce[{read_bank, slot_index[8], 1'b0}] = slot_launch;
      read_ce[{read_bank, slot_index[8], 1'b1}] = slot_launch;
    end else begin
      read_address = slot_index[7:1];
      read_ce[{read_bank, slot_index[8], slot_index[0]}] = slot_launch;
    end
  end

  // SLOT PIPELINE

  logic       slot_valid [LATENCY];
  logic [9:0] slot       [LATENCY];

  always_ff @(posedge clk) begin
    if (rst || abort) begin
      for (int k = 0; k < LATENCY; k++)
        slot_valid[k] <= 1'b0;
    end else begin
      slot_valid[0] <= slot_launch;
      for (int k = 1; k < LATENCY; k++)
        slot_valid[k] <= slot_valid[k-1];
    end
  end

  always_ff @(posedge clk) begin
    slot[0] <= {slot_pol, slot_index};
    for (int k = 1; k < LATENCY; k++)
      slot[k] <= slot[k-1];
  end

  // FETCH

  // Read data arrives three cycles after the request. Only the bank and
  // macro select is done here, because the macros stand far from this logic.
  logic        fetch_pol;
  logic        fetch_top;
  logic        fetch_pair;
  logic        fetch_odd;
  logic [1:0]  first_macro;
  logic [1:0]  second_macro;
  logic        fetch_swap;
  logic [63:0] coefficient_pair;

  logic [63:0] first_word;
  logic [63:0] second_word;
  logic [15:0] operand_a [2];
  logic [15:0] operand_b [2];
  logic        negate_a;

  always_comb begin
    fetch_pol  = slot[3][9];
    fetch_top  = slot[3][8];
    fetch_pair = slot[3][1];
    fetch_odd  = slot[3][0];
    if (mode_forward) begin
      first_macro  = {1'b0, fetch_pair};
      second_macro = {1'b1, fetch_pair};
    end else if (mode_inverse) begin
      first_macro  = {fetch_top, 1'b0};
      second_macro = {fetch_top, 1'b1};
    end else begin
      first_macro  = {fetch_top, fetch_odd};
      second_macro = first_macro;
    end
    fetch_swap       = fetch_top & twiddle_mask[8];
    coefficient_pair = coefm_rdata[64*{fetch_pol, fetch_odd} +: 64];
  end

  // bank and macro select
  always_ff @(posedge clk) begin
    first_word  <= errm_rdata[64*{read_bank, first_macro} +: 64];
    second_word <= errm_rdata[64*{read_bank, second_macro} +: 64];
    for (int k = 0; k < 2; k++) begin
      if (mode_weight) begin
        operand_a[k] <= coefficient_pair[32*k +: 16];
        operand_b[k] <= coefficient_pair[32*k+16 +: 16];
      end else begin
        operand_a[k] <= fetch_swap ? twm_rdata[31:16] : twm_rdata[15:0];
        operand_b[k] <= fetch_swap ? twm_rdata[15:0] : twm_rdata[31:16];
      end
    end
    negate_a <= fetch_swap & ~mode_weight;
  end

  // OPERANDS

  // Forward twiddle W = (C, -S) below e = 256 and (-S, -C) above. The
  // inverse uses conj(W), so only the sign of the imaginary part differs.
  logic signed [16:0] data_re   [2];
  logic signed [16:0] data_im   [2];
  logic signed [16:0] factor_re [2];
  logic signed [16:0] factor_im [2];
  logic        [33:0] bypass    [2];

  logic signed [15:0] a_re [2];
  logic signed [15:0] a_im [2];
  logic signed [15:0] b_re [2];
  logic signed [15:0] b_im [2];
  logic signed [16:0] sum_re [2];
  logic signed [16:0] sum_im [2];

  // butterfly inputs
  always_comb begin
    for (int k = 0; k < 2; k++) begin
      if (mode_forward) begin
        {a_im[k], a_re[k]} = first_word[32*k +: 32];
        {b_im[k], b_re[k]} = second_word[32*k +: 32];
      end else if (k == 0) begin
        {b_im[k], b_re[k], a_im[k], a_re[k]} = first_word;
      end else begin
        {b_im[k], b_re[k], a_im[k], a_re[k]} = second_word;
      end
      sum_re[k] = 17'(a_re[k]) + 17'(b_re[k]);
      sum_im[k] = 17'(a_im[k]) + 17'(b_im[k]);
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 2; k++) begin
      if (mode_forward) begin
        data_re[k] <= 17'(a_re[k]) - 17'(b_re[k]);
        data_im[k] <= 17'(a_im[k]) - 17'(b_im[k]);
        bypass[k]  <= {sum_im[k], sum_re[k]};
      end else if (mode_inverse) begin
        data_re[k] <= 17'(b_re[k]);
        data_im[k] <= 17'(b_im[k]);
        bypass[k]  <= {17'(a_im[k]), 17'(a_re[k])};
      end else begin
        data_re[k] <= 17'($signed(first_word[32*k +: 16]));
        data_im[k] <= 17'($signed(first_word[32*k+16 +: 16]));
        bypass[k]  <= '0;
      end
      factor_re[k] <= negate_a ? -17'($signed(operand_a[k])) : 17'($signed(operand_a[k]));
      factor_im[k] <= mode_forward ? -17'($signed(operand_b[k])) : 17'($signed(operand_b[k]));
    end
  end

  // MULTIPLY, PARTIAL PRODUCTS

  // Each 17x17 product is split at the factor's low byte, and the halves
  // are added in the next cycle, so that no stage holds a whole multiplier.
  logic signed [25:0] partial_high [2][4];   // re*re, im*im, re*im, im*re
  logic signed [25:0] partial_low  [2][4];
  logic        [31:0] bypass_partial [2];

  logic signed [16:0] multiplicand [2][4];
  logic signed [16:0] multiplier   [2][4];

  always_comb begin
    for (int k = 0; k < 2; k++) begin
      multiplicand[k][0] = data_re[k];
      multiplier[k][0]   = factor_re[k];
      multiplicand[k][1] = data_im[k];
      multiplier[k][1]   = factor_im[k];
      multiplicand[k][2] = data_re[k];
      multiplier[k][2]   = factor_im[k];
      multiplicand[k][3] = data_im[k];
      multiplier[k][3]   = factor_re[k];
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 2; k++) begin
      for (int p = 0; p < 4; p++) begin
        partial_high[k][p] <= multiplicand[k][p] * $signed(multiplier[k][p][16:8]);
        partial_low[k][p]  <= multiplicand[k][p] * $signed({1'b0, multiplier[k][p][7:0]});
      end
    end
  end

  // half the butterfly sum, rounded half to even
  always_ff @(posedge clk) begin
    for (int k = 0; k < 2; k++) begin
      if (mode_forward) begin
        bypass_partial[k] <= {bypass[k][33:18] + 16'(bypass[k][17] & bypass[k][18]),
                              bypass[k][16:1] + 16'(bypass[k][0] & bypass[k][1])};
      end else begin
        bypass_partial[k] <= {bypass[k][32:17], bypass[k][15:0]};
      end
    end
  end

  // MULTIPLY, FULL PRODUCTS

  // The rounding half of the final shift is added to the first product of
  // each sum, where the adder has the most slack.
  logic signed [33:0] product [2][4];
  logic        [31:0] bypass_product [2];
  logic        [33:0] round_half;

  assign round_half = mode_forward ? 34'd1 << 15 : mode_inverse ? 34'd1 << 14 : 34'd1 << 13;

  always_ff @(posedge clk) begin
    for (int k = 0; k < 2; k++) begin
      for (int p = 0; p < 4; p++) begin
        if (p == 0 || p == 2)
          product[k][p] <= {partial_high[k][p], 8'd0} + 34'(partial_low[k][p]) + round_half;
        else
          product[k][p] <= {partial_high[k][p], 8'd0} + 34'(partial_low[k][p]);
      end
      bypass_product[k] <= bypass_partial[k];
    end
  end

  // COMPLEX SUM

  logic signed [34:0] complex_re [2];
  logic signed [34:0] complex_im [2];
  logic        [31:0] bypass_sum [2];

  always_ff @(posedge clk) begin
    for (int k = 0; k < 2; k++) begin
      complex_re[k] <= 35'(product[k][0]) - 35'(product[k][1]);
      complex_im[k] <= 35'(product[k][2]) + 35'(product[k][3]);
      bypass_sum[k] <= bypass_product[k];
    end
  end

  // ROUNDING AND SATURATION

  logic [31:0] result_low  [2];   // y[2i], y[i] or y[p]
  logic [31:0] result_high [2];   // y[2i+1] or y[i+512]

  logic signed [15:0] pass_re [2];
  logic signed [15:0] pass_im [2];
  logic signed [19:0] rotated_re [2];
  logic signed [19:0] rotated_im [2];

  always_comb begin
    for (int k = 0; k < 2; k++) begin
      {pass_im[k], pass_re[k]} = bypass_sum[k];
      rotated_re[k] = complex_re[k][34:15];
      rotated_im[k] = complex_im[k][34:15];
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 2; k++) begin
      if (mode_forward) begin
        result_low[k]  <= bypass_sum[k];
        result_high[k] <= {saturate(22'($signed(complex_im[k][34:16]))),
                           saturate(22'($signed(complex_re[k][34:16])))};
      end else if (mode_inverse) begin
        result_low[k]  <= {saturate(22'(pass_im[k]) + 22'(rotated_im[k])),
                           saturate(22'(pass_re[k]) + 22'(rotated_re[k]))};
        result_high[k] <= {saturate(22'(pass_im[k]) - 22'(rotated_im[k])),
                           saturate(22'(pass_re[k]) - 22'(rotated_re[k]))};
      end else begin
        result_low[k]  <= {saturate(22'($signed(complex_im[k][34:14]))),
                           saturate(22'($signed(complex_re[k][34:14])))};
        result_high[k] <= '0;
      end
    end
  end

  // WRITE REQUESTS

  // In the half-rate inverse stage lane 0 is computed one slot ahead of
  // lane 1 and both land in the same two words, so lane 0 is held here.
  logic        write_pol;
  logic [8:0]  write_index;
  logic        write_valid;
  logic [7:0]  write_ce;
  logic [6:0]  write_address;
  logic [63:0] write_word [4];
  logic [31:0] held_low;
  logic [31:0] held_high;
  logic [31:0] lane_low;
  logic [31:0] lane_high;

  // macro and word select
  always_comb begin
    {write_pol, write_index} = slot[LATENCY-1];
    write_valid = slot_valid[LATENCY-1];
    lane_low    = half_rate ? held_low : result_low[0];
    lane_high   = half_rate ? held_high : result_high[0];
    write_ce    = '0;
    if (mode_forward) begin
      write_address = write_index[7:1];
      write_ce[{write_bank, write_index[8], 1'b0}] = write_valid && !(half_rate && write_index[0]);
      write_ce[{write_bank, write_index[8], 1'b1}] = write_valid && !(half_rate && !write_index[0]);
      for (int j = 0; j < 4; j++)
        write_word[j] = j[0] ? {result_high[1], result_low[1]} : {result_high[0], result_low[0]};
    end else if (mode_inverse) begin
      write_address = write_index[8:2];
      write_ce[{write_bank, 1'b0, write_index[1]}] = write_valid && !(half_rate && !write_index[0]);
      write_ce[{write_bank, 1'b1, write_index[1]}] = write_valid && !(half_rate && !write_index[0]);
      for (int j = 0; j < 4; j++)
        write_word[j] = j[1] ? {result_high[1], lane_high} : {result_low[1], lane_low};
    end else begin
      write_address = write_index[7:1];
      write_ce[{write_bank, write_index[8], write_index[0]}] = write_valid;
      for (int j = 0; j < 4; j++)
        write_word[j] = {result_low[1], result_low[0]};
    end
  end

  // held lane
  always_ff @(posedge clk) begin
    if (!write_index[0]) begin
      held_low  <= result_low[0];
      held_high <= result_high[0];
    end
  end

  // MEMORY PORTS

  logic [7:0]  bank_address [2];
  logic [63:0] write_data   [4];

  always_ff @(posedge clk) begin
    if (rst || abort) begin
      errm_ce    <= '0;
      errm_we    <= '0;
      twm_ce     <= 1'b0;
      twm_addr   <= '0;
      coefm_ce   <= '0;
      coefm_addr <= '0;
      for (int b = 0; b < 2; b++)
        bank_address[b] <= '0;
      for (int j = 0; j < 4; j++)
        write_data[j] <= '0;
    end else begin
      errm_ce <= read_ce | write_ce;
      errm_we <= write_ce;
      for (int b = 0; b < 2; b++) begin
        if (|read_ce[4*b +: 4])
          bank_address[b] <= {slot_pol, read_address};
        else if (|write_ce[4*b +: 4])
          bank_address[b] <= {write_pol, write_address};
        else
          bank_address[b] <= '0;
      end
      for (int j = 0; j < 4; j++)
        write_data[j] <= (write_ce[j] || write_ce[j+4]) ? write_word[j] : '0;
      twm_ce     <= slot_launch && !mode_weight;
      twm_addr   <= (slot_launch && !mode_weight) ? slot_exponent : '0;
      coefm_ce   <= {slot_launch && mode_weight && slot_pol, slot_launch && mode_weight && !slot_pol};
      coefm_addr <= (slot_launch && mode_weight) ? {2{slot_index[8:1]}} : '0;
    end
  end

  // bank fan-out
  always_comb begin
    for (int i = 0; i < 8; i++) begin
      errm_addr[8*i +: 8]    = bank_address[i/4];
      errm_wdata[64*i +: 64] = write_data[i%4];
    end
  end

  // read-only memories
  assign twm_we      = 1'b0;
  assign twm_wdata   = '0;
  assign coefm_we    = '0;
  assign coefm_wdata = '0;

endmodule
