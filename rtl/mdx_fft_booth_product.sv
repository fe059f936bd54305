// FFT radix-4 Booth product in carry-save form
module mdx_fft_booth_product #(
  parameter int WIDTH = 23
) (
  input  logic signed [WIDTH-1:0] data,
  input  logic [23:0]             digits,
  output logic [WIDTH+16:0]       sum,
  output logic [WIDTH+16:0]       carry,
  output logic                    last_negate
);

  // Each digit is {neg, two, one} with weight 4^k. A row is stored with its
  // sign bit flipped, which makes it unsigned and 2^WIDTH larger, so that
  // sum + carry + 2^14 last_negate = data * digits + 21845 * 2^WIDTH exactly.
  localparam int ROW_WIDTH = WIDTH + 1;
  localparam int OUT_WIDTH = WIDTH + 17;

  logic [OUT_WIDTH-1:0] rows [8];

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      logic [ROW_WIDTH-1:0] magnitude;
      logic [ROW_WIDTH-1:0] row;
      if (digits[3 * k]) begin
        magnitude = ROW_WIDTH'(data);
      end else if (digits[3 * k + 1]) begin
        magnitude = {data, 1'b0};
      end else begin
        magnitude = '0;
      end
      row = digits[3 * k + 2] ? ~magnitude : magnitude;
      row[ROW_WIDTH-1] = ~row[ROW_WIDTH-1];
      rows[k] = OUT_WIDTH'(row) << (2 * k);
    end

    // Put the +1 of an inverted row into a free low bit of the next row
    for (int k = 1; k < 8; k++) begin
      rows[k][2 * k - 2] = digits[3 * k - 1];
    end
  end

  assign last_negate = digits[23];

  // Compress eight rows to two in four carry-save levels
  logic [OUT_WIDTH-1:0] level1_sum [2];
  logic [OUT_WIDTH-1:0] level1_carry [2];
  logic [OUT_WIDTH-1:0] level2_sum [2];
  logic [OUT_WIDTH-1:0] level2_carry [2];
  logic [OUT_WIDTH-1:0] level3_sum;
  logic [OUT_WIDTH-1:0] level3_carry;

  always_comb begin
    for (int k = 0; k < 2; k++) begin
      level1_sum[k] = rows[3 * k] ^ rows[3 * k + 1] ^ rows[3 * k + 2];
      level1_carry[k] = ((rows[3 * k] & rows[3 * k + 1]) | (rows[3 * k] & rows[3 * k + 2])
                        | (rows[3 * k + 1] & rows[3 * k + 2])) << 1;
    end

    level2_sum[0] = level1_sum[0] ^ level1_carry[0] ^ level1_sum[1];
    level2_carry[0] = ((level1_sum[0] & level1_carry[0]) | (level1_sum[0] & level1_sum[1])
                      | (level1_carry[0] & level1_sum[1])) << 1;
    level2_sum[1] = level1_carry[1] ^ rows[6] ^ rows[7];
    level2_carry[1] = ((level1_carry[1] & rows[6]) | (level1_carry[1] & rows[7])
                      | (rows[6] & rows[7])) << 1;

    level3_sum = level2_sum[0] ^ level2_carry[0] ^ level2_sum[1];
    level3_carry = ((level2_sum[0] & level2_carry[0]) | (level2_sum[0] & level2_sum[1])
                   | (level2_carry[0] & level2_sum[1])) << 1;
  end

  assign sum = level3_sum ^ level3_carry ^ level2_carry[1];
  assign carry = ((level3_sum & level3_carry) | (level3_sum & level2_carry[1])
                 | (level3_carry & level2_carry[1])) << 1;

endmodule
