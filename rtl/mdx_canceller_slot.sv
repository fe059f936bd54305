// Regeneration datapath of one cancel slot
module mdx_canceller_slot (
  input  logic               clk,

  // Pick of the sweep, taken with the sweep start
  input  logic               load,
  input  logic signed [19:0] scaled_re,
  input  logic signed [19:0] scaled_im,
  input  logic [6:0]         bin,

  // Restarts the twiddle index, one cycle after the sweep start
  input  logic               index_start,

  // Booth digits of the phasor, {negative, two, one} a digit
  input  logic [23:0]        digits_re,
  input  logic [23:0]        digits_im,

  // Regenerated sample, three cycles after its digits
  output logic signed [17:0] regen_re,
  output logic signed [17:0] regen_im
);

  // Pick registers
  logic signed [19:0] a_re;
  logic signed [19:0] a_im;
  logic [6:0]         k;

  always_ff @(posedge clk) begin
    if (load) begin
      a_re <= scaled_re;
      a_im <= scaled_im;
      k <= bin;
    end
  end

  // Phasor multiply
  logic signed [19:0] u_next_re;
  logic signed [19:0] u_next_im;

  mdx_cmul #(
    .A_WIDTH   (20),
    .OUT_WIDTH (20),
    .SHIFT     (14),
    .CONJUGATE (1'b0)
  ) u_phasor_mul (
    .clk         (clk),
    .a_re        (a_re),
    .a_im        (a_im),
    .b_re_digits (digits_re),
    .b_im_digits (digits_im),
    .product_re  (u_next_re),
    .product_im  (u_next_im)
  );

  logic signed [19:0] u_re;
  logic signed [19:0] u_im;

  always_ff @(posedge clk) begin
    u_re <= u_next_re;
    u_im <= u_next_im;
  end

  // Twiddle index k n, one step a sample
  logic [6:0] index;

  always_ff @(posedge clk) begin
    if (index_start) begin
      index <= '0;
    end else begin
      index <= index + k;
    end
  end

  // Twiddle lookup, kept as Booth digits
  logic signed [15:0] rom_cos;
  logic signed [15:0] rom_sin;
  logic [23:0]        rom_cos_digits;
  logic [23:0]        rom_sin_digits;
  logic [23:0]        twiddle_re_digits;
  logic [23:0]        twiddle_im_digits;

  mdx_twiddle_rom u_rom (
    .index     (index),
    .cos_value (rom_cos),
    .sin_value (rom_sin)
  );

  mdx_cmul_recode u_recode_cos (
    .value  (rom_cos),
    .digits (rom_cos_digits)
  );

  mdx_cmul_recode u_recode_sin (
    .value  (rom_sin),
    .digits (rom_sin_digits)
  );

  always_ff @(posedge clk) begin
    twiddle_re_digits <= rom_cos_digits;
    twiddle_im_digits <= rom_sin_digits;
  end

  // Twiddle multiply
  mdx_cmul #(
    .A_WIDTH   (20),
    .OUT_WIDTH (18),
    .SHIFT     (17),
    .CONJUGATE (1'b0)
  ) u_twiddle_mul (
    .clk         (clk),
    .a_re        (u_re),
    .a_im        (u_im),
    .b_re_digits (twiddle_re_digits),
    .b_im_digits (twiddle_im_digits),
    .product_re  (regen_re),
    .product_im  (regen_im)
  );

endmodule
