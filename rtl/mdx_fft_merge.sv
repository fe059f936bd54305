// FFT carry-save merge of two products and a constant
module mdx_fft_merge #(
  parameter int WIDTH = 41
) (
  input  logic [WIDTH-1:0] common_sum,
  input  logic [WIDTH-1:0] common_carry,
  input  logic [WIDTH-1:0] own_sum,
  input  logic [WIDTH-1:0] own_carry,
  input  logic [WIDTH-1:0] constant,
  output logic [WIDTH-1:0] sum,
  output logic [WIDTH-1:0] carry
);

  // Carries out of the top bit are dropped: the sum is taken modulo 2^WIDTH
  logic [WIDTH-1:0] first_sum;
  logic [WIDTH-1:0] first_carry;
  logic [WIDTH-1:0] second_sum;
  logic [WIDTH-1:0] second_carry;

  assign first_sum = common_sum ^ common_carry ^ own_sum;
  assign first_carry = ((common_sum & common_carry) | (common_sum & own_sum) | (common_carry & own_sum)) << 1;
  assign second_sum = first_sum ^ first_carry ^ own_carry;
  assign second_carry = ((first_sum & first_carry) | (first_sum & own_carry) | (first_carry & own_carry)) << 1;
  assign sum = second_sum ^ second_carry ^ constant;
  assign carry = ((second_sum & second_carry) | (second_sum & constant) | (second_carry & constant)) << 1;

endmodule
