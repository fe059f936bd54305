// Broadcast
module mdx_broadcast
  import mdx_pkg::*;
(
  input  logic                          clk,
  input  logic                          scan_en,

  // West zone
  input  logic                          rst_n,
  input  logic                          seq_sweep,
  input  logic [1:0]                    seq_pass,
  input  logic [3:0]                    seq_tx,
  input  logic [2:0]                    seq_column,
  input  logic                          seq_bank,
  input  logic                          seq_first,
  input  logic                          ph_valid,
  input  logic [15:0]                   ph_i,
  input  logic [15:0]                   ph_q,
  input  logic [31:0]                   cfg_threshold,
  input  logic [3:0]                    cfg_out_shift,

  // Pair pins, pair q feeds partitions 2q and 2q+1
  output logic [PARTITIONS/2-1:0]       part_rst_n,
  output logic [PARTITIONS/2-1:0]       part_sweep,
  output logic [PARTITIONS/2-1:0][1:0]  part_pass,
  output logic [PARTITIONS/2-1:0][3:0]  part_tx,
  output logic [PARTITIONS/2-1:0][2:0]  part_column,
  output logic [PARTITIONS/2-1:0]       part_bank,
  output logic [PARTITIONS/2-1:0]       part_first,
  output logic [PARTITIONS/2-1:0][15:0] part_ph_i,
  output logic [PARTITIONS/2-1:0][15:0] part_ph_q,
  output logic [PARTITIONS/2-1:0][31:0] part_threshold,
  output logic [PARTITIONS/2-1:0][3:0]  part_out_shift
);

  localparam int CTRL_WIDTH = 3;
  localparam int DATA_WIDTH = 79;

  // Pack the west zone
  logic [CTRL_WIDTH-1:0] west_ctrl_in;
  logic [DATA_WIDTH-1:0] west_data_in;
  logic [CTRL_WIDTH-1:0] west_ctrl;
  logic [DATA_WIDTH-1:0] west_data;

  assign west_ctrl_in = {rst_n, seq_sweep, ph_valid};
  assign west_data_in = {seq_pass, seq_tx, seq_column, seq_bank, seq_first, cfg_threshold, cfg_out_shift, ph_i, ph_q};

  // West edge register
  mdx_station #(.CTRL_WIDTH(CTRL_WIDTH), .DATA_WIDTH(DATA_WIDTH)) u_west (
    .clk(clk), .scan_en(scan_en),
    .ctrl_in(west_ctrl_in), .ctrl_out(west_ctrl),
    .data_in(west_data_in), .data_out(west_data)
  );

  logic [PARTITIONS/2-1:0][CTRL_WIDTH-1:0] ctrl_s1;
  logic [PARTITIONS/2-1:0][CTRL_WIDTH-1:0] ctrl_s2;
  logic [PARTITIONS/2-1:0][CTRL_WIDTH-1:0] ctrl_s3;
  logic [PARTITIONS/2-1:0][DATA_WIDTH-1:0] data_s1;
  logic [PARTITIONS/2-1:0][DATA_WIDTH-1:0] data_s2;
  logic [PARTITIONS/2-1:0][DATA_WIDTH-1:0] data_s3;

  // Pair 0
  mdx_station #(.CTRL_WIDTH(CTRL_WIDTH), .DATA_WIDTH(DATA_WIDTH)) u_bc_q0_s1 (
    .clk(clk), .scan_en(scan_en),
    .ctrl_in(west_ctrl), .ctrl_out(ctrl_s1[0]),
    .data_in(west_data), .data_out(data_s1[0])
  );

  mdx_station #(.CTRL_WIDTH(CTRL_WIDTH), .DATA_WIDTH(DATA_WIDTH)) u_bc_q0_s2 (
    .clk(clk), .scan_en(scan_en),
    .ctrl_in(ctrl_s1[0]), .ctrl_out(ctrl_s2[0]),
    .data_in(data_s1[0]), .data_out(data_s2[0])
  );

  mdx_station #(.CTRL_WIDTH(CTRL_WIDTH), .DATA_WIDTH(DATA_WIDTH)) u_bc_q0_s3 (
    .clk(clk), .scan_en(scan_en),
    .ctrl_in(ctrl_s2[0]), .ctrl_out(ctrl_s3[0]),
    .data_in(data_s2[0]), .data_out(data_s3[0])
  );

  // Pair 1
  mdx_station #(.CTRL_WIDTH(CTRL_WIDTH), .DATA_WIDTH(DATA_WIDTH)) u_bc_q1_s1 (
    .clk(clk), .scan_en(scan_en),
    .ctrl_in(west_ctrl), .ctrl_out(ctrl_s1[1]),
    .data_in(west_data), .data_out(data_s1[1])
  );

  mdx_station #(.CTRL_WIDTH(CTRL_WIDTH), .DATA_WIDTH(DATA_WIDTH)) u_bc_q1_s2 (
    .clk(clk), .scan_en(scan_en),
    .ctrl_in(ctrl_s1[1]), .ctrl_out(ctrl_s2[1]),
    .data_in(data_s1[1]), .data_out(data_s2[1])
  );

  mdx_station #(.CTRL_WIDTH(CTRL_WIDTH), .DATA_WIDTH(DATA_WIDTH)) u_bc_q1_s3 (
    .clk(clk), .scan_en(scan_en),
    .ctrl_in(ctrl_s2[1]), .ctrl_out(ctrl_s3[1]),
    .data_in(data_s2[1]), .data_out(data_s3[1])
  );

  // Pair 2
  mdx_station #(.CTRL_WIDTH(CTRL_WIDTH), .DATA_WIDTH(DATA_WIDTH)) u_bc_q2_s1 (
    .clk(clk), .scan_en(scan_en),
    .ctrl_in(west_ctrl), .ctrl_out(ctrl_s1[2]),
    .data_in(west_data), .data_out(data_s1[2])
  );

  mdx_station #(.CTRL_WIDTH(CTRL_WIDTH), .DATA_WIDTH(DATA_WIDTH)) u_bc_q2_s2 (
    .clk(clk), .scan_en(scan_en),
    .ctrl_in(ctrl_s1[2]), .ctrl_out(ctrl_s2[2]),
    .data_in(data_s1[2]), .data_out(data_s2[2])
  );

  mdx_station #(.CTRL_WIDTH(CTRL_WIDTH), .DATA_WIDTH(DATA_WIDTH)) u_bc_q2_s3 (
    .clk(clk), .scan_en(scan_en),
    .ctrl_in(ctrl_s2[2]), .ctrl_out(ctrl_s3[2]),
    .data_in(data_s2[2]), .data_out(data_s3[2])
  );

  // Pair 3
  mdx_station #(.CTRL_WIDTH(CTRL_WIDTH), .DATA_WIDTH(DATA_WIDTH)) u_bc_q3_s1 (
    .clk(clk), .scan_en(scan_en),
    .ctrl_in(west_ctrl), .ctrl_out(ctrl_s1[3]),
    .data_in(west_data), .data_out(data_s1[3])
  );

  mdx_station #(.CTRL_WIDTH(CTRL_WIDTH), .DATA_WIDTH(DATA_WIDTH)) u_bc_q3_s2 (
    .clk(clk), .scan_en(scan_en),
    .ctrl_in(ctrl_s1[3]), .ctrl_out(ctrl_s2[3]),
    .data_in(data_s1[3]), .data_out(data_s2[3])
  );

  mdx_station #(.CTRL_WIDTH(CTRL_WIDTH), .DATA_WIDTH(DATA_WIDTH)) u_bc_q3_s3 (
    .clk(clk), .scan_en(scan_en),
    .ctrl_in(ctrl_s2[3]), .ctrl_out(ctrl_s3[3]),
    .data_in(data_s2[3]), .data_out(data_s3[3])
  );

  // Unpack the pair pins
  for (genvar q = 0; q < PARTITIONS/2; q++) begin : g_pair
    assign {part_rst_n[q], part_sweep[q]} = ctrl_s3[q][2:1];
    assign {part_pass[q], part_tx[q], part_column[q], part_bank[q], part_first[q], part_threshold[q], part_out_shift[q], part_ph_i[q], part_ph_q[q]} = data_s3[q];
  end

endmodule
