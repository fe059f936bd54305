// Assertion enable
module mdx_check_enable (
  input  logic clk,
  input  logic rst_n,
  output logic checking
);

  // Turn the checks on after a reset of the minimum length. Registers start
  // at random values in simulation, and so does a reset until it has passed
  // its pipeline stages, so a shorter low phase does not count. Only
  // assertions read the result, so synthesis removes this logic.
  localparam int RESET_MIN_CYCLES = 16;

  logic [4:0] reset_length = '0;
  logic       enabled = 1'b0;

  always_ff @(posedge clk) begin
    if (rst_n) begin
      reset_length <= '0;
    end else if (reset_length != 5'(RESET_MIN_CYCLES)) begin
      reset_length <= reset_length + 5'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset_length == 5'(RESET_MIN_CYCLES)) begin
      enabled <= 1'b1;
    end
  end

  assign checking = enabled;

endmodule
