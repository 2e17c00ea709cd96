// Asynchronous FIFO of eight sample pairs for one capture lane.
module dpd_capture_fifo (
  input  logic        write_clk,
  input  logic        write_rst,
  input  logic        push,
  input  logic [16:0] write_data,
  output logic        full,

  input  logic        read_clk,
  input  logic        read_rst,
  input  logic        pop,
  input  logic        flush,
  output logic [16:0] read_data,
  output logic        empty
);

  logic [16:0] entry [8];
  logic [3:0]  write_binary;
  logic [3:0]  write_gray;
  logic [3:0]  write_gray_synced;
  logic [3:0]  read_binary;
  logic [3:0]  read_gray;
  logic [3:0]  read_gray_synced;

  function automatic logic [3:0] to_gray(logic [3:0] binary);
    return binary ^ (binary >> 1);
  endfunction

  // POINTER SYNCHRONIZERS
  for (genvar i = 0; i < 4; i++) begin : gen_pointer_sync
    dpd_sync read_pointer_sync (
      .clk (write_clk),
      .d   (read_gray[i]),
      .q   (read_gray_synced[i])
    );

    dpd_sync write_pointer_sync (
      .clk (read_clk),
      .d   (write_gray[i]),
      .q   (write_gray_synced[i])
    );
  end

  // WRITE SIDE
  logic write_enable;

  assign full = write_gray == {~read_gray_synced[3:2], read_gray_synced[1:0]};
  assign write_enable = push && !full;

  always_ff @(posedge write_clk) begin
    if (write_rst) begin
      write_binary <= '0;
      write_gray   <= '0;
    end else if (write_enable) begin
      write_binary <= write_binary + 4'd1;
      write_gray   <= to_gray(write_binary + 4'd1);
    end
  end

  always_ff @(posedge write_clk) begin
    if (write_enable)
      entry[write_binary[2:0]] <= write_data;
  end

  // READ SIDE
  // A flush drops the visible entries one per cycle instead of loading the
  // write pointer, so the read pointer never changes more than one Gray bit
  // at a time on its way into write_clk.
  logic read_enable;

  assign empty = read_gray == write_gray_synced;
  assign read_data = entry[read_binary[2:0]];
  assign read_enable = (pop || flush) && !empty;

  always_ff @(posedge read_clk) begin
    if (read_rst) begin
      read_binary <= '0;
      read_gray   <= '0;
    end else if (read_enable) begin
      read_binary <= read_binary + 4'd1;
      read_gray   <= to_gray(read_binary + 4'd1);
    end
  end

endmodule
