// Rotator
module mdx_rotator (
  input  logic               clk,
  input  logic               rst_n,

  // Phasor of sample n in S + n
  input  logic signed [15:0] phasor_re,
  input  logic signed [15:0] phasor_im,

  // Residual word from the write-back register, even sample in S + n + 7
  input  logic               word_valid,
  input  logic               word_first,
  input  logic [63:0]        word,

  // Rotated sample n in S + n + 9
  output logic               out_valid,
  output logic               out_start,
  output logic signed [20:0] out_re,
  output logic signed [20:0] out_im
);

  localparam int PHASOR_DELAY = 7;

  // Delay the phasor to meet its residual
  logic signed [PHASOR_DELAY-1:0][15:0] delay_re;
  logic signed [PHASOR_DELAY-1:0][15:0] delay_im;

  always_ff @(posedge clk) begin
    delay_re <= {delay_re[PHASOR_DELAY-2:0], phasor_re};
    delay_im <= {delay_im[PHASOR_DELAY-2:0], phasor_im};
  end

  // Serialise the word, even sample first
  logic               odd_turn;
  logic signed [15:0] sample_re;
  logic signed [15:0] sample_im;
  logic               sample_valid;
  logic               sample_start;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      odd_turn <= 1'b0;
    end else begin
      odd_turn <= word_valid;
    end
  end

  assign sample_re = odd_turn ? word[47:32] : word[15:0];
  assign sample_im = odd_turn ? word[63:48] : word[31:16];
  assign sample_valid = word_valid | odd_turn;
  assign sample_start = word_valid & word_first;

  // Multiply by the conjugate phasor
  logic [23:0] phasor_re_digits;
  logic [23:0] phasor_im_digits;

  mdx_cmul_recode u_recode_re (
    .value  (delay_re[PHASOR_DELAY-1]),
    .digits (phasor_re_digits)
  );

  mdx_cmul_recode u_recode_im (
    .value  (delay_im[PHASOR_DELAY-1]),
    .digits (phasor_im_digits)
  );

  logic signed [20:0] product_re;
  logic signed [20:0] product_im;

  mdx_cmul #(
    .A_WIDTH   (16),
    .OUT_WIDTH (21),
    .SHIFT     (10),
    .CONJUGATE (1'b1)
  ) u_mul (
    .clk         (clk),
    .a_re        (sample_re),
    .a_im        (sample_im),
    .b_re_digits (phasor_re_digits),
    .b_im_digits (phasor_im_digits),
    .product_re  (product_re),
    .product_im  (product_im)
  );

  // Output register
  logic product_valid;
  logic product_start;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
      product_start <= 1'b0;
      out_valid <= 1'b0;
      out_start <= 1'b0;
    end else begin
      product_valid <= sample_valid;
      product_start <= sample_start;
      out_valid <= product_valid;
      out_start <= product_start;
    end
  end

  always_ff @(posedge clk) begin
    out_re <= product_re;
    out_im <= product_im;
  end

endmodule
