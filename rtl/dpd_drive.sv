// Streams the drive frame to the transmit pattern buffer.
module dpd_drive (
  input  logic         clk,
  input  logic         rst,
  input  logic         start,
  output logic         done,

  output logic [3:0]   drvm_ce,
  output logic [3:0]   drvm_we,
  output logic [31:0]  drvm_addr,
  output logic [255:0] drvm_wdata,
  input  logic [255:0] drvm_rdata,

  output logic [63:0]  drv_data,
  output logic         drv_valid,
  output logic         drv_first,
  output logic         drv_last,
  input  logic         drv_ready
);

  // The read data registers of the four macro wrappers are the only buffer,
  // because each holds its word until the next read of that macro. At most
  // four reads run ahead of the output register, and a read credit is given
  // back in the cycle its beat is loaded, so that one beat per cycle moves
  // while drv_ready is high.

  // READ REQUESTS

  logic        running;
  logic [10:0] read_count;
  logic [2:0]  space;           // reads that may still be requested
  logic        fetch_launch;
  logic        load;
  logic [7:0]  read_address;

  assign fetch_launch = running && !read_count[10] && (space != 3'd0 || load);

  always_ff @(posedge clk) begin
    if (rst) begin
      read_count   <= '0;
      space        <= 3'd4;
      drvm_ce      <= '0;
      read_address <= '0;
    end else begin
      if (start && !running)
        read_count <= '0;
      else if (fetch_launch)
        read_count <= read_count + 11'd1;
      space <= space + 3'(load) - 3'(fetch_launch);
      for (int i = 0; i < 4; i++)
        drvm_ce[i] <= fetch_launch && read_count[1:0] == 2'(i);
      read_address <= fetch_launch ? read_count[9:2] : '0;
    end
  end

  assign drvm_we    = '0;
  assign drvm_addr  = {4{read_address}};
  assign drvm_wdata = '0;

  // READ DATA

  logic [3:0] fetch_valid;
  logic [2:0] waiting;          // words held in the wrappers, not yet loaded
  logic       word_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      fetch_valid <= '0;
      waiting     <= '0;
    end else begin
      fetch_valid <= {fetch_valid[2:0], fetch_launch};
      waiting     <= waiting + 3'(fetch_valid[3]) - 3'(load);
    end
  end

  assign word_ready = waiting != 3'd0 || fetch_valid[3];

  // OUTPUT REGISTERS

  logic [9:0] beat;               // next beat to load

  assign load = word_ready && (!drv_valid || drv_ready);

  always_ff @(posedge clk) begin
    if (rst) begin
      running   <= 1'b0;
      done      <= 1'b0;
      beat      <= '0;
      drv_valid <= 1'b0;
      drv_first <= 1'b0;
      drv_last  <= 1'b0;
    end else begin
      done <= 1'b0;
      if (start && !running) begin
        running <= 1'b1;
        beat    <= '0;
      end else if (drv_valid && drv_ready && drv_last) begin
        running <= 1'b0;
        done    <= 1'b1;
      end
      if (load) begin
        beat      <= beat + 10'd1;
        drv_valid <= 1'b1;
        drv_first <= beat == 10'd0;
        drv_last  <= beat == 10'd1023;
      end else if (drv_ready) begin
        drv_valid <= 1'b0;
        drv_first <= 1'b0;
        drv_last  <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst)
      drv_data <= '0;
    else if (load)
      drv_data <= drvm_rdata[64*beat[1:0] +: 64];
  end

endmodule
