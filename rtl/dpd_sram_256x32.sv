// Registered wrapper around one 256x32 SRAM macro.
module dpd_sram_256x32 (
  input  logic        clk,
  input  logic        rst,
  input  logic        ce,
  input  logic        we,
  input  logic [7:0]  addr,
  input  logic [31:0] wdata,
  output logic [31:0] rdata
);

  logic        macro_ce;
  logic        macro_we;
  logic [7:0]  macro_addr;
  logic [31:0] macro_wdata;
  logic [31:0] macro_rdata;
  logic        read_done;

  // INPUT FLOPS
  always_ff @(posedge clk) begin
    if (rst) begin
      macro_ce <= 1'b0;
      macro_we <= 1'b0;
    end else begin
      macro_ce <= ce;
      macro_we <= we;
    end
  end

  always_ff @(posedge clk) begin
    macro_addr  <= addr;
    macro_wdata <= wdata;
  end

  // MACRO
  fakeram7_256x32 macro (
    .rd_out  (macro_rdata),
    .addr_in (macro_addr),
    .we_in   (macro_we),
    .wd_in   (macro_wdata),
    .clk     (clk),
    .ce_in   (macro_ce)
  );

  // READ DATA
  // The macro output is not defined after a cycle without access, so the
  // word is taken only in the cycle after a read and held here.
  always_ff @(posedge clk) begin
    if (rst)
      read_done <= 1'b0;
    else
      read_done <= macro_ce & ~macro_we;
  end

  always_ff @(posedge clk) begin
    if (read_done)
      rdata <= macro_rdata;
  end

endmodule
