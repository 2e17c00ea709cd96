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

  // A read returns to the buffer six cycles after its credit is taken, so
  // eight entries keep one beat per cycle moving while drv_ready is high.
  localparam int DEPTH = 8;

  // READ REQUESTS

  logic        running;
  logic [10:0] read_count;
  logic [3:0]  space;           // free buffer entries, counting reads in flight
  logic        fetch_launch;
  logic        load;
  logic [7:0]  read_address;

  assign fetch_launch = running && !read_count[10] && space != 4'd0;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_count   <= '0;
      space        <= 4'(DEPTH);
      drvm_ce      <= '0;
      read_address <= '0;
    end else begin
      if (start && !running)
        read_count <= '0;
      else if (fetch_launch)
        read_count <= read_count + 11'd1;
      space <= space + 4'(load) - 4'(fetch_launch);
      for (int i = 0; i < 4; i++)
        drvm_ce[i] <= fetch_launch && read_count[1:0] == 2'(i);
      read_address <= fetch_launch ? read_count[9:2] : '0;
    end
  end

  assign drvm_we    = '0;
  assign drvm_addr  = {4{read_address}};
  assign drvm_wdata = '0;

  // READ DATA BUFFER

  logic        fetch_valid [4];
  logic [1:0]  fetch_macro [4];
  logic [63:0] buffer [DEPTH];
  logic [3:0]  write_pointer;
  logic [3:0]  read_pointer;
  logic        buffer_empty;

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int k = 0; k < 4; k++)
        fetch_valid[k] <= 1'b0;
    end else begin
      fetch_valid[0] <= fetch_launch;
      for (int k = 1; k < 4; k++)
        fetch_valid[k] <= fetch_valid[k-1];
    end
  end

  // macro of each read in flight
  always_ff @(posedge clk) begin
    fetch_macro[0] <= read_count[1:0];
    for (int k = 1; k < 4; k++)
      fetch_macro[k] <= fetch_macro[k-1];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= '0;
    end else if (fetch_valid[3]) begin
      write_pointer <= write_pointer + 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (fetch_valid[3])
      buffer[write_pointer[2:0]] <= drvm_rdata[64*fetch_macro[3] +: 64];
  end

  assign buffer_empty = write_pointer == read_pointer;

  // OUTPUT REGISTERS

  logic [9:0] beat;               // next beat to load

  assign load = !buffer_empty && (!drv_valid || drv_ready);

  always_ff @(posedge clk) begin
    if (rst) begin
      running      <= 1'b0;
      done         <= 1'b0;
      read_pointer <= '0;
      beat         <= '0;
      drv_valid    <= 1'b0;
      drv_first    <= 1'b0;
      drv_last     <= 1'b0;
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
        read_pointer <= read_pointer + 4'd1;
        beat         <= beat + 10'd1;
        drv_valid    <= 1'b1;
        drv_first    <= beat == 10'd0;
        drv_last     <= beat == 10'd1023;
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
      drv_data <= buffer[read_pointer[2:0]];
  end

endmodule
