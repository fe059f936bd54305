// FFT register-file delay line
module mdx_fft_delay_ram #(
  parameter int DELAY = 64,
  parameter int WIDTH = 44
) (
  input  logic             clk,
  input  logic             pipe_clk,
  input  logic             rst_n,
  input  logic             enable,
  input  logic             test_mode,
  input  logic [WIDTH-1:0] data_in,
  output logic [WIDTH-1:0] data_out
);

  localparam int ADDR_WIDTH = $clog2(DELAY);
  localparam int MACRO_WIDTH = (DELAY == 64) ? 64 : 46;

  // The write and read registers take two of the DELAY cycles, so the read
  // address runs three words ahead of the write address and the macro never
  // sees a read and a write of one word in one cycle.
  localparam logic [ADDR_WIDTH-1:0] READ_AHEAD = ADDR_WIDTH'(3);

  logic [ADDR_WIDTH-1:0]  write_address;
  logic [ADDR_WIDTH-1:0]  read_address;
  logic [WIDTH-1:0]       write_data;
  logic [MACRO_WIDTH-1:0] write_word;
  logic [MACRO_WIDTH-1:0] read_word;

  // Advance the address with the pipeline
  always_ff @(posedge pipe_clk) begin
    if (!rst_n) begin
      write_address <= '0;
    end else begin
      write_address <= write_address + 1'b1;
    end
  end

  assign read_address = write_address + READ_AHEAD;

  // Register the write data and the read data
  always_ff @(posedge pipe_clk) begin
    write_data <= data_in;
    data_out <= read_word[WIDTH-1:0];
  end

  assign write_word = MACRO_WIDTH'(write_data);

  if (DELAY == 64) begin : g_regfile_64
    mdx_regfile_64x64 u_regfile (
      .clk       (clk),
      .test_mode (test_mode),
      .write     (enable),
      .waddr     (write_address),
      .wdata     (write_word),
      .read      (enable),
      .raddr     (read_address),
      .rdata     (read_word)
    );
  end else begin : g_regfile_32
    mdx_regfile_32x46 u_regfile (
      .clk       (clk),
      .test_mode (test_mode),
      .write     (enable),
      .waddr     (write_address),
      .wdata     (write_word),
      .read      (enable),
      .raddr     (read_address),
      .rdata     (read_word)
    );
  end

  // Check the port rule of the macro
  always_ff @(posedge clk) begin
    if (rst_n && enable) begin
      assert (read_address != write_address);
    end
  end

endmodule
