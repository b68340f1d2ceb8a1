// Behavioural model of the 32 x 46 register file macro.
module fakeregfile_32x46 (
  rdata_out,
  raddr_in,
  ren_in,
  wdata_in,
  waddr_in,
  wen_in,
  wmask_in,
  rclk,
  wclk
);

  output reg [45:0] rdata_out;
  input      [4:0]  raddr_in;
  input             ren_in;
  input      [45:0] wdata_in;
  input      [4:0]  waddr_in;
  input             wen_in;
  input      [45:0] wmask_in;
  input             rclk;
  input             wclk;

  reg [45:0] memory [0:31];
  integer row;

  // WRITE PORT
  // An unknown enable, or an unknown address with the enable high, corrupts
  // every row, because the macro cannot tell which row it would have written.
  always @(posedge wclk) begin
    if (wen_in === 1'bx || (wen_in && ^waddr_in === 1'bx)) begin
      for (row = 0; row < 32; row = row + 1)
        memory[row] <= {46{1'bx}};
    end else if (wen_in) begin
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

  // READ PORT
  // The collision check takes rclk and wclk as one clock, as every wrapper
  // ties them, so a read of the row written at the same edge returns X.
  always @(posedge rclk) begin
    if (ren_in === 1'bx) begin
      rdata_out <= {46{1'bx}};
    end else if (ren_in) begin
      if (wen_in && waddr_in == raddr_in)
        rdata_out <= {46{1'bx}};
      else
        rdata_out <= memory[raddr_in];
    end
  end

endmodule
