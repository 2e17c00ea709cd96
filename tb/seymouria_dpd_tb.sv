`timescale 1ns/1ps

module seymouria_dpd_tb;
  import dpd_tb_pkg::*;

  localparam int FRAME_LOG = 64;
  localparam int MAX_DRIVES = 8;
  localparam int RING = 65536;
  localparam real PLAY_LATENCY_NS = 20.0; // pattern buffer, drv_last to sample 0
  localparam real PIN_MARGIN_NS = 120.0;  // pinned start, after settle
  localparam real CAP_PERIOD_NS = 2.0;
  localparam real FAST_PERIOD_NS = 1.6;   // a pair every 1.7 core cycles
  localparam int BURST_CYCLES = 20;       // fast cap_clk cycles in every 128

  // RUN SETTINGS
  real core_period = 0.941;
  real core_high = 0.470;
  real core_low = 0.471;
  real cap_period = CAP_PERIOD_NS;
  real cap_offset = 0.0;
  real reset_ns = 16.0;
  int seed = 1;
  string test_name = "workload";
  int error_count = 0;
  int lags = 16;

  // PORTS
  logic core_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic cap_clk = 1'b0;
  logic cap_rst_n = 1'b0;
  logic scan_clk = 1'b0;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [15:0] scan_in = 16'h0;
  wire [15:0] scan_out;

  logic [63:0] cfg_in_data = 64'h0;
  logic cfg_in_valid = 1'b0;
  wire cfg_in_ready;
  wire [63:0] cfg_out_data;
  wire cfg_out_valid;
  logic cfg_out_ready = 1'b1;

  wire [63:0] drv_data;
  wire drv_valid;
  wire drv_first;
  wire drv_last;
  logic drv_ready = 1'b1;

  logic [7:0] lane_data [4];
  logic [3:0] lane_valid = 4'hF;

  seymouria_dpd dut (
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .cap_clk         (cap_clk),
    .cap_rst_n       (cap_rst_n),
    .cfg_in_data     (cfg_in_data),
    .cfg_in_valid    (cfg_in_valid),
    .cfg_in_ready    (cfg_in_ready),
    .cfg_out_data    (cfg_out_data),
    .cfg_out_valid   (cfg_out_valid),
    .cfg_out_ready   (cfg_out_ready),
    .drv_data        (drv_data),
    .drv_valid       (drv_valid),
    .drv_first       (drv_first),
    .drv_last        (drv_last),
    .drv_ready       (drv_ready),
    .cap_lane0_data  (lane_data[0]),
    .cap_lane0_valid (lane_valid[0]),
    .cap_lane1_data  (lane_data[1]),
    .cap_lane1_valid (lane_valid[1]),
    .cap_lane2_data  (lane_data[2]),
    .cap_lane2_valid (lane_valid[2]),
    .cap_lane3_data  (lane_data[3]),
    .cap_lane3_valid (lane_valid[3]),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_clk        (scan_clk),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  // REPORTING
  function automatic void fail(input string message);
    error_count++;
    $display("[%0.3f ns] MISMATCH %s", $realtime, message);
    if (error_count == 1)
      $display("BENCH FAIL");
    $error("%s", message);
  endfunction

  function automatic void note(input string message);
    $display("[%0.3f ns] %s", $realtime, message);
  endfunction

  function automatic void expect_equal(input longint actual, input longint expected, input string what);
    if (actual != expected)
      fail($sformatf("%s is %0d (0x%0h), expected %0d (0x%0h)", what, actual, actual, expected, expected));
  endfunction

  // CORE CYCLES AND RESET WINDOWS
  longint core_cycle = 0;
  logic [1:0] core_reset_stages = 2'b00;   // copy of u_core_reset_sync, 1 in reset
  int core_reset_edges = 0;                // rising edges taken with the pin low

  always @(posedge core_clk)
    core_cycle <= core_cycle + 1;

  always @(posedge core_clk) begin
    core_reset_stages <= {core_reset_stages[0], !core_rst_n};
    core_reset_edges <= core_rst_n ? 0 : core_reset_edges + 1;
  end

  // A core reset reaches the logic after the second rising edge that finds
  // the pin low (E2) and leaves it after the second that finds it high. The
  // ports are judged at every falling edge in between, so the rising edges
  // from E3 on must see them low.
  function automatic string core_reset_edge();
    if (!core_rst_n)
      return $sformatf("E%0d of a core reset", core_reset_edges + 1);
    return "the synchronizer tail of a core reset";
  endfunction

  always @(negedge core_clk) begin
    if (core_reset_stages[1]) begin
      if (cfg_in_ready === 1'b1)
        fail($sformatf("cfg_in_ready high at %s", core_reset_edge()));
      if (cfg_out_valid === 1'b1)
        fail($sformatf("cfg_out_valid high at %s", core_reset_edge()));
      if (drv_valid === 1'b1)
        fail($sformatf("drv_valid high at %s", core_reset_edge()));
    end
  end

  task automatic core_cycles(input int count);
    repeat (count) @(negedge core_clk);
  endtask

  task automatic pulse_core_reset();
    core_rst_n = 1'b0;
    #(reset_ns);
    core_rst_n = 1'b1;
  endtask

  task automatic pulse_cap_reset();
    cap_rst_n = 1'b0;
    #(reset_ns);
    cap_rst_n = 1'b1;
  endtask

  task automatic pulse_both_resets();
    core_rst_n = 1'b0;
    cap_rst_n = 1'b0;
    #(reset_ns);
    core_rst_n = 1'b1;
    cap_rst_n = 1'b1;
  endtask

  // PATTERN BUFFER
  // Every core_clk port is driven and sampled on the falling edge, so a
  // transfer is decided half a cycle before the rising edge that takes it
  // and the bench never races the design's registers.
  int drv_ready_percent = 100;
  int drv_last_stall = 0;             // cycles of ready low when drv_last is offered
  int drv_beat_stall_at = -1;
  int drv_beat_stall_cycles = 0;
  int drv_beat_stalls = 0;
  int stall_left = 0;
  bit last_stall_done = 1'b0;

  logic [63:0] write_frame [FRAME];
  int write_index = 0;
  bit frame_open = 1'b0;
  bit frame_cut_allowed = 1'b0;
  logic [63:0] frame_log [FRAME_LOG][FRAME];
  longint frame_last_cycle [FRAME_LOG];
  int frames_done = 0;
  bit drv_prev_pending = 1'b0;
  logic [65:0] drv_prev_word = 66'h0;

  logic [63:0] pending_frame [FRAME];
  bit play_pending = 1'b0;
  real play_time = 0.0;

  function automatic void take_drive_beat(input logic [63:0] data, input logic first, input logic last);
    if (first && last)
      fail("drv_first and drv_last on one beat");
    if (first) begin
      if (frame_open && !frame_cut_allowed)
        fail($sformatf("drv_first at beat %0d of an open frame", write_index));
      write_index = 0;
      frame_open = 1'b1;
      frame_cut_allowed = 1'b0;
      last_stall_done = 1'b0;
    end else if (!frame_open) begin
      fail("drive beat without drv_first");
      return;
    end
    write_frame[write_index] = data;
    if (last) begin
      if (write_index != FRAME - 1)
        fail($sformatf("drv_last on beat %0d", write_index));
      frame_log[frames_done % FRAME_LOG] = write_frame;
      frame_last_cycle[frames_done % FRAME_LOG] = core_cycle + 1;
      pending_frame = write_frame;
      play_pending = 1'b1;
      play_time = $realtime + core_low + PLAY_LATENCY_NS;
      frames_done++;
      frame_open = 1'b0;
      write_index = 0;
    end else if (write_index == FRAME - 1) begin
      fail("beat 1023 without drv_last");
      frame_open = 1'b0;
      write_index = 0;
    end else begin
      write_index++;
    end
  endfunction

  always @(negedge core_clk) begin
    if (!core_rst_n) begin
      drv_prev_pending = 1'b0;
      stall_left = 0;
      if (frame_open)
        frame_cut_allowed = 1'b1;
    end else begin
      if (drv_prev_pending) begin
        if (drv_valid !== 1'b1)
          fail("drv_valid fell before its beat moved");
        else if ({drv_first, drv_last, drv_data} !== drv_prev_word)
          fail("drive beat changed while stalled");
      end

      if (stall_left > 0) begin
        drv_ready = 1'b0;
        stall_left--;
      end else if (drv_valid && drv_last && drv_last_stall > 0 && !last_stall_done) begin
        drv_ready = 1'b0;
        stall_left = drv_last_stall - 1;
        last_stall_done = 1'b1;
      end else if (drv_valid && frame_open && drv_beat_stall_at >= 0 && write_index == drv_beat_stall_at) begin
        drv_ready = 1'b0;
        stall_left = drv_beat_stall_cycles - 1;
        drv_beat_stall_at = -1;
        drv_beat_stalls++;
      end else begin
        drv_ready = ($urandom % 100) < drv_ready_percent;
      end

      if (drv_valid === 1'b1 && drv_ready)
        take_drive_beat(drv_data, drv_first, drv_last);
      drv_prev_pending = (drv_valid === 1'b1) && !drv_ready;
      drv_prev_word = {drv_first, drv_last, drv_data};
    end
  end

  // MONITOR RECEIVER
  typedef struct {
    int start;
    int count;
    logic [3:0] mask;
  } lane_fault_t;

  logic [63:0] play_frame [FRAME];
  int play_index = 0;
  int play_count = 0;
  int play_starts = 0;
  int loop_delay = 0;
  logic [3:0] hold_low = 4'h0;
  bit pin_enable = 1'b0;
  int pin_count = 0;
  lane_fault_t lane_faults [$];
  int faults_applied = 0;

  function automatic void launch_sample();
    bit rising;
    logic [3:0] valid;
    int sample;
    rising = (cap_clk == 1'b0);
    if (rising && play_pending && $realtime + cap_period / 4.0 >= play_time) begin
      play_frame = pending_frame;
      play_pending = 1'b0;
      play_index = 0;
      play_count = 0;
      play_starts++;
    end else begin
      play_index = (play_index + 1) % FRAME;
      play_count++;
    end

    for (int lane = 0; lane < 4; lane++) begin
      sample = loopback(play_frame[wrap(play_index - loop_delay)][16 * lane +: 16]);
      lane_data[lane] = sample[7:0];
    end

    valid = ~hold_low;
    if (pin_enable && play_count < pin_count)
      valid = 4'h0;
    for (int i = 0; i < lane_faults.size(); i++) begin
      if (lane_faults[i].start == play_starts && lane_faults[i].count == play_count) begin
        valid = valid & ~lane_faults[i].mask;
        lane_faults.delete(i);
        faults_applied++;
        break;
      end
    end
    lane_valid = valid;
  endfunction

  // The FIFOs drain one pair every two core cycles (1.88 ns). A burst of
  // BURST_CYCLES at FAST_PERIOD_NS leaves about three more pairs in each
  // FIFO, which the slower cycles that follow take out again.
  bit burst_enable = 1'b0;
  int cap_cycles = 0;

  always @(posedge cap_clk) begin
    cap_cycles++;
    if (burst_enable)
      cap_period = (pin_enable && play_count >= pin_count && cap_cycles % 128 < BURST_CYCLES) ? FAST_PERIOD_NS
                                                                                              : CAP_PERIOD_NS;
  end

  // Lane data changes half way between cap_clk edges, so it is stable
  // for 500 ps on each side of every edge.
  always @(cap_clk) begin
    #(cap_period / 4.0);
    launch_sample();
  end

  // CONFIGURATION STREAMS
  typedef struct {
    logic [7:0] opcode;
    logic [7:0] tag;
    logic [7:0] status;
    logic [7:0] address;
    bit check_data;
    logic [63:0] data;
    int id;
  } response_t;

  response_t expected [$];
  logic [63:0] tx_queue [$];
  logic [63:0] result_ring [RING];
  logic [31:0] shadow [256];
  int next_id = 0;
  int completed_count = 0;
  logic [7:0] next_tag = 8'h00;
  bit data_beat_due = 1'b0;
  response_t data_beat_entry;
  bit tx_moved = 1'b0;
  int cfg_in_percent = 100;
  int cfg_out_percent = 100;
  bit cfg_out_hold = 1'b0;
  bit cfg_out_prev_pending = 1'b0;
  logic [63:0] cfg_out_prev_data = 64'h0;
  int cfg_in_blocked_cycles = 0;
  bit reset_beat_due = 1'b0;         // put reset_beat on the port at the next falling edge in reset
  logic [63:0] reset_beat = 64'h0;

  function automatic void reset_shadow();
    for (int address = 0; address < 256; address++)
      shadow[address] = reg_reset_value(address[7:0]);
  endfunction

  function automatic void flush_requests();
    expected.delete();
    tx_queue.delete();
    data_beat_due = 1'b0;
    completed_count = next_id;
    tx_moved = 1'b0;
  endfunction

  always @(negedge core_clk) begin
    if (!core_rst_n) begin
      cfg_in_valid = 1'b0;
      tx_queue.delete();
      tx_moved = 1'b0;
      if (reset_beat_due) begin
        cfg_in_data = reset_beat;
        cfg_in_valid = 1'b1;
        reset_beat_due = 1'b0;
      end
    end else begin
      if (tx_moved) begin
        cfg_in_valid = 1'b0;
        tx_moved = 1'b0;
      end
      if (!cfg_in_valid && tx_queue.size() > 0 && ($urandom % 100) < cfg_in_percent) begin
        cfg_in_data = tx_queue.pop_front();
        cfg_in_valid = 1'b1;
      end
      if (cfg_in_valid && cfg_in_ready === 1'b1)
        tx_moved = 1'b1;
      else if (cfg_in_valid)
        cfg_in_blocked_cycles++;
    end
  end

  function automatic void take_response(input logic [63:0] beat);
    response_t entry;
    if (data_beat_due) begin
      data_beat_due = 1'b0;
      result_ring[data_beat_entry.id % RING] = beat;
      if (data_beat_entry.check_data && beat !== data_beat_entry.data)
        fail($sformatf("memory read tag %02h returned %016h, expected %016h",
                       data_beat_entry.tag, beat, data_beat_entry.data));
      completed_count++;
      return;
    end
    if (expected.size() == 0) begin
      fail($sformatf("response %016h with no request outstanding", beat));
      return;
    end
    entry = expected.pop_front();
    if (beat[63:56] !== entry.opcode || beat[55:48] !== entry.tag || beat[39:32] !== entry.address)
      fail($sformatf("response header %016h, expected opcode %02h tag %02h address %02h",
                     beat, entry.opcode, entry.tag, entry.address));
    if (beat[47:40] !== entry.status)
      fail($sformatf("opcode %02h address %02h tag %02h got status %0d, expected %0d",
                     entry.opcode, entry.address, entry.tag, beat[47:40], entry.status));
    result_ring[entry.id % RING] = {32'h0, beat[31:0]};
    if (entry.opcode == OP_REG_READ && beat[47:40] == ST_OK) begin
      if (entry.check_data && beat[31:0] !== entry.data[31:0])
        fail($sformatf("%s reads %08h, expected %08h", reg_name(entry.address), beat[31:0], entry.data[31:0]));
    end else if (beat[31:0] !== 32'h0) begin
      fail($sformatf("response %016h has a nonzero data field", beat));
    end
    if (beat[63:56] == OP_MEM_READ && beat[47:40] == ST_OK) begin
      data_beat_due = 1'b1;
      data_beat_entry = entry;
    end else begin
      completed_count++;
    end
  endfunction

  always @(negedge core_clk) begin
    if (cfg_out_hold)
      cfg_out_ready = 1'b0;
    else
      cfg_out_ready = ($urandom % 100) < cfg_out_percent;
    if (!core_rst_n) begin
      flush_requests();
      reset_shadow();
      cfg_out_prev_pending = 1'b0;
    end else begin
      if (cfg_out_prev_pending) begin
        if (cfg_out_valid !== 1'b1)
          fail("cfg_out_valid fell before its beat moved");
        else if (cfg_out_data !== cfg_out_prev_data)
          fail("response beat changed while stalled");
      end
      if (cfg_out_valid === 1'b1 && cfg_out_ready)
        take_response(cfg_out_data);
      cfg_out_prev_pending = (cfg_out_valid === 1'b1) && !cfg_out_ready;
      cfg_out_prev_data = cfg_out_data;
    end
  end

  // PACKET TASKS
  function automatic int post(input logic [63:0] header, input bit two_beats, input logic [63:0] payload,
                              input logic [7:0] status, input bit check_data, input logic [63:0] data);
    response_t entry;
    header[55:48] = next_tag;
    entry.opcode = header[63:56];
    entry.tag = next_tag;
    entry.status = status;
    entry.address = header[39:32];
    entry.check_data = check_data;
    entry.data = data;
    entry.id = next_id;
    next_id++;
    next_tag++;
    expected.push_back(entry);
    tx_queue.push_back(header);
    if (two_beats)
      tx_queue.push_back(payload);
    return entry.id;
  endfunction

  task automatic wait_request(input int id);
    int waited = 0;
    while (completed_count <= id) begin
      @(negedge core_clk);
      waited++;
      if (waited == 200000) begin
        fail($sformatf("no response to request %0d after %0d cycles", id, waited));
        break;
      end
    end
  endtask

  task automatic drain();
    if (next_id > 0)
      wait_request(next_id - 1);
  endtask

  function automatic logic [63:0] reg_header(input logic [7:0] opcode, input logic [7:0] address,
                                             input logic [31:0] value);
    return {opcode, 8'h00, 8'h00, address, value};
  endfunction

  function automatic logic [63:0] mem_header(input logic [7:0] opcode, input int space, input int address);
    return {opcode, 8'h00, 4'(space), 4'h0, 8'h00, 16'h0, 16'(address)};
  endfunction

  task automatic reg_write(input logic [7:0] address, input logic [31:0] value, input logic [7:0] status = ST_OK);
    int id;
    id = post(reg_header(OP_REG_WRITE, address, value), 1'b0, 64'h0, status, 1'b0, 64'h0);
    if (status == ST_OK)
      shadow[address] = value;
    wait_request(id);
  endtask

  task automatic reg_read(input logic [7:0] address, output logic [31:0] value, input logic [7:0] status = ST_OK);
    int id;
    id = post(reg_header(OP_REG_READ, address, 32'h0), 1'b0, 64'h0, status, 1'b0, 64'h0);
    wait_request(id);
    value = result_ring[id % RING][31:0];
  endtask

  task automatic reg_expect(input logic [7:0] address, input logic [31:0] value);
    int id;
    id = post(reg_header(OP_REG_READ, address, 32'h0), 1'b0, 64'h0, ST_OK, 1'b1, {32'h0, value});
    wait_request(id);
  endtask

  task automatic command(input logic [31:0] value, input logic [7:0] status = ST_OK);
    int id;
    id = post(reg_header(OP_COMMAND, 8'h00, value), 1'b0, 64'h0, status, 1'b0, 64'h0);
    wait_request(id);
  endtask

  function automatic void mem_write(input int space, input int address, input logic [63:0] value,
                                    input logic [7:0] status = ST_OK);
    int id;
    id = post(mem_header(OP_MEM_WRITE, space, address), 1'b1, value, status, 1'b0, 64'h0);
  endfunction

  function automatic int mem_read_post(input int space, input int address, input logic [7:0] status = ST_OK,
                                       input bit check_data = 1'b0, input logic [63:0] value = 64'h0);
    return post(mem_header(OP_MEM_READ, space, address), 1'b0, 64'h0, status, check_data, value);
  endfunction

  task automatic mem_read(input int space, input int address, output logic [63:0] value);
    int id;
    id = mem_read_post(space, address);
    wait_request(id);
    value = result_ring[id % RING];
  endtask

  // Reads a whole range into readback[]; the reads are pipelined.
  logic [63:0] readback [2048];

  task automatic read_space(input int space, input int count);
    int first;
    first = next_id;
    for (int address = 0; address < count; address++)
      void'(mem_read_post(space, address));
    drain();
    for (int address = 0; address < count; address++)
      readback[address] = result_ring[(first + address) % RING];
  endtask

  // CASE DATA
  string case_dir;
  int case_param [string];
  int case_result [string];
  int parsed [string];
  logic [63:0] case_target [512];
  logic [63:0] case_coef [2048];
  logic [63:0] case_twiddle [256];
  logic [63:0] case_aligned1 [FRAME];
  bit case_has_aligned1 = 1'b0;
  logic [63:0] case_drive [MAX_DRIVES + 1][FRAME];
  int case_last_drive = 0;
  longint case_corr [64];
  int case_loop_delay = 0;
  int target_lane [4][FRAME];
  logic [63:0] hex_buffer [2048];

  function automatic int count_words(input string path);
    int fd;
    int count;
    string line;
    logic [63:0] word;
    fd = $fopen(path, "r");
    if (fd == 0)
      return -1;
    count = 0;
    while (!$feof(fd)) begin
      line = "";
      if ($fgets(line, fd) == 0)
        break;
      if ($sscanf(line, "%h", word) == 1)
        count++;
    end
    $fclose(fd);
    return count;
  endfunction

  function automatic bit read_hex(input string path, input int count);
    int found;
    found = count_words(path);
    if (found < 0) begin
      fail($sformatf("vector file %s is missing", path));
      return 1'b0;
    end
    if (found != count) begin
      fail($sformatf("vector file %s has %0d words, expected %0d", path, found, count));
      return 1'b0;
    end
    for (int i = 0; i < 2048; i++)
      hex_buffer[i] = 64'h0;
    $readmemh(path, hex_buffer, 0, count - 1);
    return 1'b1;
  endfunction

  // Reads "NAME value" lines, decimal or 0x hexadecimal, into parsed[].
  function automatic void read_key_values(input string path);
    int fd;
    string line;
    string name;
    string text;
    int value;
    parsed.delete();
    fd = $fopen(path, "r");
    if (fd == 0) begin
      fail($sformatf("file %s is missing", path));
      return;
    end
    while (!$feof(fd)) begin
      line = "";
      if ($fgets(line, fd) == 0)
        break;
      if ($sscanf(line, "%s %s", name, text) != 2 || name.substr(0, 0) == "#")
        continue;
      if (text.len() > 2 && (text.substr(0, 1) == "0x" || text.substr(0, 1) == "0X"))
        void'($sscanf(text.substr(2, text.len() - 1), "%h", value));
      else
        void'($sscanf(text, "%d", value));
      parsed[name.toupper()] = value;
    end
    $fclose(fd);
  endfunction

  function automatic int case_value(input string name, input int fallback);
    if (case_param.exists(name))
      return case_param[name];
    return fallback;
  endfunction

  function automatic int result_value(input string name);
    if (case_result.exists(name))
      return case_result[name];
    fail($sformatf("%sresult.txt gives no %s", case_dir, name));
    return 0;
  endfunction

  function automatic void load_case(input string name);
    string path;
    case_dir = {"tests/cases/", name, "/"};
    read_key_values({case_dir, "params.txt"});
    case_param.delete();
    foreach (parsed[key])
      case_param[key] = parsed[key];
    read_key_values({case_dir, "result.txt"});
    case_result.delete();
    foreach (parsed[key])
      case_result[key] = parsed[key];

    if (read_hex({case_dir, "target.hex"}, 512))
      for (int i = 0; i < 512; i++)
        case_target[i] = hex_buffer[i];
    if (read_hex({case_dir, "coef.hex"}, 2048))
      for (int i = 0; i < 2048; i++)
        case_coef[i] = hex_buffer[i];
    if (read_hex({case_dir, "twiddle.hex"}, 256))
      for (int i = 0; i < 256; i++)
        case_twiddle[i] = hex_buffer[i];
    case_has_aligned1 = 1'b0;
    if (count_words({case_dir, "aligned1.hex"}) >= 0 && read_hex({case_dir, "aligned1.hex"}, FRAME)) begin
      for (int i = 0; i < FRAME; i++)
        case_aligned1[i] = hex_buffer[i];
      case_has_aligned1 = 1'b1;
    end
    if (case_value("LAGS", lags) != lags)
      fail($sformatf("case %s is made for %0d lags, the block has %0d", name, case_value("LAGS", lags), lags));
    else if (read_hex({case_dir, "corr.hex"}, lags))
      for (int k = 0; k < lags; k++)
        case_corr[k] = longint'($signed(hex_buffer[k][31:0]));

    // drive0 and then every driveN in sequence
    case_last_drive = -1;
    for (int n = 0; n <= MAX_DRIVES; n++) begin
      path = $sformatf("%sdrive%0d.hex", case_dir, n);
      if (n > 0 && count_words(path) < 0)
        break;
      if (!read_hex(path, FRAME))
        break;
      for (int i = 0; i < FRAME; i++)
        case_drive[n][i] = hex_buffer[i];
      case_last_drive = n;
    end
    if (case_last_drive < 0)
      fail($sformatf("case %s has no drive0 frame", name));
    if (case_result.exists("ITER_DONE") && case_result["ITER_DONE"] != case_last_drive)
      fail($sformatf("case %s expects %0d iterations but has %0d drive frames after drive0", name,
                     case_result["ITER_DONE"], case_last_drive));

    for (int n = 0; n < FRAME; n++)
      for (int lane = 0; lane < 4; lane++)
        target_lane[lane][n] = int'($signed(case_target[n >> 1][32 * (n & 1) + 8 * lane +: 8]));

    if (!case_param.exists("LOOP_DELAY"))
      fail($sformatf("case %s gives no LOOP_DELAY", name));
    case_loop_delay = case_value("LOOP_DELAY", 0);
    loop_delay = case_loop_delay;
    note($sformatf("case %s: %0d model iterations, loop delay %0d", name, case_last_drive, case_loop_delay));
  endfunction

  task automatic write_case_memories();
    for (int k = 0; k < 256; k++)
      mem_write(SPACE_TWIDDLE, k, case_twiddle[k]);
    for (int p = 0; p < 512; p++)
      mem_write(SPACE_TARGET, p, case_target[p]);
    for (int i = 0; i < 2048; i++)
      mem_write(SPACE_COEF, i, case_coef[i]);
    for (int n = 0; n < FRAME; n++)
      mem_write(SPACE_DRIVE, n, case_drive[0][n]);
    drain();
  endtask

  task automatic write_drive_frame(input int model_frame);
    for (int n = 0; n < FRAME; n++)
      mem_write(SPACE_DRIVE, n, case_drive[model_frame][n]);
    drain();
  endtask

  task automatic write_case_registers();
    logic [7:0] address;
    foreach (case_param[key]) begin
      address = reg_address_of(key);
      if (address != 8'hFF)
        reg_write(address, case_param[key] & reg_mask(address));
    end
  endtask

  // REFERENCE
  int expected_capture [4][FRAME];   // averaged samples c_t[m]
  int capture_sum [4][FRAME];        // sums read back from the capture memory
  int aligned_expect [4][FRAME];
  longint reference_corr [64];
  int reference_lag = 0;
  bit reference_qualified = 1'b0;
  bit reference_accepted = 1'b0;
  int reference_next_base = 0;
  int reference_ratio_needed = 0;
  logic [63:0] reference_frame [FRAME];

  function automatic void expect_loopback_capture(input int rotation);
    for (int lane = 0; lane < 4; lane++)
      for (int m = 0; m < FRAME; m++)
        expected_capture[lane][m] = loopback(reference_frame[wrap(m - rotation)][16 * lane +: 16]);
  endfunction

  function automatic void predict_pass(input int base, input int ratio, input bit tracking);
    longint magnitude;
    longint peak;
    for (int k = 0; k < lags; k++) begin
      reference_corr[k] = 0;
      for (int n = 0; n < FRAME; n++)
        for (int lane = 0; lane < 4; lane++)
          reference_corr[k] += longint'(target_lane[lane][n]) * expected_capture[lane][wrap(n + base + k)];
    end
    reference_lag = 0;
    magnitude = 0;
    for (int k = 0; k < lags; k++) begin
      if (reference_corr[k] > reference_corr[reference_lag])
        reference_lag = k;
      magnitude += (reference_corr[k] < 0) ? -reference_corr[k] : reference_corr[k];
    end
    peak = reference_corr[reference_lag];
    reference_qualified = peak > 0 && peak * 16 * lags > longint'(ratio) * magnitude;
    reference_accepted = reference_qualified && reference_lag >= 1 && reference_lag <= lags - 2;
    reference_next_base = (tracking && reference_qualified) ? wrap(base + reference_lag - lags / 2) : base;
    reference_ratio_needed = (magnitude > 0 && peak > 0) ? int'((peak * 16 * lags) / magnitude) : 0;
  endfunction

  task automatic check_pass_registers(input string what);
    logic [31:0] value;
    reg_read(REG_PEAK, value);
    expect_equal(value[5:0], reference_lag, {what, ": PEAK lag"});
    expect_equal(value[8], reference_qualified, {what, ": PEAK qualified"});
    expect_equal(value[9], reference_accepted, {what, ": PEAK accepted"});
    reg_read(REG_PEAK_VALUE, value);
    expect_equal($signed(value), reference_corr[reference_lag], {what, ": PEAK_VALUE"});
    for (int k = 0; k < lags; k++) begin
      reg_read(REG_CORR + 8'(k), value);
      expect_equal($signed(value), reference_corr[k], $sformatf("%s: CORR[%0d]", what, k));
    end
    reg_read(REG_WORK_BASE, value);
    expect_equal(value, reference_next_base, {what, ": WORK_BASE"});
  endtask

  task automatic read_capture();
    read_space(SPACE_CAPTURE, FRAME);
    for (int lane = 0; lane < 4; lane++)
      for (int m = 0; m < FRAME; m++)
        capture_sum[lane][m] = int'($signed(readback[lane * 256 + m / 4][16 * (m % 4) +: 16]));
  endtask

  function automatic void expect_aligned_from_frame(input int avg_log2);
    for (int lane = 0; lane < 4; lane++)
      for (int n = 0; n < FRAME; n++)
        aligned_expect[lane][n] = loopback(reference_frame[n][16 * lane +: 16]) << avg_log2;
  endfunction

  function automatic int find_lane_rotation(input int lane);
    bit match;
    for (int rotation = 0; rotation < FRAME; rotation++) begin
      match = 1'b1;
      for (int n = 0; n < FRAME && match; n++)
        if (capture_sum[lane][wrap(n + rotation)] != aligned_expect[lane][n])
          match = 1'b0;
      if (match)
        return rotation;
    end
    return -1;
  endfunction

  // Names the two rotations that explain most of one lane's sums.
  function automatic void note_partial_rotations(input int lane, input string what);
    int count;
    int best [2];
    int best_count [2];
    best = '{-1, -1};
    best_count = '{0, 0};
    for (int rotation = 0; rotation < FRAME; rotation++) begin
      count = 0;
      for (int n = 0; n < FRAME; n++)
        if (capture_sum[lane][wrap(n + rotation)] == aligned_expect[lane][n])
          count++;
      if (count > best_count[0]) begin
        best[1] = best[0];
        best_count[1] = best_count[0];
        best[0] = rotation;
        best_count[0] = count;
      end else if (count > best_count[1]) begin
        best[1] = rotation;
        best_count[1] = count;
      end
    end
    note($sformatf("%s: lane %0d sums match rotation %0d at %0d samples and rotation %0d at %0d", what, lane,
                   best[0], best_count[0], best[1], best_count[1]));
    for (int n = 0, shown = 0; n < FRAME && shown < 4; n++)
      if (capture_sum[lane][wrap(n + best[0])] != aligned_expect[lane][n]) begin
        note($sformatf("%s: lane %0d capture sample %0d holds %0d, expected %0d", what, lane, wrap(n + best[0]),
                       capture_sum[lane][wrap(n + best[0])], aligned_expect[lane][n]));
        shown++;
      end
  endfunction

  // The rotation that aligns all four lanes, else -1 with each lane's own
  // rotation reported.
  function automatic int find_rotation(input string what);
    int rotation [4];
    for (int lane = 0; lane < 4; lane++)
      rotation[lane] = find_lane_rotation(lane);
    if (rotation[0] >= 0 && rotation[1] == rotation[0] && rotation[2] == rotation[0] && rotation[3] == rotation[0])
      return rotation[0];
    fail($sformatf("%s: lanes out of step, rotations %0d %0d %0d %0d (-1 is no rotation)", what, rotation[0],
                   rotation[1], rotation[2], rotation[3]));
    for (int lane = 0; lane < 4; lane++)
      if (rotation[lane] < 0)
        note_partial_rotations(lane, what);
    return -1;
  endfunction

  function automatic void check_aligned(input int rotation, input string what);
    int mismatches;
    mismatches = 0;
    for (int n = 0; n < FRAME; n++)
      for (int lane = 0; lane < 4; lane++)
        if (capture_sum[lane][wrap(n + rotation)] != aligned_expect[lane][n]) begin
          if (mismatches == 0)
            fail($sformatf("%s: aligned sum lane %0d sample %0d is %0d, expected %0d (rotation %0d)", what,
                           lane, n, capture_sum[lane][wrap(n + rotation)], aligned_expect[lane][n], rotation));
          if (mismatches < 8)
            note($sformatf("%s: lane %0d capture sample %0d holds %0d, expected %0d", what, lane,
                           wrap(n + rotation), capture_sum[lane][wrap(n + rotation)], aligned_expect[lane][n]));
          mismatches++;
        end
    if (mismatches > 0)
      note($sformatf("%s: %0d aligned sums differ", what, mismatches));
  endfunction

  // FRAME CHECKS
  function automatic int frame_difference(input int frame, input int model_frame);
    for (int n = 0; n < FRAME; n++)
      if (frame_log[frame % FRAME_LOG][n] !== case_drive[model_frame][n])
        return n;
    return -1;
  endfunction

  // Frames streamed since first_frame must step through the model frames
  // from_frame to to_frame in order, each one or more times.
  function automatic void check_frames(input int first_frame, input int from_frame, input int to_frame,
                                       input string what);
    int model_frame;
    int difference;
    model_frame = from_frame;
    if (frames_done <= first_frame) begin
      fail({what, ": no drive frame streamed"});
      return;
    end
    for (int frame = first_frame; frame < frames_done; frame++) begin
      if (frame_difference(frame, model_frame) < 0)
        continue;
      if (model_frame < to_frame && frame_difference(frame, model_frame + 1) < 0) begin
        model_frame++;
        continue;
      end
      if (model_frame < to_frame)
        model_frame++;
      difference = frame_difference(frame, model_frame);
      fail($sformatf("%s: streamed frame %0d differs from model drive%0d at time index %0d: %016h, expected %016h",
                     what, frame - first_frame, model_frame, difference,
                     frame_log[frame % FRAME_LOG][difference], case_drive[model_frame][difference]));
      return;
    end
    if (model_frame != to_frame)
      fail($sformatf("%s: streamed frames end at model drive%0d, expected drive%0d", what, model_frame, to_frame));
  endfunction

  task automatic check_drive_memory(input int model_frame, input string what);
    read_space(SPACE_DRIVE, FRAME);
    for (int n = 0; n < FRAME; n++)
      if (readback[n] !== case_drive[model_frame][n]) begin
        fail($sformatf("%s: drive memory word %0d is %016h, model drive%0d has %016h", what, n, readback[n],
                       model_frame, case_drive[model_frame][n]));
        break;
      end
  endtask

  // RUN CONTROL
  int run_first_frame = 0;
  int run_first_play = 0;

  task automatic start_run(input logic [31:0] value);
    run_first_frame = frames_done;
    run_first_play = play_starts;
    command(value);
  endtask

  task automatic wait_idle(input int limit, output logic [31:0] status);
    int waited;
    waited = 0;
    forever begin
      reg_read(REG_STATUS, status);
      if (!status[STATUS_RUNNING])
        break;
      core_cycles(200);
      waited += 200;
      if (waited > limit) begin
        fail($sformatf("engine still running after %0d cycles, STATUS %08h", waited, status));
        break;
      end
    end
  endtask

  task automatic wait_phase(input int phase, input int limit);
    logic [31:0] status;
    int waited;
    waited = 0;
    forever begin
      reg_read(REG_STATUS, status);
      if (status[15:12] == phase)
        break;
      waited += 8;
      if (waited > limit) begin
        fail($sformatf("phase %0d not reached after %0d cycles, STATUS %08h", phase, waited, status));
        break;
      end
    end
  endtask

  function automatic void expect_status(input logic [31:0] status, input bit done, input bit stopped,
                                        input bit timeout, input bit retry, input string what);
    expect_equal(status[STATUS_RUNNING], 0, {what, ": STATUS.RUNNING"});
    expect_equal(status[STATUS_DONE], done, {what, ": STATUS.DONE"});
    expect_equal(status[STATUS_STOPPED], stopped, {what, ": STATUS.STOPPED"});
    expect_equal(status[STATUS_TIMEOUT], timeout, {what, ": STATUS.TIMEOUT"});
    expect_equal(status[STATUS_RETRY_LIMIT], retry, {what, ": STATUS.RETRY_LIMIT"});
    expect_equal(status[15:12], PHASE_IDLE, {what, ": STATUS.PHASE"});
  endfunction

  task automatic expect_counters(input int iterations, input int rejects, input int aborts, input string what);
    logic [31:0] value;
    reg_read(REG_ITER_DONE, value);
    expect_equal(value, iterations, {what, ": ITER_DONE"});
    reg_read(REG_REJECTS, value);
    expect_equal(value, rejects, {what, ": REJECTS"});
    reg_read(REG_ABORTS, value);
    expect_equal(value, aborts, {what, ": ABORTS"});
  endtask

  // Holds the valids low after each playback start until an even sample
  // count past the settle count and the start crossing, so the capture
  // begins on a known sample. The line delay is then set so that capture
  // sample m comes from drive sample m - LOOP_DELAY, as in the model.
  function automatic void pin_capture_start();
    real span;
    span = real'(shadow[REG_SETTLE]) * core_period - PLAY_LATENCY_NS + PIN_MARGIN_NS;
    pin_count = int'(span * 2.0 / cap_period) + 2;
    pin_count = pin_count + (pin_count % 2);
    pin_enable = 1'b1;
    loop_delay = wrap(case_loop_delay + pin_count);
  endfunction

  function automatic int base_for_lag(input int lag);
    return wrap(case_loop_delay - lag);
  endfunction

  function automatic void use_model_frame(input int model_frame);
    reference_frame = case_drive[model_frame];
  endfunction

  function automatic void use_streamed_frame(input int frame);
    reference_frame = frame_log[frame % FRAME_LOG];
  endfunction

  // A run that rejects its one pass on purpose (PEAK_RATIO 0xFF, GAIN 0 in
  // case the pass is accepted after all), from which the capture rotation
  // is found in the capture memory.
  task automatic rotation_pass(input int base, output int rotation, input string what);
    logic [31:0] status;
    logic [31:0] gain;
    logic [31:0] ratio;
    logic [31:0] iterations_done;
    gain = shadow[REG_GAIN];
    ratio = shadow[REG_PEAK_RATIO];
    reg_write(REG_PEAK_RATIO, 32'hFF);
    reg_write(REG_GAIN, 32'h0);
    reg_write(REG_RETRY_LIMIT, 1);
    reg_write(REG_ITERATIONS, 1);
    reg_write(REG_CONTROL, 0);
    reg_write(REG_WINDOW_BASE, base);
    core_cycles($urandom % 64);
    start_run(CMD_START);
    wait_idle(40000, status);
    reg_read(REG_ITER_DONE, iterations_done);
    if (frames_done - run_first_frame != 1 + iterations_done)
      fail($sformatf("%s: %0d frames streamed for %0d iterations", what, frames_done - run_first_frame,
                     iterations_done));
    use_streamed_frame(run_first_frame);
    read_capture();
    expect_aligned_from_frame(shadow[REG_AVG_LOG2]);
    rotation = find_rotation(what);
    if (rotation < 0)
      return;
    if ((rotation % 2) != (loop_delay % 2))
      fail($sformatf("%s: capture started on the falling edge sample (rotation %0d)", what, rotation));
    expect_loopback_capture(rotation);
    predict_pass(base, 255, 1'b0);
    check_pass_registers(what);
    if (reference_accepted)
      expect_equal(iterations_done, 1, {what, ": ITER_DONE"});
    else
      expect_status(status, 1'b0, 1'b0, 1'b0, 1'b1, what);
    note($sformatf("%s: rotation %0d, peak lag %0d", what, rotation, reference_lag));
    reg_write(REG_PEAK_RATIO, ratio);
    reg_write(REG_GAIN, gain);
  endtask

  // TESTS
  task automatic test_workload();
    logic [31:0] status;
    logic [31:0] peak;
    logic [31:0] work_base;
    int base_used;
    int rotation;
    int iterations;
    int avg_log2;
    bit tracking;
    longint interval;
    longint worst;

    load_case("workload");
    write_case_memories();
    write_case_registers();
    avg_log2 = shadow[REG_AVG_LOG2];
    tracking = shadow[REG_CONTROL][0];
    iterations = case_last_drive;
    if (avg_log2 != 2 || shadow[REG_SETTLE] != 1024)
      fail($sformatf("workload case sets AVG_LOG2 %0d and SETTLE %0d, the measurement needs 2 and 1024",
                     avg_log2, shadow[REG_SETTLE]));
    if (iterations < 3)
      fail($sformatf("workload case has %0d iterations, the measurement needs 3", iterations));

    // acquire, then every iteration in one run
    // Acquire runs one correlation pass of about 4,200 + 5 x LAGS cycles for
    // each of the ceil(1024 / LAGS) windows. It belongs to the first
    // iteration only, so a later one that repeats it breaks the time limit.
    reg_write(REG_ITERATIONS, iterations);
    start_run(CMD_START_ACQUIRE);
    wait_idle((1024 / lags + 1) * (4200 + 5 * lags) + 40000 * iterations, status);
    expect_status(status, 1'b1, 1'b0, 1'b0, 1'b0, "workload run");
    expect_counters(iterations, 0, 0, "workload run");
    if (frames_done - run_first_frame != iterations + 1)
      fail($sformatf("workload run streamed %0d frames, expected %0d", frames_done - run_first_frame,
                     iterations + 1));

    // iteration time, from drv_last to drv_last
    worst = 0;
    for (int frame = run_first_frame; frame < frames_done - 1; frame++) begin
      interval = frame_last_cycle[(frame + 1) % FRAME_LOG] - frame_last_cycle[frame % FRAME_LOG];
      if (frame == run_first_frame) begin
        note($sformatf("acquire and iteration 1: %0d core cycles from drv_last to drv_last", interval));
      end else begin
        note($sformatf("iteration %0d: %0d core cycles from drv_last to drv_last", frame - run_first_frame + 1,
                       interval));
        if (interval > worst)
          worst = interval;
      end
    end
    $display("FIGURE iteration_cycles %0d", worst);
    if (worst > 32000 || worst == 0)
      fail($sformatf("iteration takes %0d core cycles, limit 32000", worst));
    check_frames(run_first_frame, 0, case_last_drive, "workload run");
    check_drive_memory(case_last_drive, "workload run");

    // last capture and pass
    reg_read(REG_PEAK, peak);
    reg_read(REG_WORK_BASE, work_base);
    expect_equal(peak[5:0], lags / 2, "workload run: PEAK lag");
    base_used = tracking && peak[8] ? wrap(work_base - peak[5:0] + lags / 2) : work_base;
    rotation = wrap(base_used + peak[5:0]);
    read_capture();
    use_streamed_frame(frames_done - 2);
    expect_aligned_from_frame(avg_log2);
    check_aligned(rotation, "workload run, last capture");
    expect_loopback_capture(rotation);
    predict_pass(base_used, shadow[REG_PEAK_RATIO], tracking);
    check_pass_registers("workload run");
    note($sformatf("workload run: working base %0d, rotation %0d", work_base, rotation));
  endtask

  task automatic test_packets();
    logic [31:0] value;
    logic [31:0] status;
    logic [63:0] word;
    logic [63:0] pattern [6][2048];
    int id;
    int frames;
    logic [7:0] read_only [8];
    logic [7:0] unknown [10];
    logic [7:0] writable [10];
    logic [7:0] opcodes [5];
    logic [2:0] bad_commands [5];

    // reset values
    reg_expect(REG_ID, ID_VALUE);
    for (int address = 8'h04; address <= 8'h0D; address++)
      reg_expect(address[7:0], reg_reset_value(address[7:0]));
    for (int address = 8'h10; address <= 8'h16; address++)
      reg_expect(address[7:0], 32'h0);
    for (int k = 0; k < lags; k++)
      reg_expect(REG_CORR + 8'(k), 32'h0);

    // parameter registers
    writable = '{REG_ITERATIONS, REG_AVG_LOG2, REG_SETTLE, REG_WINDOW_BASE, REG_PEAK_RATIO, REG_GAIN, REG_NORM,
                 REG_TIMEOUT, REG_CONTROL, REG_RETRY_LIMIT};
    for (int pass = 0; pass < 3; pass++)
      foreach (writable[i]) begin
        value = (pass == 0) ? reg_mask(writable[i]) : ($urandom & reg_mask(writable[i]));
        reg_write(writable[i], value);
        reg_expect(writable[i], value);
      end
    foreach (writable[i]) begin
      reg_write(writable[i], reg_reset_value(writable[i]));
      reg_expect(writable[i], reg_reset_value(writable[i]));
    end

    // read-only and unknown registers
    read_only = '{REG_ID, REG_LAGS, REG_STATUS, REG_ITER_DONE, REG_REJECTS, REG_PEAK_VALUE, REG_WORK_BASE, REG_CORR};
    foreach (read_only[i]) begin
      reg_read(read_only[i], value);
      reg_write(read_only[i], 32'h5, ST_BAD_ADDRESS);
      reg_expect(read_only[i], value);
    end
    unknown = '{8'h02, 8'h03, 8'h0E, 8'h0F, 8'h17, 8'h1F, 8'(REG_CORR + lags), 8'h40, 8'h80, 8'hFF};
    foreach (unknown[i]) begin
      reg_read(unknown[i], value, ST_BAD_ADDRESS);
      reg_write(unknown[i], 32'h1, ST_BAD_ADDRESS);
    end

    // unknown opcodes, each taken as one beat
    opcodes = '{8'h00, 8'h06, 8'h07, 8'h80, 8'hFF};
    foreach (opcodes[i]) begin
      void'(post({opcodes[i], 8'h00, 8'h00, 8'h00, 32'(OP_MEM_WRITE) << 24}, 1'b0, 64'h0, ST_BAD_OPCODE, 1'b0, 64'h0));
      reg_expect(REG_ID, ID_VALUE);
    end

    // malformed requests
    mem_write(SPACE_DRIVE, 9, 64'h0123456789ABCDEF);
    void'(post(reg_header(OP_REG_READ, REG_ID, 32'h0) | (64'h1 << 40), 1'b0, 64'h0, ST_MALFORMED, 1'b0, 64'h0));
    void'(post(reg_header(OP_REG_WRITE, REG_GAIN, 32'h55) | (64'h2 << 44), 1'b0, 64'h0, ST_MALFORMED, 1'b0, 64'h0));
    void'(post(mem_header(OP_MEM_READ, SPACE_DRIVE, 9) | (64'h1 << 16), 1'b0, 64'h0, ST_MALFORMED, 1'b0, 64'h0));
    void'(post(mem_header(OP_MEM_READ, SPACE_DRIVE, 9) | (64'h3 << 32), 1'b0, 64'h0, ST_MALFORMED, 1'b0, 64'h0));
    void'(post(mem_header(OP_MEM_WRITE, SPACE_DRIVE, 9) | (64'h8 << 40), 1'b1, 64'hFFFF, ST_MALFORMED, 1'b0, 64'h0));
    void'(post(mem_header(OP_MEM_WRITE, SPACE_DRIVE, 9) | (64'h1 << 31), 1'b1, 64'hFFFF, ST_MALFORMED, 1'b0, 64'h0));
    void'(post(reg_header(OP_COMMAND, 8'h00, 32'h1) | (64'h1 << 40), 1'b0, 64'h0, ST_MALFORMED, 1'b0, 64'h0));
    mem_write(SPACE_COEF, 5, 64'h0000_0000_1111_2222);
    mem_write(SPACE_TWIDDLE, 5, 64'h0000_0000_3333_4444);
    mem_write(SPACE_COEF, 5, 64'h0000_0001_5555_6666, ST_MALFORMED);
    mem_write(SPACE_TWIDDLE, 5, 64'h8000_0000_7777_8888, ST_MALFORMED);
    reg_expect(REG_GAIN, 32'h1000);
    void'(mem_read_post(SPACE_DRIVE, 9, ST_OK, 1'b1, 64'h0123456789ABCDEF));
    void'(mem_read_post(SPACE_COEF, 5, ST_OK, 1'b1, 64'h0000_0000_1111_2222));
    void'(mem_read_post(SPACE_TWIDDLE, 5, ST_OK, 1'b1, 64'h0000_0000_3333_4444));
    bad_commands = '{3'h0, 3'h2, 3'h5, 3'h6, 3'h7};
    foreach (bad_commands[i])
      command(32'(bad_commands[i]), ST_MALFORMED);
    reg_expect(REG_STATUS, 32'h0);

    // bad addresses, where a refused write still consumes its data beat
    for (int space = 0; space < 6; space++) begin
      void'(mem_read_post(space, space_words(space), ST_BAD_ADDRESS));
      void'(mem_read_post(space, 16'hFFFF, ST_BAD_ADDRESS));
      mem_write(space, space_words(space), 64'h0, ST_BAD_ADDRESS);
    end
    for (int space = 6; space < 16; space += 3) begin
      void'(mem_read_post(space, 0, ST_BAD_ADDRESS));
      mem_write(space, 0, 64'h0, ST_BAD_ADDRESS);
    end
    reg_expect(REG_ID, ID_VALUE);

    // every space written in natural order and read back in full
    for (int space = 0; space < 6; space++)
      for (int address = 0; address < space_words(space); address++) begin
        word = {$urandom, $urandom};
        if (space == SPACE_COEF || space == SPACE_TWIDDLE)
          word[63:32] = 32'h0;
        pattern[space][address] = word;
        mem_write(space, address, word);
      end
    drain();
    for (int space = 0; space < 6; space++) begin
      read_space(space, space_words(space));
      for (int address = 0; address < space_words(space); address++)
        if (readback[address] !== pattern[space][address]) begin
          fail($sformatf("space %0d word %0d reads %016h, written %016h", space, address, readback[address],
                         pattern[space][address]));
          break;
        end
    end

    // write then read of one address, back to back
    for (int space = 0; space < 6; space++) begin
      id = $urandom % space_words(space);
      word = {$urandom, $urandom};
      if (space == SPACE_COEF || space == SPACE_TWIDDLE)
        word[63:32] = 32'h0;
      mem_write(space, id, word);
      void'(mem_read_post(space, id, ST_OK, 1'b1, word));
      pattern[space][id] = word;
    end
    drain();

    // refused while running
    reg_write(REG_ITERATIONS, 0);
    reg_write(REG_AVG_LOG2, 2);
    start_run(CMD_START);
    reg_read(REG_STATUS, status);
    expect_equal(status[STATUS_RUNNING], 1, "after START: STATUS.RUNNING");
    wait_phase(PHASE_CAPTURE, 20000);
    reg_write(REG_AVG_LOG2, 1, ST_BUSY);
    reg_write(REG_WINDOW_BASE, 5, ST_BUSY);
    reg_write(REG_GAIN, 7, ST_BUSY);
    mem_write(SPACE_DRIVE, 7, 64'h0, ST_BUSY);
    mem_write(SPACE_TARGET, 7, 64'h0, ST_BUSY);
    void'(mem_read_post(SPACE_DRIVE, 7, ST_BUSY));
    command(CMD_START, ST_BUSY);
    command(CMD_START_ACQUIRE, ST_BUSY);
    reg_expect(REG_AVG_LOG2, 2);
    reg_expect(REG_WINDOW_BASE, 0);
    reg_expect(REG_GAIN, 32'h1000);
    reg_read(REG_STATUS, status);
    expect_equal(status[15:12], PHASE_CAPTURE, "busy requests: STATUS.PHASE");
    command(CMD_STOP);
    wait_idle(200, status);
    expect_status(status, 1'b0, 1'b1, 1'b0, 1'b0, "STOP in capture");
    void'(mem_read_post(SPACE_DRIVE, 7, ST_OK, 1'b1, pattern[SPACE_DRIVE][7]));
    void'(mem_read_post(SPACE_TARGET, 7, ST_OK, 1'b1, pattern[SPACE_TARGET][7]));
    drain();
    for (int frame = run_first_frame; frame < frames_done; frame++)
      for (int n = 0; n < FRAME; n++)
        if (frame_log[frame % FRAME_LOG][n] !== pattern[SPACE_DRIVE][n]) begin
          fail($sformatf("streamed frame differs from the drive memory at time index %0d", n));
          break;
        end

    // STOP during the drive pass lets the frame finish
    frames = frames_done;
    start_run(CMD_START);
    reg_read(REG_STATUS, status);
    expect_equal(status[3:1], 0, "START clears STATUS.STOPPED");
    while (!(frame_open && write_index >= 300))
      @(negedge core_clk);
    command(CMD_STOP);
    core_cycles(1500);
    expect_equal(frames_done, frames + 1, "STOP in drive: frames completed");
    reg_read(REG_STATUS, status);
    expect_status(status, 1'b0, 1'b1, 1'b0, 1'b0, "STOP in drive");
    core_cycles(2500);
    expect_equal(frames_done, frames + 1, "STOP in drive: frames after stop");
    expect_equal(frame_open, 0, "STOP in drive: frame left open");
    command(CMD_STOP);
    reg_read(REG_STATUS, value);
    expect_equal(value, status, "STOP while idle: STATUS");
  endtask

  task automatic test_backpressure();
    logic [31:0] status;
    int completed;

    load_case("workload");
    write_case_memories();
    write_case_registers();
    reg_write(REG_AVG_LOG2, 0);
    reg_write(REG_ITERATIONS, 1);
    pin_capture_start();
    reg_write(REG_WINDOW_BASE, base_for_lag(lags / 2));

    // random drive ready, stalled when drv_last is offered
    drv_ready_percent = 55;
    drv_last_stall = 37;
    cfg_in_percent = 70;
    cfg_out_percent = 60;
    start_run(CMD_START);
    wait_idle(80000, status);
    expect_status(status, 1'b1, 1'b0, 1'b0, 1'b0, "random ready run");
    expect_counters(1, 0, 0, "random ready run");
    check_frames(run_first_frame, 0, 1, "random ready run");
    check_drive_memory(1, "random ready run");
    drv_ready_percent = 100;
    drv_last_stall = 0;

    // a blocked read response holds the request stream too
    cfg_out_hold = 1'b1;
    completed = completed_count;
    cfg_in_blocked_cycles = 0;
    for (int i = 0; i < 12; i++) begin
      void'(post(reg_header(OP_REG_READ, REG_ID, 32'h0), 1'b0, 64'h0, ST_OK, 1'b1, {32'h0, ID_VALUE}));
      void'(mem_read_post(SPACE_DRIVE, i, ST_OK, 1'b1, case_drive[1][i]));
      mem_write(SPACE_CAPTURE, i, {32'(i), 32'hC0FFEE});
      void'(mem_read_post(SPACE_CAPTURE, i, ST_OK, 1'b1, {32'(i), 32'hC0FFEE}));
    end
    core_cycles(3000);
    expect_equal(completed_count, completed, "responses moved while cfg_out_ready was low");
    if (cfg_in_blocked_cycles < 1000)
      fail($sformatf("requests were refused for only %0d cycles behind a blocked response", cfg_in_blocked_cycles));
    if (cfg_out_valid !== 1'b1)
      fail("no response waiting behind cfg_out_ready");
    cfg_out_hold = 1'b0;
    drain();

    // random response ready during a read back
    cfg_out_percent = 30;
    check_drive_memory(1, "read back at 30% ready");
    cfg_out_percent = 100;
    cfg_in_percent = 100;
  endtask

  // An unfinished capture of a first frame leaves each accumulator word
  // either as it was or holding the samples it took, and takes nothing from
  // the first missing sample on.
  function automatic logic [63:0] capture_fill(input int address);
    return {4{16'h5A00 ^ 16'(address)}};
  endfunction

  task automatic fill_capture_memory();
    for (int address = 0; address < FRAME; address++)
      mem_write(SPACE_CAPTURE, address, capture_fill(address));
    drain();
  endtask

  task automatic check_unfinished_capture(input int first_missing, output int taken, input string what);
    logic [63:0] sample_word;
    int address;
    int sample;
    int mismatches;
    read_space(SPACE_CAPTURE, FRAME);
    taken = 0;
    mismatches = 0;
    for (int lane = 0; lane < 4; lane++)
      for (int a = 0; a < FRAME / 4; a++) begin
        address = lane * 256 + a;
        for (int j = 0; j < 4; j++) begin
          sample = loopback(reference_frame[wrap(4 * a + j - case_loop_delay)][16 * lane +: 16]);
          sample_word[16 * j +: 16] = 16'(sample);
        end
        if (readback[address] === sample_word && 4 * a + 3 < first_missing) begin
          taken++;
        end else if (readback[address] !== capture_fill(address)) begin
          if (mismatches == 0)
            fail($sformatf("%s: capture word %0d of lane %0d is %016h, neither %016h as filled nor %016h taken",
                           what, a, lane, readback[address], capture_fill(address), sample_word));
          mismatches++;
        end
      end
    if (mismatches > 0)
      note($sformatf("%s: %0d capture words differ", what, mismatches));
  endtask

  task automatic test_lanes();
    logic [31:0] status;
    logic [31:0] value;
    lane_fault_t fault;
    int rotation;
    int base;
    int taken;

    load_case("workload");
    write_case_memories();
    write_case_registers();
    reg_write(REG_AVG_LOG2, 2);
    reg_write(REG_ITERATIONS, 1);
    reg_write(REG_RETRY_LIMIT, 16);
    pin_capture_start();
    reg_write(REG_WINDOW_BASE, base_for_lag(lags / 2));

    // bursts of fast cap_clk cycles, which the FIFOs absorb
    burst_enable = 1'b1;
    start_run(CMD_START);
    wait_idle(80000, status);
    burst_enable = 1'b0;
    cap_period = CAP_PERIOD_NS;
    expect_status(status, 1'b1, 1'b0, 1'b0, 1'b0, "burst run");
    expect_counters(1, 0, 0, "burst run");
    check_frames(run_first_frame, 0, 1, "burst run");
    check_drive_memory(1, "burst run");
    read_capture();
    check_model_aligned1("burst run");
    write_drive_frame(0);

    // valid gap in the first capture, one lane dropped in the second
    start_run(CMD_START);
    fault.start = run_first_play + 1;
    fault.count = pin_count + 2 * FRAME + 301;
    fault.mask = 4'hF;
    lane_faults.push_back(fault);
    fault.start = run_first_play + 2;
    fault.count = pin_count + FRAME + 512;
    fault.mask = 4'h2;
    lane_faults.push_back(fault);
    wait_idle(120000, status);
    expect_equal(faults_applied, 2, "lane faults applied");
    expect_status(status, 1'b1, 1'b0, 1'b0, 1'b0, "gap and mismatch run");
    expect_equal(status[STATUS_VALID_GAP], 1, "gap and mismatch run: STATUS.VALID_GAP");
    expect_equal(status[STATUS_LANE_MISMATCH], 1, "gap and mismatch run: STATUS.LANE_MISMATCH");
    expect_equal(status[STATUS_CAP_RESET], 0, "gap and mismatch run: STATUS.CAP_RESET");
    expect_counters(1, 0, 2, "gap and mismatch run");
    expect_equal(frames_done - run_first_frame, 4, "gap and mismatch run: frames streamed");
    check_frames(run_first_frame, 0, 1, "gap and mismatch run");
    check_drive_memory(1, "gap and mismatch run");
    read_capture();
    check_model_aligned1("gap and mismatch run");

    // two aborted captures in a row reach the retry limit
    write_drive_frame(0);
    use_model_frame(0);
    fill_capture_memory();
    reg_write(REG_AVG_LOG2, 0);
    reg_write(REG_RETRY_LIMIT, 2);
    start_run(CMD_START);
    fault.start = run_first_play + 1;
    fault.count = pin_count + 4 * 200;
    fault.mask = 4'h8;
    lane_faults.push_back(fault);
    fault.start = run_first_play + 2;
    fault.count = pin_count + 4 * 90;
    fault.mask = 4'hF;
    lane_faults.push_back(fault);
    wait_idle(40000, status);
    expect_equal(faults_applied, 4, "lane faults applied");
    expect_status(status, 1'b0, 1'b0, 1'b0, 1'b1, "aborts to the retry limit");
    expect_equal(status[STATUS_VALID_GAP], 1, "aborts to the retry limit: STATUS.VALID_GAP");
    expect_equal(status[STATUS_LANE_MISMATCH], 1, "aborts to the retry limit: STATUS.LANE_MISMATCH");
    expect_counters(0, 0, 2, "aborts to the retry limit");
    expect_equal(frames_done - run_first_frame, 2, "aborts to the retry limit: frames streamed");
    check_frames(run_first_frame, 0, 0, "aborts to the retry limit");
    check_drive_memory(0, "aborts to the retry limit");
    check_unfinished_capture(4 * 200, taken, "aborts to the retry limit");

    // cap_clk faster than the FIFOs drain: the capture stalls and times out
    fill_capture_memory();
    reg_write(REG_TIMEOUT, 3000);
    cap_period = FAST_PERIOD_NS;
    pin_capture_start();
    start_run(CMD_START);
    wait_idle(20000, status);
    cap_period = CAP_PERIOD_NS;
    pin_capture_start();
    expect_status(status, 1'b0, 1'b0, 1'b1, 1'b0, "overrun");
    expect_equal(status[7:4], 4'h0, "overrun: STATUS.SHORT_LANES");
    expect_counters(0, 0, 0, "overrun");
    expect_equal(frames_done - run_first_frame, 1, "overrun: frames streamed");
    check_drive_memory(0, "overrun");
    check_unfinished_capture(FRAME, taken, "overrun");
    if (taken == 0)
      fail("overrun: the capture took no word");
    note($sformatf("overrun: %0d words taken", taken));

    // one lane held low: timeout, that lane reported, engine idle
    hold_low = 4'b0100;
    start_run(CMD_START);
    reg_read(REG_STATUS, status);
    expect_equal(status[11:1], 0, "START clears STATUS bits 11:1");
    wait_idle(20000, status);
    expect_status(status, 1'b0, 1'b0, 1'b1, 1'b0, "lane held low");
    expect_equal(status[7:4], 4'b0100, "lane held low: STATUS.SHORT_LANES");
    hold_low = 4'h0;
    void'(mem_read_post(SPACE_DRIVE, 3, ST_OK, 1'b1, case_drive[0][3]));
    reg_write(REG_TIMEOUT, 8704);
    drain();

    // capture starts at random cap_clk phases, checked for lane alignment
    pin_enable = 1'b0;
    loop_delay = case_loop_delay;
    rotation_pass(0, rotation, "rotation pass 0");
    base = wrap(rotation - lags / 2);
    for (int pass = 1; pass < 5; pass++) begin
      core_cycles($urandom % 97);
      rotation_pass(base, rotation, $sformatf("rotation pass %0d", pass));
    end
  endtask

  // Loads a model case and pins the capture start, so every figure of the
  // last pass is bit-exact with the model's.
  task automatic prepare_model_case(input string name);
    load_case(name);
    write_case_memories();
    write_case_registers();
    pin_capture_start();
  endtask

  task automatic check_model_run(input string name);
    logic [31:0] status;
    logic [31:0] value;
    bit retry_hit;
    int passes;
    int rotation;

    retry_hit = result_value("RETRY_LIMIT_HIT") != 0;
    passes = result_value("ITER_DONE") + result_value("REJECTS") + 1;
    start_run(case_value("COMMAND", CMD_START));
    wait_idle(40000 * passes, status);
    expect_status(status, !retry_hit, 1'b0, 1'b0, retry_hit, name);

    // the last capture first, since a misplaced start explains the rest
    read_capture();
    use_streamed_frame(frames_done - (retry_hit ? 1 : 2));
    expect_aligned_from_frame(shadow[REG_AVG_LOG2]);
    rotation = find_rotation(name);
    if (rotation >= 0 && rotation != case_loop_delay)
      fail($sformatf("%s: capture began %0d samples after the first pair with every valid high", name,
                     case_loop_delay - rotation));
    if (case_last_drive == 1 && case_has_aligned1)
      check_model_aligned1(name);

    expect_counters(result_value("ITER_DONE"), result_value("REJECTS"), 0, name);
    reg_read(REG_PEAK, value);
    expect_equal(value[5:0], result_value("PEAK_LAG"), {name, ": PEAK lag"});
    expect_equal(value[8], result_value("PEAK_QUALIFIED"), {name, ": PEAK qualified"});
    expect_equal(value[9], result_value("PEAK_ACCEPTED"), {name, ": PEAK accepted"});
    reg_read(REG_PEAK_VALUE, value);
    expect_equal($signed(value), result_value("PEAK_VALUE"), {name, ": PEAK_VALUE"});
    reg_read(REG_WORK_BASE, value);
    expect_equal(value, result_value("WORK_BASE"), {name, ": WORK_BASE"});
    for (int k = 0; k < lags; k++) begin
      reg_read(REG_CORR + 8'(k), value);
      expect_equal($signed(value), case_corr[k], $sformatf("%s: CORR[%0d]", name, k));
    end

    check_frames(run_first_frame, 0, case_last_drive, name);
    check_drive_memory(case_last_drive, name);
  endtask

  // The capture memory must hold the model's aligned sums of iteration 1,
  // read from the pinned start.
  task automatic check_model_aligned1(input string what);
    for (int lane = 0; lane < 4; lane++)
      for (int n = 0; n < FRAME; n++)
        aligned_expect[lane][n] = int'($signed(case_aligned1[n][16 * lane +: 16]));
    check_aligned(case_loop_delay, {what, " against aligned1"});
  endtask

  task automatic run_model_case(input string name);
    prepare_model_case(name);
    check_model_run(name);
  endtask

  task automatic test_peaks();
    logic [31:0] status;
    int base;
    int ratio;

    run_model_case("edge");
    run_model_case("outside");
    run_model_case("noise");

    load_case("workload");
    write_case_memories();
    write_case_registers();
    reg_write(REG_AVG_LOG2, 0);
    reg_write(REG_ITERATIONS, 1);
    ratio = shadow[REG_PEAK_RATIO];
    pin_capture_start();
    use_model_frame(0);
    expect_loopback_capture(case_loop_delay);

    // peak on the last lag, tracking off: rejected every pass
    base = base_for_lag(lags - 1);
    predict_pass(base, ratio, 1'b0);
    if (!reference_qualified || reference_lag != lags - 1)
      fail($sformatf("reference puts the last-lag peak at lag %0d, qualified %0d", reference_lag, reference_qualified));
    reg_write(REG_CONTROL, 0);
    reg_write(REG_RETRY_LIMIT, 2);
    reg_write(REG_WINDOW_BASE, base);
    start_run(CMD_START);
    wait_idle(40000, status);
    expect_status(status, 1'b0, 1'b0, 1'b0, 1'b1, "last lag, tracking off");
    expect_counters(0, 2, 0, "last lag, tracking off");
    check_pass_registers("last lag, tracking off");
    check_frames(run_first_frame, 0, 0, "last lag, tracking off");
    check_drive_memory(0, "last lag, tracking off");

    // delay at base + LAGS + 3, outside the window
    base = base_for_lag(lags + 3);
    predict_pass(base, ratio, 1'b0);
    if (reference_accepted)
      fail("reference accepts a delay outside the window");
    reg_write(REG_WINDOW_BASE, base);
    start_run(CMD_START);
    wait_idle(40000, status);
    expect_status(status, 1'b0, 1'b0, 1'b0, 1'b1, "delay outside the window");
    expect_counters(0, 2, 0, "delay outside the window");
    check_pass_registers("delay outside the window");
    check_frames(run_first_frame, 0, 0, "delay outside the window");
    check_drive_memory(0, "delay outside the window");

    // weak peak just under the ratio, tracking on: the base stays
    base = base_for_lag(lags / 2 + 3);
    predict_pass(base, ratio, 1'b1);
    if (reference_ratio_needed >= 255)
      fail("the in-window peak cannot be made weak with PEAK_RATIO");
    ratio = reference_ratio_needed + 1;
    predict_pass(base, ratio, 1'b1);
    if (reference_qualified)
      fail("reference qualifies the weak peak");
    reg_write(REG_CONTROL, 1);
    reg_write(REG_RETRY_LIMIT, 1);
    reg_write(REG_PEAK_RATIO, ratio);
    reg_write(REG_WINDOW_BASE, base);
    start_run(CMD_START);
    wait_idle(40000, status);
    expect_status(status, 1'b0, 1'b0, 1'b0, 1'b1, "weak peak");
    expect_counters(0, 1, 0, "weak peak");
    check_pass_registers("weak peak");
    check_drive_memory(0, "weak peak");
    note($sformatf("weak peak at lag %0d under PEAK_RATIO %0d", reference_lag, ratio));
  endtask

  // STOP leaves a phase in the next cycle, so the STATUS read after its
  // response must find the engine idle.
  task automatic stop_in_phase(input int phase, input int delay, input string what);
    logic [31:0] status;
    wait_phase(phase, 60000);
    core_cycles(delay);
    reg_read(REG_STATUS, status);
    expect_equal(status[15:12], phase, {what, ": STATUS.PHASE before STOP"});
    command(CMD_STOP);
    reg_read(REG_STATUS, status);
    expect_status(status, 1'b0, 1'b1, 1'b0, 1'b0, what);
    expect_counters(0, 0, 0, what);
  endtask

  task automatic test_fullscale();
    logic [31:0] value;

    prepare_model_case("fullscale");

    // STOP during acquire, which leaves PEAK and the working base alone
    reg_write(REG_WINDOW_BASE, 37);
    start_run(CMD_START_ACQUIRE);
    stop_in_phase(PHASE_ACQUIRE, 9000 + $urandom % 2000, "STOP in acquire");
    reg_expect(REG_PEAK, 32'h0);
    reg_expect(REG_PEAK_VALUE, 32'h0);
    reg_expect(REG_WORK_BASE, 37);

    // STOP and a core reset in mid-correlation
    write_case_registers();
    start_run(CMD_START);
    stop_in_phase(PHASE_CORRELATE, 1500 + $urandom % 1000, "STOP in correlation");
    start_run(CMD_START);
    wait_phase(PHASE_CORRELATE, 60000);
    core_cycles(2500 + $urandom % 1000);
    pulse_core_reset();
    @(negedge core_clk);
    reg_expect(REG_STATUS, 0);
    reg_expect(REG_PEAK, 32'h0);
    write_case_registers();

    // STOP in the error phase of a run at another NORM
    reg_write(REG_NORM, shadow[REG_NORM] / 2);
    start_run(CMD_START);
    stop_in_phase(PHASE_ERROR, $urandom % 1000, "STOP in error");
    reg_read(REG_PEAK, value);
    expect_equal(value[9], 1, "STOP in error: PEAK accepted");
    check_frames(run_first_frame, 0, 0, "STOP in error");
    check_drive_memory(0, "STOP in error");

    // each stopped phase must leave nothing behind for the model run
    write_case_registers();
    check_model_run("fullscale");
  endtask

  localparam int CAP_SWEEP = 16;   // cap resets, 1.1 ns apart across the capture start
  localparam int CORE_SWEEP = 6;   // core resets, 1.3 ns apart
  localparam int ENTRY_TRIALS = 4; // core reset entries, two per clock phase

  // A core reset entered with a response and a drive beat held by their
  // readies. In odd trials the readies rise before E2, so both beats move at
  // E2 and the decoder is free again. In even trials they rise in the cycle
  // before E3. A REG_READ is presented in the cycle before E3 in both.
  task automatic reset_entry(input int trial, input int base);
    string what;
    bit early;
    real phase;
    int stalls;
    int waited;
    int edge_index;

    what = $sformatf("reset entry %0d", trial);
    early = trial % 2;
    phase = (trial < ENTRY_TRIALS / 2) ? 0.15 + 0.05 * ($urandom % 5) : 0.6 + 0.05 * ($urandom % 5);

    // drive beat and response held
    write_case_registers();
    reg_write(REG_ITERATIONS, 1);
    reg_write(REG_WINDOW_BASE, base);
    stalls = drv_beat_stalls;
    drv_beat_stall_at = 100 + $urandom % 800;
    drv_beat_stall_cycles = 4000;
    start_run(CMD_START);
    while (drv_beat_stalls == stalls)
      @(negedge core_clk);
    cfg_out_hold = 1'b1;
    void'(post(reg_header(OP_REG_READ, REG_STATUS, 32'h0), 1'b0, 64'h0, ST_OK, 1'b0, 64'h0));
    waited = 0;
    while (cfg_out_valid !== 1'b1 && waited < 100) begin
      @(negedge core_clk);
      waited++;
    end
    core_cycles(1 + $urandom % 4);
    #(phase * core_period);
    if (drv_valid !== 1'b1 || drv_ready !== 1'b0)
      fail({what, ": no drive beat held before the reset"});
    if (cfg_out_valid !== 1'b1 || cfg_out_ready !== 1'b0)
      fail({what, ": no response held before the reset"});
    note($sformatf("%s: pin falls %0.3f ns after a falling edge, readies rise before E%0d", what,
                   phase * core_period, early ? 2 : 3));

    // pin falls between edges
    core_rst_n = 1'b0;
    fork
      begin
        #(reset_ns);
        core_rst_n = 1'b1;
      end
      begin
        @(posedge core_clk);
        if (early) begin
          cfg_out_hold = 1'b0;
          @(negedge core_clk);
          drv_ready = 1'b1;
          #(core_low / 2.0);
          if (cfg_out_valid !== 1'b1 || cfg_out_ready !== 1'b1 || drv_valid !== 1'b1)
            fail({what, ": held beats not offered at E2"});
        end
        @(posedge core_clk);
        cfg_out_hold = 1'b0;
        reset_beat = {OP_REG_READ, 8'hA5, 8'h00, REG_ID, 32'h0};
        reset_beat_due = 1'b1;

        // The bench handlers leave drv_ready alone under reset, so it is
        // raised here.
        @(negedge core_clk);
        drv_ready = 1'b1;
        edge_index = 3;
        do begin
          #(core_low / 2.0);
          if (cfg_in_ready !== 1'b0)
            fail($sformatf("%s: cfg_in_ready not low at E%0d", what, edge_index));
          if (cfg_out_valid !== 1'b0)
            fail($sformatf("%s: cfg_out_valid not low at E%0d", what, edge_index));
          if (drv_valid !== 1'b0)
            fail($sformatf("%s: drv_valid not low at E%0d", what, edge_index));
          if (cfg_in_valid && cfg_in_ready === 1'b1)
            fail($sformatf("%s: request beat moved at E%0d", what, edge_index));
          if (cfg_out_valid === 1'b1 && cfg_out_ready)
            fail($sformatf("%s: response beat moved at E%0d", what, edge_index));
          if (drv_valid === 1'b1 && drv_ready)
            fail($sformatf("%s: drive beat moved at E%0d", what, edge_index));
          @(negedge core_clk);
          edge_index++;
        end while (core_reset_stages[1]);
      end
    join

    // nothing answers the request presented under reset
    repeat (64) begin
      @(negedge core_clk);
      if (cfg_out_valid === 1'b1) begin
        fail($sformatf("%s: response %016h after the reset, with no request", what, cfg_out_data));
        break;
      end
    end
    reg_expect(REG_STATUS, 0);
    reg_expect(REG_ITER_DONE, 0);
    expect_equal(drv_valid, 0, {what, ": drv_valid after the reset"});
  endtask

  task automatic test_resets();
    logic [31:0] status;
    logic [31:0] value;
    int accepted;
    int first_id;
    int rotation;
    int base;
    int frames;
    real offset;

    load_case("workload");
    write_case_memories();
    write_case_registers();
    reg_write(REG_AVG_LOG2, 0);

    // core reset during a memory load, swept over the core cycle
    for (int trial = 0; trial < 3; trial++) begin
      reg_write(REG_ITERATIONS, 7);
      first_id = next_id;
      for (int n = 0; n < FRAME; n++)
        mem_write(SPACE_CAPTURE, n, {32'(trial), 32'(n)});
      while (completed_count < first_id + 200 + 50 * trial)
        @(negedge core_clk);
      #(core_period * (0.13 + 0.29 * trial));
      accepted = completed_count - first_id;
      pulse_core_reset();
      @(negedge core_clk);
      reg_expect(REG_ID, ID_VALUE);
      reg_expect(REG_ITERATIONS, 1);
      reg_expect(REG_AVG_LOG2, 2);
      reg_expect(REG_STATUS, 0);
      first_id = next_id;
      for (int n = 0; n < accepted; n++)
        void'(mem_read_post(SPACE_CAPTURE, n, ST_OK, 1'b1, {32'(trial), 32'(n)}));
      drain();
      note($sformatf("core reset after %0d acknowledged writes kept them", accepted));
    end
    write_case_registers();
    reg_write(REG_AVG_LOG2, 0);
    reg_write(REG_ITERATIONS, 1);

    // rotation of an unpinned capture, then a base that centres it
    rotation_pass(0, rotation, "rotation before resets");
    base = wrap(rotation - lags / 2);
    reg_write(REG_WINDOW_BASE, base);
    reg_write(REG_CONTROL, 1);
    reg_write(REG_RETRY_LIMIT, 255);
    reg_write(REG_ITERATIONS, 1);

    // cap reset in the drive pass with drv_ready low at beat 500, then
    // across the capture start, one pulse per repeated capture
    drv_beat_stall_at = 500;
    drv_beat_stall_cycles = 120;
    frames = frames_done;
    start_run(CMD_START);
    while (drv_beat_stalls == 0)
      @(negedge core_clk);
    core_cycles(30);
    pulse_cap_reset();
    for (int pass = 0; pass < CAP_SWEEP; pass++) begin
      while (frames_done <= frames + pass)
        @(negedge core_clk);
      repeat (shadow[REG_SETTLE] + 1) @(posedge core_clk);
      offset = 5.0 + 1.1 * pass;
      #(offset);
      pulse_cap_reset();
      core_cycles(400);
      reg_read(REG_ABORTS, value);
      if (value != pass + 1)
        fail($sformatf("cap reset %0.2f ns after the settle count: ABORTS %0d, expected %0d", offset, value, pass + 1));
      reg_read(REG_STATUS, status);
      expect_equal(status[STATUS_CAP_RESET], 1, "cap reset in capture: STATUS.CAP_RESET");
    end

    // cap reset during the update pass
    wait_phase(PHASE_UPDATE, 60000);
    pulse_cap_reset();
    wait_idle(20000, status);
    expect_status(status, 1'b1, 1'b0, 1'b0, 1'b0, "cap resets");
    expect_counters(1, 0, CAP_SWEEP, "cap resets");
    expect_equal(frames_done - run_first_frame, CAP_SWEEP + 2, "cap resets: frames streamed");
    check_frames(run_first_frame, 0, 1, "cap resets");
    check_drive_memory(1, "cap resets");
    write_drive_frame(0);

    // core reset alone and both resets, across the capture start
    for (int trial = 0; trial <= CORE_SWEEP; trial++) begin
      write_case_registers();
      reg_write(REG_AVG_LOG2, 0);
      reg_write(REG_ITERATIONS, 1);
      reg_write(REG_WINDOW_BASE, base);
      frames = frames_done;
      start_run(CMD_START);
      if (trial == CORE_SWEEP) begin
        while (!(frame_open && write_index >= 600))
          @(negedge core_clk);
      end else begin
        while (frames_done <= frames)
          @(negedge core_clk);
        repeat (shadow[REG_SETTLE] + 1) @(posedge core_clk);
        #(1.0 + 1.3 * trial);
      end
      if (trial == 2)
        pulse_both_resets();
      else
        pulse_core_reset();
      @(negedge core_clk);
      reg_expect(REG_STATUS, 0);
      reg_expect(REG_ITER_DONE, 0);
      reg_expect(REG_WINDOW_BASE, 0);
      core_cycles(2000);
      expect_equal(drv_valid, 0, "drv_valid after core reset");
    end

    // core reset entry with beats held, the pin falling in either clock phase
    for (int trial = 0; trial < ENTRY_TRIALS; trial++)
      reset_entry(trial, base);

    // a clean iteration after every reset
    write_case_registers();
    reg_write(REG_AVG_LOG2, 0);
    reg_write(REG_ITERATIONS, 1);
    reg_write(REG_WINDOW_BASE, base);
    start_run(CMD_START);
    wait_idle(60000, status);
    expect_status(status, 1'b1, 1'b0, 1'b0, 1'b0, "run after resets");
    expect_counters(1, 0, 0, "run after resets");
    check_frames(run_first_frame, 0, 1, "run after resets");
  endtask

  // MAIN
  initial begin
    real watchdog_ns;
    logic [31:0] value;

    for (int i = 0; i < 4; i++)
      lane_data[i] = 8'h0;
    for (int n = 0; n < FRAME; n++) begin
      write_frame[n] = 64'h0;
      pending_frame[n] = 64'h0;
      play_frame[n] = 64'h0;
    end
    reset_shadow();

    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", core_period));
    void'($urandom(seed));
    core_high = real'(int'(core_period * 500.0)) / 1000.0;
    core_low = core_period - core_high;
    cap_offset = real'($urandom % 2000) / 1000.0;
    reset_ns = (16.0 * core_period > 8.0 * cap_period) ? 16.0 * core_period : 8.0 * cap_period;
    note($sformatf("test %s, seed %0d, core_clk %0.3f ns, cap_clk offset %0.3f ns, reset %0.3f ns",
                   test_name, seed, core_period, cap_offset, reset_ns));

    case (test_name)
      "peaks":    watchdog_ns = 800000.0;
      "workload": watchdog_ns = 900000.0;
      "resets":   watchdog_ns = 500000.0;
      default:    watchdog_ns = 400000.0;
    endcase

    fork
      forever begin
        #(core_low);
        core_clk = 1'b1;
        #(core_high);
        core_clk = 1'b0;
      end
      begin
        #(cap_offset);
        forever begin
          #(cap_period / 2.0);
          cap_clk = ~cap_clk;
        end
      end
      begin
        #(watchdog_ns);
        fail($sformatf("watchdog: test %s still running at %0.0f ns", test_name, watchdog_ns));
        $display("BENCH FAIL");
        $finish;
      end
    join_none

    // both resets from the start, at the minimum length once both clocks run
    #(cap_offset + cap_period / 2.0 + reset_ns);
    core_rst_n = 1'b1;
    cap_rst_n = 1'b1;
    @(negedge core_clk);
    reg_expect(REG_ID, ID_VALUE);
    reg_read(REG_LAGS, value);
    lags = value;
    if (lags < 8 || lags > 32)
      fail($sformatf("LAGS reads %0d, outside 8 to 32", lags));

    case (test_name)
      "workload":     test_workload();
      "packets":      test_packets();
      "backpressure": test_backpressure();
      "lanes":        test_lanes();
      "peaks":        test_peaks();
      "fullscale":    test_fullscale();
      "resets":       test_resets();
      default:        fail($sformatf("unknown test %s", test_name));
    endcase

    drain();
    core_cycles(20);
    if (expected.size() != 0)
      fail($sformatf("%0d responses never came", expected.size()));
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

endmodule
