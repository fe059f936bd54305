// Two-port register file, 32 x 46
module mdx_regfile_32x46 (
  input  logic        clk,
  input  logic        test_mode,
  input  logic        write,
  input  logic [4:0]  waddr,
  input  logic [45:0] wdata,
  input  logic        read,
  input  logic [4:0]  raddr,
  output logic [45:0] rdata
);

  // Block the macro in scan test so that shifting cannot corrupt it
  logic macro_write;
  logic macro_read;
  assign macro_write = write & ~test_mode;
  assign macro_read = read & ~test_mode;

  fakeregfile_32x46 u_macro (
    .wclk     (clk),
    .wen_in   (macro_write),
    .waddr_in (waddr),
    .wdata_in (wdata),
    .wmask_in ({46{1'b1}}),
    .rclk     (clk),
    .ren_in   (macro_read),
    .raddr_in (raddr),
    .rdata_out(rdata)
  );

endmodule
