// Girder-MDX top level
module mdx_top
  import mdx_pkg::*;
#(
  parameter int OUT_CREDITS = 512
) (
  input  logic         clk,
  input  logic         rst_n,

  // Input stream, west edge
  input  logic         in_valid,
  input  logic         in_first,
  input  logic [255:0] in_data,
  output logic         in_ready,

  // Output stream, east edge
  output logic         out_valid,
  output logic         out_first,
  output logic [255:0] out_data,
  input  logic         out_credit,

  // Register port
  input  logic         reg_clk,
  input  logic         reg_rst_n,
  input  logic         reg_req,
  input  logic         reg_write,
  input  logic [7:0]   reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,

  // Test
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [5:0]   scan_in,
  output logic [5:0]   scan_out
);

endmodule
