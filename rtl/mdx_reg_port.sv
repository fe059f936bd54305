// Register port
module mdx_reg_port (
  // Register port clock domain
  input  logic        reg_clk,
  input  logic        reg_rst_n,
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [7:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  // Main clock domain
  input  logic        clk,
  input  logic        main_ready,
  output logic        access,
  output logic        write,
  output logic [7:0]  addr,
  output logic [31:0] wdata,
  input  logic [31:0] rdata,
  input  logic        done,

  input  logic        test_mode
);

  // Port reset in both clocks
  logic port_rst_n;
  logic clk_rst_n;

  mdx_reset_sync u_reg_rst_sync (
    .clk        (reg_clk),
    .rst_n      (reg_rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (port_rst_n)
  );

  mdx_reset_sync u_clk_rst_sync (
    .clk        (clk),
    .rst_n      (reg_rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (clk_rst_n)
  );

  // Bring the request into clk
  logic request;

  mdx_sync u_req_sync (
    .clk      (clk),
    .rst_n    (clk_rst_n),
    .async_in (reg_req),
    .sync_out (request)
  );

  // Perform the access once the main domain is out of reset
  logic busy;
  logic acknowledge;
  logic start;
  logic [31:0] read_data;

  assign start = request && !access && !busy && !acknowledge;

  always_ff @(posedge clk) begin
    if (!clk_rst_n) begin
      access <= 1'b0;
      busy <= 1'b0;
      acknowledge <= 1'b0;
    end else begin
      access <= start && main_ready;
      if (access) begin
        busy <= 1'b1;
      end else if (busy && done) begin
        busy <= 1'b0;
        acknowledge <= 1'b1;
      end else if (acknowledge && !request) begin
        acknowledge <= 1'b0;
      end
    end
  end

  // Sample the request fields, held stable by the handshake
  always_ff @(posedge clk) begin
    if (start) begin
      write <= reg_write;
      addr <= reg_addr;
      wdata <= reg_wdata;
    end
  end

  always_ff @(posedge clk) begin
    if (!clk_rst_n) begin
      read_data <= '0;
    end else if (busy && done) begin
      read_data <= rdata;
    end
  end

  // Return the acknowledge to reg_clk
  logic ack_sync;

  mdx_sync u_ack_sync (
    .clk      (reg_clk),
    .rst_n    (port_rst_n),
    .async_in (acknowledge),
    .sync_out (ack_sync)
  );

  // Capture the read data as the acknowledge rises; read_data is stable while acknowledged
  always_ff @(posedge reg_clk) begin
    if (!port_rst_n) begin
      reg_ack <= 1'b0;
    end else begin
      reg_ack <= ack_sync;
    end
  end

  always_ff @(posedge reg_clk) begin
    if (ack_sync && !reg_ack) begin
      reg_rdata <= read_data;
    end
  end

endmodule
