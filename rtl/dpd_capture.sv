// Capture front end: DDR lane flops, lane FIFOs and the averaging accumulator.
module dpd_capture (
  input  logic         clk,
  input  logic         rst,
  input  logic         fifo_rst,
  input  logic         cap_reset_seen,
  input  logic         start,
  input  logic         abort,
  input  logic [1:0]   avg_log2,
  output logic         done,
  output logic [2:0]   result,           // {capreset, mismatch, gap}
  output logic [3:0]   short_lanes,

  output logic [3:0]   capm_ce,
  output logic [3:0]   capm_we,
  output logic [31:0]  capm_addr,
  output logic [255:0] capm_wdata,
  input  logic [255:0] capm_rdata,

  input  logic         cap_clk,
  input  logic         cap_rst,
  input  logic [31:0]  lane_data,
  input  logic [3:0]   lane_valid
);

  // LANE FLOPS
  logic [31:0] rise_data;
  logic [3:0]  rise_valid;
  logic [31:0] fall_data;
  logic [3:0]  fall_valid;

  always_ff @(posedge cap_clk) begin
    if (cap_rst) begin
      rise_data  <= '0;
      rise_valid <= '0;
    end else begin
      rise_data  <= lane_data;
      rise_valid <= lane_valid;
    end
  end

  always_ff @(negedge cap_clk) begin
    if (cap_rst) begin
      fall_data  <= '0;
      fall_valid <= '0;
    end else begin
      fall_data  <= lane_data;
      fall_valid <= lane_valid;
    end
  end

  // SAMPLE PAIRS
  // The rising-edge sample and the falling-edge sample that follows it are
  // taken together on the next rising edge.
  logic [31:0] pair_rise_data;
  logic [3:0]  pair_rise_valid;
  logic [31:0] pair_fall_data;
  logic [3:0]  pair_fall_valid;

  always_ff @(posedge cap_clk) begin
    if (cap_rst) begin
      pair_rise_data  <= '0;
      pair_rise_valid <= '0;
      pair_fall_data  <= '0;
      pair_fall_valid <= '0;
    end else begin
      pair_rise_data  <= rise_data;
      pair_rise_valid <= rise_valid;
      pair_fall_data  <= fall_data;
      pair_fall_valid <= fall_valid;
    end
  end

  // PUSH CONTROL
  // One decision serves all four lanes, so every FIFO begins at the same
  // pair. After a fault or an overrun the lanes stop pushing until the
  // start level falls.
  logic       capture_level;
  logic       start_seen;
  logic       armed;
  logic       stopped;
  logic [3:0] pair_fault;
  logic [3:0] full;
  logic       push_ready;
  logic       push;

  dpd_sync start_sync (
    .clk (cap_clk),
    .d   (capture_level),
    .q   (start_seen)
  );

  assign pair_fault = ~(pair_rise_valid & pair_fall_valid);
  assign push_ready = start_seen && !stopped && (armed || pair_fault == '0);
  assign push = push_ready && full == '0;

  always_ff @(posedge cap_clk) begin
    if (cap_rst || !start_seen) begin
      armed   <= 1'b0;
      stopped <= 1'b0;
    end else if (push_ready) begin
      armed <= 1'b1;
      if (full != '0 || pair_fault != '0)
        stopped <= 1'b1;
    end
  end

  // LANE FIFOS
  logic [16:0] popped [4];
  logic [3:0]  empty;
  logic        pop;
  logic        flush;
  logic [3:0]  valid_seen;

  for (genvar lane = 0; lane < 4; lane++) begin : gen_lane
    dpd_capture_fifo fifo (
      .write_clk  (cap_clk),
      .write_rst  (cap_rst),
      .push       (push),
      .write_data ({pair_fault[lane], pair_fall_data[8*lane +: 8], pair_rise_data[8*lane +: 8]}),
      .full       (full[lane]),
      .read_clk   (clk),
      .read_rst   (fifo_rst),
      .pop        (pop),
      .flush      (flush),
      .read_data  (popped[lane]),
      .empty      (empty[lane])
    );

    dpd_sync valid_sync (
      .clk (clk),
      .d   (pair_fall_valid[lane]),
      .q   (valid_seen[lane])
    );
  end

  assign short_lanes = ~valid_seen;

  // CAPTURE CONTROL
  typedef enum logic [1:0] {
    IDLE,
    CLEAR,
    RUN,
    FINISH
  } state_t;

  state_t     state;
  logic [1:0] clear_count;
  logic       popped_last;
  logic       second_half;
  logic [7:0] word_address;
  logic [2:0] frame;
  logic [2:0] last_frame;
  logic [3:0] popped_fault;
  logic       fault;
  logic       final_word;
  logic       write_cycle;
  logic       write_last;

  // The read side runs on the gated unit clock, which stops while the write
  // side may still push the pairs that follow a capture. CLEAR gives the
  // write pointer synchronizers two edges to catch up and drains those pairs
  // before the start level rises.
  assign flush = state != RUN;
  assign pop = state == RUN && !popped_last && empty == '0 && !cap_reset_seen;

  always_comb begin
    for (int lane = 0; lane < 4; lane++)
      popped_fault[lane] = popped[lane][16];
  end

  assign fault = pop && popped_fault != '0;
  assign final_word = word_address == 8'd255 && frame == last_frame;

  always_ff @(posedge clk) begin
    if (rst || abort) begin
      state         <= IDLE;
      capture_level <= 1'b0;
      done          <= 1'b0;
    end else begin
      done <= 1'b0;
      case (state)
        IDLE:
          if (start)
            state <= CLEAR;
        CLEAR:
          if (cap_reset_seen) begin
            state <= IDLE;
            done  <= 1'b1;
          end else if (clear_count == 2'd2 && empty == 4'hf) begin
            state         <= RUN;
            capture_level <= 1'b1;
          end
        RUN, FINISH:
          if (cap_reset_seen || fault || (write_cycle && write_last)) begin
            state         <= IDLE;
            capture_level <= 1'b0;
            done          <= 1'b1;
          end else if (pop && second_half && final_word) begin
            state         <= FINISH;
            capture_level <= 1'b0;
          end
        default:
          state <= IDLE;
      endcase
    end
  end

  // A cap_clk reset wins over a fault or the final write in the same cycle.
  always_ff @(posedge clk) begin
    if (rst)
      result <= '0;
    else if (state != IDLE && cap_reset_seen)
      result <= 3'b100;
    else if (fault)
      result <= popped_fault == 4'hf ? 3'b001 : 3'b010;
    else if (write_cycle && write_last)
      result <= 3'b000;
  end

  always_ff @(posedge clk) begin
    if (rst || state != CLEAR)
      clear_count <= '0;
    else if (clear_count != 2'd2)
      clear_count <= clear_count + 2'd1;
  end

  // SAMPLE COUNTERS
  always_ff @(posedge clk) begin
    if (rst || state == IDLE) begin
      popped_last  <= 1'b0;
      second_half  <= 1'b0;
      word_address <= '0;
      frame        <= '0;
      last_frame   <= 3'((1 << avg_log2) - 1);
    end else begin
      popped_last <= pop;
      if (pop) begin
        second_half <= !second_half;
        if (second_half) begin
          word_address <= word_address + 8'd1;
          if (word_address == 8'd255)
            frame <= frame + 3'd1;
        end
      end
    end
  end

  // WORD ASSEMBLY
  logic [15:0] first_pair [4];
  logic [31:0] word_samples [4];
  logic        word_ready;

  assign word_ready = pop && second_half && !fault;

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 4; lane++) begin
      if (pop && !second_half)
        first_pair[lane] <= popped[lane][15:0];
      if (state == IDLE)
        word_samples[lane] <= '0;
      else if (word_ready)
        word_samples[lane] <= {popped[lane][15:0], first_pair[lane]};
    end
  end

  // ACCUMULATOR READ-MODIFY-WRITE
  // The word is read at cycle t and written at t + 3. The sum is formed from
  // the wrapper's registered read data in the write cycle itself, because the
  // data arrives only then, so capm_wdata is not registered here.
  logic [2:0] rmw_stage;
  logic       rmw_first;
  logic       rmw_last;
  logic [7:0] rmw_address;
  logic       add_old;

  always_ff @(posedge clk) begin
    if (rst || abort || state == IDLE) begin
      rmw_stage   <= '0;
      write_cycle <= 1'b0;
    end else begin
      rmw_stage   <= {rmw_stage[1:0], word_ready};
      write_cycle <= rmw_stage[2];
    end
  end

  always_ff @(posedge clk) begin
    if (word_ready) begin
      rmw_first   <= frame == '0;
      rmw_last    <= final_word;
      rmw_address <= word_address;
    end
  end

  assign write_last = rmw_last;

  always_ff @(posedge clk) begin
    if (rst || abort || state == IDLE) begin
      capm_ce <= '0;
      capm_we <= '0;
      add_old <= 1'b0;
    end else begin
      capm_ce <= {4{(word_ready && frame != '0) || rmw_stage[2]}};
      capm_we <= {4{rmw_stage[2]}};
      add_old <= rmw_stage[2] && !rmw_first;
    end
  end

  always_ff @(posedge clk) begin
    if (word_ready)
      capm_addr <= {4{word_address}};
    else if (rmw_stage[2])
      capm_addr <= {4{rmw_address}};
    else
      capm_addr <= '0;
  end

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      for (int j = 0; j < 4; j++) begin
        logic [15:0] old_sum;
        old_sum = add_old ? capm_rdata[64*lane + 16*j +: 16] : '0;
        capm_wdata[64*lane + 16*j +: 16] = old_sum + 16'($signed(word_samples[lane][8*j +: 8]));
      end
    end
  end

endmodule
