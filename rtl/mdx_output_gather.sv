// Output gather
module mdx_output_gather
  import mdx_pkg::*;
(
  input  logic                        clk,
  input  logic                        scan_en,

  // Partition pins
  input  logic [PARTITIONS-1:0]       part_valid,
  input  logic                        part_first,
  input  logic [PARTITIONS-1:0][31:0] part_data,
  input  logic [PARTITIONS-1:0]       part_cancel_sat,
  input  logic [PARTITIONS-1:0]       part_out_sat,

  // East edge
  output logic                        out_valid,
  output logic                        out_first,
  output logic [255:0]                out_data,
  input  logic                        out_credit,

  // Status and credits to the west zone
  output logic [PARTITIONS-1:0]       cancel_sat,
  output logic [PARTITIONS-1:0]       out_sat,
  output logic                        credit
);

  logic [PARTITIONS-1:0][2:0] ctrl_s1;
  logic [PARTITIONS-1:0][2:0] ctrl_s2;
  logic [PARTITIONS-1:0][2:0] ctrl_s3;
  logic [PARTITIONS-1:0][31:0] data_s1;
  logic [PARTITIONS-1:0][31:0] data_s2;
  logic [PARTITIONS-1:0][31:0] data_s3;
  logic first_s1;
  logic first_s2;
  logic first_s3;

  // Partition 0 carries the frame marker for all eight
  mdx_station #(.CTRL_WIDTH(3), .DATA_WIDTH(33)) u_out_p0_s1 (
    .clk(clk), .scan_en(scan_en),
    .ctrl_in({part_out_sat[0], part_cancel_sat[0], part_valid[0]}), .ctrl_out(ctrl_s1[0]),
    .data_in({part_first, part_data[0]}), .data_out({first_s1, data_s1[0]})
  );

  mdx_station #(.CTRL_WIDTH(3), .DATA_WIDTH(33)) u_out_p0_s2 (
    .clk(clk), .scan_en(scan_en),
    .ctrl_in(ctrl_s1[0]), .ctrl_out(ctrl_s2[0]),
    .data_in({first_s1, data_s1[0]}), .data_out({first_s2, data_s2[0]})
  );

  mdx_station #(.CTRL_WIDTH(3), .DATA_WIDTH(33)) u_out_p0_s3 (
    .clk(clk), .scan_en(scan_en),
    .ctrl_in(ctrl_s2[0]), .ctrl_out(ctrl_s3[0]),
    .data_in({first_s2, data_s2[0]}), .data_out({first_s3, data_s3[0]})
  );

  // Partition 1
  mdx_station #(.CTRL_WIDTH(3), .DATA_WIDTH(32)) u_out_p1_s1 (
    .clk(clk), .scan_en(scan_en),
    .ctrl_in({part_out_sat[1], part_cancel_sat[1], part_valid[1]}), .ctrl_out(ctrl_s1[1]),
    .data_in(part_data[1]), .data_out(data_s1[1])
  );

  mdx_station #(.CTRL_WIDTH(3), .DATA_WIDTH(32)) u_out_p1_s2 (
    .clk(clk), .scan_en(scan_en),
    .ctrl_in(ctrl_s1[1]), .ctrl_out(ctrl_s2[1]),
    .data_in(data_s1[1]), .data_out(data_s2[1])
  );

  mdx_station #(.CTRL_WIDTH(3), .DATA_WIDTH(32)) u_out_p1_s3 (
    .clk(clk), .scan_en(scan_en),
    .ctrl_in(ctrl_s2[1]), .ctrl_out(ctrl_s3[1]),
    .data_in(data_s2[1]), .data_out(data_s3[1])
  );

  // Partition 2
  mdx_station #(.CTRL_WIDTH(3), .DATA_WIDTH(32)) u_out_p2_s1 (
    .clk(clk), .scan_en(scan_en),
    .ctrl_in({part_out_sat[2], part_cancel_sat[2], part_valid[2]}), .ctrl_out(ctrl_s1[2]),
    .data_in(part_data[2]), .data_out(data_s1[2])
  );

  mdx_station #(.CTRL_WIDTH(3), .DATA_WIDTH(32)) u_out_p2_s2 (
    .clk(clk), .scan_en(scan_en),
    .ctrl_in(ctrl_s1[2]), .ctrl_out(ctrl_s2[2]),
    .data_in(data_s1[2]), .data_out(data_s2[2])
  );

  mdx_station #(.CTRL_WIDTH(3), .DATA_WIDTH(32)) u_out_p2_s3 (
    .clk(clk), .scan_en(scan_en),
    .ctrl_in(ctrl_s2[2]), .ctrl_out(ctrl_s3[2]),
    .data_in(data_s2[2]), .data_out(data_s3[2])
  );

  // Partition 3
  mdx_station #(.CTRL_WIDTH(3), .DATA_WIDTH(32)) u_out_p3_s1 (
    .clk(clk), .scan_en(scan_en),
    .ctrl_in({part_out_sat[3], part_cancel_sat[3], part_valid[3]}), .ctrl_out(ctrl_s1[3]),
    .data_in(part_data[3]), .data_out(data_s1[3])
  );

  mdx_station #(.CTRL_WIDTH(3), .DATA_WIDTH(32)) u_out_p3_s2 (
    .clk(clk), .scan_en(scan_en),
    .ctrl_in(ctrl_s1[3]), .ctrl_out(ctrl_s2[3]),
    .data_in(data_s1[3]), .data_out(data_s2[3])
  );

  mdx_station #(.CTRL_WIDTH(3), .DATA_WIDTH(32)) u_out_p3_s3 (
    .clk(clk), .scan_en(scan_en),
    .ctrl_in(ctrl_s2[3]), .ctrl_out(ctrl_s3[3]),
    .data_in(data_s2[3]), .data_out(data_s3[3])
  );

  // Partition 4
  mdx_station #(.CTRL_WIDTH(3), .DATA_WIDTH(32)) u_out_p4_s1 (
    .clk(clk), .scan_en(scan_en),
    .ctrl_in({part_out_sat[4], part_cancel_sat[4], part_valid[4]}), .ctrl_out(ctrl_s1[4]),
    .data_in(part_data[4]), .data_out(data_s1[4])
  );

  mdx_station #(.CTRL_WIDTH(3), .DATA_WIDTH(32)) u_out_p4_s2 (
    .clk(clk), .scan_en(scan_en),
    .ctrl_in(ctrl_s1[4]), .ctrl_out(ctrl_s2[4]),
    .data_in(data_s1[4]), .data_out(data_s2[4])
  );

  mdx_station #(.CTRL_WIDTH(3), .DATA_WIDTH(32)) u_out_p4_s3 (
    .clk(clk), .scan_en(scan_en),
    .ctrl_in(ctrl_s2[4]), .ctrl_out(ctrl_s3[4]),
    .data_in(data_s2[4]), .data_out(data_s3[4])
  );

  // Partition 5
  mdx_station #(.CTRL_WIDTH(3), .DATA_WIDTH(32)) u_out_p5_s1 (
    .clk(clk), .scan_en(scan_en),
    .ctrl_in({part_out_sat[5], part_cancel_sat[5], part_valid[5]}), .ctrl_out(ctrl_s1[5]),
    .data_in(part_data[5]), .data_out(data_s1[5])
  );

  mdx_station #(.CTRL_WIDTH(3), .DATA_WIDTH(32)) u_out_p5_s2 (
    .clk(clk), .scan_en(scan_en),
    .ctrl_in(ctrl_s1[5]), .ctrl_out(ctrl_s2[5]),
    .data_in(data_s1[5]), .data_out(data_s2[5])
  );

  mdx_station #(.CTRL_WIDTH(3), .DATA_WIDTH(32)) u_out_p5_s3 (
    .clk(clk), .scan_en(scan_en),
    .ctrl_in(ctrl_s2[5]), .ctrl_out(ctrl_s3[5]),
    .data_in(data_s2[5]), .data_out(data_s3[5])
  );

  // Partition 6
  mdx_station #(.CTRL_WIDTH(3), .DATA_WIDTH(32)) u_out_p6_s1 (
    .clk(clk), .scan_en(scan_en),
    .ctrl_in({part_out_sat[6], part_cancel_sat[6], part_valid[6]}), .ctrl_out(ctrl_s1[6]),
    .data_in(part_data[6]), .data_out(data_s1[6])
  );

  mdx_station #(.CTRL_WIDTH(3), .DATA_WIDTH(32)) u_out_p6_s2 (
    .clk(clk), .scan_en(scan_en),
    .ctrl_in(ctrl_s1[6]), .ctrl_out(ctrl_s2[6]),
    .data_in(data_s1[6]), .data_out(data_s2[6])
  );

  mdx_station #(.CTRL_WIDTH(3), .DATA_WIDTH(32)) u_out_p6_s3 (
    .clk(clk), .scan_en(scan_en),
    .ctrl_in(ctrl_s2[6]), .ctrl_out(ctrl_s3[6]),
    .data_in(data_s2[6]), .data_out(data_s3[6])
  );

  // Partition 7
  mdx_station #(.CTRL_WIDTH(3), .DATA_WIDTH(32)) u_out_p7_s1 (
    .clk(clk), .scan_en(scan_en),
    .ctrl_in({part_out_sat[7], part_cancel_sat[7], part_valid[7]}), .ctrl_out(ctrl_s1[7]),
    .data_in(part_data[7]), .data_out(data_s1[7])
  );

  mdx_station #(.CTRL_WIDTH(3), .DATA_WIDTH(32)) u_out_p7_s2 (
    .clk(clk), .scan_en(scan_en),
    .ctrl_in(ctrl_s1[7]), .ctrl_out(ctrl_s2[7]),
    .data_in(data_s1[7]), .data_out(data_s2[7])
  );

  mdx_station #(.CTRL_WIDTH(3), .DATA_WIDTH(32)) u_out_p7_s3 (
    .clk(clk), .scan_en(scan_en),
    .ctrl_in(ctrl_s2[7]), .ctrl_out(ctrl_s3[7]),
    .data_in(data_s2[7]), .data_out(data_s3[7])
  );

  // East edge register
  // Carry out_first on the ungated side so that it is known from reset on, like out_valid
  mdx_station #(.CTRL_WIDTH(2), .DATA_WIDTH(256)) u_east (
    .clk(clk), .scan_en(scan_en),
    .ctrl_in({first_s3 & ctrl_s3[0][0], ctrl_s3[0][0]}), .ctrl_out({out_first, out_valid}),
    .data_in(data_s3), .data_out(out_data)
  );

  // Saturation pulses and credit return
  // The saturation pulses leave the output chains at their last stations,
  // near the east edge, and ride the credit return's four stations to the
  // register file in the west zone. A single-cycle path from the last
  // stations across the die missed setup by 49.5 ps at the slow corner
  // (sign-off of run top-13, u_reg_file.out_sticky[3]).
  localparam int STATUS_WIDTH = 2 * PARTITIONS + 1;

  logic [PARTITIONS-1:0]   cancel_sat_s3;
  logic [PARTITIONS-1:0]   out_sat_s3;
  logic [STATUS_WIDTH-1:0] status_s1;
  logic [STATUS_WIDTH-1:0] status_s2;
  logic [STATUS_WIDTH-1:0] status_s3;
  logic [STATUS_WIDTH-1:0] status_s4;

  for (genvar p = 0; p < PARTITIONS; p++) begin : g_status
    assign cancel_sat_s3[p] = ctrl_s3[p][1];
    assign out_sat_s3[p] = ctrl_s3[p][2];
  end

  mdx_station #(.CTRL_WIDTH(STATUS_WIDTH)) u_credit_s1 (
    .clk(clk), .scan_en(scan_en),
    .ctrl_in({out_sat_s3, cancel_sat_s3, out_credit}), .ctrl_out(status_s1),
    .data_in(1'b0), .data_out()
  );

  mdx_station #(.CTRL_WIDTH(STATUS_WIDTH)) u_credit_s2 (
    .clk(clk), .scan_en(scan_en),
    .ctrl_in(status_s1), .ctrl_out(status_s2),
    .data_in(1'b0), .data_out()
  );

  mdx_station #(.CTRL_WIDTH(STATUS_WIDTH)) u_credit_s3 (
    .clk(clk), .scan_en(scan_en),
    .ctrl_in(status_s2), .ctrl_out(status_s3),
    .data_in(1'b0), .data_out()
  );

  mdx_station #(.CTRL_WIDTH(STATUS_WIDTH)) u_credit_s4 (
    .clk(clk), .scan_en(scan_en),
    .ctrl_in(status_s3), .ctrl_out(status_s4),
    .data_in(1'b0), .data_out()
  );

  assign credit = status_s4[0];
  assign cancel_sat = status_s4[PARTITIONS:1];
  assign out_sat = status_s4[2*PARTITIONS:PARTITIONS+1];

endmodule
