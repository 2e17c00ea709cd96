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
  // four reads run ahead of the output stage, and a read credit is given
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

  // OUTPUT STAGE
  // Two entries, written and read by pointers. drv_ready reaches only the
  // read pointer and the valid bits, never the enables of the data registers,
  // because it arrives late in the cycle.

  logic [9:0]  beat;              // next beat to load
  logic        write_pointer;
  logic        read_pointer;
  logic [1:0]  entry_valid;
  logic [1:0]  entry_first;
  logic [1:0]  entry_last;
  logic [63:0] entry_data [2];
  logic        pop;

  assign load = word_ready && !entry_valid[write_pointer];
  assign pop  = drv_valid && drv_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      running       <= 1'b0;
      done          <= 1'b0;
      beat          <= '0;
      write_pointer <= 1'b0;
      read_pointer  <= 1'b0;
    end else begin
      done <= 1'b0;
      if (start && !running) begin
        running <= 1'b1;
        beat    <= '0;
      end else if (pop && drv_last) begin
        running <= 1'b0;
        done    <= 1'b1;
      end
      if (load) begin
        beat          <= beat + 10'd1;
        write_pointer <= !write_pointer;
      end
      if (pop)
        read_pointer <= !read_pointer;
    end
  end

  // A load and a pop never meet on one entry, because a load needs the entry
  // empty and a pop needs it full.
  for (genvar i = 0; i < 2; i++) begin : gen_entry
    always_ff @(posedge clk) begin
      if (rst) begin
        entry_valid[i] <= 1'b0;
        entry_first[i] <= 1'b0;
        entry_last[i]  <= 1'b0;
        entry_data[i]  <= '0;
      end else if (load && write_pointer == 1'(i)) begin
        entry_valid[i] <= 1'b1;
        entry_first[i] <= beat == 10'd0;
        entry_last[i]  <= beat == 10'd1023;
        entry_data[i]  <= drvm_rdata[64*beat[1:0] +: 64];
      end else if (pop && read_pointer == 1'(i)) begin
        entry_valid[i] <= 1'b0;
        entry_first[i] <= 1'b0;
        entry_last[i]  <= 1'b0;
      end
    end
  end

  assign drv_valid = entry_valid[read_pointer] && !rst;
  assign drv_first = entry_first[read_pointer];
  assign drv_last  = entry_last[read_pointer];
  assign drv_data  = entry_data[read_pointer];

endmodule
