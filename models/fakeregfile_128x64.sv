// Behavioural model of the 128 x 64 register-file macro with a registered read.
module fakeregfile_128x64 (
  output logic [63:0] rdata_out,
  input  logic [6:0]  raddr_in,
  input  logic [6:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in,
  input  logic        wen_in,
  input  logic        ren_in,
  input  logic        wclk,
  input  logic        rclk
);

  logic [63:0] rows [128];
  logic [63:0] read_word;

  // Read-during-write of one row is undefined in the macro, so the model
  // returns X until the next read. Either port's block may run first at a
  // shared edge, hence the time stamps in both, set with blocking assignments.
  // The stamps are real because $time rounds to whole time units, and at a
  // 0.833 ns period two successive edges can round to the same nanosecond.
  realtime    read_time;
  logic [6:0] read_row;
  logic       read_clash;
  realtime    write_time;
  logic [6:0] write_row;
  realtime    write_clash_time;

  initial begin
    read_time = 0.0;
    read_clash = 1'b0;
    write_time = -1.0;
    write_clash_time = -1.0;
  end

  // WRITE PORT
  always @(posedge wclk) begin
    if (wen_in) begin
      rows[waddr_in] <= (rows[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
      write_time = $realtime;
      write_row = waddr_in;
      if (read_time == $realtime && read_row == waddr_in) begin
        write_clash_time = $realtime;
      end
    end
  end

  // READ PORT
  always @(posedge rclk) begin
    if (ren_in) begin
      read_time = $realtime;
      read_row = raddr_in;
      read_clash <= write_time == $realtime && write_row == raddr_in;
      read_word <= rows[raddr_in];
    end
  end

  assign rdata_out = (read_clash || write_clash_time == read_time) ? 'x : read_word;

endmodule
