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

  localparam int PHASOR_LATENCY = 8;

  // Main reset
  logic rst_sync_n;
  logic rst_delay_n;
  logic main_rst_n;

  mdx_reset_sync u_rst_sync (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (rst_sync_n)
  );

  // Hold the input logic out of reset for one more edge so that in_ready falls first
  always_ff @(posedge clk) begin
    rst_delay_n <= rst_sync_n;
  end

  assign main_rst_n = test_mode ? rst_n : rst_delay_n;

  // Register port and register file
  logic        reg_access;
  logic        reg_access_write;
  logic [7:0]  reg_access_addr;
  logic [31:0] reg_access_wdata;
  logic [31:0] reg_access_rdata;
  logic        reg_access_done;

  mdx_reg_port u_reg_port (
    .reg_clk   (reg_clk),
    .reg_rst_n (reg_rst_n),
    .reg_req   (reg_req),
    .reg_write (reg_write),
    .reg_addr  (reg_addr),
    .reg_wdata (reg_wdata),
    .reg_ack   (reg_ack),
    .reg_rdata (reg_rdata),
    .clk       (clk),
    .main_ready(main_rst_n),
    .access    (reg_access),
    .write     (reg_access_write),
    .addr      (reg_access_addr),
    .wdata     (reg_access_wdata),
    .rdata     (reg_access_rdata),
    .done      (reg_access_done),
    .test_mode (test_mode)
  );

  logic        enable;
  logic [5:0]  frame_tiles;
  logic [31:0] threshold;
  logic [3:0]  out_shift;
  logic [15:0] phase_range;
  logic [15:0] phase_offset;
  logic [9:0]  credit_limit;
  logic        credit_load;
  logic [9:0]  credit_load_value;
  logic        running;
  logic        waiting;
  logic        align_error;
  logic [9:0]  credit_count;
  logic [31:0] frame_count;
  logic [PARTITIONS-1:0] cancel_sat;
  logic [PARTITIONS-1:0] out_sat;
  logic        win_enable;
  logic        win_write;
  logic [7:0]  win_addr;
  logic [63:0] win_wdata;
  logic [63:0] code_rdata;

  mdx_reg_file #(
    .OUT_CREDITS (OUT_CREDITS)
  ) u_reg_file (
    .clk               (clk),
    .rst_n             (main_rst_n),
    .access            (reg_access),
    .write             (reg_access_write),
    .addr              (reg_access_addr),
    .wdata             (reg_access_wdata),
    .rdata             (reg_access_rdata),
    .done              (reg_access_done),
    .enable            (enable),
    .frame_tiles       (frame_tiles),
    .threshold         (threshold),
    .out_shift         (out_shift),
    .phase_range       (phase_range),
    .phase_offset      (phase_offset),
    .credit_limit      (credit_limit),
    .credit_load       (credit_load),
    .credit_load_value (credit_load_value),
    .running           (running),
    .waiting           (waiting),
    .align_error       (align_error),
    .credit_count      (credit_count),
    .frame_count       (frame_count),
    .cancel_sat        (cancel_sat),
    .out_sat           (out_sat),
    .win_enable        (win_enable),
    .win_write         (win_write),
    .win_addr          (win_addr),
    .win_wdata         (win_wdata),
    .win_rdata         (code_rdata)
  );

  // Sequencer
  logic        west_valid;
  logic        west_first;
  logic        west_keep;
  logic        credit;
  logic        ph_start;
  logic [3:0]  ph_tx;
  logic [7:0]  ph_range_bin;
  logic [15:0] ph_range;
  logic [15:0] ph_offset;
  logic        seq_sweep;
  logic [1:0]  seq_pass;
  logic [3:0]  seq_tx;
  logic [2:0]  seq_column;
  logic        seq_bank;
  logic        seq_first;
  logic [31:0] cfg_threshold;
  logic [3:0]  cfg_out_shift;

  mdx_sequencer #(
    .OUT_CREDITS    (OUT_CREDITS),
    .PHASOR_LATENCY (PHASOR_LATENCY)
  ) u_sequencer (
    .clk               (clk),
    .rst_sync_n        (rst_sync_n),
    .rst_n             (main_rst_n),
    .in_ready          (in_ready),
    .west_valid        (west_valid),
    .west_first        (west_first),
    .west_keep         (west_keep),
    .enable            (enable),
    .frame_tiles       (frame_tiles),
    .threshold         (threshold),
    .out_shift         (out_shift),
    .phase_range       (phase_range),
    .phase_offset      (phase_offset),
    .credit_limit      (credit_limit),
    .credit_load       (credit_load),
    .credit_load_value (credit_load_value),
    .running           (running),
    .waiting           (waiting),
    .align_error       (align_error),
    .credit_count      (credit_count),
    .frame_count       (frame_count),
    .credit            (credit),
    .ph_start          (ph_start),
    .ph_tx             (ph_tx),
    .ph_range_bin      (ph_range_bin),
    .ph_range          (ph_range),
    .ph_offset         (ph_offset),
    .seq_sweep         (seq_sweep),
    .seq_pass          (seq_pass),
    .seq_tx            (seq_tx),
    .seq_column        (seq_column),
    .seq_bank          (seq_bank),
    .seq_first         (seq_first),
    .cfg_threshold     (cfg_threshold),
    .cfg_out_shift     (cfg_out_shift)
  );

  // Code table and phasor generator
  logic        ph_read;
  logic [7:0]  ph_addr;
  logic        ph_valid;
  logic [15:0] ph_i;
  logic [15:0] ph_q;

  mdx_code_table u_code_table (
    .clk        (clk),
    .rst_n      (main_rst_n),
    .test_mode  (test_mode),
    .ph_read    (ph_read),
    .ph_addr    (ph_addr),
    .win_enable (win_enable),
    .win_write  (win_write),
    .win_addr   (win_addr),
    .win_wdata  (win_wdata),
    .rdata      (code_rdata)
  );

  mdx_phasor_gen u_phasor_gen (
    .clk          (clk),
    .rst_n        (main_rst_n),
    .start        (ph_start),
    .tx           (ph_tx),
    .range_bin    (ph_range_bin),
    .phase_range  (ph_range),
    .phase_offset (ph_offset),
    .code_read    (ph_read),
    .code_addr    (ph_addr),
    .code_rdata   (code_rdata),
    .ph_valid     (ph_valid),
    .ph_i         (ph_i),
    .ph_q         (ph_q)
  );

  // Input scatter
  logic [PARTITIONS-1:0]       part_in_valid;
  logic [PARTITIONS-1:0][31:0] part_in_data;

  mdx_input_scatter u_scatter (
    .clk        (clk),
    .scan_en    (scan_en),
    .in_take    (in_valid && in_ready),
    .in_first   (in_first),
    .in_data    (in_data),
    .west_valid (west_valid),
    .west_first (west_first),
    .west_keep  (west_keep),
    .part_valid (part_in_valid),
    .part_data  (part_in_data)
  );

  // Broadcast
  logic [PARTITIONS/2-1:0]       pair_rst_n;
  logic [PARTITIONS/2-1:0]       pair_sweep;
  logic [PARTITIONS/2-1:0][1:0]  pair_pass;
  logic [PARTITIONS/2-1:0][3:0]  pair_tx;
  logic [PARTITIONS/2-1:0][2:0]  pair_column;
  logic [PARTITIONS/2-1:0]       pair_bank;
  logic [PARTITIONS/2-1:0]       pair_first;
  logic [PARTITIONS/2-1:0][15:0] pair_ph_i;
  logic [PARTITIONS/2-1:0][15:0] pair_ph_q;
  logic [PARTITIONS/2-1:0][31:0] pair_threshold;
  logic [PARTITIONS/2-1:0][3:0]  pair_out_shift;

  mdx_broadcast u_broadcast (
    .clk            (clk),
    .scan_en        (scan_en),
    .rst_n          (rst_sync_n),
    .seq_sweep      (seq_sweep),
    .seq_pass       (seq_pass),
    .seq_tx         (seq_tx),
    .seq_column     (seq_column),
    .seq_bank       (seq_bank),
    .seq_first      (seq_first),
    .ph_valid       (ph_valid),
    .ph_i           (ph_i),
    .ph_q           (ph_q),
    .cfg_threshold  (cfg_threshold),
    .cfg_out_shift  (cfg_out_shift),
    .part_rst_n     (pair_rst_n),
    .part_sweep     (pair_sweep),
    .part_pass      (pair_pass),
    .part_tx        (pair_tx),
    .part_column    (pair_column),
    .part_bank      (pair_bank),
    .part_first     (pair_first),
    .part_ph_i      (pair_ph_i),
    .part_ph_q      (pair_ph_q),
    .part_threshold (pair_threshold),
    .part_out_shift (pair_out_shift)
  );

  // Output gather
  logic [PARTITIONS-1:0]       part_out_valid;
  logic [PARTITIONS-1:0]       part_out_first;
  logic [PARTITIONS-1:0][31:0] part_out_data;
  logic [PARTITIONS-1:0]       part_cancel_sat;
  logic [PARTITIONS-1:0]       part_out_sat;

  mdx_output_gather u_gather (
    .clk             (clk),
    .scan_en         (scan_en),
    .part_valid      (part_out_valid),
    .part_first      (part_out_first[0]),
    .part_data       (part_out_data),
    .part_cancel_sat (part_cancel_sat),
    .part_out_sat    (part_out_sat),
    .out_valid       (out_valid),
    .out_first       (out_first),
    .out_data        (out_data),
    .out_credit      (out_credit),
    .cancel_sat      (cancel_sat),
    .out_sat         (out_sat),
    .credit          (credit)
  );

  // Partition scan chains, 0 2 4 6 7 5 3 1
  logic [PARTITIONS-1:0][3:0] part_scan_in;
  logic [PARTITIONS-1:0][3:0] part_scan_out;

  assign part_scan_in[0] = scan_in[3:0];
  assign part_scan_in[2] = part_scan_out[0];
  assign part_scan_in[4] = part_scan_out[2];
  assign part_scan_in[6] = part_scan_out[4];
  assign part_scan_in[7] = part_scan_out[6];
  assign part_scan_in[5] = part_scan_out[7];
  assign part_scan_in[3] = part_scan_out[5];
  assign part_scan_in[1] = part_scan_out[3];
  assign scan_out[3:0] = part_scan_out[1];

  // Chains 4 and 5 are stitched through the top's own registers after synthesis
  assign scan_out[5:4] = 2'b00;

  // Partition 0, pair 0 south
  mdx_part u_part0 (
    .clk           (clk),
    .rst_n         (pair_rst_n[0]),
    .in_valid      (part_in_valid[0]),
    .in_data       (part_in_data[0]),
    .seq_sweep     (pair_sweep[0]),
    .seq_pass      (pair_pass[0]),
    .seq_tx        (pair_tx[0]),
    .seq_column    (pair_column[0]),
    .seq_bank      (pair_bank[0]),
    .seq_first     (pair_first[0]),
    .ph_i          (pair_ph_i[0]),
    .ph_q          (pair_ph_q[0]),
    .cfg_threshold (pair_threshold[0]),
    .cfg_out_shift (pair_out_shift[0]),
    .out_valid     (part_out_valid[0]),
    .out_first     (part_out_first[0]),
    .out_data      (part_out_data[0]),
    .st_cancel_sat (part_cancel_sat[0]),
    .st_out_sat    (part_out_sat[0]),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (part_scan_in[0]),
    .scan_out      (part_scan_out[0])
  );

  // Partition 1, pair 0 north
  mdx_part u_part1 (
    .clk           (clk),
    .rst_n         (pair_rst_n[0]),
    .in_valid      (part_in_valid[1]),
    .in_data       (part_in_data[1]),
    .seq_sweep     (pair_sweep[0]),
    .seq_pass      (pair_pass[0]),
    .seq_tx        (pair_tx[0]),
    .seq_column    (pair_column[0]),
    .seq_bank      (pair_bank[0]),
    .seq_first     (pair_first[0]),
    .ph_i          (pair_ph_i[0]),
    .ph_q          (pair_ph_q[0]),
    .cfg_threshold (pair_threshold[0]),
    .cfg_out_shift (pair_out_shift[0]),
    .out_valid     (part_out_valid[1]),
    .out_first     (part_out_first[1]),
    .out_data      (part_out_data[1]),
    .st_cancel_sat (part_cancel_sat[1]),
    .st_out_sat    (part_out_sat[1]),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (part_scan_in[1]),
    .scan_out      (part_scan_out[1])
  );

  // Partition 2, pair 1 south
  mdx_part u_part2 (
    .clk           (clk),
    .rst_n         (pair_rst_n[1]),
    .in_valid      (part_in_valid[2]),
    .in_data       (part_in_data[2]),
    .seq_sweep     (pair_sweep[1]),
    .seq_pass      (pair_pass[1]),
    .seq_tx        (pair_tx[1]),
    .seq_column    (pair_column[1]),
    .seq_bank      (pair_bank[1]),
    .seq_first     (pair_first[1]),
    .ph_i          (pair_ph_i[1]),
    .ph_q          (pair_ph_q[1]),
    .cfg_threshold (pair_threshold[1]),
    .cfg_out_shift (pair_out_shift[1]),
    .out_valid     (part_out_valid[2]),
    .out_first     (part_out_first[2]),
    .out_data      (part_out_data[2]),
    .st_cancel_sat (part_cancel_sat[2]),
    .st_out_sat    (part_out_sat[2]),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (part_scan_in[2]),
    .scan_out      (part_scan_out[2])
  );

  // Partition 3, pair 1 north
  mdx_part u_part3 (
    .clk           (clk),
    .rst_n         (pair_rst_n[1]),
    .in_valid      (part_in_valid[3]),
    .in_data       (part_in_data[3]),
    .seq_sweep     (pair_sweep[1]),
    .seq_pass      (pair_pass[1]),
    .seq_tx        (pair_tx[1]),
    .seq_column    (pair_column[1]),
    .seq_bank      (pair_bank[1]),
    .seq_first     (pair_first[1]),
    .ph_i          (pair_ph_i[1]),
    .ph_q          (pair_ph_q[1]),
    .cfg_threshold (pair_threshold[1]),
    .cfg_out_shift (pair_out_shift[1]),
    .out_valid     (part_out_valid[3]),
    .out_first     (part_out_first[3]),
    .out_data      (part_out_data[3]),
    .st_cancel_sat (part_cancel_sat[3]),
    .st_out_sat    (part_out_sat[3]),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (part_scan_in[3]),
    .scan_out      (part_scan_out[3])
  );

  // Partition 4, pair 2 south
  mdx_part u_part4 (
    .clk           (clk),
    .rst_n         (pair_rst_n[2]),
    .in_valid      (part_in_valid[4]),
    .in_data       (part_in_data[4]),
    .seq_sweep     (pair_sweep[2]),
    .seq_pass      (pair_pass[2]),
    .seq_tx        (pair_tx[2]),
    .seq_column    (pair_column[2]),
    .seq_bank      (pair_bank[2]),
    .seq_first     (pair_first[2]),
    .ph_i          (pair_ph_i[2]),
    .ph_q          (pair_ph_q[2]),
    .cfg_threshold (pair_threshold[2]),
    .cfg_out_shift (pair_out_shift[2]),
    .out_valid     (part_out_valid[4]),
    .out_first     (part_out_first[4]),
    .out_data      (part_out_data[4]),
    .st_cancel_sat (part_cancel_sat[4]),
    .st_out_sat    (part_out_sat[4]),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (part_scan_in[4]),
    .scan_out      (part_scan_out[4])
  );

  // Partition 5, pair 2 north
  mdx_part u_part5 (
    .clk           (clk),
    .rst_n         (pair_rst_n[2]),
    .in_valid      (part_in_valid[5]),
    .in_data       (part_in_data[5]),
    .seq_sweep     (pair_sweep[2]),
    .seq_pass      (pair_pass[2]),
    .seq_tx        (pair_tx[2]),
    .seq_column    (pair_column[2]),
    .seq_bank      (pair_bank[2]),
    .seq_first     (pair_first[2]),
    .ph_i          (pair_ph_i[2]),
    .ph_q          (pair_ph_q[2]),
    .cfg_threshold (pair_threshold[2]),
    .cfg_out_shift (pair_out_shift[2]),
    .out_valid     (part_out_valid[5]),
    .out_first     (part_out_first[5]),
    .out_data      (part_out_data[5]),
    .st_cancel_sat (part_cancel_sat[5]),
    .st_out_sat    (part_out_sat[5]),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (part_scan_in[5]),
    .scan_out      (part_scan_out[5])
  );

  // Partition 6, pair 3 south
  mdx_part u_part6 (
    .clk           (clk),
    .rst_n         (pair_rst_n[3]),
    .in_valid      (part_in_valid[6]),
    .in_data       (part_in_data[6]),
    .seq_sweep     (pair_sweep[3]),
    .seq_pass      (pair_pass[3]),
    .seq_tx        (pair_tx[3]),
    .seq_column    (pair_column[3]),
    .seq_bank      (pair_bank[3]),
    .seq_first     (pair_first[3]),
    .ph_i          (pair_ph_i[3]),
    .ph_q          (pair_ph_q[3]),
    .cfg_threshold (pair_threshold[3]),
    .cfg_out_shift (pair_out_shift[3]),
    .out_valid     (part_out_valid[6]),
    .out_first     (part_out_first[6]),
    .out_data      (part_out_data[6]),
    .st_cancel_sat (part_cancel_sat[6]),
    .st_out_sat    (part_out_sat[6]),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (part_scan_in[6]),
    .scan_out      (part_scan_out[6])
  );

  // Partition 7, pair 3 north
  mdx_part u_part7 (
    .clk           (clk),
    .rst_n         (pair_rst_n[3]),
    .in_valid      (part_in_valid[7]),
    .in_data       (part_in_data[7]),
    .seq_sweep     (pair_sweep[3]),
    .seq_pass      (pair_pass[3]),
    .seq_tx        (pair_tx[3]),
    .seq_column    (pair_column[3]),
    .seq_bank      (pair_bank[3]),
    .seq_first     (pair_first[3]),
    .ph_i          (pair_ph_i[3]),
    .ph_q          (pair_ph_q[3]),
    .cfg_threshold (pair_threshold[3]),
    .cfg_out_shift (pair_out_shift[3]),
    .out_valid     (part_out_valid[7]),
    .out_first     (part_out_first[7]),
    .out_data      (part_out_data[7]),
    .st_cancel_sat (part_cancel_sat[7]),
    .st_out_sat    (part_out_sat[7]),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (part_scan_in[7]),
    .scan_out      (part_scan_out[7])
  );

endmodule
