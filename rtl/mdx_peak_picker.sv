// Peak picker
module mdx_peak_picker #(
  parameter int SLOTS = 1
) (
  input  logic                   clk,
  input  logic                   rst_n,

  // Registered FFT output with its bin
  input  logic                   spectrum_valid,
  input  logic                   spectrum_start,
  input  logic [6:0]             spectrum_bin,
  input  logic signed [27:0]     spectrum_re,
  input  logic signed [27:0]     spectrum_im,

  // Sweep of the spectrum
  input  logic [1:0]             sweep_pass,
  input  logic [3:0]             sweep_tx,
  input  logic [31:0]            sweep_threshold,

  // Picks of the sweep, ready in the cycle of store_write
  output logic                   store_write,
  output logic [3:0]             store_tx,
  output logic                   store_pass,
  output logic [SLOTS-1:0][6:0]  pick_bin,
  output logic [SLOTS-1:0][27:0] pick_re,
  output logic [SLOTS-1:0][27:0] pick_im,
  output logic [SLOTS-1:0]       pick_valid
);

  // Magnitude estimate
  logic [27:0] abs_re;
  logic [27:0] abs_im;
  logic [27:0] larger;
  logic [27:0] smaller;

  assign abs_re = spectrum_re[27] ? 28'(-spectrum_re) : 28'(spectrum_re);
  assign abs_im = spectrum_im[27] ? 28'(-spectrum_im) : 28'(spectrum_im);
  assign larger = (abs_re > abs_im) ? abs_re : abs_im;
  assign smaller = (abs_re > abs_im) ? abs_im : abs_re;

  logic        value_valid;
  logic        value_first;
  logic        value_last;
  logic [27:0] value_larger;
  logic [27:0] value_smaller;
  logic [6:0]  value_bin;
  logic [27:0] value_re;
  logic [27:0] value_im;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      value_valid <= 1'b0;
      value_first <= 1'b0;
      value_last <= 1'b0;
    end else begin
      value_valid <= spectrum_valid & (sweep_pass != 2'd2);
      value_first <= spectrum_valid & spectrum_start;
      value_last <= spectrum_valid & (spectrum_bin == 7'd127);
    end
  end

  always_ff @(posedge clk) begin
    value_larger <= larger;
    value_smaller <= smaller;
    value_bin <= spectrum_bin;
    value_re <= spectrum_re;
    value_im <= spectrum_im;
  end

  // Take the sweep's threshold and entry with its first value
  logic [31:0] threshold;
  logic [3:0]  tx;
  logic        pass;

  always_ff @(posedge clk) begin
    if (spectrum_valid & spectrum_start) begin
      threshold <= sweep_threshold;
      tx <= sweep_tx;
      pass <= sweep_pass[0];
    end
  end

  logic [27:0] value_magnitude;

  assign value_magnitude = value_larger + (value_smaller >> 2);

  // Kept values, strongest first
  logic [SLOTS-1:0][27:0] kept_magnitude;
  logic [SLOTS-1:0]       kept_valid;
  logic [SLOTS-1:0]       beats;
  logic [SLOTS-1:0]       shifts;
  logic                   above;

  assign above = 32'(value_magnitude) > threshold;

  // A value beats an empty slot, and at equal magnitude the kept value stays
  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot
    localparam int ABOVE = (slot > 0) ? slot - 1 : 0;

    assign beats[slot] = value_first | ~kept_valid[slot] | (value_magnitude > kept_magnitude[slot]);

    // Move down when the value also beats the slot above
    if (slot == 0) begin : g_top
      assign shifts[slot] = 1'b0;
    end else begin : g_lower
      assign shifts[slot] = beats[ABOVE] & ~value_first;
    end

    logic insert;

    assign insert = value_valid & above & beats[slot];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        kept_valid[slot] <= 1'b0;
      end else if (insert) begin
        if (shifts[slot]) begin
          kept_valid[slot] <= kept_valid[ABOVE];
        end else begin
          kept_valid[slot] <= (slot == 0) | ~value_first;
        end
      end else if (value_valid & value_first) begin
        kept_valid[slot] <= 1'b0;
      end
    end

    always_ff @(posedge clk) begin
      if (insert) begin
        if (shifts[slot]) begin
          kept_magnitude[slot] <= kept_magnitude[ABOVE];
          pick_bin[slot] <= pick_bin[ABOVE];
          pick_re[slot] <= pick_re[ABOVE];
          pick_im[slot] <= pick_im[ABOVE];
        end else begin
          kept_magnitude[slot] <= value_magnitude;
          pick_bin[slot] <= value_bin;
          pick_re[slot] <= value_re;
          pick_im[slot] <= value_im;
        end
      end
    end
  end

  assign pick_valid = kept_valid;

  // Store the picks after the last value
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      store_write <= 1'b0;
    end else begin
      store_write <= value_valid & value_last;
    end
  end

  always_ff @(posedge clk) begin
    if (value_valid & value_last) begin
      store_tx <= tx;
      store_pass <= pass;
    end
  end

endmodule
