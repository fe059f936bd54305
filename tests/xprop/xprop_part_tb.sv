// Partition reset X check
`timescale 1ns / 100fs

module xprop_part_tb;
  import mdx_pkg::*;

  localparam realtime CLK_HALF = 0.4715;
  localparam int RESET_CYCLES = 16;
  localparam int UNKNOWN_CYCLES = 8;
  localparam int IDLE_CYCLES = 400;
  localparam int SWEEP_SPACING = 136;
  localparam int OUTPUTS = 5;
  localparam int PHASES = 2;
  localparam int EXPECTED_SAMPLES = TRANSMITTERS * CHIRPS;

  logic        clk = 1'b0;
  logic        rst_n;
  logic        in_valid;
  logic [31:0] in_data;
  logic        seq_sweep;
  logic [1:0]  seq_pass;
  logic [3:0]  seq_tx;
  logic [2:0]  seq_column;
  logic        seq_bank;
  logic        seq_first;
  logic [15:0] ph_i;
  logic [15:0] ph_q;
  logic [31:0] cfg_threshold;
  logic [3:0]  cfg_out_shift;
  logic        test_mode;
  logic        scan_en;
  logic [3:0]  scan_in;

  logic        out_valid;
  logic        out_first;
  logic [31:0] out_data;
  logic        st_cancel_sat;
  logic        st_out_sat;
  logic [3:0]  scan_out;

  always #(CLK_HALF) clk = ~clk;

  mdx_part dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .in_valid      (in_valid),
    .in_data       (in_data),
    .seq_sweep     (seq_sweep),
    .seq_pass      (seq_pass),
    .seq_tx        (seq_tx),
    .seq_column    (seq_column),
    .seq_bank      (seq_bank),
    .seq_first     (seq_first),
    .ph_i          (ph_i),
    .ph_q          (ph_q),
    .cfg_threshold (cfg_threshold),
    .cfg_out_shift (cfg_out_shift),
    .out_valid     (out_valid),
    .out_first     (out_first),
    .out_data      (out_data),
    .st_cancel_sat (st_cancel_sat),
    .st_out_sat    (st_out_sat),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // Output bookkeeping
  string names [OUTPUTS] = '{"out_valid", "out_first", "st_cancel_sat", "st_out_sat",
                             "out_data while out_valid"};
  string phase_names [PHASES] = '{"idle", "command stream"};
  int    bad_samples [PHASES][OUTPUTS];
  int    first_bad [PHASES][OUTPUTS];
  int    phase_cycles [PHASES];
  int    phase = -1;
  int    cycle = 0;
  int    samples_out = 0;
  int    firsts_out = 0;

  function automatic logic [OUTPUTS-1:0] unknown_outputs();
    unknown_outputs[0] = $isunknown(out_valid);
    unknown_outputs[1] = $isunknown(out_first);
    unknown_outputs[2] = $isunknown(st_cancel_sat);
    unknown_outputs[3] = $isunknown(st_out_sat);
    unknown_outputs[4] = (out_valid !== 1'b0) && $isunknown(out_data);
  endfunction

  function automatic string output_value(int index);
    case (index)
      0: return $sformatf("%b", out_valid);
      1: return $sformatf("%b", out_first);
      2: return $sformatf("%b", st_cancel_sat);
      3: return $sformatf("%b", st_out_sat);
      default: return $sformatf("%h", out_data);
    endcase
  endfunction

  // Sample the outputs at every clk edge once the reset is released
  always @(posedge clk) begin
    logic [OUTPUTS-1:0] unknown;
    if (phase >= 0) begin
      cycle++;
      phase_cycles[phase]++;
      unknown = unknown_outputs();
      for (int i = 0; i < OUTPUTS; i++) begin
        if (unknown[i]) begin
          if (first_bad[phase][i] < 0) begin
            first_bad[phase][i] = cycle;
            $display("xprop_part: %s unknown (%s) at cycle %0d after release, %s phase",
                     names[i], output_value(i), cycle, phase_names[phase]);
          end
          bad_samples[phase][i]++;
        end
      end
      if (out_valid === 1'b1) begin
        samples_out++;
        if (out_first === 1'b1) begin
          firsts_out++;
        end
      end
      if (cycle % 500 == 0) begin
        $display("xprop_part: cycle %0d, %s phase, %0d output samples", cycle,
                 phase_names[phase], samples_out);
      end
    end
  end

  // Drive the command inputs idle
  task automatic idle_inputs();
    in_valid = 1'b0;
    in_data = '0;
    seq_sweep = 1'b0;
    seq_pass = '0;
    seq_tx = '0;
    seq_column = '0;
    seq_bank = 1'b0;
    seq_first = 1'b0;
    ph_i = '0;
    ph_q = '0;
    cfg_threshold = '0;
    cfg_out_shift = '0;
  endtask

  // Issue one sweep of column 0 in bank 0 with a unit phasor
  task automatic sweep(int pass, int tx);
    @(negedge clk);
    seq_sweep = 1'b1;
    seq_pass = 2'(pass);
    seq_tx = 4'(tx);
    seq_column = '0;
    seq_bank = 1'b0;
    seq_first = (pass == 2) && (tx == 0);
    cfg_threshold = 32'd0;
    cfg_out_shift = 4'd11;
    ph_i = 16'sd16384;
    ph_q = '0;
    @(negedge clk);
    seq_sweep = 1'b0;
    seq_pass = 'x;
    seq_tx = 'x;
    seq_first = 'x;
    cfg_threshold = 'x;
    cfg_out_shift = 'x;
    repeat (SWEEP_SPACING - 2) @(negedge clk);
  endtask

  initial begin
    int passed;
    int failed;
    int seed;

    foreach (bad_samples[p, i]) begin
      bad_samples[p][i] = 0;
      first_bad[p][i] = -1;
    end
    foreach (phase_cycles[p]) phase_cycles[p] = 0;

    // Start with every input unknown
    $display("xprop_part: inputs unknown for %0d clk cycles", UNKNOWN_CYCLES);
    repeat (UNKNOWN_CYCLES) @(posedge clk);

    // Assert the reset with the other inputs idle
    @(negedge clk);
    rst_n = 1'b0;
    idle_inputs();
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    $display("xprop_part: rst_n low for %0d clk cycles", RESET_CYCLES);
    repeat (RESET_CYCLES) @(negedge clk);
    rst_n = 1'b1;
    $display("xprop_part: reset released");

    // Stay idle
    phase = 0;
    repeat (IDLE_CYCLES) @(negedge clk);

    // Fill bank 0 with one tile
    phase = 1;
    $display("xprop_part: filling one tile of %0d samples", TILE_BEATS);
    seed = 7;
    for (int beat = 0; beat < TILE_BEATS; beat++) begin
      in_valid = 1'b1;
      in_data = {16'(signed'(12'($random(seed)))), 16'(signed'(12'($random(seed))))};
      @(negedge clk);
    end
    in_valid = 1'b0;
    in_data = 'x;

    // Run the three passes of column 0
    for (int pass = 0; pass < PASSES; pass++) begin
      $display("xprop_part: pass %0d, %0d sweeps", pass, TRANSMITTERS);
      for (int tx = 0; tx < TRANSMITTERS; tx++) begin
        sweep(pass, tx);
      end
    end
    repeat (PART_OUT_LATENCY + 2 * CHIRPS) @(negedge clk);
    phase = -1;

    // Report one check an output and phase
    passed = 0;
    failed = 0;
    for (int p = 0; p < PHASES; p++) begin
      for (int i = 0; i < OUTPUTS; i++) begin
        if (bad_samples[p][i] == 0) begin
          passed++;
          $display("xprop_part: pass %s known for %0d cycles, %s phase", names[i],
                   phase_cycles[p], phase_names[p]);
        end else begin
          failed++;
          $display("xprop_part: fail %s unknown in %0d of %0d cycles, first at cycle %0d, %s phase",
                   names[i], bad_samples[p][i], phase_cycles[p], first_bad[p][i], phase_names[p]);
        end
      end
    end

    // Check that the stream reached the output
    if (samples_out == EXPECTED_SAMPLES && firsts_out == 1) begin
      passed++;
      $display("xprop_part: pass %0d output samples, one marked first", samples_out);
    end else begin
      failed++;
      $display("xprop_part: fail %0d output samples (%0d expected), %0d marked first (1 expected)",
               samples_out, EXPECTED_SAMPLES, firsts_out);
    end

    $display("xprop_part: %0d passed, %0d failed", passed, failed);
    $display("xprop_part: %s", failed == 0 ? "PASS" : "FAIL");
    $finish;
  end

endmodule
