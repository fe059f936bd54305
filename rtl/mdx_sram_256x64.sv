// Single-port SRAM, 256 x 64
module mdx_sram_256x64 (
  input  logic        clk,
  input  logic        test_mode,
  input  logic        enable,
  input  logic        write,
  input  logic [7:0]  addr,
  input  logic [63:0] wdata,
  output logic [63:0] rdata
);

  // Block the macro in scan test so that shifting cannot corrupt it
  logic macro_enable;
  assign macro_enable = enable & ~test_mode;

  fakeram_256x64 u_macro (
    .clk    (clk),
    .ce_in  (macro_enable),
    .we_in  (write),
    .addr_in(addr),
    .wd_in  (wdata),
    .rd_out (rdata)
  );

endmodule
