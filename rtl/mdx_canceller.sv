// Canceller
module mdx_canceller #(
  parameter int SLOTS = 1
) (
  input  logic                     clk,
  input  logic                     rst_n,

  // Sweep start and the picks to cancel, in cycle S
  input  logic                     sweep_start,
  input  logic                     cancel_enable,
  input  logic [SLOTS-1:0][6:0]    pick_bin,
  input  logic [SLOTS-1:0][27:0]   pick_re,
  input  logic [SLOTS-1:0][27:0]   pick_im,
  input  logic [SLOTS-1:0]         pick_valid,

  // Twiddle index restart, S + 1
  input  logic                     index_start,

  // Phasor of sample n in S + n
  input  logic signed [15:0]       phasor_re,
  input  logic signed [15:0]       phasor_im,

  // Read data of the tile buffer, R + 2
  input  logic                     read_valid,
  input  logic [63:0]              read_data,

  // Write-back register, R + 3
  output logic [63:0]              residual,
  output logic                     saturated
);

  // Recode the phasor as it arrives
  logic [23:0] phasor_re_digits;
  logic [23:0] phasor_im_digits;
  logic [23:0] digits_re;
  logic [23:0] digits_im;

  mdx_cmul_recode u_recode_re (
    .value  (phasor_re),
    .digits (phasor_re_digits)
  );

  mdx_cmul_recode u_recode_im (
    .value  (phasor_im),
    .digits (phasor_im_digits)
  );

  always_ff @(posedge clk) begin
    digits_re <= phasor_re_digits;
    digits_im <= phasor_im_digits;
  end

  // Regenerate every slot
  logic [SLOTS-1:0][17:0] regen_re;
  logic [SLOTS-1:0][17:0] regen_im;

  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot
    logic               keep;
    logic signed [19:0] scaled_re;
    logic signed [19:0] scaled_im;

    // Scale a pick to 1/8 sample units, zero without a pick
    assign keep = cancel_enable & pick_valid[slot];
    assign scaled_re = keep ? 20'((28'(signed'(pick_re[slot])) + 28'sd128) >>> 8) : '0;
    assign scaled_im = keep ? 20'((28'(signed'(pick_im[slot])) + 28'sd128) >>> 8) : '0;

    mdx_canceller_slot u_slot (
      .clk         (clk),
      .load        (sweep_start),
      .scaled_re   (scaled_re),
      .scaled_im   (scaled_im),
      .bin         (pick_bin[slot]),
      .index_start (index_start),
      .digits_re   (digits_re),
      .digits_im   (digits_im),
      .regen_re    (regen_re[slot]),
      .regen_im    (regen_im[slot])
    );
  end

  // Sum the slots
  logic signed [18:0] regen_sum_re;
  logic signed [18:0] regen_sum_im;

  always_comb begin
    regen_sum_re = '0;
    regen_sum_im = '0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      regen_sum_re = regen_sum_re + 19'(signed'(regen_re[slot]));
      regen_sum_im = regen_sum_im + 19'(signed'(regen_im[slot]));
    end
  end

  // Hold the even sample so that a word's two samples meet
  logic signed [18:0] odd_re;
  logic signed [18:0] odd_im;
  logic signed [18:0] even_re;
  logic signed [18:0] even_im;

  always_ff @(posedge clk) begin
    odd_re <= regen_sum_re;
    odd_im <= regen_sum_im;
    even_re <= odd_re;
    even_im <= odd_im;
  end

  // Subtract and saturate both samples of the word
  logic [3:0][18:0] regen_part;
  logic [19:0]      exact [4];
  logic [63:0]      difference;
  logic [3:0]       clip;
  logic             clipped;

  assign regen_part = {odd_im, odd_re, even_im, even_re};

  always_comb begin
    for (int part = 0; part < 4; part++) begin
      exact[part] = 20'(signed'(read_data[16*part +: 16])) - 20'(signed'(regen_part[part]));
      clip[part] = (signed'(exact[part]) > 20'sd32767) | (signed'(exact[part]) < -20'sd32768);
      if (clip[part]) begin
        difference[16*part +: 16] = exact[part][19] ? 16'h8000 : 16'h7fff;
      end else begin
        difference[16*part +: 16] = exact[part][15:0];
      end
    end
  end

  assign clipped = |clip;

  // Write-back register
  always_ff @(posedge clk) begin
    if (read_valid) begin
      residual <= difference;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      saturated <= 1'b0;
    end else begin
      saturated <= read_valid & clipped;
    end
  end

endmodule
