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

  // Slots from read request to write request. A stage ends one cycle later
  // than its last write needs, so that the pass lengths stay at 5,734 cycles
  // (forward and inverse) and 1,036 (weighting).
  localparam int LATENCY = 9;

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
    stage_end    = count == last_read + 11'(LATENCY + 1);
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
  // Each complex product takes three multipliers:
  //   k1 = Wr (dr + di), k2 = dr (Wi - Wr), k3 = di (Wr + Wi)
  //   re = k1 - k3, im = k1 + k2
  // and the sign of Wr is applied in the partial products of k1.
  logic signed [16:0] data_re     [2];
  logic signed [16:0] data_im     [2];
  logic signed [17:0] data_sum    [2];
  logic signed [15:0] factor      [2];   // Wr before its sign
  logic signed [17:0] factor_sum  [2];   // Wr + Wi
  logic signed [17:0] factor_diff [2];   // Wi - Wr
  logic               factor_negate;
  logic        [31:0] bypass      [2];

  logic        [31:0] upper       [2];
  logic        [31:0] lower       [2];
  logic signed [15:0] upper_re    [2];
  logic signed [15:0] upper_im    [2];
  logic signed [15:0] lower_re    [2];
  logic signed [15:0] lower_im    [2];
  logic signed [17:0] twiddle_re  [2];
  logic signed [17:0] twiddle_im  [2];
  logic signed [16:0] total_re    [2];
  logic signed [16:0] total_im    [2];
  logic               round_re    [2];
  logic               round_im    [2];

  // butterfly inputs, d = upper - lower
  always_comb begin
    for (int k = 0; k < 2; k++) begin
      if (mode_forward) begin
        upper[k] = first_word[32*k +: 32];
        lower[k] = second_word[32*k +: 32];
      end else if (mode_inverse) begin
        upper[k] = k == 0 ? first_word[63:32] : second_word[63:32];
        lower[k] = '0;
      end else begin
        upper[k] = first_word[32*k +: 32];
        lower[k] = '0;
      end
      {upper_im[k], upper_re[k]} = upper[k];
      {lower_im[k], lower_re[k]} = lower[k];

      // Ones' complement here, and the two carries added below.
      twiddle_re[k] = 18'($signed(operand_a[k])) ^ {18{negate_a}};
      twiddle_im[k] = 18'($signed(operand_b[k])) ^ {18{mode_forward}};

      // half the butterfly sum, rounded half to even through the carry in
      round_re[k] = first_word[32*k+1] ^ second_word[32*k+1] ^ (first_word[32*k] & second_word[32*k]);
      round_im[k] = first_word[32*k+17] ^ second_word[32*k+17] ^ (first_word[32*k+16] & second_word[32*k+16]);
      total_re[k] = 17'($signed(first_word[32*k +: 16])) + 17'($signed(second_word[32*k +: 16])) + 17'(round_re[k]);
      total_im[k] = 17'($signed(first_word[32*k+16 +: 16])) + 17'($signed(second_word[32*k+16 +: 16])) + 17'(round_im[k]);
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 2; k++) begin
      data_re[k]     <= 17'(upper_re[k]) - 17'(lower_re[k]);
      data_im[k]     <= 17'(upper_im[k]) - 17'(lower_im[k]);
      data_sum[k]    <= 18'(upper_re[k]) + 18'(upper_im[k]) - 18'(lower_re[k]) - 18'(lower_im[k]);
      factor[k]      <= operand_a[k];
      factor_sum[k]  <= twiddle_re[k] + twiddle_im[k] + 18'(negate_a) + 18'(mode_forward);
      factor_diff[k] <= twiddle_im[k] - twiddle_re[k] + 18'(mode_forward) - 18'(negate_a);
      if (mode_forward)
        bypass[k] <= {total_im[k][16:1], total_re[k][16:1]};
      else if (mode_inverse)
        bypass[k] <= k == 0 ? first_word[31:0] : second_word[31:0];
      else
        bypass[k] <= '0;
    end
    factor_negate <= negate_a;
  end

  // MULTIPLY, PARTIAL PRODUCTS

  // Radix-4 Booth rows of one product, reduced modulo 2^34 to a sum and a
  // carry word. Each row keeps its sign bit inverted, and the constant that
  // this leaves is folded into the last row, together with the rounding
  // half of the final shift. The product is registered in this carry-save
  // form and resolved only in the complex sum, so that no multiplier needs
  // a carry-propagate adder of its own.
  function automatic logic [67:0] carry_save(input logic [33:0] x, input logic [33:0] y, input logic [33:0] z);
    return {((x & y) | (x & z) | (y & z)) << 1, x ^ y ^ z};
  endfunction

  function automatic logic [67:0] booth_product(
    input logic signed [16:0] multiplicand,
    input logic               negate,
    input logic signed [17:0] multiplier,
    input logic        [33:0] offset
  );
    logic [18:0] window;
    logic [2:0]  digit;
    logic        one;
    logic        two;
    logic [8:0]  minus;
    logic [17:0] selected;
    logic [17:0] row_bits;
    logic [33:0] bias;
    logic [33:0] row    [10];
    logic [33:0] first  [7];
    logic [33:0] second [5];
    logic [33:0] third  [4];
    logic [33:0] fourth [3];

    window = {multiplier, 1'b0};
    bias   = offset;
    for (int j = 0; j < 9; j++) begin
      digit    = window[2*j +: 3];
      one      = digit[1] ^ digit[0];
      two      = (digit[2] & ~digit[1] & ~digit[0]) | (~digit[2] & digit[1] & digit[0]);
      minus[j] = digit[2] ^ negate;
      selected = ({18{one}} & 18'(multiplicand)) | ({18{two}} & {multiplicand, 1'b0});
      row_bits = selected ^ {18{minus[j]}};
      row[j]   = 34'({~row_bits[17], row_bits[16:0]}) << (2 * j);
      if (j > 0)
        row[j][2*j-2] = minus[j-1];
      bias = bias - (34'd1 << (2 * j + 17));
    end
    row[9] = bias | (34'(minus[8]) << 16);

    // three-to-two reduction, ten rows to two
    {first[1], first[0]}   = carry_save(row[0], row[1], row[2]);
    {first[3], first[2]}   = carry_save(row[3], row[4], row[5]);
    {first[5], first[4]}   = carry_save(row[6], row[7], row[8]);
    first[6]               = row[9];
    {second[1], second[0]} = carry_save(first[0], first[1], first[2]);
    {second[3], second[2]} = carry_save(first[3], first[4], first[5]);
    second[4]              = first[6];
    {third[1], third[0]}   = carry_save(second[0], second[1], second[2]);
    third[2]               = second[3];
    third[3]               = second[4];
    {fourth[1], fourth[0]} = carry_save(third[0], third[1], third[2]);
    fourth[2]              = third[3];
    return carry_save(fourth[0], fourth[1], fourth[2]);
  endfunction

  logic [33:0] round_half;
  logic [33:0] product_sum   [2][3];   // k1, k2, k3
  logic [33:0] product_carry [2][3];
  logic [31:0] bypass_partial [2];

  assign round_half = mode_forward ? 34'd1 << 15 : mode_inverse ? 34'd1 << 14 : 34'd1 << 13;

  always_ff @(posedge clk) begin
    for (int k = 0; k < 2; k++) begin
      {product_carry[k][0], product_sum[k][0]} <= booth_product(17'(factor[k]), factor_negate, data_sum[k], round_half);
      {product_carry[k][1], product_sum[k][1]} <= booth_product(data_re[k], 1'b0, factor_diff[k], '0);
      {product_carry[k][2], product_sum[k][2]} <= booth_product(data_im[k], 1'b0, factor_sum[k], '0);
      bypass_partial[k] <= bypass[k];
    end
  end

  // COMPLEX SUM

  // Only the bits from the weighting shift up are kept.
  logic [33:0]        complex_re_full [2];
  logic [33:0]        complex_im_full [2];
  logic signed [19:0] complex_re [2];
  logic signed [19:0] complex_im [2];
  logic        [31:0] bypass_sum [2];

  always_comb begin
    for (int k = 0; k < 2; k++) begin
      complex_re_full[k] = product_sum[k][0] + product_carry[k][0] - product_sum[k][2] - product_carry[k][2];
      complex_im_full[k] = product_sum[k][0] + product_carry[k][0] + product_sum[k][1] + product_carry[k][1];
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 2; k++) begin
      complex_re[k] <= complex_re_full[k][33:14];
      complex_im[k] <= complex_im_full[k][33:14];
      bypass_sum[k] <= bypass_partial[k];
    end
  end

  // ROUNDING AND SATURATION

  logic [31:0] result_low  [2];   // y[2i], y[i] or y[p]
  logic [31:0] result_high [2];   // y[2i+1] or y[i+512]

  logic signed [15:0] pass_re [2];
  logic signed [15:0] pass_im [2];
  logic signed [18:0] rotated_re [2];
  logic signed [18:0] rotated_im [2];

  always_comb begin
    for (int k = 0; k < 2; k++) begin
      {pass_im[k], pass_re[k]} = bypass_sum[k];
      rotated_re[k] = complex_re[k][19:1];
      rotated_im[k] = complex_im[k][19:1];
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 2; k++) begin
      if (mode_forward) begin
        result_low[k]  <= bypass_sum[k];
        result_high[k] <= {saturate(22'($signed(complex_im[k][19:2]))),
                           saturate(22'($signed(complex_re[k][19:2])))};
      end else if (mode_inverse) begin
        result_low[k]  <= {saturate(22'(pass_im[k]) + 22'(rotated_im[k])),
                           saturate(22'(pass_re[k]) + 22'(rotated_re[k]))};
        result_high[k] <= {saturate(22'(pass_im[k]) - 22'(rotated_im[k])),
                           saturate(22'(pass_re[k]) - 22'(rotated_re[k]))};
      end else begin
        result_low[k]  <= {saturate(22'(complex_im[k])), saturate(22'(complex_re[k]))};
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
  logic [63:0] write_word [2];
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
      write_word[0] = {result_high[0], result_low[0]};
      write_word[1] = {result_high[1], result_low[1]};
    end else if (mode_inverse) begin
      write_address = write_index[8:2];
      write_ce[{write_bank, 1'b0, write_index[1]}] = write_valid && !(half_rate && !write_index[0]);
      write_ce[{write_bank, 1'b1, write_index[1]}] = write_valid && !(half_rate && !write_index[0]);
      write_word[0] = {result_low[1], lane_low};
      write_word[1] = {result_high[1], lane_high};
    end else begin
      write_address = write_index[7:1];
      write_ce[{write_bank, write_index[8], write_index[0]}] = write_valid;
      write_word[0] = {result_low[1], result_low[0]};
      write_word[1] = write_word[0];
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

  // Two words are registered for the four macros of a bank. The forward
  // stages give word 1 to the odd macros and the inverse stages to the
  // upper two, so the word select follows the registers. It changes only
  // with the pass.
  logic [7:0]  bank_address [2];
  logic [63:0] write_data   [2];
  logic        write_any;

  assign write_any = |write_ce;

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
      for (int j = 0; j < 2; j++)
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
      for (int j = 0; j < 2; j++)
        write_data[j] <= write_any ? write_word[j] : '0;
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
      errm_wdata[64*i +: 64] = write_data[mode_inverse ? i[1] : i[0]];
    end
  end

  // read-only memories
  assign twm_we      = 1'b0;
  assign twm_wdata   = '0;
  assign coefm_we    = '0;
  assign coefm_wdata = '0;

endmodule
