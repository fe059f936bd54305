// FFT stream position
module mdx_fft_position (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       start_next,
  output logic       start,
  output logic       active,
  output logic [6:0] position
);

  // Track the 128 values of a sweep
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start <= 1'b0;
      active <= 1'b0;
    end else begin
      start <= start_next;
      if (start_next) begin
        active <= 1'b1;
      end else if (position == 7'd127) begin
        active <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start_next) begin
      position <= '0;
    end else if (active) begin
      position <= position + 7'd1;
    end
  end

  // Enable the checks after a full reset
  logic checking;

  mdx_check_enable u_check_enable (
    .clk      (clk),
    .rst_n    (rst_n),
    .checking (checking)
  );

  // Check that sweeps never overlap
  always_ff @(posedge clk) begin
    if (checking && rst_n) begin
      assert (!(start_next && active && position != 7'd127));
    end
  end

endmodule
