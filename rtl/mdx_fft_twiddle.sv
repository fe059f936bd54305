// FFT twiddle multiplier
module mdx_fft_twiddle #(
  parameter int LENGTH = 128,
  parameter int WIDTH = 23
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

  localparam int QUARTER_BITS = $clog2(LENGTH / 4);
  localparam int STRIDE_BITS = $clog2(128 / LENGTH);
  localparam int PRODUCT_WIDTH = WIDTH + 17;
  localparam int SUM_WIDTH = WIDTH + 18;

  logic [1:0]              segment;
  logic [QUARTER_BITS-1:0] offset;
  logic [6:0]              step;
  logic [6:0]              index;
  logic signed [15:0]      rom_cos;
  logic signed [15:0]      rom_sin;

  // Look up W = conj(T[offset * e(segment) * 128 / LENGTH]), e = (0, 2, 1, 3)
  assign segment = in_position[QUARTER_BITS +: 2];
  assign offset = in_position[QUARTER_BITS-1:0];

  always_comb begin
    case (segment)
      2'd0: step = 7'd0;
      2'd1: step = 7'(offset) << 1;
      2'd2: step = 7'(offset);
      default: step = 7'(offset) + (7'(offset) << 1);
    endcase
  end

  assign index = step << STRIDE_BITS;

  mdx_twiddle_rom u_rom (
    .index     (index),
    .cos_value (rom_cos),
    .sin_value (rom_sin)
  );

  // Multiply with three products: with t = cos (re + im),
  // re = t - im (cos - sin) and im = t - re (cos + sin). Both sums of cos
  // and sin stay below 23,171 in magnitude, so they fit 16 bits.
  logic signed [15:0] cos_minus_sin;
  logic signed [15:0] cos_plus_sin;
  logic [23:0]        cos_digits_next;
  logic [23:0]        real_digits_next;
  logic [23:0]        imag_digits_next;

  assign cos_minus_sin = rom_cos - rom_sin;
  assign cos_plus_sin = rom_cos + rom_sin;

  mdx_fft_booth_recode u_cos_recode (
    .value  (rom_cos),
    .negate (1'b0),
    .digits (cos_digits_next)
  );

  mdx_fft_booth_recode u_real_recode (
    .value  (cos_minus_sin),
    .negate (1'b1),
    .digits (real_digits_next)
  );

  mdx_fft_booth_recode u_imag_recode (
    .value  (cos_plus_sin),
    .negate (1'b1),
    .digits (imag_digits_next)
  );

  // Register the digits beside the data
  logic                    start_a;
  logic signed [WIDTH:0]   data_re_plus_im;
  logic signed [WIDTH-1:0] data_re;
  logic signed [WIDTH-1:0] data_im;
  logic [23:0]             cos_digits;
  logic [23:0]             real_digits;
  logic [23:0]             imag_digits;

  always_ff @(posedge pipe_clk) begin
    data_re_plus_im <= (WIDTH + 1)'(in_re) + (WIDTH + 1)'(in_im);
    data_re <= in_re;
    data_im <= in_im;
    cos_digits <= cos_digits_next;
    real_digits <= real_digits_next;
    imag_digits <= imag_digits_next;
  end

  // Form the three products in carry-save form
  logic [PRODUCT_WIDTH:0]   common_sum_next;
  logic [PRODUCT_WIDTH:0]   common_carry_next;
  logic [PRODUCT_WIDTH-1:0] real_sum_next;
  logic [PRODUCT_WIDTH-1:0] real_carry_next;
  logic [PRODUCT_WIDTH-1:0] imag_sum_next;
  logic [PRODUCT_WIDTH-1:0] imag_carry_next;
  logic [2:0]               last_negate_next;

  mdx_fft_booth_product #(
    .WIDTH (WIDTH + 1)
  ) u_common (
    .data        (data_re_plus_im),
    .digits      (cos_digits),
    .sum         (common_sum_next),
    .carry       (common_carry_next),
    .last_negate (last_negate_next[0])
  );

  mdx_fft_booth_product #(
    .WIDTH (WIDTH)
  ) u_real (
    .data        (data_im),
    .digits      (real_digits),
    .sum         (real_sum_next),
    .carry       (real_carry_next),
    .last_negate (last_negate_next[1])
  );

  mdx_fft_booth_product #(
    .WIDTH (WIDTH)
  ) u_imag (
    .data        (data_re),
    .digits      (imag_digits),
    .sum         (imag_sum_next),
    .carry       (imag_carry_next),
    .last_negate (last_negate_next[2])
  );

  // Merge the products per output, with the row offsets and the rounding
  localparam logic [SUM_WIDTH-1:0] COMMON_OFFSET = SUM_WIDTH'(21845) << (WIDTH + 1);
  localparam logic [SUM_WIDTH-1:0] OTHER_OFFSET = SUM_WIDTH'(21845) << WIDTH;
  localparam logic [SUM_WIDTH-1:0] ROUNDING = SUM_WIDTH'(8192) - COMMON_OFFSET - OTHER_OFFSET;

  logic [SUM_WIDTH-1:0] common_sum;
  logic [SUM_WIDTH-1:0] common_carry;
  logic [SUM_WIDTH-1:0] real_constant;
  logic [SUM_WIDTH-1:0] imag_constant;
  logic [SUM_WIDTH-1:0] re_sum_next;
  logic [SUM_WIDTH-1:0] re_carry_next;
  logic [SUM_WIDTH-1:0] im_sum_next;
  logic [SUM_WIDTH-1:0] im_carry_next;

  assign common_sum = SUM_WIDTH'(common_sum_next);
  assign common_carry = SUM_WIDTH'(common_carry_next);
  assign real_constant = ROUNDING
                       + ((SUM_WIDTH'(last_negate_next[0]) + SUM_WIDTH'(last_negate_next[1])) << 14);
  assign imag_constant = ROUNDING
                       + ((SUM_WIDTH'(last_negate_next[0]) + SUM_WIDTH'(last_negate_next[2])) << 14);

  mdx_fft_merge #(
    .WIDTH (SUM_WIDTH)
  ) u_merge_re (
    .common_sum   (common_sum),
    .common_carry (common_carry),
    .own_sum      (SUM_WIDTH'(real_sum_next)),
    .own_carry    (SUM_WIDTH'(real_carry_next)),
    .constant     (real_constant),
    .sum          (re_sum_next),
    .carry        (re_carry_next)
  );

  mdx_fft_merge #(
    .WIDTH (SUM_WIDTH)
  ) u_merge_im (
    .common_sum   (common_sum),
    .common_carry (common_carry),
    .own_sum      (SUM_WIDTH'(imag_sum_next)),
    .own_carry    (SUM_WIDTH'(imag_carry_next)),
    .constant     (imag_constant),
    .sum          (im_sum_next),
    .carry        (im_carry_next)
  );

  logic                 start_b;
  logic [SUM_WIDTH-1:0] re_sum;
  logic [SUM_WIDTH-1:0] re_carry;
  logic [SUM_WIDTH-1:0] im_sum;
  logic [SUM_WIDTH-1:0] im_carry;

  always_ff @(posedge pipe_clk) begin
    re_sum <= re_sum_next;
    re_carry <= re_carry_next;
    im_sum <= im_sum_next;
    im_carry <= im_carry_next;
  end

  // Resolve the carries and round by 14 bits
  logic [SUM_WIDTH-1:0] total_re;
  logic [SUM_WIDTH-1:0] total_im;

  assign total_re = re_sum + re_carry;
  assign total_im = im_sum + im_carry;

  always_ff @(posedge pipe_clk) begin
    out_re <= total_re[14 +: WIDTH];
    out_im <= total_im[14 +: WIDTH];
  end

  // Carry the sweep start along
  always_ff @(posedge pipe_clk) begin
    if (!rst_n) begin
      start_a <= 1'b0;
      start_b <= 1'b0;
    end else begin
      start_a <= in_start;
      start_b <= start_a;
    end
  end

  mdx_fft_position u_position (
    .clk        (pipe_clk),
    .rst_n      (rst_n),
    .start_next (start_b),
    .start      (out_start),
    .active     (out_active),
    .position   (out_position)
  );

endmodule
