// MIMO demultiplexer partition
module mdx_part
  import mdx_pkg::*;
#(
  parameter int SLOTS = CANCEL_SLOTS
) (
  input  logic        clk,
  input  logic        rst_n,

  // Input samples
  input  logic        in_valid,
  input  logic [31:0] in_data,

  // Sweep commands
  input  logic        seq_sweep,
  input  logic [1:0]  seq_pass,
  input  logic [3:0]  seq_tx,
  input  logic [2:0]  seq_column,
  input  logic        seq_bank,
  input  logic        seq_first,

  // Phasor
  input  logic [15:0] ph_i,
  input  logic [15:0] ph_q,

  // Settings
  input  logic [31:0] cfg_threshold,
  input  logic [3:0]  cfg_out_shift,

  // Output samples
  output logic        out_valid,
  output logic        out_first,
  output logic [31:0] out_data,

  // Status
  output logic        st_cancel_sat,
  output logic        st_out_sat,

  // Test
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [3:0]  scan_in,
  output logic [3:0]  scan_out
);

endmodule
