// Input scatter
module mdx_input_scatter
  import mdx_pkg::*;
(
  input  logic                        clk,
  input  logic                        scan_en,

  // Input port, qualified by in_ready
  input  logic                        in_take,
  input  logic                        in_first,
  input  logic [255:0]                in_data,

  // West edge register to the sequencer
  output logic                        west_valid,
  output logic                        west_first,
  input  logic                        west_keep,

  // Partition pins
  output logic [PARTITIONS-1:0]       part_valid,
  output logic [PARTITIONS-1:0][31:0] part_data
);

  logic [255:0] west_data;
  logic [PARTITIONS-1:0] valid_s1;
  logic [PARTITIONS-1:0] valid_s2;
  logic [PARTITIONS-1:0][31:0] data_s1;
  logic [PARTITIONS-1:0][31:0] data_s2;

  // West edge register
  mdx_station #(.CTRL_WIDTH(1), .DATA_WIDTH(257)) u_west (
    .clk(clk), .scan_en(scan_en),
    .ctrl_in(in_take), .ctrl_out(west_valid),
    .data_in({in_first, in_data}), .data_out({west_first, west_data})
  );

  // Partition 0
  mdx_station #(.CTRL_WIDTH(1), .DATA_WIDTH(32)) u_in_p0_s1 (
    .clk(clk), .scan_en(scan_en),
    .ctrl_in(west_keep), .ctrl_out(valid_s1[0]),
    .data_in(west_data[31:0]), .data_out(data_s1[0])
  );

  mdx_station #(.CTRL_WIDTH(1), .DATA_WIDTH(32)) u_in_p0_s2 (
    .clk(clk), .scan_en(scan_en),
    .ctrl_in(valid_s1[0]), .ctrl_out(valid_s2[0]),
    .data_in(data_s1[0]), .data_out(data_s2[0])
  );

  mdx_station #(.CTRL_WIDTH(1), .DATA_WIDTH(32)) u_in_p0_s3 (
    .clk(clk), .scan_en(scan_en),
    .ctrl_in(valid_s2[0]), .ctrl_out(part_valid[0]),
    .data_in(data_s2[0]), .data_out(part_data[0])
  );

  // Partition 1
  mdx_station #(.CTRL_WIDTH(1), .DATA_WIDTH(32)) u_in_p1_s1 (
    .clk(clk), .scan_en(scan_en),
    .ctrl_in(west_keep), .ctrl_out(valid_s1[1]),
    .data_in(west_data[63:32]), .data_out(data_s1[1])
  );

  mdx_station #(.CTRL_WIDTH(1), .DATA_WIDTH(32)) u_in_p1_s2 (
    .clk(clk), .scan_en(scan_en),
    .ctrl_in(valid_s1[1]), .ctrl_out(valid_s2[1]),
    .data_in(data_s1[1]), .data_out(data_s2[1])
  );

  mdx_station #(.CTRL_WIDTH(1), .DATA_WIDTH(32)) u_in_p1_s3 (
    .clk(clk), .scan_en(scan_en),
    .ctrl_in(valid_s2[1]), .ctrl_out(part_valid[1]),
    .data_in(data_s2[1]), .data_out(part_data[1])
  );

  // Partition 2
  mdx_station #(.CTRL_WIDTH(1), .DATA_WIDTH(32)) u_in_p2_s1 (
    .clk(clk), .scan_en(scan_en),
    .ctrl_in(west_keep), .ctrl_out(valid_s1[2]),
    .data_in(west_data[95:64]), .data_out(data_s1[2])
  );

  mdx_station #(.CTRL_WIDTH(1), .DATA_WIDTH(32)) u_in_p2_s2 (
    .clk(clk), .scan_en(scan_en),
    .ctrl_in(valid_s1[2]), .ctrl_out(valid_s2[2]),
    .data_in(data_s1[2]), .data_out(data_s2[2])
  );

  mdx_station #(.CTRL_WIDTH(1), .DATA_WIDTH(32)) u_in_p2_s3 (
    .clk(clk), .scan_en(scan_en),
    .ctrl_in(valid_s2[2]), .ctrl_out(part_valid[2]),
    .data_in(data_s2[2]), .data_out(part_data[2])
  );

  // Partition 3
  mdx_station #(.CTRL_WIDTH(1), .DATA_WIDTH(32)) u_in_p3_s1 (
    .clk(clk), .scan_en(scan_en),
    .ctrl_in(west_keep), .ctrl_out(valid_s1[3]),
    .data_in(west_data[127:96]), .data_out(data_s1[3])
  );

  mdx_station #(.CTRL_WIDTH(1), .DATA_WIDTH(32)) u_in_p3_s2 (
    .clk(clk), .scan_en(scan_en),
    .ctrl_in(valid_s1[3]), .ctrl_out(valid_s2[3]),
    .data_in(data_s1[3]), .data_out(data_s2[3])
  );

  mdx_station #(.CTRL_WIDTH(1), .DATA_WIDTH(32)) u_in_p3_s3 (
    .clk(clk), .scan_en(scan_en),
    .ctrl_in(valid_s2[3]), .ctrl_out(part_valid[3]),
    .data_in(data_s2[3]), .data_out(part_data[3])
  );

  // Partition 4
  mdx_station #(.CTRL_WIDTH(1), .DATA_WIDTH(32)) u_in_p4_s1 (
    .clk(clk), .scan_en(scan_en),
    .ctrl_in(west_keep), .ctrl_out(valid_s1[4]),
    .data_in(west_data[159:128]), .data_out(data_s1[4])
  );

  mdx_station #(.CTRL_WIDTH(1), .DATA_WIDTH(32)) u_in_p4_s2 (
    .clk(clk), .scan_en(scan_en),
    .ctrl_in(valid_s1[4]), .ctrl_out(valid_s2[4]),
    .data_in(data_s1[4]), .data_out(data_s2[4])
  );

  mdx_station #(.CTRL_WIDTH(1), .DATA_WIDTH(32)) u_in_p4_s3 (
    .clk(clk), .scan_en(scan_en),
    .ctrl_in(valid_s2[4]), .ctrl_out(part_valid[4]),
    .data_in(data_s2[4]), .data_out(part_data[4])
  );

  // Partition 5
  mdx_station #(.CTRL_WIDTH(1), .DATA_WIDTH(32)) u_in_p5_s1 (
    .clk(clk), .scan_en(scan_en),
    .ctrl_in(west_keep), .ctrl_out(valid_s1[5]),
    .data_in(west_data[191:160]), .data_out(data_s1[5])
  );

  mdx_station #(.CTRL_WIDTH(1), .DATA_WIDTH(32)) u_in_p5_s2 (
    .clk(clk), .scan_en(scan_en),
    .ctrl_in(valid_s1[5]), .ctrl_out(valid_s2[5]),
    .data_in(data_s1[5]), .data_out(data_s2[5])
  );

  mdx_station #(.CTRL_WIDTH(1), .DATA_WIDTH(32)) u_in_p5_s3 (
    .clk(clk), .scan_en(scan_en),
    .ctrl_in(valid_s2[5]), .ctrl_out(part_valid[5]),
    .data_in(data_s2[5]), .data_out(part_data[5])
  );

  // Partition 6
  mdx_station #(.CTRL_WIDTH(1), .DATA_WIDTH(32)) u_in_p6_s1 (
    .clk(clk), .scan_en(scan_en),
    .ctrl_in(west_keep), .ctrl_out(valid_s1[6]),
    .data_in(west_data[223:192]), .data_out(data_s1[6])
  );

  mdx_station #(.CTRL_WIDTH(1), .DATA_WIDTH(32)) u_in_p6_s2 (
    .clk(clk), .scan_en(scan_en),
    .ctrl_in(valid_s1[6]), .ctrl_out(valid_s2[6]),
    .data_in(data_s1[6]), .data_out(data_s2[6])
  );

  mdx_station #(.CTRL_WIDTH(1), .DATA_WIDTH(32)) u_in_p6_s3 (
    .clk(clk), .scan_en(scan_en),
    .ctrl_in(valid_s2[6]), .ctrl_out(part_valid[6]),
    .data_in(data_s2[6]), .data_out(part_data[6])
  );

  // Partition 7
  mdx_station #(.CTRL_WIDTH(1), .DATA_WIDTH(32)) u_in_p7_s1 (
    .clk(clk), .scan_en(scan_en),
    .ctrl_in(west_keep), .ctrl_out(valid_s1[7]),
    .data_in(west_data[255:224]), .data_out(data_s1[7])
  );

  mdx_station #(.CTRL_WIDTH(1), .DATA_WIDTH(32)) u_in_p7_s2 (
    .clk(clk), .scan_en(scan_en),
    .ctrl_in(valid_s1[7]), .ctrl_out(valid_s2[7]),
    .data_in(data_s1[7]), .data_out(data_s2[7])
  );

  mdx_station #(.CTRL_WIDTH(1), .DATA_WIDTH(32)) u_in_p7_s3 (
    .clk(clk), .scan_en(scan_en),
    .ctrl_in(valid_s2[7]), .ctrl_out(part_valid[7]),
    .data_in(data_s2[7]), .data_out(part_data[7])
  );

endmodule
