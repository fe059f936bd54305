// Partition unit testbench
module mdx_part_tb;
  import mdx_pkg::*;

  parameter int SLOTS = CANCEL_SLOTS;

  localparam int RESET_CYCLES = 20;
  localparam int CANCEL_SAT_DELAY = 7;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        in_valid = 1'b0;
  logic [31:0] in_data = '0;
  logic        seq_sweep = 1'b0;
  logic [1:0]  seq_pass = '0;
  logic [3:0]  seq_tx = '0;
  logic [2:0]  seq_column = '0;
  logic        seq_bank = 1'b0;
  logic        seq_first = 1'b0;
  logic [15:0] ph_i = '0;
  logic [15:0] ph_q = '0;
  logic [31:0] cfg_threshold = '0;
  logic [3:0]  cfg_out_shift = '0;
  logic        out_valid;
  logic        out_first;
  logic [31:0] out_data;
  logic        st_cancel_sat;
  logic        st_out_sat;
  logic [3:0]  scan_out;

  always #1 clk = ~clk;

  mdx_part #(
    .SLOTS (SLOTS)
  ) dut (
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
    .test_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       (4'b0),
    .scan_out      (scan_out)
  );

  // Stimulus and expectations, indexed by cycle
  typedef struct {
    int          cycle;
    int          pass_number;
    int          tx;
    int          column;
    int          bank;
    int          first;
    logic [31:0] threshold;
    int          out_shift;
  } sweep_t;

  sweep_t      sweeps [$];
  int          beat_cycle [$];
  logic [31:0] beat_data [$];
  logic [31:0] phasor [$];
  logic        expect_valid [int];
  logic [31:0] expect_data [int];
  logic        expect_first [int];
  logic        expect_out_sat [int];
  logic        expect_cancel_sat [int];
  int          expect_sweep [int];

  string case_dir;
  string variant;
  int    passed = 0;
  int    failed = 0;
  int    reported = 0;

  // Skip the header lines of a vector file
  function automatic int open_vectors(string path);
    int fd;
    fd = $fopen(path, "r");
    if (fd == 0) begin
      $display("mdx_part_tb: cannot open %s", path);
      $display("BENCH FAIL");
      $finish;
    end
    return fd;
  endfunction

  function automatic string next_line(int fd);
    string line;
    while (!$feof(fd)) begin
      line = "";
      void'($fgets(line, fd));
      if (line.len() > 0 && line[0] != "#" && line[0] != "\n") begin
        return line;
      end
    end
    return "";
  endfunction

  task automatic load_vectors();
    int          fd;
    string       line;
    sweep_t      sweep;
    int          cycle;
    logic [31:0] data;
    int          index;
    int          first;
    int          saturated;
    int          word;
    int          position [int];
    int          start;

    fd = open_vectors({case_dir, "/beats.txt"});
    for (line = next_line(fd); line != ""; line = next_line(fd)) begin
      void'($sscanf(line, "%d %h", cycle, data));
      beat_cycle.push_back(cycle);
      beat_data.push_back(data);
    end
    $fclose(fd);

    fd = open_vectors({case_dir, "/sweeps.txt"});
    for (line = next_line(fd); line != ""; line = next_line(fd)) begin
      void'($sscanf(line, "%d %d %d %d %d %d %h %d", sweep.cycle, sweep.pass_number, sweep.tx,
                    sweep.column, sweep.bank, sweep.first, sweep.threshold, sweep.out_shift));
      sweeps.push_back(sweep);
    end
    $fclose(fd);

    fd = open_vectors({case_dir, "/phasors.txt"});
    for (line = next_line(fd); line != ""; line = next_line(fd)) begin
      void'($sscanf(line, "%h", data));
      phasor.push_back(data);
    end
    $fclose(fd);

    // Output beat m of a pass-2 sweep leaves at S + PART_OUT_LATENCY + m
    fd = open_vectors({case_dir, "/", variant, "/outputs.txt"});
    for (line = next_line(fd); line != ""; line = next_line(fd)) begin
      void'($sscanf(line, "%d %h %d %d", index, data, first, saturated));
      if (!position.exists(index)) begin
        position[index] = 0;
      end
      start = sweeps[index].cycle + 1;
      cycle = start + PART_OUT_LATENCY + position[index];
      position[index]++;
      expect_valid[cycle] = 1'b1;
      expect_data[cycle] = data;
      expect_first[cycle] = first[0];
      expect_out_sat[cycle] = saturated[0];
      expect_sweep[cycle] = index;
    end
    $fclose(fd);

    // A clipping word pulses st_cancel_sat with its write-back
    fd = open_vectors({case_dir, "/", variant, "/cancel_sat.txt"});
    for (line = next_line(fd); line != ""; line = next_line(fd)) begin
      void'($sscanf(line, "%d %d", index, word));
      cycle = sweeps[index].cycle + 1 + CANCEL_SAT_DELAY + 2 * word;
      expect_cancel_sat[cycle] = 1'b1;
    end
    $fclose(fd);

    $display("mdx_part_tb: SLOTS %0d, %0d sweeps, %0d beats, %0d output samples, %0d clipping words",
             SLOTS, sweeps.size(), beat_cycle.size(), expect_valid.num(), expect_cancel_sat.num());
  endtask

  task automatic fail(int cycle, string message);
    failed++;
    if (reported < 20) begin
      $display("mdx_part_tb: cycle %0d: %s", cycle, message);
      reported++;
    end
  endtask

  // Compare the outputs of one cycle
  task automatic check_cycle(int cycle);
    logic want_valid;
    logic want_cancel;
    want_valid = expect_valid.exists(cycle);
    want_cancel = expect_cancel_sat.exists(cycle);
    if (want_valid) begin
      if (out_valid !== 1'b1) begin
        fail(cycle, $sformatf("sweep %0d: out_valid missing", expect_sweep[cycle]));
      end else if (out_data !== expect_data[cycle] || out_first !== expect_first[cycle]
                   || st_out_sat !== expect_out_sat[cycle]) begin
        fail(cycle, $sformatf("sweep %0d: data %08h first %0b sat %0b, expected %08h %0b %0b",
                              expect_sweep[cycle], out_data, out_first, st_out_sat,
                              expect_data[cycle], expect_first[cycle], expect_out_sat[cycle]));
      end else begin
        passed++;
      end
    end else if (out_valid !== 1'b0 || out_first !== 1'b0 || st_out_sat !== 1'b0) begin
      fail(cycle, "output beat without an expected sample");
    end
    if (want_cancel) begin
      if (st_cancel_sat === 1'b1) begin
        passed++;
      end else begin
        fail(cycle, "st_cancel_sat missing");
      end
    end else if (st_cancel_sat !== 1'b0) begin
      fail(cycle, "st_cancel_sat without a clipping word");
    end
  endtask

  initial begin
    int last_cycle;
    int next_beat;
    int next_sweep;
    int active;
    int sample;

    if (!$value$plusargs("case=%s", case_dir)) begin
      case_dir = "tests/cases/part";
    end
    if (!$value$plusargs("variant=%s", variant)) begin
      variant = $sformatf("slots%0d", SLOTS);
    end
    load_vectors();
    last_cycle = sweeps[sweeps.size()-1].cycle + PART_OUT_LATENCY + 200;

    // Reset
    repeat (RESET_CYCLES) @(posedge clk);
    #0.5 rst_n = 1'b1;
    repeat (PART_RESET_DELAY + 4) @(posedge clk);
    #0.5;

    next_beat = 0;
    next_sweep = 0;
    active = -1;
    sample = 0;
    for (int cycle = 0; cycle <= last_cycle; cycle++) begin
      // Outputs of this cycle come from the registers loaded at its start
      check_cycle(cycle);

      // Input beat
      in_valid = 1'b0;
      if (next_beat < beat_cycle.size() && beat_cycle[next_beat] == cycle) begin
        in_valid = 1'b1;
        in_data = beat_data[next_beat];
        next_beat++;
      end

      // Sweep command and phasors
      seq_sweep = 1'b0;
      if (next_sweep < sweeps.size() && sweeps[next_sweep].cycle == cycle) begin
        seq_sweep = 1'b1;
        seq_pass = 2'(sweeps[next_sweep].pass_number);
        seq_tx = 4'(sweeps[next_sweep].tx);
        seq_column = 3'(sweeps[next_sweep].column);
        seq_bank = 1'(sweeps[next_sweep].bank);
        seq_first = 1'(sweeps[next_sweep].first);
        cfg_threshold = sweeps[next_sweep].threshold;
        cfg_out_shift = 4'(sweeps[next_sweep].out_shift);
        active = next_sweep;
        sample = 0;
        next_sweep++;
      end
      if (active >= 0 && sample < 128) begin
        {ph_q, ph_i} = phasor[128 * active + sample];
        sample++;
      end else begin
        ph_i = $urandom();
        ph_q = $urandom();
      end

      if (cycle % 20000 == 0) begin
        $display("mdx_part_tb: cycle %0d, %0d passed, %0d failed", cycle, passed, failed);
      end
      @(posedge clk);
      #0.5;
    end

    $display("mdx_part_tb: %0d passed, %0d failed", passed, failed);
    if (failed == 0 && passed == expect_valid.num() + expect_cancel_sat.num()) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
