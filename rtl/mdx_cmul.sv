// Pipelined complex multiplier
module mdx_cmul #(
  parameter int A_WIDTH = 16,
  parameter int OUT_WIDTH = 16,
  parameter int SHIFT = 14,
  parameter bit CONJUGATE = 1'b0
) (
  input  logic                        clk,

  // a and the Booth digits of b, {negative, two, one} a digit
  input  logic signed [A_WIDTH-1:0]   a_re,
  input  logic signed [A_WIDTH-1:0]   a_im,
  input  logic [23:0]                 b_re_digits,
  input  logic [23:0]                 b_im_digits,

  // Rounded product, one cycle after the inputs
  output logic signed [OUT_WIDTH-1:0] product_re,
  output logic signed [OUT_WIDTH-1:0] product_im
);

  localparam int ROW_WIDTH = A_WIDTH + 1;
  localparam int WIDTH = A_WIDTH + 18;

  // Rows are stored with their sign bit flipped, which adds 2^A_WIDTH to
  // each of the eight rows of a product. The sum of the two products of a
  // component is then too large by 2 * 21845 * 2^A_WIDTH, taken off in the
  // final add together with the rounding constant.
  localparam logic [WIDTH-1:0] BIAS = WIDTH'(2 * 21845) << A_WIDTH;
  localparam logic [WIDTH-1:0] CORRECTION = (WIDTH'(1) << (SHIFT - 1)) - BIAS;

  // Eight Booth rows of value times digits, negated when negate is set
  function automatic logic [7:0][WIDTH-1:0] booth_rows(
    input logic signed [A_WIDTH-1:0] value,
    input logic [23:0]               digits,
    input logic                      negate
  );
    logic [ROW_WIDTH-1:0] magnitude;
    logic [ROW_WIDTH-1:0] row;
    logic                 negative;
    logic [7:0][WIDTH-1:0] rows;
    for (int k = 0; k < 8; k++) begin
      negative = digits[3*k+2] ^ negate;
      if (digits[3*k]) begin
        magnitude = ROW_WIDTH'(value);
      end else if (digits[3*k+1]) begin
        magnitude = {value, 1'b0};
      end else begin
        magnitude = '0;
      end
      row = negative ? ~magnitude : magnitude;
      row[ROW_WIDTH-1] = ~row[ROW_WIDTH-1];
      rows[k] = WIDTH'(row) << (2 * k);
    end

    // The +1 of an inverted row goes into a free low bit of the next row
    for (int k = 1; k < 8; k++) begin
      rows[k] = rows[k] | (WIDTH'(digits[3*k-1] ^ negate) << (2 * k - 2));
    end
    return rows;
  endfunction

  // Rows of the four real products
  logic [7:0][WIDTH-1:0] rows_re_re;
  logic [7:0][WIDTH-1:0] rows_im_im;
  logic [7:0][WIDTH-1:0] rows_re_im;
  logic [7:0][WIDTH-1:0] rows_im_re;
  logic [1:0]            last_re;
  logic [1:0]            last_im;

  // cmul: re = ar br - ai bi, im = ar bi + ai br
  // cmulc: re = ar br + ai bi, im = ai br - ar bi
  assign rows_re_re = booth_rows(a_re, b_re_digits, 1'b0);
  assign rows_im_im = booth_rows(a_im, b_im_digits, !CONJUGATE);
  assign rows_re_im = booth_rows(a_re, b_im_digits, CONJUGATE);
  assign rows_im_re = booth_rows(a_im, b_re_digits, 1'b0);
  assign last_re = {b_im_digits[23] ^ !CONJUGATE, b_re_digits[23]};
  assign last_im = {b_im_digits[23] ^ CONJUGATE, b_re_digits[23]};

  // Compress each component to carry-save form
  logic [WIDTH-1:0] tree_sum_re;
  logic [WIDTH-1:0] tree_carry_re;
  logic [WIDTH-1:0] tree_sum_im;
  logic [WIDTH-1:0] tree_carry_im;

  mdx_cmul_tree #(
    .ROWS  (16),
    .WIDTH (WIDTH)
  ) u_tree_re (
    .rows  ({rows_re_re, rows_im_im}),
    .sum   (tree_sum_re),
    .carry (tree_carry_re)
  );

  mdx_cmul_tree #(
    .ROWS  (16),
    .WIDTH (WIDTH)
  ) u_tree_im (
    .rows  ({rows_re_im, rows_im_re}),
    .sum   (tree_sum_im),
    .carry (tree_carry_im)
  );

  logic [WIDTH-1:0] sum_re;
  logic [WIDTH-1:0] carry_re;
  logic [WIDTH-1:0] sum_im;
  logic [WIDTH-1:0] carry_im;
  logic [1:0]       last_negative_re;
  logic [1:0]       last_negative_im;

  always_ff @(posedge clk) begin
    sum_re <= tree_sum_re;
    carry_re <= tree_carry_re;
    sum_im <= tree_sum_im;
    carry_im <= tree_carry_im;
    last_negative_re <= last_re;
    last_negative_im <= last_im;
  end

  // Final add, round half up
  logic signed [WIDTH-1:0] total_re;
  logic signed [WIDTH-1:0] total_im;

  assign total_re = sum_re + carry_re + CORRECTION
                  + (WIDTH'(last_negative_re[0]) << 14) + (WIDTH'(last_negative_re[1]) << 14);
  assign total_im = sum_im + carry_im + CORRECTION
                  + (WIDTH'(last_negative_im[0]) << 14) + (WIDTH'(last_negative_im[1]) << 14);

  assign product_re = OUT_WIDTH'(total_re >>> SHIFT);
  assign product_im = OUT_WIDTH'(total_im >>> SHIFT);

endmodule
