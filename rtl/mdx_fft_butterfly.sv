// FFT delay-feedback butterfly stage
module mdx_fft_butterfly #(
  parameter int DELAY = 64,
  parameter int WIDTH = 21,
  parameter bit ROTATE = 1'b0
) (
  input  logic                    clk,
  input  logic                    pipe_clk,
  input  logic                    rst_n,
  input  logic                    enable,
  input  logic                    test_mode,
  input  logic                    in_active,
  input  logic [6:0]              in_position,
  input  logic signed [WIDTH-1:0] in_re,
  input  logic signed [WIDTH-1:0] in_im,
  output logic                    out_start,
  output logic                    out_active,
  output logic [6:0]              out_position,
  output logic signed [WIDTH:0]   out_re,
  output logic signed [WIDTH:0]   out_im
);

  localparam int MODE_BIT = $clog2(DELAY);

  logic                 combine;
  logic                 rotate;
  logic signed [WIDTH:0] wide_re;
  logic signed [WIDTH:0] wide_im;
  logic signed [WIDTH:0] head_re;
  logic signed [WIDTH:0] head_im;
  logic signed [WIDTH:0] operand_re;
  logic signed [WIDTH:0] operand_im;
  logic signed [WIDTH:0] plus_re;
  logic signed [WIDTH:0] minus_re;
  logic signed [WIDTH:0] plus_im;
  logic signed [WIDTH:0] minus_im;
  logic signed [WIDTH:0] store_re;
  logic signed [WIDTH:0] store_im;
  logic                 start_next;

  // Select the mode from the input position
  assign combine = in_active && in_position[MODE_BIT];

  // Rotate the last quarter of each block by -j, folded into the butterfly
  if (ROTATE) begin : g_rotate
    assign rotate = combine && in_position[MODE_BIT + 1];
  end else begin : g_no_rotate
    assign rotate = 1'b0;
  end

  assign wide_re = (WIDTH + 1)'(in_re);
  assign wide_im = (WIDTH + 1)'(in_im);
  assign operand_re = rotate ? wide_im : wide_re;
  assign operand_im = rotate ? wide_re : wide_im;

  // Form both sums and differences
  assign plus_re = head_re + operand_re;
  assign minus_re = head_re - operand_re;
  assign plus_im = head_im + operand_im;
  assign minus_im = head_im - operand_im;

  // Store the input while filling, the difference while combining
  always_comb begin
    if (!combine) begin
      store_re = wide_re;
      store_im = wide_im;
    end else if (rotate) begin
      store_re = minus_re;
      store_im = plus_im;
    end else begin
      store_re = minus_re;
      store_im = minus_im;
    end
  end

  // Output the delay line while filling, the sum while combining
  always_ff @(posedge pipe_clk) begin
    if (!combine) begin
      out_re <= head_re;
      out_im <= head_im;
    end else if (rotate) begin
      out_re <= plus_re;
      out_im <= minus_im;
    end else begin
      out_re <= plus_re;
      out_im <= plus_im;
    end
  end

  // Delay line
  if (DELAY >= 32) begin : g_ram
    mdx_fft_delay_ram #(
      .DELAY (DELAY),
      .WIDTH (2 * (WIDTH + 1))
    ) u_delay (
      .clk       (clk),
      .pipe_clk  (pipe_clk),
      .rst_n     (rst_n),
      .enable    (enable),
      .test_mode (test_mode),
      .data_in   ({store_im, store_re}),
      .data_out  ({head_im, head_re})
    );
  end else begin : g_flops
    mdx_fft_delay_line #(
      .DELAY (DELAY),
      .WIDTH (2 * (WIDTH + 1))
    ) u_delay (
      .clk      (pipe_clk),
      .data_in  ({store_im, store_re}),
      .data_out ({head_im, head_re})
    );
  end

  // Output value 0 is the sum of input values 0 and DELAY
  assign start_next = in_active && (in_position == 7'(DELAY));

  mdx_fft_position u_position (
    .clk        (pipe_clk),
    .rst_n      (rst_n),
    .start_next (start_next),
    .start      (out_start),
    .active     (out_active),
    .position   (out_position)
  );

endmodule
