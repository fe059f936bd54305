// Doppler FFT unit testbench
`timescale 1ns / 1ps

module mdx_fft_tb;

  localparam int DRAIN_CYCLES = 400;

  logic               clk = 1'b0;
  logic               rst_n = 1'b0;
  logic               in_valid = 1'b0;
  logic               in_start = 1'b0;
  logic signed [20:0] in_re = '0;
  logic signed [20:0] in_im = '0;
  logic               out_valid;
  logic               out_start;
  logic signed [27:0] out_re;
  logic signed [27:0] out_im;

  always #0.5 clk = ~clk;

  mdx_fft u_dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (1'b0),
    .scan_en   (1'b0),
    .in_valid  (in_valid),
    .in_start  (in_start),
    .in_re     (in_re),
    .in_im     (in_im),
    .out_valid (out_valid),
    .out_start (out_start),
    .out_re    (out_re),
    .out_im    (out_im)
  );

  // Cycle count, taken at the rising edge
  int cycle = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Expected output of the running case
  int expected_sweep [$];
  int expected_position [$];
  int expected_re [$];
  int expected_im [$];
  int start_cycles [$];
  int case_errors = 0;
  int stream_position = 0;
  int latency_seen = -1;
  string case_name;

  task automatic report_error(input string text);
    case_errors++;
    if (case_errors <= 10) begin
      $display("mdx_fft_tb: %s: cycle %0d: %s", case_name, cycle, text);
    end
  endtask

  // Compare every output value and its stream position
  always @(negedge clk) begin
    if (rst_n && out_valid) begin
      if (out_start) begin
        stream_position = 0;
        if (start_cycles.size() == 0) begin
          report_error("out_start without a sweep");
        end else begin
          latency_seen = cycle - start_cycles.pop_front();
          if (latency_seen != u_dut.LATENCY) begin
            report_error($sformatf("latency %0d, expected %0d", latency_seen, u_dut.LATENCY));
          end
        end
      end else begin
        stream_position++;
      end
      if (expected_re.size() == 0) begin
        report_error("output value beyond the expected stream");
      end else begin
        int sweep;
        int position;
        int re;
        int im;
        sweep = expected_sweep.pop_front();
        position = expected_position.pop_front();
        re = expected_re.pop_front();
        im = expected_im.pop_front();
        if (stream_position != position) begin
          report_error($sformatf("sweep %0d: output at position %0d, expected position %0d",
                                 sweep, stream_position, position));
        end else if (out_re != re || out_im != im) begin
          report_error($sformatf("sweep %0d position %0d: got (%0d, %0d), expected (%0d, %0d)",
                                 sweep, position, out_re, out_im, re, im));
        end
      end
    end else if (rst_n && out_start) begin
      report_error("out_start without out_valid");
    end
  end

  // Load the expected values of one case
  task automatic load_expected(input string path, output bit ok);
    int file;
    int sweep;
    int position;
    int re;
    int im;
    ok = 1'b0;
    file = $fopen(path, "r");
    if (file == 0) begin
      $display("mdx_fft_tb: cannot open %s", path);
      return;
    end
    while ($fscanf(file, "%d %d %d %d\n", sweep, position, re, im) == 4) begin
      expected_sweep.push_back(sweep);
      expected_position.push_back(position);
      expected_re.push_back(re);
      expected_im.push_back(im);
    end
    if (!$feof(file)) begin
      $display("mdx_fft_tb: unparsed line in %s", path);
      $fclose(file);
      return;
    end
    $fclose(file);
    ok = expected_re.size() > 0;
  endtask

  // Drive the input lines of one case, one a cycle
  task automatic drive_inputs(input string path, output bit ok);
    int file;
    int valid;
    int start;
    int re;
    int im;
    ok = 1'b0;
    file = $fopen(path, "r");
    if (file == 0) begin
      $display("mdx_fft_tb: cannot open %s", path);
      return;
    end
    while ($fscanf(file, "%d %d %d %d\n", valid, start, re, im) == 4) begin
      @(negedge clk);
      in_valid = valid[0];
      in_start = start[0];
      in_re = re[20:0];
      in_im = im[20:0];
      if (valid[0] && start[0]) begin
        start_cycles.push_back(cycle);
      end
    end
    ok = $feof(file) != 0;
    $fclose(file);
    @(negedge clk);
    in_valid = 1'b0;
    in_start = 1'b0;
    if (!ok) begin
      $display("mdx_fft_tb: unparsed line in %s", path);
    end
  endtask

  initial begin
    string folder;
    string name;
    int list;
    int passed;
    int failed;
    bit ok;

    passed = 0;
    failed = 0;
    if (!$value$plusargs("cases=%s", folder)) begin
      folder = "tests/cases/fft";
    end
    list = $fopen({folder, "/cases.txt"}, "r");
    if (list == 0) begin
      $display("mdx_fft_tb: cannot open %s/cases.txt", folder);
      $display("0 passed, 1 failed");
      $display("BENCH FAIL");
      $finish;
    end
    $display("mdx_fft_tb: LATENCY = %0d", u_dut.LATENCY);

    // Reset for 16 cycles
    repeat (16) @(negedge clk);
    rst_n = 1'b1;
    repeat (4) @(negedge clk);

    while ($fscanf(list, "%s\n", name) == 1) begin
      int drained;
      case_name = name;
      case_errors = 0;
      expected_sweep.delete();
      expected_position.delete();
      expected_re.delete();
      expected_im.delete();
      start_cycles.delete();
      load_expected({folder, "/", name, ".exp"}, ok);
      if (!ok) begin
        report_error("no expected values");
      end else begin
        $display("mdx_fft_tb: %s: %0d expected values", name, expected_re.size());
        drive_inputs({folder, "/", name, ".in"}, ok);
        if (!ok) begin
          report_error("input file not fully read");
        end
        drained = 0;
        while (expected_re.size() > 0 && drained < DRAIN_CYCLES) begin
          @(negedge clk);
          drained++;
        end
        if (expected_re.size() > 0) begin
          report_error($sformatf("%0d expected values never came out", expected_re.size()));
        end
      end

      // Check that the pipeline has flushed and stopped its clock
      repeat (8) @(negedge clk);
      if (out_valid || u_dut.pipe_enable) begin
        report_error("pipeline still running after the case");
      end

      if (case_errors == 0) begin
        passed++;
        $display("mdx_fft_tb: %s: PASS (latency %0d)", name, latency_seen);
      end else begin
        failed++;
        $display("mdx_fft_tb: %s: FAIL, %0d errors", name, case_errors);
      end
    end
    $fclose(list);

    if (passed + failed == 0) begin
      $display("mdx_fft_tb: no cases in %s/cases.txt", folder);
      failed = 1;
    end
    $display("%0d passed, %0d failed", passed, failed);
    if (failed == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
