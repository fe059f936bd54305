// Radix-4 Booth recoder
module mdx_cmul_recode (
  input  logic [15:0] value,
  output logic [23:0] digits
);

  // Digit k is {negative, two, one} from bits 2k+1, 2k and 2k-1
  always_comb begin
    for (int k = 0; k < 8; k++) begin
      logic [2:0] bits;
      bits = (k == 0) ? {value[1:0], 1'b0} : value[2*k-1 +: 3];
      digits[3*k] = bits[1] ^ bits[0];
      digits[3*k+1] = (bits[2] ^ bits[1]) & ~(bits[1] ^ bits[0]);
      digits[3*k+2] = bits[2];
    end
  end

endmodule
