// FFT twiddle multiplier for L = 8
module mdx_fft_twiddle8 #(
  parameter int WIDTH = 27
) (
  input  logic                    pipe_clk,
  input  logic                    rst_n,
  input  logic                    in_start,
  input  logic [6:0]              in_position,
  input  logic signed [WIDTH-1:0] in_re,
  input  logic signed [WIDTH-1:0] in_im,
  output logic                    out_start,
  output logic                    out_active,
  output logic [6:0]              out_position,
  output logic signed [WIDTH-1:0] out_re,
  output logic signed [WIDTH-1:0] out_im
);

  // The only twiddles of L = 8 are T[0], T[16], T[32] and T[48], with
  // T[16] = (11585, 11585), T[32] = (0, 16384) and T[48] = (-11585, 11585).
  // Multiplying by conj(T[16]) or conj(T[48]) is 11585 times a sum or a
  // difference of the components, which is exact before the rounding.
  localparam int SUM_WIDTH = WIDTH + 15;
  localparam logic signed [SUM_WIDTH-1:0] HALF = SUM_WIDTH'(8192);

  logic signed [WIDTH:0] wide_re;
  logic signed [WIDTH:0] wide_im;
  logic signed [WIDTH:0] operand_re;
  logic signed [WIDTH:0] operand_im;
  logic                  odd;

  assign wide_re = (WIDTH + 1)'(in_re);
  assign wide_im = (WIDTH + 1)'(in_im);
  assign odd = in_position[0];

  // Select the operands by segment
  always_comb begin
    if (!odd || in_position[2:1] == 2'd0) begin
      operand_re = wide_re;
      operand_im = wide_im;
    end else if (in_position[2:1] == 2'd1) begin
      operand_re = wide_im;
      operand_im = -wide_re;
    end else if (in_position[2:1] == 2'd2) begin
      operand_re = wide_re + wide_im;
      operand_im = wide_im - wide_re;
    end else begin
      operand_re = wide_im - wide_re;
      operand_im = -wide_re - wide_im;
    end
  end

  logic                  start_a;
  logic                  scale;
  logic signed [WIDTH:0] value_re;
  logic signed [WIDTH:0] value_im;

  always_ff @(posedge pipe_clk) begin
    value_re <= operand_re;
    value_im <= operand_im;
    scale <= odd && in_position[2];
  end

  // Multiply by 11585 = 2^13 + 2^11 + 2^10 + 2^8 + 2^6 + 1 and round by 14 bits
  logic signed [SUM_WIDTH-1:0] long_re;
  logic signed [SUM_WIDTH-1:0] long_im;
  logic signed [SUM_WIDTH-1:0] sum_re;
  logic signed [SUM_WIDTH-1:0] sum_im;

  assign long_re = SUM_WIDTH'(value_re);
  assign long_im = SUM_WIDTH'(value_im);
  assign sum_re = (long_re <<< 13) + (long_re <<< 11) + (long_re <<< 10) + (long_re <<< 8)
                + (long_re <<< 6) + long_re + HALF;
  assign sum_im = (long_im <<< 13) + (long_im <<< 11) + (long_im <<< 10) + (long_im <<< 8)
                + (long_im <<< 6) + long_im + HALF;

  always_ff @(posedge pipe_clk) begin
    if (scale) begin
      out_re <= sum_re[14 +: WIDTH];
      out_im <= sum_im[14 +: WIDTH];
    end else begin
      out_re <= value_re[WIDTH-1:0];
      out_im <= value_im[WIDTH-1:0];
    end
  end

  // Carry the sweep start along
  always_ff @(posedge pipe_clk) begin
    if (!rst_n) begin
      start_a <= 1'b0;
    end else begin
      start_a <= in_start;
    end
  end

  mdx_fft_position u_position (
    .clk        (pipe_clk),
    .rst_n      (rst_n),
    .start_next (start_a),
    .start      (out_start),
    .active     (out_active),
    .position   (out_position)
  );

endmodule
