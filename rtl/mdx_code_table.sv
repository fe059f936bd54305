// Code table
module mdx_code_table (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,

  // Phasor generator
  input  logic        ph_read,
  input  logic [7:0]  ph_addr,

  // Register window, used only while idle
  input  logic        win_enable,
  input  logic        win_write,
  input  logic [7:0]  win_addr,
  input  logic [63:0] win_wdata,

  output logic [63:0] rdata
);

  logic       enable;
  logic [7:0] addr;

  assign enable = ph_read | win_enable;
  assign addr = win_enable ? win_addr : ph_addr;

  mdx_sram_256x64 u_sram (
    .clk       (clk),
    .test_mode (test_mode),
    .enable    (enable),
    .write     (win_enable & win_write),
    .addr      (addr),
    .wdata     (win_wdata),
    .rdata     (rdata)
  );

  // Enable the checks after a full reset
  // The table itself has no reset, but before one the read and window
  // controls upstream can hold any value.
  logic checking;

  mdx_check_enable u_check_enable (
    .clk      (clk),
    .rst_n    (rst_n),
    .checking (checking)
  );

  // Check that the window and the phasor generator never meet
  always_ff @(posedge clk) begin
    if (checking) begin
      assert (!(ph_read && win_enable));
    end
  end

endmodule
