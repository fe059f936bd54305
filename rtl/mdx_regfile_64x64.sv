// Two-port register file, 64 x 64
module mdx_regfile_64x64 (
  input  logic        clk,
  input  logic        test_mode,
  input  logic        write,
  input  logic [5:0]  waddr,
  input  logic [63:0] wdata,
  input  logic        read,
  input  logic [5:0]  raddr,
  output logic [63:0] rdata
);

  // Block the macro in scan test so that shifting cannot corrupt it
  logic macro_write;
  logic macro_read;
  assign macro_write = write & ~test_mode;
  assign macro_read = read & ~test_mode;

  fakeregfile_64x64 u_macro (
    .wclk     (clk),
    .wen_in   (macro_write),
    .waddr_in (waddr),
    .wdata_in (wdata),
    .wmask_in ({64{1'b1}}),
    .rclk     (clk),
    .ren_in   (macro_read),
    .raddr_in (raddr),
    .rdata_out(rdata)
  );

endmodule
