// Output stage
module mdx_output_stage #(
  parameter int SLOTS = 1
) (
  input  logic                        clk,
  input  logic                        rst_n,

  // FFT output
  input  logic                        fft_valid,
  input  logic                        fft_start,
  input  logic signed [27:0]          fft_re,
  input  logic signed [27:0]          fft_im,

  // Registered spectrum for the peak picker
  output logic                        spectrum_valid,
  output logic                        spectrum_start,
  output logic [6:0]                  spectrum_bin,
  output logic signed [27:0]          spectrum_re,
  output logic signed [27:0]          spectrum_im,

  // Picks of the next sweep, taken with fft_start
  input  logic [1:0][SLOTS-1:0][6:0]  restore_bin,
  input  logic [1:0][SLOTS-1:0][27:0] restore_re,
  input  logic [1:0][SLOTS-1:0][27:0] restore_im,
  input  logic [1:0][SLOTS-1:0]       restore_valid,

  // Sweep of the spectrum
  input  logic [1:0]                  sweep_pass,
  input  logic                        sweep_first,
  input  logic [3:0]                  sweep_out_shift,

  // Partition outputs
  output logic                        out_valid,
  output logic                        out_first,
  output logic [31:0]                 out_data,
  output logic                        out_saturated
);

  // Stream position, bin bitrev7(m)
  logic [6:0] position;
  logic [6:0] bin;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      position <= '0;
    end else if (fft_valid) begin
      position <= fft_start ? 7'd1 : position + 7'd1;
    end
  end

  always_comb begin
    for (int i = 0; i < 7; i++) begin
      bin[i] = fft_start ? 1'b0 : position[6-i];
    end
  end

  // Spectrum register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      spectrum_valid <= 1'b0;
      spectrum_start <= 1'b0;
    end else begin
      spectrum_valid <= fft_valid;
      spectrum_start <= fft_valid & fft_start;
    end
  end

  always_ff @(posedge clk) begin
    spectrum_bin <= bin;
    spectrum_re <= fft_re;
    spectrum_im <= fft_im;
  end

  // Picks of the sweep, pass p and slot s at index SLOTS p + s
  logic [2*SLOTS-1:0][6:0]  pick_bin;
  logic [2*SLOTS-1:0][27:0] pick_re;
  logic [2*SLOTS-1:0][27:0] pick_im;
  logic [2*SLOTS-1:0]       pick_valid;

  always_ff @(posedge clk) begin
    if (fft_valid & fft_start) begin
      pick_bin <= restore_bin;
      pick_re <= restore_re;
      pick_im <= restore_im;
      pick_valid <= restore_valid;
    end
  end

  // Restore the picks of the bin, at most one a pass
  logic [1:0][27:0] restore_sum_re;
  logic [1:0][27:0] restore_sum_im;

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      restore_sum_re[p] = '0;
      restore_sum_im[p] = '0;
      for (int slot = 0; slot < SLOTS; slot++) begin
        if (pick_valid[SLOTS*p + slot] && pick_bin[SLOTS*p + slot] == spectrum_bin) begin
          restore_sum_re[p] = restore_sum_re[p] | pick_re[SLOTS*p + slot];
          restore_sum_im[p] = restore_sum_im[p] | pick_im[SLOTS*p + slot];
        end
      end
    end
  end

  logic              restored_valid;
  logic              restored_first;
  logic [3:0]        restored_shift;
  logic signed [29:0] restored_re;
  logic signed [29:0] restored_im;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      restored_valid <= 1'b0;
      restored_first <= 1'b0;
    end else begin
      restored_valid <= spectrum_valid & (sweep_pass == 2'd2);
      restored_first <= spectrum_valid & spectrum_start & sweep_first & (sweep_pass == 2'd2);
    end
  end

  always_ff @(posedge clk) begin
    restored_shift <= sweep_out_shift;
    restored_re <= 30'(spectrum_re) + 30'(signed'(restore_sum_re[0])) + 30'(signed'(restore_sum_re[1]));
    restored_im <= 30'(spectrum_im) + 30'(signed'(restore_sum_im[0])) + 30'(signed'(restore_sum_im[1]));
  end

  // Round half up, shift and saturate
  function automatic logic [16:0] scale(
    input logic signed [29:0] value,
    input logic [3:0]         shift
  );
    logic signed [30:0] rounded;
    logic signed [30:0] shifted;
    rounded = 31'(value) + ((31'(shift != 4'd0)) <<< shift >>> 1);
    shifted = rounded >>> shift;
    if (shifted > 31'sd32767) begin
      return {1'b1, 16'h7fff};
    end
    if (shifted < -31'sd32768) begin
      return {1'b1, 16'h8000};
    end
    return {1'b0, shifted[15:0]};
  endfunction

  logic [16:0] scaled_re;
  logic [16:0] scaled_im;

  assign scaled_re = scale(restored_re, restored_shift);
  assign scaled_im = scale(restored_im, restored_shift);

  // Output registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_first <= 1'b0;
      out_saturated <= 1'b0;
    end else begin
      out_valid <= restored_valid;
      out_first <= restored_first;
      out_saturated <= restored_valid & (scaled_re[16] | scaled_im[16]);
    end
  end

  always_ff @(posedge clk) begin
    out_data <= {scaled_im[15:0], scaled_re[15:0]};
  end

endmodule
