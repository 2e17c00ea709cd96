`timescale 1ns/1ps

package dpd_tb_pkg;

  // OPCODES
  localparam logic [7:0] OP_REG_WRITE = 8'h01;
  localparam logic [7:0] OP_REG_READ  = 8'h02;
  localparam logic [7:0] OP_MEM_WRITE = 8'h03;
  localparam logic [7:0] OP_MEM_READ  = 8'h04;
  localparam logic [7:0] OP_COMMAND   = 8'h05;

  // RESPONSE STATUS
  localparam logic [7:0] ST_OK          = 8'h00;
  localparam logic [7:0] ST_BUSY        = 8'h01;
  localparam logic [7:0] ST_BAD_OPCODE  = 8'h02;
  localparam logic [7:0] ST_BAD_ADDRESS = 8'h03;
  localparam logic [7:0] ST_MALFORMED   = 8'h04;

  // COMMANDS
  localparam logic [31:0] CMD_START         = 32'h1;
  localparam logic [31:0] CMD_START_ACQUIRE = 32'h3;
  localparam logic [31:0] CMD_STOP          = 32'h4;

  // REGISTER MAP
  localparam logic [7:0] REG_ID          = 8'h00;
  localparam logic [7:0] REG_LAGS        = 8'h01;
  localparam logic [7:0] REG_ITERATIONS  = 8'h04;
  localparam logic [7:0] REG_AVG_LOG2    = 8'h05;
  localparam logic [7:0] REG_SETTLE      = 8'h06;
  localparam logic [7:0] REG_WINDOW_BASE = 8'h07;
  localparam logic [7:0] REG_PEAK_RATIO  = 8'h08;
  localparam logic [7:0] REG_GAIN        = 8'h09;
  localparam logic [7:0] REG_NORM        = 8'h0A;
  localparam logic [7:0] REG_TIMEOUT     = 8'h0B;
  localparam logic [7:0] REG_CONTROL     = 8'h0C;
  localparam logic [7:0] REG_RETRY_LIMIT = 8'h0D;
  localparam logic [7:0] REG_STATUS      = 8'h10;
  localparam logic [7:0] REG_ITER_DONE   = 8'h11;
  localparam logic [7:0] REG_REJECTS     = 8'h12;
  localparam logic [7:0] REG_ABORTS      = 8'h13;
  localparam logic [7:0] REG_PEAK        = 8'h14;
  localparam logic [7:0] REG_PEAK_VALUE  = 8'h15;
  localparam logic [7:0] REG_WORK_BASE   = 8'h16;
  localparam logic [7:0] REG_CORR        = 8'h20;

  localparam logic [31:0] ID_VALUE = 32'h44504401;

  // STATUS BITS
  localparam int STATUS_RUNNING       = 0;
  localparam int STATUS_DONE          = 1;
  localparam int STATUS_STOPPED       = 2;
  localparam int STATUS_TIMEOUT       = 3;
  localparam int STATUS_LANE_MISMATCH = 8;
  localparam int STATUS_VALID_GAP     = 9;
  localparam int STATUS_CAP_RESET     = 10;
  localparam int STATUS_RETRY_LIMIT   = 11;

  localparam int PHASE_IDLE      = 0;
  localparam int PHASE_DRIVE     = 1;
  localparam int PHASE_SETTLE    = 2;
  localparam int PHASE_CAPTURE   = 3;
  localparam int PHASE_ACQUIRE   = 4;
  localparam int PHASE_CORRELATE = 5;
  localparam int PHASE_ERROR     = 6;
  localparam int PHASE_UPDATE    = 10;

  // MEMORY SPACES
  localparam int SPACE_DRIVE   = 0;
  localparam int SPACE_CAPTURE = 1;
  localparam int SPACE_ERROR   = 2;
  localparam int SPACE_TARGET  = 3;
  localparam int SPACE_COEF    = 4;
  localparam int SPACE_TWIDDLE = 5;

  localparam int FRAME = 1024;

  function automatic int space_words(input int space);
    case (space)
      SPACE_DRIVE:   return 1024;
      SPACE_CAPTURE: return 1024;
      SPACE_ERROR:   return 2048;
      SPACE_TARGET:  return 512;
      SPACE_COEF:    return 2048;
      SPACE_TWIDDLE: return 256;
      default:       return 0;
    endcase
  endfunction

  // Registers that a parameter write may change, with their widths.
  function automatic logic [31:0] reg_mask(input logic [7:0] address);
    case (address)
      REG_ITERATIONS:  return 32'hFFFF;
      REG_AVG_LOG2:    return 32'h3;
      REG_SETTLE:      return 32'hFFFF;
      REG_WINDOW_BASE: return 32'h3FF;
      REG_PEAK_RATIO:  return 32'hFF;
      REG_GAIN:        return 32'hFFFF;
      REG_NORM:        return 32'hFFFF;
      REG_TIMEOUT:     return 32'hFFFF;
      REG_CONTROL:     return 32'h1;
      REG_RETRY_LIMIT: return 32'hFF;
      default:         return 32'h0;
    endcase
  endfunction

  function automatic logic [31:0] reg_reset_value(input logic [7:0] address);
    case (address)
      REG_ID:          return ID_VALUE;
      REG_ITERATIONS:  return 1;
      REG_AVG_LOG2:    return 2;
      REG_SETTLE:      return 1024;
      REG_PEAK_RATIO:  return 32'h40;
      REG_GAIN:        return 32'h1000;
      REG_NORM:        return 32'h100;
      REG_TIMEOUT:     return 8704;
      REG_CONTROL:     return 1;
      REG_RETRY_LIMIT: return 16;
      default:         return 0;
    endcase
  endfunction

  function automatic string reg_name(input logic [7:0] address);
    case (address)
      REG_ID:          return "ID";
      REG_LAGS:        return "LAGS";
      REG_ITERATIONS:  return "ITERATIONS";
      REG_AVG_LOG2:    return "AVG_LOG2";
      REG_SETTLE:      return "SETTLE";
      REG_WINDOW_BASE: return "WINDOW_BASE";
      REG_PEAK_RATIO:  return "PEAK_RATIO";
      REG_GAIN:        return "GAIN";
      REG_NORM:        return "NORM";
      REG_TIMEOUT:     return "TIMEOUT";
      REG_CONTROL:     return "CONTROL";
      REG_RETRY_LIMIT: return "RETRY_LIMIT";
      REG_STATUS:      return "STATUS";
      REG_ITER_DONE:   return "ITER_DONE";
      REG_REJECTS:     return "REJECTS";
      REG_ABORTS:      return "ABORTS";
      REG_PEAK:        return "PEAK";
      REG_PEAK_VALUE:  return "PEAK_VALUE";
      REG_WORK_BASE:   return "WORK_BASE";
      default:         return $sformatf("CORR[%0d]", address - REG_CORR);
    endcase
  endfunction

  function automatic logic [7:0] reg_address_of(input string name);
    for (int address = 0; address < 8'h20; address++) begin
      if (reg_mask(address[7:0]) != 0 && reg_name(address[7:0]) == name)
        return address[7:0];
    end
    return 8'hFF;
  endfunction

  // LOOPBACK AND NUMBER FORMATS
  function automatic int loopback(input logic signed [15:0] drive);
    int v;
    int x;
    v = drive >>> 8;
    x = v - ((v * v * v) >>> 16);
    if (x > 127)
      x = 127;
    if (x < -128)
      x = -128;
    return x;
  endfunction

  function automatic int drive_sample(input logic [63:0] word, input int lane);
    return int'($signed(word[16 * lane +: 16]));
  endfunction

  function automatic int wrap(input int index);
    return ((index % FRAME) + FRAME) % FRAME;
  endfunction

  function automatic logic [9:0] bitrev10(input logic [9:0] value);
    logic [9:0] result;
    for (int i = 0; i < 10; i++)
      result[i] = value[9 - i];
    return result;
  endfunction

endpackage
