// FFT radix-4 Booth recoder
module mdx_fft_booth_recode (
  input  logic [15:0] value,
  input  logic        negate,
  output logic [23:0] digits
);

  // Digit k is {neg, two, one} from bits 2k+1, 2k and 2k-1. Flipping every
  // neg bit gives the digits of -value, since an inverted zero row plus its
  // +1 is still zero.
  always_comb begin
    for (int k = 0; k < 8; k++) begin
      logic [2:0] bits;
      bits = (k == 0) ? {value[1:0], 1'b0} : value[2 * k - 1 +: 3];
      digits[3 * k] = bits[1] ^ bits[0];
      digits[3 * k + 1] = (bits[2] ^ bits[1]) & ~(bits[1] ^ bits[0]);
      digits[3 * k + 2] = bits[2] ^ negate;
    end
  end

endmodule
