// Doppler FFT
module mdx_fft (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               test_mode,
  input  logic               scan_en,
  input  logic               in_valid,
  input  logic               in_start,
  input  logic signed [20:0] in_re,
  input  logic signed [20:0] in_im,
  output logic               out_valid,
  output logic               out_start,
  output logic signed [27:0] out_re,
  output logic signed [27:0] out_im
);

  // Cycles from in_start to out_start: input register, seven stages of
  // delay plus one, two twiddle multipliers of three and one of two
  localparam int LATENCY = 1 + (64 + 32 + 16 + 8 + 4 + 2 + 1) + 7 + 3 + 3 + 2;

  // Gate the pipeline clock once the last sweep has left. The clock runs
  // for LATENCY cycles after the last sample, which is exactly the edge that
  // clears out_valid behind the last output value.
  logic [7:0] flush_count;
  logic       pipe_enable;
  logic       pipe_clk;

  assign pipe_enable = in_valid || (flush_count != '0) || !rst_n;

  mdx_clock_gate u_clock_gate (
    .clk       (clk),
    .enable    (pipe_enable),
    .scan_en   (scan_en),
    .gated_clk (pipe_clk)
  );

  always_ff @(posedge pipe_clk) begin
    if (!rst_n) begin
      flush_count <= '0;
    end else if (in_valid) begin
      flush_count <= 8'(LATENCY);
    end else begin
      flush_count <= flush_count - 1'b1;
    end
  end

  // Input register
  logic               input_active;
  logic [6:0]         input_position;
  logic signed [20:0] input_re;
  logic signed [20:0] input_im;

  always_ff @(posedge pipe_clk) begin
    input_re <= in_re;
    input_im <= in_im;
  end

  mdx_fft_position u_input_position (
    .clk        (pipe_clk),
    .rst_n      (rst_n),
    .start_next (in_valid && in_start),
    .start      (),
    .active     (input_active),
    .position   (input_position)
  );

  // Radix-2^2 pair for L = 128
  logic               stage1_active;
  logic [6:0]         stage1_position;
  logic signed [21:0] stage1_re;
  logic signed [21:0] stage1_im;

  mdx_fft_butterfly #(
    .DELAY  (64),
    .WIDTH  (21),
    .ROTATE (1'b0)
  ) u_stage1 (
    .clk          (clk),
    .pipe_clk     (pipe_clk),
    .rst_n        (rst_n),
    .enable       (pipe_enable),
    .test_mode    (test_mode),
    .in_active    (input_active),
    .in_position  (input_position),
    .in_re        (input_re),
    .in_im        (input_im),
    .out_start    (),
    .out_active   (stage1_active),
    .out_position (stage1_position),
    .out_re       (stage1_re),
    .out_im       (stage1_im)
  );

  logic               stage2_start;
  logic [6:0]         stage2_position;
  logic signed [22:0] stage2_re;
  logic signed [22:0] stage2_im;

  mdx_fft_butterfly #(
    .DELAY  (32),
    .WIDTH  (22),
    .ROTATE (1'b1)
  ) u_stage2 (
    .clk          (clk),
    .pipe_clk     (pipe_clk),
    .rst_n        (rst_n),
    .enable       (pipe_enable),
    .test_mode    (test_mode),
    .in_active    (stage1_active),
    .in_position  (stage1_position),
    .in_re        (stage1_re),
    .in_im        (stage1_im),
    .out_start    (stage2_start),
    .out_active   (),
    .out_position (stage2_position),
    .out_re       (stage2_re),
    .out_im       (stage2_im)
  );

  logic               twiddle1_active;
  logic [6:0]         twiddle1_position;
  logic signed [22:0] twiddle1_re;
  logic signed [22:0] twiddle1_im;

  mdx_fft_twiddle #(
    .LENGTH (128),
    .WIDTH  (23)
  ) u_twiddle1 (
    .pipe_clk     (pipe_clk),
    .rst_n        (rst_n),
    .in_start     (stage2_start),
    .in_position  (stage2_position),
    .in_re        (stage2_re),
    .in_im        (stage2_im),
    .out_start    (),
    .out_active   (twiddle1_active),
    .out_position (twiddle1_position),
    .out_re       (twiddle1_re),
    .out_im       (twiddle1_im)
  );

  // Radix-2^2 pair for L = 32
  logic               stage3_active;
  logic [6:0]         stage3_position;
  logic signed [23:0] stage3_re;
  logic signed [23:0] stage3_im;

  mdx_fft_butterfly #(
    .DELAY  (16),
    .WIDTH  (23),
    .ROTATE (1'b0)
  ) u_stage3 (
    .clk          (clk),
    .pipe_clk     (pipe_clk),
    .rst_n        (rst_n),
    .enable       (pipe_enable),
    .test_mode    (test_mode),
    .in_active    (twiddle1_active),
    .in_position  (twiddle1_position),
    .in_re        (twiddle1_re),
    .in_im        (twiddle1_im),
    .out_start    (),
    .out_active   (stage3_active),
    .out_position (stage3_position),
    .out_re       (stage3_re),
    .out_im       (stage3_im)
  );

  logic               stage4_start;
  logic [6:0]         stage4_position;
  logic signed [24:0] stage4_re;
  logic signed [24:0] stage4_im;

  mdx_fft_butterfly #(
    .DELAY  (8),
    .WIDTH  (24),
    .ROTATE (1'b1)
  ) u_stage4 (
    .clk          (clk),
    .pipe_clk     (pipe_clk),
    .rst_n        (rst_n),
    .enable       (pipe_enable),
    .test_mode    (test_mode),
    .in_active    (stage3_active),
    .in_position  (stage3_position),
    .in_re        (stage3_re),
    .in_im        (stage3_im),
    .out_start    (stage4_start),
    .out_active   (),
    .out_position (stage4_position),
    .out_re       (stage4_re),
    .out_im       (stage4_im)
  );

  logic               twiddle2_active;
  logic [6:0]         twiddle2_position;
  logic signed [24:0] twiddle2_re;
  logic signed [24:0] twiddle2_im;

  mdx_fft_twiddle #(
    .LENGTH (32),
    .WIDTH  (25)
  ) u_twiddle2 (
    .pipe_clk     (pipe_clk),
    .rst_n        (rst_n),
    .in_start     (stage4_start),
    .in_position  (stage4_position),
    .in_re        (stage4_re),
    .in_im        (stage4_im),
    .out_start    (),
    .out_active   (twiddle2_active),
    .out_position (twiddle2_position),
    .out_re       (twiddle2_re),
    .out_im       (twiddle2_im)
  );

  // Radix-2^2 pair for L = 8
  logic               stage5_active;
  logic [6:0]         stage5_position;
  logic signed [25:0] stage5_re;
  logic signed [25:0] stage5_im;

  mdx_fft_butterfly #(
    .DELAY  (4),
    .WIDTH  (25),
    .ROTATE (1'b0)
  ) u_stage5 (
    .clk          (clk),
    .pipe_clk     (pipe_clk),
    .rst_n        (rst_n),
    .enable       (pipe_enable),
    .test_mode    (test_mode),
    .in_active    (twiddle2_active),
    .in_position  (twiddle2_position),
    .in_re        (twiddle2_re),
    .in_im        (twiddle2_im),
    .out_start    (),
    .out_active   (stage5_active),
    .out_position (stage5_position),
    .out_re       (stage5_re),
    .out_im       (stage5_im)
  );

  logic               stage6_start;
  logic [6:0]         stage6_position;
  logic signed [26:0] stage6_re;
  logic signed [26:0] stage6_im;

  mdx_fft_butterfly #(
    .DELAY  (2),
    .WIDTH  (26),
    .ROTATE (1'b1)
  ) u_stage6 (
    .clk          (clk),
    .pipe_clk     (pipe_clk),
    .rst_n        (rst_n),
    .enable       (pipe_enable),
    .test_mode    (test_mode),
    .in_active    (stage5_active),
    .in_position  (stage5_position),
    .in_re        (stage5_re),
    .in_im        (stage5_im),
    .out_start    (stage6_start),
    .out_active   (),
    .out_position (stage6_position),
    .out_re       (stage6_re),
    .out_im       (stage6_im)
  );

  logic               twiddle3_active;
  logic [6:0]         twiddle3_position;
  logic signed [26:0] twiddle3_re;
  logic signed [26:0] twiddle3_im;

  mdx_fft_twiddle8 #(
    .WIDTH (27)
  ) u_twiddle3 (
    .pipe_clk     (pipe_clk),
    .rst_n        (rst_n),
    .in_start     (stage6_start),
    .in_position  (stage6_position),
    .in_re        (stage6_re),
    .in_im        (stage6_im),
    .out_start    (),
    .out_active   (twiddle3_active),
    .out_position (twiddle3_position),
    .out_re       (twiddle3_re),
    .out_im       (twiddle3_im)
  );

  // Final radix-2 stage
  mdx_fft_butterfly #(
    .DELAY  (1),
    .WIDTH  (27),
    .ROTATE (1'b0)
  ) u_stage7 (
    .clk          (clk),
    .pipe_clk     (pipe_clk),
    .rst_n        (rst_n),
    .enable       (pipe_enable),
    .test_mode    (test_mode),
    .in_active    (twiddle3_active),
    .in_position  (twiddle3_position),
    .in_re        (twiddle3_re),
    .in_im        (twiddle3_im),
    .out_start    (out_start),
    .out_active   (out_valid),
    .out_position (),
    .out_re       (out_re),
    .out_im       (out_im)
  );

  // Check the sweep rules at the input and the flush before the clock stops
  logic sweep_continues;

  assign sweep_continues = input_active && (input_position != 7'd127);

  // Enable the checks after a full reset
  logic checking;

  mdx_check_enable u_check_enable (
    .clk      (clk),
    .rst_n    (rst_n),
    .checking (checking)
  );

  always_ff @(posedge clk) begin
    if (checking && rst_n) begin
      assert (sweep_continues == (in_valid && !in_start));
      assert (pipe_enable || !(input_active || stage1_active || twiddle1_active || stage3_active
                               || twiddle2_active || stage5_active || twiddle3_active || out_valid));
    end
  end

endmodule
