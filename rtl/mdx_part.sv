// MIMO demultiplexer partition
module mdx_part
  import mdx_pkg::*;
#(
  parameter int SLOTS = CANCEL_SLOTS
) (
  input  logic        clk,
  input  logic        rst_n,

  // Input samples
  input  logic        in_valid,
  input  logic [31:0] in_data,

  // Sweep commands
  input  logic        seq_sweep,
  input  logic [1:0]  seq_pass,
  input  logic [3:0]  seq_tx,
  input  logic [2:0]  seq_column,
  input  logic        seq_bank,
  input  logic        seq_first,

  // Phasor
  input  logic [15:0] ph_i,
  input  logic [15:0] ph_q,

  // Settings
  input  logic [31:0] cfg_threshold,
  input  logic [3:0]  cfg_out_shift,

  // Output samples
  output logic        out_valid,
  output logic        out_first,
  output logic [31:0] out_data,

  // Status
  output logic        st_cancel_sat,
  output logic        st_out_sat,

  // Test
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [3:0]  scan_in,
  output logic [3:0]  scan_out
);

  // Pin registers
  logic        rst_n_pin;
  logic        in_valid_pin;
  logic [31:0] in_data_pin;
  logic        sweep_pin;
  logic [1:0]  pass_pin;
  logic [3:0]  tx_pin;
  logic [2:0]  column_pin;
  logic        bank_pin;
  logic        first_pin;
  logic [15:0] phasor_re_pin;
  logic [15:0] phasor_im_pin;
  logic [31:0] threshold_pin;
  logic [3:0]  out_shift_pin;

  always_ff @(posedge clk) begin
    rst_n_pin <= rst_n;
    in_valid_pin <= in_valid;
    in_data_pin <= in_data;
    sweep_pin <= seq_sweep;
    pass_pin <= seq_pass;
    tx_pin <= seq_tx;
    column_pin <= seq_column;
    bank_pin <= seq_bank;
    first_pin <= seq_first;
    phasor_re_pin <= ph_i;
    phasor_im_pin <= ph_q;
    threshold_pin <= cfg_threshold;
    out_shift_pin <= cfg_out_shift;
  end

  // Distribute the reset through one more stage
  logic reset_n;

  always_ff @(posedge clk) begin
    reset_n <= rst_n_pin;
  end

  // Partition control
  logic        index_start;
  logic        read_load;
  logic        read_bank;
  logic [2:0]  read_column;
  logic        read_write_back;
  logic        fft_out_valid;
  logic        fft_out_start;
  logic [3:0]  next_tx;
  logic [1:0]  spectrum_pass;
  logic [3:0]  spectrum_tx;
  logic        spectrum_first;
  logic [31:0] spectrum_threshold;
  logic [3:0]  spectrum_out_shift;

  mdx_part_ctrl u_ctrl (
    .clk                (clk),
    .rst_n              (reset_n),
    .sweep              (sweep_pin),
    .sweep_pass         (pass_pin),
    .sweep_tx           (tx_pin),
    .sweep_column       (column_pin),
    .sweep_bank         (bank_pin),
    .sweep_first        (first_pin),
    .sweep_threshold    (threshold_pin),
    .sweep_out_shift    (out_shift_pin),
    .index_start        (index_start),
    .read_load          (read_load),
    .read_bank          (read_bank),
    .read_column        (read_column),
    .read_write_back    (read_write_back),
    .spectrum_start     (fft_out_valid & fft_out_start),
    .next_tx            (next_tx),
    .spectrum_pass      (spectrum_pass),
    .spectrum_tx        (spectrum_tx),
    .spectrum_first     (spectrum_first),
    .spectrum_threshold (spectrum_threshold),
    .spectrum_out_shift (spectrum_out_shift)
  );

  // Tile buffer
  logic        read_valid;
  logic [63:0] read_data;
  logic [63:0] residual;
  logic        residual_valid;
  logic        residual_first;
  logic        residual_last;

  mdx_tile_buffer u_tile_buffer (
    .clk             (clk),
    .rst_n           (reset_n),
    .test_mode       (test_mode),
    .in_valid        (in_valid_pin),
    .in_data         (in_data_pin),
    .read_load       (read_load),
    .read_bank       (read_bank),
    .read_column     (read_column),
    .read_write_back (read_write_back),
    .read_valid      (read_valid),
    .read_data       (read_data),
    .write_data      (residual),
    .write_valid     (residual_valid),
    .write_first     (residual_first),
    .write_last      (residual_last)
  );

  // Target store
  logic                        store_write;
  logic [3:0]                  store_tx;
  logic                        store_pass;
  logic [SLOTS-1:0][6:0]       new_bin;
  logic [SLOTS-1:0][27:0]      new_re;
  logic [SLOTS-1:0][27:0]      new_im;
  logic [SLOTS-1:0]            new_valid;
  logic [SLOTS-1:0][6:0]       cancel_bin;
  logic [SLOTS-1:0][27:0]      cancel_re;
  logic [SLOTS-1:0][27:0]      cancel_im;
  logic [SLOTS-1:0]            cancel_valid;
  logic [1:0][SLOTS-1:0][6:0]  restore_bin;
  logic [1:0][SLOTS-1:0][27:0] restore_re;
  logic [1:0][SLOTS-1:0][27:0] restore_im;
  logic [1:0][SLOTS-1:0]       restore_valid;

  mdx_target_store #(
    .SLOTS (SLOTS)
  ) u_target_store (
    .clk           (clk),
    .scan_en       (scan_en),
    .write         (store_write),
    .write_tx      (store_tx),
    .write_pass    (store_pass),
    .write_bin     (new_bin),
    .write_re      (new_re),
    .write_im      (new_im),
    .write_valid   (new_valid),
    .cancel_tx     (tx_pin),
    .cancel_pass   (pass_pin[1]),
    .cancel_bin    (cancel_bin),
    .cancel_re     (cancel_re),
    .cancel_im     (cancel_im),
    .cancel_valid  (cancel_valid),
    .restore_tx    (next_tx),
    .restore_bin   (restore_bin),
    .restore_re    (restore_re),
    .restore_im    (restore_im),
    .restore_valid (restore_valid)
  );

  // Canceller
  logic cancel_saturated;

  mdx_canceller #(
    .SLOTS (SLOTS)
  ) u_canceller (
    .clk           (clk),
    .rst_n         (reset_n),
    .sweep_start   (sweep_pin),
    .cancel_enable (pass_pin != 2'd0),
    .pick_bin      (cancel_bin),
    .pick_re       (cancel_re),
    .pick_im       (cancel_im),
    .pick_valid    (cancel_valid),
    .index_start   (index_start),
    .phasor_re     (phasor_re_pin),
    .phasor_im     (phasor_im_pin),
    .read_valid    (read_valid),
    .read_data     (read_data),
    .residual      (residual),
    .saturated     (cancel_saturated)
  );

  assign st_cancel_sat = cancel_saturated;

  // Rotator
  logic               rotated_valid;
  logic               rotated_start;
  logic signed [20:0] rotated_re;
  logic signed [20:0] rotated_im;

  mdx_rotator u_rotator (
    .clk        (clk),
    .rst_n      (reset_n),
    .phasor_re  (phasor_re_pin),
    .phasor_im  (phasor_im_pin),
    .word_valid (residual_valid),
    .word_first (residual_first),
    .word       (residual),
    .out_valid  (rotated_valid),
    .out_start  (rotated_start),
    .out_re     (rotated_re),
    .out_im     (rotated_im)
  );

  // Doppler FFT
  logic signed [27:0] fft_out_re;
  logic signed [27:0] fft_out_im;

  mdx_fft u_fft (
    .clk       (clk),
    .rst_n     (reset_n),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .in_valid  (rotated_valid),
    .in_start  (rotated_start),
    .in_re     (rotated_re),
    .in_im     (rotated_im),
    .out_valid (fft_out_valid),
    .out_start (fft_out_start),
    .out_re    (fft_out_re),
    .out_im    (fft_out_im)
  );

  // Output stage
  logic               spectrum_valid;
  logic               spectrum_start;
  logic [6:0]         spectrum_bin;
  logic signed [27:0] spectrum_re;
  logic signed [27:0] spectrum_im;

  mdx_output_stage #(
    .SLOTS (SLOTS)
  ) u_output_stage (
    .clk             (clk),
    .rst_n           (reset_n),
    .fft_valid       (fft_out_valid),
    .fft_start       (fft_out_start),
    .fft_re          (fft_out_re),
    .fft_im          (fft_out_im),
    .spectrum_valid  (spectrum_valid),
    .spectrum_start  (spectrum_start),
    .spectrum_bin    (spectrum_bin),
    .spectrum_re     (spectrum_re),
    .spectrum_im     (spectrum_im),
    .restore_bin     (restore_bin),
    .restore_re      (restore_re),
    .restore_im      (restore_im),
    .restore_valid   (restore_valid),
    .sweep_pass      (spectrum_pass),
    .sweep_first     (spectrum_first),
    .sweep_out_shift (spectrum_out_shift),
    .out_valid       (out_valid),
    .out_first       (out_first),
    .out_data        (out_data),
    .out_saturated   (st_out_sat)
  );

  // Peak picker
  mdx_peak_picker #(
    .SLOTS (SLOTS)
  ) u_peak_picker (
    .clk             (clk),
    .rst_n           (reset_n),
    .spectrum_valid  (spectrum_valid),
    .spectrum_start  (spectrum_start),
    .spectrum_bin    (spectrum_bin),
    .spectrum_re     (spectrum_re),
    .spectrum_im     (spectrum_im),
    .sweep_pass      (spectrum_pass),
    .sweep_tx        (spectrum_tx),
    .sweep_threshold (spectrum_threshold),
    .store_write     (store_write),
    .store_tx        (store_tx),
    .store_pass      (store_pass),
    .pick_bin        (new_bin),
    .pick_re         (new_re),
    .pick_im         (new_im),
    .pick_valid      (new_valid)
  );

  // Scan chains are stitched after synthesis
  assign scan_out = '0;

  // Enable the checks after a full reset
  logic checking;

  mdx_check_enable u_check_enable (
    .clk      (clk),
    .rst_n    (reset_n),
    .checking (checking)
  );

  // Write-back of a cancelling sweep ends at S + SWEEP_WRITE_DONE. The next
  // sweep can start before that, so the age of the one before is kept too.
  logic [7:0] sweep_age;
  logic [7:0] previous_age;
  logic       last_write;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      sweep_age <= 8'hff;
      previous_age <= 8'hff;
    end else if (sweep_pin) begin
      sweep_age <= 8'd1;
      previous_age <= sweep_age;
    end else if (sweep_age != 8'hff) begin
      sweep_age <= sweep_age + 8'd1;
    end
  end

  assign last_write = residual_valid && residual_last;

  always_ff @(posedge clk) begin
    if (checking && reset_n && last_write) begin
      if (sweep_age >= 8'(SWEEP_WRITE_DONE)) begin
        assert (sweep_age == 8'(SWEEP_WRITE_DONE));
      end else begin
        assert (9'(previous_age) + 9'(sweep_age) == 9'(SWEEP_WRITE_DONE));
      end
    end
  end

  // PART_OUT_LATENCY holds for the FFT's latency: rotator output in S + 9,
  // two output stage registers and the output register after the FFT
  localparam int FFT_LATENCY = PART_OUT_LATENCY - 12;

  logic [7:0] fft_age;
  logic [7:0] previous_fft_age;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      fft_age <= 8'hff;
      previous_fft_age <= 8'hff;
    end else if (rotated_valid && rotated_start) begin
      fft_age <= 8'd1;
      previous_fft_age <= fft_age;
    end else if (fft_age != 8'hff) begin
      fft_age <= fft_age + 8'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (checking && reset_n && fft_out_valid && fft_out_start) begin
      if (fft_age >= 8'(FFT_LATENCY)) begin
        assert (fft_age == 8'(FFT_LATENCY));
      end else begin
        assert (9'(previous_fft_age) + 9'(fft_age) == 9'(FFT_LATENCY));
      end
    end
  end

  // Picks of a transmitter are not replaced while its pass-2 sweep waits for them
  logic [15:0] restore_pending;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      restore_pending <= '0;
    end else begin
      if (sweep_pin && pass_pin == 2'd2) begin
        restore_pending[tx_pin] <= 1'b1;
      end
      if (spectrum_valid && spectrum_start && spectrum_pass == 2'd2) begin
        restore_pending[spectrum_tx] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (checking && reset_n && store_write) begin
      assert (!restore_pending[store_tx]);
    end
  end

endmodule
