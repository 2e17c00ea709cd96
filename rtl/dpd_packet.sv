// Configuration packet decoder with the register file and host access to every memory.
module dpd_packet #(
  parameter int LAGS = 16
) (
  input  logic         clk,
  input  logic         rst,

  input  logic [63:0]  cfg_in_data,
  input  logic         cfg_in_valid,
  output logic         cfg_in_ready,
  output logic [63:0]  cfg_out_data,
  output logic         cfg_out_valid,
  input  logic         cfg_out_ready,

  input  logic         running,
  input  logic [31:0]  status_word,
  input  logic [15:0]  iter_done,
  input  logic [15:0]  rejects,
  input  logic [15:0]  aborts,
  input  logic [31:0]  peak_word,
  input  logic [31:0]  peak_value,
  input  logic [9:0]   work_base,
  output logic [4:0]   corr_sel,
  input  logic [31:0]  corr_value,

  output logic [15:0]  p_iterations,
  output logic [1:0]   p_avg_log2,
  output logic [15:0]  p_settle,
  output logic [9:0]   p_window_base,
  output logic [7:0]   p_peak_ratio,
  output logic [15:0]  p_gain,
  output logic [15:0]  p_norm,
  output logic [15:0]  p_timeout,
  output logic         p_track,
  output logic [7:0]   p_retry_limit,

  output logic         cmd_start,
  output logic         cmd_acquire,
  output logic         cmd_stop,

  output logic [3:0]   drvm_ce,
  output logic [3:0]   drvm_we,
  output logic [31:0]  drvm_addr,
  output logic [255:0] drvm_wdata,
  input  logic [255:0] drvm_rdata,

  output logic [3:0]   capm_ce,
  output logic [3:0]   capm_we,
  output logic [31:0]  capm_addr,
  output logic [255:0] capm_wdata,
  input  logic [255:0] capm_rdata,

  output logic [7:0]   errm_ce,
  output logic [7:0]   errm_we,
  output logic [63:0]  errm_addr,
  output logic [511:0] errm_wdata,
  input  logic [511:0] errm_rdata,

  output logic         tgtm_ce,
  output logic         tgtm_we,
  output logic [7:0]   tgtm_addr,
  output logic [127:0] tgtm_wdata,
  input  logic [127:0] tgtm_rdata,

  output logic [1:0]   coefm_ce,
  output logic [1:0]   coefm_we,
  output logic [15:0]  coefm_addr,
  output logic [255:0] coefm_wdata,
  input  logic [255:0] coefm_rdata,

  output logic         twm_ce,
  output logic         twm_we,
  output logic [7:0]   twm_addr,
  output logic [31:0]  twm_wdata,
  input  logic [31:0]  twm_rdata
);

  // CODES
  localparam logic [7:0] OP_REG_WRITE = 8'h01;
  localparam logic [7:0] OP_REG_READ  = 8'h02;
  localparam logic [7:0] OP_MEM_WRITE = 8'h03;
  localparam logic [7:0] OP_MEM_READ  = 8'h04;
  localparam logic [7:0] OP_COMMAND   = 8'h05;

  localparam logic [7:0] STATUS_OK          = 8'h00;
  localparam logic [7:0] STATUS_BUSY        = 8'h01;
  localparam logic [7:0] STATUS_BAD_OPCODE  = 8'h02;
  localparam logic [7:0] STATUS_BAD_ADDRESS = 8'h03;
  localparam logic [7:0] STATUS_MALFORMED   = 8'h04;

  localparam logic [2:0] COMMAND_START   = 3'h1;
  localparam logic [2:0] COMMAND_ACQUIRE = 3'h3;
  localparam logic [2:0] COMMAND_STOP    = 3'h4;

  localparam logic [31:0] BLOCK_ID    = 32'h4450_4401;
  localparam logic [7:0]  CORR_FIRST  = 8'h20;
  localparam logic [5:0]  CORR_COUNT  = 6'(LAGS);

  typedef enum logic [3:0] {
    WAIT_HEADER,
    SORT,
    WAIT_PAYLOAD,
    CHECK,
    EXECUTE,
    MEMORY_WAIT,
    FINISH,
    SEND_HEADER,
    SEND_DATA
  } state_t;

  state_t state;
  state_t state_next;

  logic [7:0] status;               // of the request in hand
  logic       memory_read_needed;
  logic [1:0] wait_count;

  // REQUEST FIELDS
  logic [63:0] header;
  logic [63:0] payload;

  logic [7:0]  opcode;
  logic [7:0]  tag;
  logic [3:0]  space;
  logic [7:0]  register_address;
  logic [31:0] argument;
  logic [15:0] index;

  assign opcode = header[63:56];
  assign tag = header[55:48];
  assign space = header[47:44];
  assign register_address = header[39:32];
  assign argument = header[31:0];
  assign index = header[15:0];

  assign corr_sel = register_address[4:0];

  // STATE
  always_comb begin
    state_next = state;
    case (state)
      WAIT_HEADER: begin
        if (cfg_in_ready && cfg_in_valid) begin
          state_next = SORT;
        end
      end
      SORT: begin
        if (opcode == OP_MEM_WRITE) begin
          state_next = WAIT_PAYLOAD;
        end else begin
          state_next = CHECK;
        end
      end
      WAIT_PAYLOAD: begin
        if (cfg_in_ready && cfg_in_valid) begin
          state_next = CHECK;
        end
      end
      CHECK: begin
        state_next = EXECUTE;
      end
      EXECUTE: begin
        if (memory_read_needed) begin
          state_next = MEMORY_WAIT;
        end else begin
          state_next = SEND_HEADER;
        end
      end
      MEMORY_WAIT: begin
        if (wait_count == 2'd3) begin
          state_next = FINISH;
        end
      end
      FINISH: begin
        state_next = SEND_HEADER;
      end
      SEND_HEADER: begin
        if (cfg_out_ready) begin
          if (opcode == OP_MEM_READ && status == STATUS_OK) begin
            state_next = SEND_DATA;
          end else begin
            state_next = WAIT_HEADER;
          end
        end
      end
      SEND_DATA: begin
        if (cfg_out_ready) begin
          state_next = WAIT_HEADER;
        end
      end
      default: begin
        state_next = WAIT_HEADER;
      end
    endcase
  end

  // The port handshakes are masked with the reset itself, because their
  // registers clear only at the first edge that the reset is high.
  logic ready_register;
  logic out_valid_register;

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= WAIT_HEADER;
      ready_register <= 1'b0;
    end else begin
      state <= state_next;
      ready_register <= (state_next == WAIT_HEADER) || (state_next == WAIT_PAYLOAD);
    end
  end

  assign cfg_in_ready = ready_register && !rst;
  assign cfg_out_valid = out_valid_register && !rst;

  // INPUT BEATS
  // The beat registers load whenever ready is high, valid or not, because
  // cfg_in_valid arrives late in the cycle. A beat without valid is
  // overwritten before the state machine leaves the wait state.
  always_ff @(posedge clk) begin
    if (rst) begin
      header <= '0;
      payload <= '0;
    end else if (cfg_in_ready) begin
      if (state == WAIT_PAYLOAD) begin
        payload <= cfg_in_data;
      end else begin
        header <= cfg_in_data;
      end
    end
  end

  // REGISTER DECODE
  logic        register_readable;
  logic        register_writable;
  logic [31:0] register_mask;

  always_comb begin
    register_readable = 1'b1;
    register_writable = 1'b1;
    register_mask = '0;
    case (register_address)
      8'h04: register_mask = 32'h0000_FFFF;
      8'h05: register_mask = 32'h0000_0003;
      8'h06: register_mask = 32'h0000_FFFF;
      8'h07: register_mask = 32'h0000_03FF;
      8'h08: register_mask = 32'h0000_00FF;
      8'h09: register_mask = 32'h0000_FFFF;
      8'h0A: register_mask = 32'h0000_FFFF;
      8'h0B: register_mask = 32'h0000_FFFF;
      8'h0C: register_mask = 32'h0000_0001;
      8'h0D: register_mask = 32'h0000_00FF;
      8'h00, 8'h01, 8'h10, 8'h11, 8'h12, 8'h13, 8'h14, 8'h15, 8'h16: begin
        register_writable = 1'b0;
      end
      default: begin
        register_writable = 1'b0;
        register_readable = (register_address[7:5] == CORR_FIRST[7:5])
                            && ({1'b0, register_address[4:0]} < CORR_COUNT);
      end
    endcase
  end

  // MEMORY DECODE
  logic       index_in_range;
  logic       wide_payload;
  logic [7:0] decoded_address;
  logic [2:0] decoded_macro;
  logic [1:0] decoded_field;

  always_comb begin
    index_in_range = 1'b0;
    decoded_address = '0;
    decoded_macro = '0;
    decoded_field = '0;
    case (space)
      4'd0: begin
        index_in_range = (index[15:10] == '0);
        decoded_macro = {1'b0, index[1:0]};
        decoded_address = index[9:2];
      end
      4'd1: begin
        index_in_range = (index[15:10] == '0);
        decoded_macro = {1'b0, index[9:8]};
        decoded_address = index[7:0];
      end
      4'd2: begin
        index_in_range = (index[15:11] == '0);
        decoded_macro = {index[10], index[8], index[0]};
        decoded_address = {index[9], index[7:1]};
      end
      4'd3: begin
        index_in_range = (index[15:9] == '0);
        decoded_field = {1'b0, index[0]};
        decoded_address = index[8:1];
      end
      4'd4: begin
        // Bin b sits at position bitrev10(b), so word and field come from the reversed index.
        index_in_range = (index[15:11] == '0);
        decoded_macro = {2'b00, index[10]};
        decoded_field = {index[8], index[9]};
        decoded_address = {index[0], index[1], index[2], index[3], index[4], index[5], index[6], index[7]};
      end
      4'd5: begin
        index_in_range = (index[15:8] == '0);
        decoded_address = index[7:0];
      end
      default: begin
        index_in_range = 1'b0;
      end
    endcase
  end

  assign wide_payload = ((space == 4'd4) || (space == 4'd5)) && (payload[63:32] != '0);

  // REQUEST CHECK
  logic [7:0] check_status;

  always_comb begin
    check_status = STATUS_OK;
    case (opcode)
      OP_REG_WRITE: begin
        if (header[47:40] != '0) begin
          check_status = STATUS_MALFORMED;
        end else if (!register_writable) begin
          check_status = STATUS_BAD_ADDRESS;
        end else if ((argument & ~register_mask) != '0) begin
          check_status = STATUS_MALFORMED;
        end else if (running) begin
          check_status = STATUS_BUSY;
        end
      end
      OP_REG_READ: begin
        if ((header[47:40] != '0) || (argument != '0)) begin
          check_status = STATUS_MALFORMED;
        end else if (!register_readable) begin
          check_status = STATUS_BAD_ADDRESS;
        end
      end
      OP_MEM_WRITE: begin
        if ((header[43:32] != '0) || (argument[31:16] != '0)) begin
          check_status = STATUS_MALFORMED;
        end else if (!index_in_range) begin
          check_status = STATUS_BAD_ADDRESS;
        end else if (wide_payload) begin
          check_status = STATUS_MALFORMED;
        end else if (running) begin
          check_status = STATUS_BUSY;
        end
      end
      OP_MEM_READ: begin
        if ((header[43:32] != '0) || (argument[31:16] != '0)) begin
          check_status = STATUS_MALFORMED;
        end else if (!index_in_range) begin
          check_status = STATUS_BAD_ADDRESS;
        end else if (running) begin
          check_status = STATUS_BUSY;
        end
      end
      OP_COMMAND: begin
        if ((header[47:32] != '0) || (argument[31:3] != '0)) begin
          check_status = STATUS_MALFORMED;
        end else if ((argument[2:0] != COMMAND_START) && (argument[2:0] != COMMAND_ACQUIRE)
                     && (argument[2:0] != COMMAND_STOP)) begin
          check_status = STATUS_MALFORMED;
        end else if (running && (argument[2:0] != COMMAND_STOP)) begin
          check_status = STATUS_BUSY;
        end
      end
      default: begin
        check_status = STATUS_BAD_OPCODE;
      end
    endcase
  end

  logic [7:0] word_address;
  logic [2:0] macro_index;
  logic [1:0] field_index;

  always_ff @(posedge clk) begin
    if (rst) begin
      status <= STATUS_OK;
      word_address <= '0;
      macro_index <= '0;
      field_index <= '0;
    end else if (state == CHECK) begin
      status <= check_status;
      word_address <= decoded_address;
      macro_index <= decoded_macro;
      field_index <= decoded_field;
    end
  end

  // EXECUTION
  logic accepted;
  logic merge_space;
  logic start_read;
  logic start_write;

  assign accepted = (state == EXECUTE) && (status == STATUS_OK);
  assign merge_space = (space == 4'd3) || (space == 4'd4);
  assign memory_read_needed = (status == STATUS_OK)
                              && ((opcode == OP_MEM_READ) || ((opcode == OP_MEM_WRITE) && merge_space));
  assign start_read = (state == EXECUTE) && memory_read_needed;
  assign start_write = (accepted && (opcode == OP_MEM_WRITE) && !merge_space)
                       || ((state == FINISH) && (opcode == OP_MEM_WRITE));

  // PARAMETER REGISTERS
  always_ff @(posedge clk) begin
    if (rst) begin
      p_iterations <= 16'd1;
      p_avg_log2 <= 2'd2;
      p_settle <= 16'd1024;
      p_window_base <= 10'd0;
      p_peak_ratio <= 8'h40;
      p_gain <= 16'h1000;
      p_norm <= 16'h0100;
      p_timeout <= 16'd8704;
      p_track <= 1'b1;
      p_retry_limit <= 8'd16;
    end else if (accepted && (opcode == OP_REG_WRITE)) begin
      case (register_address)
        8'h04: p_iterations <= argument[15:0];
        8'h05: p_avg_log2 <= argument[1:0];
        8'h06: p_settle <= argument[15:0];
        8'h07: p_window_base <= argument[9:0];
        8'h08: p_peak_ratio <= argument[7:0];
        8'h09: p_gain <= argument[15:0];
        8'h0A: p_norm <= argument[15:0];
        8'h0B: p_timeout <= argument[15:0];
        8'h0C: p_track <= argument[0];
        8'h0D: p_retry_limit <= argument[7:0];
        default: ;
      endcase
    end
  end

  // COMMANDS
  always_ff @(posedge clk) begin
    if (rst) begin
      cmd_start <= 1'b0;
      cmd_acquire <= 1'b0;
      cmd_stop <= 1'b0;
    end else begin
      cmd_start <= accepted && (opcode == OP_COMMAND) && argument[0];
      cmd_acquire <= accepted && (opcode == OP_COMMAND) && (argument[2:0] == COMMAND_ACQUIRE);
      cmd_stop <= accepted && (opcode == OP_COMMAND) && (argument[2:0] == COMMAND_STOP);
    end
  end

  // REGISTER READ
  logic [31:0] register_value;
  logic [31:0] corr_sample;

  // CORR[k] is sampled a cycle ahead of the other registers, so the path
  // from the correlator's select multiplexer gets a cycle of its own.
  always_ff @(posedge clk) begin
    corr_sample <= corr_value;
  end

  always_comb begin
    case (register_address)
      8'h00: register_value = BLOCK_ID;
      8'h01: register_value = 32'(LAGS);
      8'h04: register_value = {16'd0, p_iterations};
      8'h05: register_value = {30'd0, p_avg_log2};
      8'h06: register_value = {16'd0, p_settle};
      8'h07: register_value = {22'd0, p_window_base};
      8'h08: register_value = {24'd0, p_peak_ratio};
      8'h09: register_value = {16'd0, p_gain};
      8'h0A: register_value = {16'd0, p_norm};
      8'h0B: register_value = {16'd0, p_timeout};
      8'h0C: register_value = {31'd0, p_track};
      8'h0D: register_value = {24'd0, p_retry_limit};
      8'h10: register_value = status_word;
      8'h11: register_value = {16'd0, iter_done};
      8'h12: register_value = {16'd0, rejects};
      8'h13: register_value = {16'd0, aborts};
      8'h14: register_value = peak_word;
      8'h15: register_value = peak_value;
      8'h16: register_value = {22'd0, work_base};
      default: register_value = corr_sample;
    endcase
  end

  // MEMORY READ DATA
  logic [127:0] memory_word;
  logic [127:0] selected_word;
  logic [63:0]  read_beat;
  logic [63:0]  beat_next;
  logic [127:0] merged_word;

  // READ SELECT
  // The macro is decoded into one select flop each in EXECUTE, a cycle ahead
  // of the request, so that the wide mux into memory_word starts from flops.
  logic [19:0] read_select;
  logic [19:0] select_next;

  always_comb begin
    select_next = '0;
    for (int i = 0; i < 4; i++) begin
      select_next[i] = (space == 4'd0) && (macro_index[1:0] == 2'(i));
      select_next[4 + i] = (space == 4'd1) && (macro_index[1:0] == 2'(i));
    end
    for (int i = 0; i < 8; i++) begin
      select_next[8 + i] = (space == 4'd2) && (macro_index == 3'(i));
    end
    select_next[16] = space == 4'd3;
    select_next[17] = (space == 4'd4) && !macro_index[0];
    select_next[18] = (space == 4'd4) && macro_index[0];
    select_next[19] = space > 4'd4;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      read_select <= '0;
    end else if (state == EXECUTE) begin
      read_select <= select_next;
    end
  end

  always_comb begin
    selected_word = '0;
    for (int i = 0; i < 4; i++) begin
      selected_word[63:0] = selected_word[63:0] | ({64{read_select[i]}} & drvm_rdata[64*i +: 64]);
      selected_word[63:0] = selected_word[63:0] | ({64{read_select[4 + i]}} & capm_rdata[64*i +: 64]);
    end
    for (int i = 0; i < 8; i++) begin
      selected_word[63:0] = selected_word[63:0] | ({64{read_select[8 + i]}} & errm_rdata[64*i +: 64]);
    end
    selected_word = selected_word | ({128{read_select[16]}} & tgtm_rdata);
    selected_word = selected_word | ({128{read_select[17]}} & coefm_rdata[127:0]);
    selected_word = selected_word | ({128{read_select[18]}} & coefm_rdata[255:128]);
    selected_word[31:0] = selected_word[31:0] | ({32{read_select[19]}} & twm_rdata);
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      wait_count <= '0;
    end else if (state == MEMORY_WAIT) begin
      wait_count <= wait_count + 2'd1;
    end else begin
      wait_count <= '0;
    end
  end

  always_ff @(posedge clk) begin
    if ((state == MEMORY_WAIT) && (wait_count == 2'd3)) begin
      memory_word <= selected_word;
    end
  end

  // FIELD SELECT AND MERGE
  always_comb begin
    case (space)
      4'd3: beat_next = memory_word[field_index[0]*64 +: 64];
      4'd4: beat_next = {32'd0, memory_word[field_index*32 +: 32]};
      4'd5: beat_next = {32'd0, memory_word[31:0]};
      default: beat_next = memory_word[63:0];
    endcase
  end

  // The field is written through constant selects. A variable part-select on
  // the left becomes a shift by a negative amount in the Yosys netlist, and
  // netlist simulation in Verilator reads that shift back as zero.
  always_comb begin
    merged_word = memory_word;
    if (space == 4'd3) begin
      case (field_index[0])
        1'b0: merged_word[63:0] = payload;
        default: merged_word[127:64] = payload;
      endcase
    end else begin
      case (field_index)
        2'd0: merged_word[31:0] = payload[31:0];
        2'd1: merged_word[63:32] = payload[31:0];
        2'd2: merged_word[95:64] = payload[31:0];
        default: merged_word[127:96] = payload[31:0];
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (state == FINISH) begin
      read_beat <= beat_next;
    end
  end

  // MEMORY REQUESTS
  logic         request_write;
  logic [7:0]   request_address;
  logic [127:0] request_data;

  always_ff @(posedge clk) begin
    if (rst) begin
      drvm_ce <= '0;
      capm_ce <= '0;
      errm_ce <= '0;
      tgtm_ce <= 1'b0;
      coefm_ce <= '0;
      twm_ce <= 1'b0;
      request_write <= 1'b0;
      request_address <= '0;
      request_data <= '0;
    end else begin
      drvm_ce <= '0;
      capm_ce <= '0;
      errm_ce <= '0;
      tgtm_ce <= 1'b0;
      coefm_ce <= '0;
      twm_ce <= 1'b0;
      request_write <= 1'b0;
      request_address <= '0;
      request_data <= '0;
      if (start_read || start_write) begin
        case (space)
          4'd0: drvm_ce[macro_index[1:0]] <= 1'b1;
          4'd1: capm_ce[macro_index[1:0]] <= 1'b1;
          4'd2: errm_ce[macro_index] <= 1'b1;
          4'd3: tgtm_ce <= 1'b1;
          4'd4: coefm_ce[macro_index[0]] <= 1'b1;
          default: twm_ce <= 1'b1;
        endcase
        request_write <= start_write;
        request_address <= word_address;
        if (state == FINISH) begin
          request_data <= merged_word;
        end else begin
          request_data <= {64'd0, payload};
        end
      end
    end
  end

  assign drvm_we = drvm_ce & {4{request_write}};
  assign drvm_addr = {4{request_address}};
  assign drvm_wdata = {4{request_data[63:0]}};

  assign capm_we = capm_ce & {4{request_write}};
  assign capm_addr = {4{request_address}};
  assign capm_wdata = {4{request_data[63:0]}};

  assign errm_we = errm_ce & {8{request_write}};
  assign errm_addr = {8{request_address}};
  assign errm_wdata = {8{request_data[63:0]}};

  assign tgtm_we = tgtm_ce & request_write;
  assign tgtm_addr = request_address;
  assign tgtm_wdata = request_data;

  assign coefm_we = coefm_ce & {2{request_write}};
  assign coefm_addr = {2{request_address}};
  assign coefm_wdata = {2{request_data}};

  assign twm_we = twm_ce & request_write;
  assign twm_addr = request_address;
  assign twm_wdata = request_data[31:0];

  // RESPONSE
  logic [31:0] response_value;

  assign response_value = (accepted && (opcode == OP_REG_READ)) ? register_value : 32'd0;

  // The response header and the read beat are loaded by the state machine
  // alone. cfg_out_ready arrives late in the cycle, so it steers only the
  // valid flop and the beat select, and the port data comes from a mux.
  logic [63:0] response_header;
  logic        send_beat;

  always_ff @(posedge clk) begin
    if (rst) begin
      response_header <= '0;
    end else if ((state == EXECUTE) && !memory_read_needed) begin
      response_header <= {opcode, tag, status, register_address, response_value};
    end else if (state == FINISH) begin
      response_header <= {opcode, tag, status, register_address, 32'd0};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid_register <= 1'b0;
      send_beat <= 1'b0;
    end else begin
      case (state)
        EXECUTE: begin
          if (!memory_read_needed) begin
            out_valid_register <= 1'b1;
            send_beat <= 1'b0;
          end
        end
        FINISH: begin
          out_valid_register <= 1'b1;
          send_beat <= 1'b0;
        end
        SEND_HEADER: begin
          if (cfg_out_ready) begin
            if (state_next == SEND_DATA) begin
              send_beat <= 1'b1;
            end else begin
              out_valid_register <= 1'b0;
            end
          end
        end
        SEND_DATA: begin
          if (cfg_out_ready) begin
            out_valid_register <= 1'b0;
            send_beat <= 1'b0;
          end
        end
        default: ;
      endcase
    end
  end

  assign cfg_out_data = send_beat ? read_beat : response_header;

endmodule
