// Transport station
module mdx_station #(
  parameter int CTRL_WIDTH = 1,
  parameter int DATA_WIDTH = 0,
  localparam int DATA_PORT_WIDTH = (DATA_WIDTH > 0) ? DATA_WIDTH : 1
) (
  input  logic                       clk,
  input  logic                       scan_en,

  // Ungated bits, bit 0 qualifies the data
  input  logic [CTRL_WIDTH-1:0]      ctrl_in,
  output logic [CTRL_WIDTH-1:0]      ctrl_out,

  // Gated data
  input  logic [DATA_PORT_WIDTH-1:0] data_in,
  output logic [DATA_PORT_WIDTH-1:0] data_out
);

  // Keep every station's registers
  // Stations of different partitions and pairs carry equal bits, and
  // synthesis would otherwise merge them into one register that drives the
  // whole spine.
  (* keep *)
  always_ff @(posedge clk) begin
    ctrl_out <= ctrl_in;
  end

  if (DATA_WIDTH > 0) begin : g_data
    logic gated_clk;

    mdx_clock_gate u_gate (
      .clk       (clk),
      .enable    (ctrl_in[0]),
      .scan_en   (scan_en),
      .gated_clk (gated_clk)
    );

    (* keep *)
    always_ff @(posedge gated_clk) begin
      data_out <= data_in;
    end
  end else begin : g_no_data
    assign data_out = '0;
  end

endmodule
