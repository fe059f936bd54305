// FFT flip-flop delay line
module mdx_fft_delay_line #(
  parameter int DELAY = 16,
  parameter int WIDTH = 48
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] data_in,
  output logic [WIDTH-1:0] data_out
);

  // Invert at every tap, so that flip-flops with only an inverted output
  // chain without an inverter between them
  logic [WIDTH-1:0] taps [DELAY];

  always_ff @(posedge clk) begin
    taps[0] <= ~data_in;
    for (int k = 1; k < DELAY; k++) begin
      taps[k] <= ~taps[k - 1];
    end
  end

  if (DELAY % 2 == 0) begin : g_even
    assign data_out = taps[DELAY - 1];
  end else begin : g_odd
    assign data_out = ~taps[DELAY - 1];
  end

endmodule
