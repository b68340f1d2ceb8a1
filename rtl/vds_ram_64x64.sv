// Pair bank of 64 rows by 64 bits on one register file macro.
module vds_ram_64x64 (
  input  logic        clk,
  input  logic        wr_en,
  input  logic [5:0]  wr_row,
  input  logic [63:0] wr_data,
  input  logic        rd_en,
  input  logic [5:0]  rd_row,
  output logic [63:0] rd_data
);

  fakeregfile_64x64 u_macro (
    .rdata_out (rd_data),
    .raddr_in  (rd_row),
    .ren_in    (rd_en),
    .wdata_in  (wr_data),
    .waddr_in  (wr_row),
    .wen_in    (wr_en),
    .wmask_in  ({64{1'b1}}),
    .rclk      (clk),
    .wclk      (clk)
  );

endmodule
