// Girder-MDX top-level testbench
`timescale 1ns/1ps
module mdx_tb;

  localparam int MAX_TILES   = 8;
  localparam int TILE_BEATS  = 1024;
  localparam int SWEEP_BEATS = 128;
  localparam int COLUMN_BEATS = 1536;
  localparam int TILE_OUTPUTS = 12288;
  localparam int MAX_ERRORS  = 12;
  localparam int STALL_CYCLES = 30000;
  localparam int LEAD_STEPS  = 12;

  // A reset that outlasts the acknowledge path, so that an access performed
  // in reset is acknowledged before rst_n rises
  localparam int LONG_RESET  = 48;

  // Output beats compared in test mode, column 0 and the first sweep of
  // column 1, so that both tile RAMs of bank 0 are read
  localparam int PROBE_BEATS = 1664;

  // Code words for the window checks in test mode
  localparam logic [7:0] KEPT_WORD = 8'h40;
  localparam logic [7:0] HELD_WORD = 8'h41;
  localparam logic [7:0] READ_WORD = 8'h42;

  // Bench inputs change this long after a clock edge, in ns
  localparam real DRIVE = 0.1;

  // Register addresses
  localparam logic [7:0] ID           = 8'h00;
  localparam logic [7:0] CONTROL      = 8'h01;
  localparam logic [7:0] STATUS       = 8'h02;
  localparam logic [7:0] FRAME_TILES  = 8'h03;
  localparam logic [7:0] THRESHOLD    = 8'h04;
  localparam logic [7:0] OUT_SHIFT    = 8'h05;
  localparam logic [7:0] PHASE_RANGE  = 8'h06;
  localparam logic [7:0] PHASE_OFFSET = 8'h07;
  localparam logic [7:0] CREDIT_LIMIT = 8'h08;
  localparam logic [7:0] CREDIT_COUNT = 8'h09;
  localparam logic [7:0] SATURATION   = 8'h0A;
  localparam logic [7:0] FRAME_COUNT  = 8'h0B;
  localparam logic [7:0] CODE_ADDR    = 8'h10;
  localparam logic [7:0] CODE_DATA_LO = 8'h11;
  localparam logic [7:0] CODE_DATA_HI = 8'h12;
  localparam logic [7:0] CODE_CMD     = 8'h13;

  localparam logic [31:0] ID_VALUE      = 32'h4D44_5801;
  localparam logic [31:0] RUNNING       = 32'h001;
  localparam logic [31:0] IDLE          = 32'h002;
  localparam logic [31:0] WAITING       = 32'h004;
  localparam logic [31:0] ALIGN_ERROR   = 32'h100;
  localparam logic [31:0] ACCESS_ERROR  = 32'h200;
  localparam logic [31:0] STATE_BITS    = RUNNING | IDLE;
  localparam logic [31:0] STICKY_BITS   = ALIGN_ERROR | ACCESS_ERROR;

  // Clocks and resets
  real  clk_period = 0.943;
  real  reg_period = 10.0;
  logic clk = 1'b0;
  logic reg_clk = 1'b0;
  logic rst_n = 1'b0;
  logic reg_rst_n = 1'b0;
  logic test_mode = 1'b0;
  bit   clocks_stopped = 1'b0;

  initial begin
    if (!$value$plusargs("period_ns=%f", clk_period)) clk_period = 0.943;
    if (!$value$plusargs("reg_period_ns=%f", reg_period)) reg_period = 10.0;
    forever begin
      #(clk_period / 2.0);
      if (!clocks_stopped || clk) clk = ~clk;
    end
  end

  initial begin
    #2.7;
    forever begin
      #(reg_period / 2.0);
      if (!clocks_stopped || reg_clk) reg_clk = ~reg_clk;
    end
  end

  // Design
  logic         in_valid, in_first, in_ready, in_counted;
  logic [255:0] in_data;
  logic         out_valid, out_first, out_credit;
  logic [255:0] out_data;
  logic         reg_req, reg_write, reg_ack;
  logic [7:0]   reg_addr;
  logic [31:0]  reg_wdata, reg_rdata;
  logic [5:0]   scan_out;

  mdx_top dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .in_valid   (in_valid),
    .in_first   (in_first),
    .in_data    (in_data),
    .in_ready   (in_ready),
    .out_valid  (out_valid),
    .out_first  (out_first),
    .out_data   (out_data),
    .out_credit (out_credit),
    .reg_clk    (reg_clk),
    .reg_rst_n  (reg_rst_n),
    .reg_req    (reg_req),
    .reg_write  (reg_write),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_ack    (reg_ack),
    .reg_rdata  (reg_rdata),
    .test_mode  (test_mode),
    .scan_en    (1'b0),
    .scan_in    (6'b0),
    .scan_out   (scan_out)
  );

  mdx_tb_regs u_regs (
    .reg_clk   (reg_clk),
    .reg_rst_n (reg_rst_n),
    .reg_req   (reg_req),
    .reg_write (reg_write),
    .reg_addr  (reg_addr),
    .reg_wdata (reg_wdata),
    .reg_ack   (reg_ack),
    .reg_rdata (reg_rdata)
  );

  mdx_tb_reader u_reader (
    .clk        (clk),
    .in_ready   (in_ready),
    .in_valid   (in_valid),
    .in_first   (in_first),
    .in_data    (in_data),
    .in_counted (in_counted)
  );

  mdx_tb_angle u_angle (
    .clk        (clk),
    .rst_n      (rst_n),
    .out_valid  (out_valid),
    .out_credit (out_credit)
  );

  mdx_tb_checker u_checker (
    .clk        (clk),
    .rst_n      (rst_n),
    .in_valid   (in_valid),
    .in_first   (in_first),
    .in_ready   (in_ready),
    .in_counted (in_counted),
    .out_valid  (out_valid),
    .out_first  (out_first),
    .out_data   (out_data),
    .out_credit (out_credit)
  );

  // Time of the last rise of reg_ack
  realtime ack_rise = -1.0;
  always @(posedge reg_ack) ack_rise = $realtime;

  // Bench state
  int          errors = 0;
  int unsigned seed = 32'h2468_ACE1;
  string       test_name = "workload";
  string       case_root = "tests/cases";
  string       case_name = "";
  longint      run_start_cycle = 0;
  int          frames_since_reset = 0;
  int          credit_limit = 512;

  logic [32:0]  case_regs  [0:7];
  logic [64:0]  case_code  [0:255];
  logic [259:0] case_input [0:MAX_TILES*TILE_BEATS];
  int           case_tiles = 0;
  int           case_frames = 0;
  int           case_beats = 0;
  int           case_outputs = 0;

  function automatic void fail(input string message);
    errors++;
    $display("[%0t] error: %s", $realtime, message);
  endfunction

  function automatic int total_errors();
    return errors + u_regs.errors + u_angle.errors + u_checker.errors;
  endfunction

  function automatic int unsigned next_random();
    seed ^= seed << 13;
    seed ^= seed >> 17;
    seed ^= seed << 5;
    return seed;
  endfunction

  task automatic finish_run();
    #1;
    $display("[%0t] %0d register accesses, peak angle buffer %0d beats, %0d clk cycles",
             $realtime, u_regs.accesses, u_angle.peak_occupancy, u_checker.cycle);
    if (total_errors() == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", total_errors());
    end
    $finish;
  endtask

  // Stop early on errors
  always @(posedge clk) begin
    if (total_errors() >= MAX_ERRORS) begin
      $display("[%0t] stopping after %0d errors", $realtime, total_errors());
      $display("BENCH FAIL %0d errors", total_errors());
      $finish;
    end
  end

  // Stop when neither stream nor register port moves
  longint last_activity = 0;
  int     last_accesses = 0;
  int     last_taken = 0;

  always @(posedge clk) begin
    if (u_regs.accesses != last_accesses || u_reader.taken != last_taken ||
        u_checker.last_progress > last_activity) begin
      last_accesses = u_regs.accesses;
      last_taken = u_reader.taken;
      last_activity = u_checker.cycle;
    end else if (u_checker.cycle - last_activity > STALL_CYCLES) begin
      $display("[%0t] error: no beat, output or register access for %0d cycles", $realtime, STALL_CYCLES);
      $display("BENCH FAIL stalled");
      $finish;
    end
  end

  // Watchdog
  initial begin
    real limit_us;
    if (!$value$plusargs("watchdog_us=%f", limit_us)) limit_us = 600.0;
    #(limit_us * 1000.0);
    $display("[%0t] error: watchdog expired after %0.0f us", $realtime, limit_us);
    $display("BENCH FAIL watchdog");
    $finish;
  end

  // Load a case from its folder
  task automatic load_case_body(input string name);
    string folder = {case_root, "/", name, "/"};
    logic [259:0] expected_end;
    case_name = name;
    for (int i = 0; i < 8; i++) case_regs[i] = {1'b1, 32'h0};
    for (int i = 0; i < 256; i++) case_code[i] = {1'b1, 64'h0};
    for (int i = 0; i <= MAX_TILES * TILE_BEATS; i++) case_input[i] = {1'b1, 259'h0};
    for (int i = 0; i < u_checker.MAX_OUTPUTS; i++) u_checker.expected[i] = {1'b1, 259'h0};
    $readmemh({folder, "regs.hex"}, case_regs);
    $readmemh({folder, "code.hex"}, case_code);
    $readmemh({folder, "input.hex"}, case_input);
    $readmemh({folder, "expected.hex"}, u_checker.expected);

    for (int i = 0; i < 8; i++) begin
      if (case_regs[i][32]) fail($sformatf("%sregs.hex: line %0d missing", folder, i + 1));
    end
    for (int i = 0; i < 256; i++) begin
      if (case_code[i][64]) begin
        fail($sformatf("%scode.hex: line %0d missing", folder, i + 1));
        break;
      end
    end
    case_tiles   = int'(case_regs[0][5:0]) + 1;
    case_frames  = int'(case_regs[6][31:0]);
    case_beats   = case_frames * case_tiles * TILE_BEATS;
    case_outputs = case_frames * case_tiles * TILE_OUTPUTS;
    if (case_frames < 1 || case_frames * case_tiles > MAX_TILES) begin
      fail($sformatf("%s: %0d frames of %0d tiles do not fit the bench", folder, case_frames, case_tiles));
      finish_run();
    end
    if (case_input[case_beats - 1][259] || !case_input[case_beats][259]) begin
      fail($sformatf("%sinput.hex does not hold %0d beats", folder, case_beats));
    end
    expected_end = case_outputs < u_checker.MAX_OUTPUTS ? u_checker.expected[case_outputs] : {1'b1, 259'h0};
    if (u_checker.expected[case_outputs - 1][259] || !expected_end[259]) begin
      fail($sformatf("%sexpected.hex does not hold %0d beats", folder, case_outputs));
    end
    if (errors != 0) finish_run();
    $display("[%0t] case %s loaded: %0d frames of %0d tiles, %0d input and %0d output beats",
             $realtime, name, case_frames, case_tiles, case_beats, case_outputs);
  endtask

  // Register helpers
  task automatic write(input logic [7:0] addr, input logic [31:0] value);
    if (addr == CONTROL && value[0]) u_checker.enable_possible = 1'b1;
    u_regs.write(addr, value);
  endtask

  task automatic read(input logic [7:0] addr, output logic [31:0] value);
    u_regs.read(addr, value);
  endtask

  task automatic expect_value(input logic [7:0] addr, input logic [31:0] mask,
                              input logic [31:0] value, input string name);
    u_regs.expect_value(addr, mask, value, name);
  endtask

  task automatic write_check(input logic [7:0] addr, input logic [31:0] value,
                             input logic [31:0] mask, input string name);
    write(addr, value);
    expect_value(addr, 32'hFFFF_FFFF, value & mask, name);
  endtask

  task automatic set_credit_limit_body(input int value);
    int taken = value < 128 ? 128 : value;
    write(CREDIT_LIMIT, value);
    expect_value(CREDIT_LIMIT, 32'hFFFF_FFFF, taken, "CREDIT_LIMIT");
    expect_value(CREDIT_COUNT, 32'hFFFF_FFFF, taken, "CREDIT_COUNT");
    credit_limit = taken;
    u_angle.set_limit(taken);
  endtask

  // Write the code table through the window
  task automatic load_code_body();
    write(CODE_ADDR, 0);
    for (int i = 0; i < 256; i++) begin
      write(CODE_DATA_LO, case_code[i][31:0]);
      write(CODE_DATA_HI, case_code[i][63:32]);
      write(CODE_CMD, 32'h1);
    end
    expect_value(CODE_ADDR, 32'hFFFF_FFFF, 0, "CODE_ADDR after 256 words");
    for (int n = 0; n < 3; n++) begin
      automatic int word = n == 0 ? 255 : int'(next_random() % 256);
      check_code_word_body(word);
    end
  endtask

  task automatic check_code_word_body(input int word);
    write(CODE_ADDR, word);
    write(CODE_CMD, 32'h2);
    expect_value(CODE_DATA_LO, 32'hFFFF_FFFF, case_code[word][31:0], $sformatf("code word %0d low", word));
    expect_value(CODE_DATA_HI, 32'hFFFF_FFFF, {4'h0, case_code[word][59:32]},
                 $sformatf("code word %0d high", word));
    expect_value(CODE_ADDR, 32'hFFFF_FFFF, (word + 1) % 256, "CODE_ADDR after a read");
  endtask

  // Program the case's registers
  task automatic program_case_body(input int limit);
    write_check(FRAME_TILES, case_regs[0][31:0], 32'h3F, "FRAME_TILES");
    write_check(THRESHOLD, case_regs[1][31:0], 32'hFFFF_FFFF, "THRESHOLD");
    write_check(OUT_SHIFT, case_regs[2][31:0], 32'hF, "OUT_SHIFT");
    write_check(PHASE_RANGE, case_regs[3][31:0], 32'hFFFF, "PHASE_RANGE");
    write_check(PHASE_OFFSET, case_regs[4][31:0], 32'hFFFF, "PHASE_OFFSET");
    set_credit_limit_body(limit >= 0 ? limit : int'(case_regs[5][9:0]));
    write(STATUS, STICKY_BITS);
    write(SATURATION, 32'hFFFF);
    expect_value(STATUS, STATE_BITS | STICKY_BITS, IDLE, "STATUS before ENABLE");
    expect_value(SATURATION, 32'hFFFF_FFFF, 0, "SATURATION before the case");
    $display("[%0t] case %s programmed, CREDIT_LIMIT %0d", $realtime, case_name, credit_limit);
  endtask

  // Enable the block and queue the case's frames
  task automatic start_case_body(input bit queue_beats);
    u_checker.arm(case_outputs);
    write(CONTROL, 1);
    expect_value(STATUS, STATE_BITS | WAITING, WAITING, "STATUS after ENABLE");
    if (queue_beats) queue_input(0, case_beats);
  endtask

  task automatic queue_input(input int first, input int last);
    for (int i = first; i < last; i++) begin
      u_reader.push(1'b1, case_input[i][256], case_input[i][255:0]);
    end
  endtask

  // Wait for every output beat, watching for a stall
  task automatic wait_outputs_body();
    bit checked_running = 1'b0;
    while (!u_checker.complete()) begin
      @(posedge clk);
      if (u_checker.cycle - u_checker.last_progress > STALL_CYCLES) begin
        fail($sformatf("no progress for %0d cycles: %0d of %0d beats taken, %0d of %0d output beats",
                       STALL_CYCLES, u_checker.accepted, case_beats, u_checker.received, case_outputs));
        finish_run();
      end
      if (!checked_running && u_checker.accepted == case_beats && u_reader.pending() == 0 &&
          u_checker.received + 2 * TILE_OUTPUTS / 3 < case_outputs) begin
        checked_running = 1'b1;
        $display("[%0t] frame sent", $realtime);
        expect_value(STATUS, STATE_BITS | WAITING, RUNNING | WAITING, "STATUS while running");
        expect_value(FRAME_COUNT, 32'hFFFF_FFFF, frames_since_reset, "FRAME_COUNT while running");
      end
    end
  endtask

  // Stop the block and compare the status registers
  task automatic end_case_body(input logic [31:0] sticky);
    logic [31:0] status;
    int polls = 0;
    write(CONTROL, 0);
    do begin
      read(STATUS, status);
      polls++;
    end while (!status[1] && polls < 40);
    if (!status[1]) fail("STATUS.IDLE did not rise after the last output beat");
    if ((status & (STATE_BITS | STICKY_BITS)) !== (IDLE | sticky)) begin
      fail($sformatf("STATUS 0x%08h at the end of case %s, expected IDLE and 0x%03h", status,
                     case_name, sticky));
    end
    frames_since_reset += case_frames;
    expect_value(SATURATION, 32'hFFFF_FFFF, case_regs[7][31:0], "SATURATION");
    expect_value(FRAME_COUNT, 32'hFFFF_FFFF, frames_since_reset, "FRAME_COUNT");
    while (u_angle.occupancy() != 0) @(posedge clk);
    repeat (12) @(posedge clk);
    expect_value(CREDIT_COUNT, 32'hFFFF_FFFF, credit_limit, "CREDIT_COUNT after the case");
    u_checker.disarm();
    $display("[%0t] case %s complete, %0d output beats checked", $realtime, case_name,
             u_checker.received);
  endtask

  // Serve the long steps from one process, so the callers stay small
  typedef enum {STEP_NONE, STEP_LOAD, STEP_CODE, STEP_PROGRAM, STEP_START, STEP_WAIT, STEP_END, STEP_RESET_VALUES,
                STEP_CODE_WORD, STEP_CREDIT_LIMIT} step_t;
  step_t step = STEP_NONE;
  string step_name = "";
  int    step_value = 0;

  initial begin
    forever begin
      wait (step != STEP_NONE);
      case (step)
        STEP_LOAD:         load_case_body(step_name);
        STEP_CODE:         load_code_body();
        STEP_PROGRAM:      program_case_body(step_value);
        STEP_START:        start_case_body(step_value != 0);
        STEP_WAIT:         wait_outputs_body();
        STEP_END:          end_case_body(step_value);
        STEP_RESET_VALUES: check_reset_values_body();
        STEP_CODE_WORD:    check_code_word_body(step_value);
        STEP_CREDIT_LIMIT: set_credit_limit_body(step_value);
        default:           ;
      endcase
      step = STEP_NONE;
    end
  end

  task automatic do_step(input step_t kind, input string name, input int value);
    step_name = name;
    step_value = value;
    step = kind;
    wait (step == STEP_NONE);
  endtask

  task automatic load_case(input string name);
    do_step(STEP_LOAD, name, 0);
  endtask

  task automatic load_code();
    do_step(STEP_CODE, "", 0);
  endtask

  task automatic program_case(input int limit);
    do_step(STEP_PROGRAM, "", limit);
  endtask

  task automatic start_case(input bit queue_beats);
    do_step(STEP_START, "", queue_beats);
  endtask

  task automatic wait_outputs();
    do_step(STEP_WAIT, "", 0);
  endtask

  task automatic end_case(input logic [31:0] sticky);
    do_step(STEP_END, "", sticky);
  endtask

  task automatic check_reset_values();
    do_step(STEP_RESET_VALUES, "", 0);
  endtask

  task automatic check_code_word(input int word);
    do_step(STEP_CODE_WORD, "", word);
  endtask

  task automatic set_credit_limit(input int value);
    do_step(STEP_CREDIT_LIMIT, "", value);
  endtask

  task automatic run_case(input string name, input int limit);
    load_case(name);
    load_code();
    program_case(limit);
    start_case(1'b1);
    wait_outputs();
    end_case(0);
  endtask

  // Wait for a number of output beats, watching for a stall
  task automatic wait_received(input int count, input string what);
    while (u_checker.received < count) begin
      @(posedge clk);
      if (u_checker.cycle - u_checker.last_progress > STALL_CYCLES) begin
        fail({"no output ", what});
        finish_run();
      end
    end
  endtask

  // Main reset for a number of clk cycles
  task automatic main_reset(input int cycles);
    @(posedge clk);
    #(DRIVE) rst_n = 1'b0;
    begin_reset();
    repeat (cycles) @(posedge clk);
    #(DRIVE) rst_n = 1'b1;
  endtask

  // Bench side of a main reset
  function automatic void begin_reset();
    u_checker.disarm();
    u_reader.disown();
    frames_since_reset = 0;
    credit_limit = 512;
  endfunction

  task automatic check_reset_values_body();
    expect_value(ID, 32'hFFFF_FFFF, ID_VALUE, "ID");
    expect_value(CONTROL, 32'hFFFF_FFFF, 0, "CONTROL reset");
    expect_value(STATUS, ~WAITING, IDLE, "STATUS reset");
    expect_value(FRAME_TILES, 32'hFFFF_FFFF, 63, "FRAME_TILES reset");
    expect_value(THRESHOLD, 32'hFFFF_FFFF, 32'hFFFF_FFFF, "THRESHOLD reset");
    expect_value(OUT_SHIFT, 32'hFFFF_FFFF, 11, "OUT_SHIFT reset");
    expect_value(PHASE_RANGE, 32'hFFFF_FFFF, 0, "PHASE_RANGE reset");
    expect_value(PHASE_OFFSET, 32'hFFFF_FFFF, 0, "PHASE_OFFSET reset");
    expect_value(CREDIT_LIMIT, 32'hFFFF_FFFF, 512, "CREDIT_LIMIT reset");
    expect_value(CREDIT_COUNT, 32'hFFFF_FFFF, 512, "CREDIT_COUNT reset");
    expect_value(SATURATION, 32'hFFFF_FFFF, 0, "SATURATION reset");
    expect_value(FRAME_COUNT, 32'hFFFF_FFFF, 0, "FRAME_COUNT reset");
    expect_value(CODE_ADDR, 32'hFFFF_FFFF, 0, "CODE_ADDR reset");
    expect_value(CODE_DATA_LO, 32'hFFFF_FFFF, 0, "CODE_DATA_LO reset");
    expect_value(CODE_DATA_HI, 32'hFFFF_FFFF, 0, "CODE_DATA_HI reset");
  endtask

  // Runs
  task automatic test_workload();
    int columns;
    u_angle.latency = 6;
    load_case("workload");
    load_code();
    program_case(512);
    start_case(1'b1);

    // Write new settings while the first tile is processed. They take effect
    // at the next frame, so this frame must still match its expected output.
    wait_received(TILE_OUTPUTS / 2, "before the settings change");
    write_check(THRESHOLD, ~case_regs[1][31:0], 32'hFFFF_FFFF, "THRESHOLD during the frame");
    write_check(OUT_SHIFT, case_regs[2][31:0] ^ 32'h4, 32'hF, "OUT_SHIFT during the frame");
    write_check(PHASE_RANGE, case_regs[3][31:0] ^ 32'hFFFF, 32'hFFFF, "PHASE_RANGE during the frame");
    $display("[%0t] settings changed at output beat %0d", $realtime, u_checker.received);
    wait_outputs();
    end_case(0);

    // Steady state: the distance between the first output beats of the second
    // and the last column, over the columns between them.
    columns = case_outputs / (TILE_OUTPUTS / 8);
    if (columns < 3) begin
      fail("workload has too few columns for a throughput figure");
    end else begin
      $display("FIGURE column_cycles %0d", u_checker.column_cycles(1, columns - 1));
    end
    $display("FIGURE traffic_start_ns %0d", longint'(u_checker.traffic_start * clk_period));
    $display("FIGURE traffic_end_ns %0d", longint'(u_checker.traffic_end * clk_period));
  endtask

  // The credit and alignment frames share the short case's code table
  task automatic test_credits_alignment();
    load_case("short");
    load_code();
    credits128_frame();

    // Start each credit frame from reset, as it would in a run of its own
    main_reset(16);
    late_credits_frame();

    // Return to the wait after reset, where beats without in_first raise no error
    main_reset(16);
    u_angle.latency = 8;
    u_angle.alternate = 1'b0;
    alignment_frame();
  endtask

  task automatic credits128_frame();
    write(CREDIT_LIMIT, 5);
    expect_value(CREDIT_LIMIT, 32'hFFFF_FFFF, 128, "CREDIT_LIMIT after a write of 5");
    program_case(128);

    // Credits beyond the limit are ignored
    u_angle.extra_left = 40;
    repeat (60) @(posedge clk);
    expect_value(CREDIT_COUNT, 32'hFFFF_FFFF, 128, "CREDIT_COUNT after surplus credits");

    u_angle.latency = 4;
    start_case(1'b1);
    wait_outputs();
    end_case(0);
    $display("column_cycles %0d", u_checker.column_cycles(0, 7));
    $display("sweep distance %0d to %0d cycles", u_checker.sweep_gap_min, u_checker.sweep_gap_max);
  endtask

  task automatic late_credits_frame();
    // Credits come back at the earliest edge for even sweeps and one edge later
    // for odd ones, so one of the two sweep parities waits an odd number of cycles.
    u_angle.latency = 0;
    u_angle.alternate = 1'b1;
    u_checker.clear_gaps();
    program_case(128);
    start_case(1'b1);
    wait_outputs();
    end_case(0);
    $display("column_cycles %0d", u_checker.column_cycles(0, 7));
    $display("output sweep distance after prompt credits %0d to %0d cycles, after late credits %0d to %0d cycles",
             u_checker.output_gap_min[1], u_checker.output_gap_max[1], u_checker.output_gap_min[0],
             u_checker.output_gap_max[0]);
  endtask

  task automatic test_reader_pause();
    int pause_at;
    load_case("workload");
    load_code();
    program_case(512);
    start_case(1'b0);
    u_reader.gap_percent = 3;
    u_reader.gap_max = 24;
    pause_at = case_beats - TILE_BEATS / 2;
    queue_input(0, pause_at);

    // Hold the last tile until the tile before it has been processed
    while (u_reader.pending() != 0 || u_checker.received < case_outputs - TILE_OUTPUTS) begin
      @(posedge clk);
      if (u_checker.cycle - u_checker.last_progress > STALL_CYCLES) begin
        fail("no progress while the reader pauses");
        finish_run();
      end
    end

    // Resume once the block counts as idle for the latency check
    repeat (u_checker.IDLE_GAP + 10) @(posedge clk);
    $display("[%0t] reader resumes at beat %0d", $realtime, pause_at);
    queue_input(pause_at, case_beats);
    wait_outputs();
    end_case(0);
    if (u_checker.latencies.size() < 2) fail("the paused tile did not start from idle");
  endtask

  // CREDIT_LIMIT written while the angle stage still holds beats: the count
  // keeps the beats whose credits have not returned (interface, Code table),
  // so no sweep of the next frame overruns the angle stage's buffer
  task automatic test_credit_reload();
    longint start;
    load_case("short");
    load_code();
    program_case(512);

    // Frame 1: the angle stage credits the first 92 sweeps and holds the last four
    u_angle.hold_at = u_angle.returned + TILE_OUTPUTS - 4 * SWEEP_BEATS;
    start_case(1'b1);
    wait_outputs();
    stop_with_beats_held(4 * SWEEP_BEATS);
    frames_since_reset += case_frames;

    // The same limit again, as a driver that writes every register does
    write(CREDIT_LIMIT, 512);
    u_angle.change_limit(512);
    expect_value(CREDIT_LIMIT, 32'hFFFF_FFFF, 512, "CREDIT_LIMIT rewritten with 512 beats held");
    expect_value(CREDIT_COUNT, 32'hFFFF_FFFF, 0, "CREDIT_COUNT after CREDIT_LIMIT 512 with 512 beats held");

    // Frame 2: sent at once, while the angle stage reads again 6,000 cycles later
    u_checker.latency_check = 1'b0;
    start_case(1'b1);
    start = u_checker.cycle;
    while (u_checker.cycle - start < 6000) @(posedge clk);
    if (u_checker.received != 0) fail("output before the angle stage returned a credit");
    u_angle.hold_at = -1;
    wait_outputs();
    end_case(0);

    // Frame 3 holds the last four sweeps again, and the limit falls to 256,
    // below the 512 beats held: the count reads 0 until 256 credits are back
    u_angle.hold_at = u_angle.returned + TILE_OUTPUTS - 4 * SWEEP_BEATS;
    start_case(1'b1);
    wait_outputs();
    stop_with_beats_held(4 * SWEEP_BEATS);
    frames_since_reset += case_frames;
    write(CREDIT_LIMIT, 256);
    u_angle.change_limit(256);
    credit_limit = 256;
    expect_value(CREDIT_LIMIT, 32'hFFFF_FFFF, 256, "CREDIT_LIMIT of 256 with 512 beats held");
    expect_value(CREDIT_COUNT, 32'hFFFF_FFFF, 0, "CREDIT_COUNT after CREDIT_LIMIT 256 with 512 beats held");

    // Frame 4: its first sweep waits for 384 credits; the angle stage holds
    // the frame's last two sweeps
    start_case(1'b1);
    start = u_checker.cycle;
    while (u_checker.cycle - start < 6000) @(posedge clk);
    if (u_checker.received != 0) fail("output before the angle stage returned a credit");
    u_angle.hold_at = u_angle.returned + 4 * SWEEP_BEATS + TILE_OUTPUTS - 2 * SWEEP_BEATS;
    wait_outputs();
    stop_with_beats_held(2 * SWEEP_BEATS);
    frames_since_reset += case_frames;

    // The angle stage returns a credit in every cycle while CREDIT_LIMIT is
    // written: a pulse in the cycle of the write counts like any other
    u_angle.hold_at = -1;
    repeat (16) @(posedge clk);
    write(CREDIT_LIMIT, 384);
    u_angle.change_limit(384);
    credit_limit = 384;
    if (u_angle.occupancy() == 0) fail("the angle stage emptied before CREDIT_LIMIT was written");
    while (u_angle.occupancy() != 0) @(posedge clk);
    repeat (12) @(posedge clk);
    expect_value(CREDIT_LIMIT, 32'hFFFF_FFFF, 384, "CREDIT_LIMIT of 384 written during credit returns");
    expect_value(CREDIT_COUNT, 32'hFFFF_FFFF, 384, "CREDIT_COUNT after CREDIT_LIMIT 384 during credit returns");
    u_checker.disarm();
  endtask

  // Clear ENABLE after the last output beat and wait for IDLE, with beats
  // still in the angle stage
  task automatic stop_with_beats_held(input int held);
    logic [31:0] status;
    int polls = 0;
    write(CONTROL, 0);
    do begin
      read(STATUS, status);
      polls++;
    end while (!status[1] && polls < 40);
    if (!status[1]) fail("STATUS.IDLE did not rise after the last output beat");
    if (u_angle.occupancy() != held) begin
      fail($sformatf("the angle stage holds %0d beats at IDLE, expected %0d", u_angle.occupancy(), held));
    end
    u_checker.disarm();
  endtask

  // Test mode, both resets from a random state, then a main reset and
  // register port resets during traffic, all on one load of the code table
  task automatic test_resets();
    test_mode_blocks_macros();
    reset_from_random_state();
    load_code();
    program_case(-1);
    start_case(1'b1);
    main_reset_during_output();
    register_resets_during_output();
    wait_outputs();
    end_case(0);
  endtask

  // Change test_mode with both clocks stopped, because the port is static
  task automatic set_test_mode(input logic value);
    clocks_stopped = 1'b1;
    #(2.0 * reg_period);
    test_mode = value;
    #(reg_period);
    clocks_stopped = 1'b0;
    $display("[%0t] test_mode %0b", $realtime, value);
  endtask

  function automatic logic [63:0] marker(input int index);
    return {4'h0, 28'h5A5_0000 | 28'(index), 32'hC0DE_0000 | 32'(index)};
  endfunction

  // Queue the case's tile with one partition's samples in every lane
  function automatic void queue_same_lanes(input int lane);
    for (int i = 0; i < TILE_BEATS; i++) begin
      u_reader.push(1'b1, case_input[i][256], {8{case_input[i][32*lane +: 32]}});
    end
  endfunction

  // Assert rst_n in the middle of a sweep and count the edges after which
  // out_valid is still 1
  task automatic reset_in_sweep(output int valid_edges);
    wait_received((u_checker.received / SWEEP_BEATS + 1) * SWEEP_BEATS + 32, "before a reset in a sweep");
    @(posedge clk);
    #(DRIVE);
    rst_n = 1'b0;
    begin_reset();
    valid_edges = 0;
    for (int edge_count = 1; edge_count <= 20; edge_count++) begin
      @(posedge clk);
      #(DRIVE);
      if (out_valid) valid_edges = edge_count;
    end
  endtask

  // test_mode at 1 with scan_en at 0. A blocked macro returns no defined
  // data, so in test mode the output is compared only between the lanes,
  // which carry the same samples, and against the same tile in normal
  // operation.
  task automatic test_mode_blocks_macros();
    logic [31:0] primed [PROBE_BEATS];
    logic [31:0] low, high;
    int differing = 0;
    int normal_edges, test_edges;
    load_case("short");

    // Store three code words that the window can tell apart
    write(CODE_ADDR, KEPT_WORD);
    for (int i = 0; i < 3; i++) begin
      write(CODE_DATA_LO, marker(i)[31:0]);
      write(CODE_DATA_HI, marker(i)[63:32]);
      write(CODE_CMD, 32'h1);
    end

    // Run part of a tile in normal operation, which also gives every
    // partition the same state
    write(FRAME_TILES, 0);
    u_checker.lane_mode = 1'b1;
    u_checker.arm(TILE_OUTPUTS);
    write(CONTROL, 1);
    queue_same_lanes(0);
    wait_received(PROBE_BEATS, "before test mode");
    for (int i = 0; i < PROBE_BEATS; i++) primed[i] = u_checker.captured[i];
    reset_in_sweep(normal_edges);
    #(DRIVE) rst_n = 1'b1;
    $display("[%0t] %0d output beats taken in normal operation, out_valid held %0d edges into the reset",
             $realtime, PROBE_BEATS, normal_edges);

    // Read a known word last before test mode
    write(CODE_ADDR, HELD_WORD);
    write(CODE_CMD, 32'h2);
    expect_value(CODE_DATA_LO, 32'hFFFF_FFFF, marker(1)[31:0], "code word read before test mode");
    set_test_mode(1'b1);

    // Window accesses in test mode reach no RAM
    write(CODE_ADDR, READ_WORD);
    write(CODE_CMD, 32'h2);
    read(CODE_DATA_LO, low);
    read(CODE_DATA_HI, high);
    if ({high, low} === marker(2)) fail("a code-table read in test mode returned the stored word");
    expect_value(CODE_ADDR, 32'hFFFF_FFFF, READ_WORD + 1, "CODE_ADDR after a read in test mode");
    write(CODE_DATA_LO, ~marker(0)[31:0]);
    write(CODE_DATA_HI, ~marker(0)[63:32]);
    write(CODE_ADDR, KEPT_WORD);
    write(CODE_CMD, 32'h1);

    // Reset the register port in test mode, which must drop reg_ack on the
    // first reg_clk edge
    @(posedge reg_clk);
    u_regs.start(1'b0, ID, 0);
    for (int i = 0; i < 40 && !reg_ack; i++) @(posedge reg_clk);
    if (!reg_ack) fail("no reg_ack in test mode");
    #(DRIVE);
    reg_rst_n = 1'b0;
    u_regs.reg_req = 1'b0;
    @(posedge reg_clk);
    #(DRIVE);
    if (reg_ack) fail("reg_ack at 1 one reg_clk edge after reg_rst_n fell in test mode");
    repeat (3) @(posedge reg_clk);
    #(DRIVE) reg_rst_n = 1'b1;

    // Same tile in test mode
    write(FRAME_TILES, 0);
    u_checker.arm(TILE_OUTPUTS);
    write(CONTROL, 1);
    queue_same_lanes(0);
    wait_received(PROBE_BEATS, "in test mode");
    for (int i = 0; i < PROBE_BEATS; i++) begin
      if (u_checker.captured[i] !== primed[i]) differing++;
    end
    $display("[%0t] %0d of %0d output beats in test mode differ from normal operation", $realtime, differing,
             PROBE_BEATS);
    if (differing == 0) fail("the tile in test mode gave the output of normal operation");

    // Main reset without the synchronisers stops the output two edges sooner.
    // Clear ENABLE first so that in_ready is already 0, because without the
    // synchronisers the input logic enters reset on the edge on which
    // in_ready falls, which an RTL assertion forbids.
    write(CONTROL, 0);
    for (int i = 0; i < 200 && in_ready; i++) @(posedge clk);
    if (in_ready) fail("in_ready still 1 after ENABLE was cleared with the frame taken in");
    reset_in_sweep(test_edges);
    $display("[%0t] out_valid held %0d edges into a reset in test mode", $realtime, test_edges);
    if (test_edges > normal_edges - 2) begin
      fail($sformatf("out_valid held %0d edges into a reset in test mode, %0d in normal operation", test_edges,
                     normal_edges));
    end

    // Leave test mode in reset and release after a full reset length
    set_test_mode(1'b0);
    repeat (16) @(posedge clk);
    #(DRIVE) rst_n = 1'b1;

    // Take other samples in test mode and leave it 12 edges after the last
    // beat, before the first sweep at 16 edges (3,247 less 24 sweeps, the
    // partition's 155 and the transport's 4). The bank still holds the
    // first tile, so column 0 must repeat its output.
    set_test_mode(1'b1);
    write(FRAME_TILES, 0);
    u_checker.arm(TILE_OUTPUTS);
    write(CONTROL, 1);
    queue_same_lanes(1);
    while (u_checker.accepted < TILE_BEATS) begin
      @(posedge clk);
      if (u_checker.cycle - u_checker.last_progress > STALL_CYCLES) begin
        fail("tile not taken in test mode");
        finish_run();
      end
    end
    repeat (12) @(posedge clk);
    set_test_mode(1'b0);
    wait_received(COLUMN_BEATS, "after a tile taken in test mode");
    differing = 0;
    for (int i = 0; i < COLUMN_BEATS; i++) begin
      if (u_checker.captured[i] !== primed[i]) differing++;
    end
    $display("[%0t] %0d of %0d output beats of a tile taken in test mode differ from the tile before", $realtime,
             differing, COLUMN_BEATS);
    if (differing != 0) fail("a tile taken in test mode was written to the tile buffer");
    main_reset(16);
    u_checker.lane_mode = 1'b0;

    // Normal operation again
    check_reset_values();
    write(CODE_ADDR, KEPT_WORD);
    write(CODE_CMD, 32'h2);
    expect_value(CODE_DATA_LO, 32'hFFFF_FFFF, marker(0)[31:0], "code word written in test mode, low");
    expect_value(CODE_DATA_HI, 32'hFFFF_FFFF, marker(0)[63:32], "code word written in test mode, high");
    write(CODE_ADDR, READ_WORD);
    write(CODE_CMD, 32'h2);
    expect_value(CODE_DATA_LO, 32'hFFFF_FFFF, marker(2)[31:0], "code word read in test mode, low");
    expect_value(CODE_DATA_HI, 32'hFFFF_FFFF, marker(2)[63:32], "code word read in test mode, high");
    $display("[%0t] test mode checked", $realtime);
  endtask

  task automatic reset_from_random_state();
    int beats;

    // Random start state
    for (int i = 0; i < 12; i++) begin
      automatic logic [7:0] addr = 8'(3 + next_random() % 5);
      write(addr, next_random());
    end
    write(CODE_ADDR, next_random());
    for (int i = 0; i < 4; i++) begin
      write(CODE_DATA_LO, next_random());
      write(CODE_DATA_HI, next_random());
      write(CODE_CMD, 32'h1);
    end
    load_case("short");
    write(FRAME_TILES, 0);
    write(CONTROL, 1);
    beats = 200 + int'(next_random() % 700);
    for (int i = 0; i < beats; i++) u_reader.push(1'b0, case_input[i][256], case_input[i][255:0]);
    while (u_reader.pending() != 0) @(posedge clk);
    repeat (next_random() % 2000) @(posedge clk);

    // Both resets at their minimum lengths
    $display("[%0t] both resets asserted after %0d beats", $realtime, beats);
    @(posedge clk);
    #(DRIVE);
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    begin_reset();
    fork
      begin
        repeat (16) @(posedge clk);
        #(DRIVE) rst_n = 1'b1;
      end
      begin
        automatic real release_time = $realtime + 4.0 * reg_period;
        while ($realtime < release_time) @(posedge reg_clk);
        #(DRIVE) reg_rst_n = 1'b1;
      end
    join
    check_reset_values();
    $display("[%0t] reset values checked", $realtime);
  endtask

  // Reset the main domain during a frame's output and start a fresh frame,
  // relying on the code table to keep its contents
  task automatic main_reset_during_output();
    real edge_time, release_time;
    logic [31:0] value;
    bit completed;

    // Second frame: its first part goes in, the rest waits for output to flow
    for (int i = 0; i < 300; i++) u_reader.push(1'b0, case_input[i][256], case_input[i][255:0]);
    while (u_reader.pending() != 0 || u_checker.received < 300) begin
      @(posedge clk);
      if (u_checker.cycle - u_checker.last_progress > STALL_CYCLES) begin
        fail("no output before the main reset");
        finish_run();
      end
    end
    u_reader.gap_percent = 50;
    u_reader.gap_max = 3;
    for (int i = 300; i < TILE_BEATS; i++) u_reader.push(1'b0, case_input[i][256], case_input[i][255:0]);
    repeat (40) @(posedge clk);

    // Time the release just before a reg_clk edge that starts an access
    @(posedge reg_clk);
    edge_time = $realtime;
    release_time = edge_time + reg_period * $ceil((16.0 * clk_period + 1.0) / reg_period) - 0.1;
    #(release_time - 16.0 * clk_period - $realtime);
    $display("[%0t] rst_n asserted at output beat %0d, %0d beats of the next frame waiting", $realtime,
             u_checker.received, u_reader.pending());
    rst_n = 1'b0;
    begin_reset();
    u_angle.pulse_in_reset = 1'b1;
    #(16.0 * clk_period);
    rst_n = 1'b1;
    u_angle.pulse_in_reset = 1'b0;
    @(posedge reg_clk);
    u_regs.start(1'b1, FRAME_TILES, case_regs[0][31:0]);
    u_regs.finish(value, completed);
    if (!completed) fail("access after rst_n release did not complete");
    $display("[%0t] rst_n released, reprogramming the registers only", $realtime);
    u_reader.gap_percent = 0;

    // Fresh frame behind the old frame's remaining beats
    program_case(-1);
    u_checker.arm(case_outputs);
    queue_input(0, case_beats);
    write(CONTROL, 1);
  endtask

  // Abandon a CODE_ADDR write at each reg_clk offset of its handshake
  task automatic register_resets_during_output();
    logic [31:0] value;
    bit completed;
    wait_received(2000, "before the register port reset");
    for (int offset = 0; offset < 8; offset++) begin
      automatic logic [31:0] written = 32'h40 + offset;
      logic [31:0] prior;
      read(CODE_ADDR, prior);
      @(posedge reg_clk);
      u_regs.start(1'b1, CODE_ADDR, written);
      repeat (offset + 1) @(posedge reg_clk);
      #(DRIVE);
      reg_rst_n = 1'b0;
      u_regs.reg_req = 1'b0;
      repeat (4) @(posedge reg_clk);
      #(DRIVE) reg_rst_n = 1'b1;
      u_regs.start(1'b0, CODE_ADDR, 0);
      u_regs.finish(value, completed);
      if (!completed) fail($sformatf("read after reg_rst_n release (offset %0d) did not complete", offset));
      if (value !== prior && value !== written) begin
        fail($sformatf("CODE_ADDR 0x%08h after an abandoned write of 0x%08h over 0x%08h", value, written,
                       prior));
      end
    end
    $display("[%0t] register port reset 8 times during traffic", $realtime);
    expect_value(ID, 32'hFFFF_FFFF, ID_VALUE, "ID after register port resets");
  endtask

  task automatic test_reg_reset_sweep();
    logic [31:0] value;
    bit completed;
    longint started;
    int span;
    string kinds [2] = '{"read", "write"};
    int outcomes [2][2];
    int last_after [2];
    outcomes = '{'{0, 0}, '{0, 0}};
    last_after = '{-1000, -1000};

    // Measure an access in clk cycles
    write(THRESHOLD, 32'h1234_5678);
    @(posedge reg_clk);
    started = u_checker.cycle;
    u_regs.start(1'b0, THRESHOLD, 0);
    u_regs.finish(value, completed);
    span = int'(u_checker.cycle - started);
    $display("[%0t] one register access spans %0d clk cycles", $realtime, span);

    // Move the fall of rst_n from ahead of the request (negative offsets, in
    // half clk periods) to past the end of the access (clk edges). Once rst_n
    // leads by 1.5 clk periods, the reset synchroniser samples it at least an
    // edge before the request synchroniser samples the request, so the access
    // must wait for the end of the reset.
    for (int direction = 0; direction < 2; direction++) begin
      for (int offset = -LEAD_STEPS; offset <= span + 4; offset++) begin
        automatic logic [31:0] prior = 32'h1000_0000 + offset;
        automatic logic [31:0] written = 32'h2000_0000 + offset;
        automatic real lead = offset < 0 ? -offset * clk_period / 2.0 : 0.0;
        automatic int edges = offset < 0 ? 1 + int'($floor(lead / reg_period)) : 0;
        automatic logic [31:0] after;
        real release_time, ack_time;
        bit performed_after;
        write(THRESHOLD, prior);
        ack_rise = -1.0;
        @(posedge reg_clk);
        fork
          begin
            repeat (edges) @(posedge reg_clk);
            u_regs.start(direction == 1, THRESHOLD, written);
            u_regs.finish(value, completed);
          end
          begin
            if (offset < 0) begin
              #(edges * reg_period + DRIVE - lead);
            end else begin
              #(DRIVE);
              repeat (offset) @(posedge clk);
              #(clk_period * ((offset % 2 == 1) ? 0.5 : 0.1));
            end
            rst_n = 1'b0;
            begin_reset();
            repeat (offset < 0 ? LONG_RESET : 16) @(posedge clk);
            #(DRIVE) rst_n = 1'b1;
            release_time = $realtime;
          end
        join
        ack_time = ack_rise;
        if (!completed) fail($sformatf("%s at reset offset %0d did not complete",
                                       direction ? "write" : "read", offset));
        if (direction == 0) begin
          after = value;
          if (value !== prior && value !== 32'hFFFF_FFFF) begin
            fail($sformatf("read at reset offset %0d returned 0x%08h", offset, value));
          end
          performed_after = value === 32'hFFFF_FFFF;
        end else begin
          read(THRESHOLD, after);
          if (after !== written && after !== 32'hFFFF_FFFF) begin
            fail($sformatf("write at reset offset %0d left 0x%08h", offset, after));
          end
          performed_after = after === written;
        end

        // Check the outcome against the time of the request and the acknowledge
        if (performed_after && ack_time < release_time) begin
          fail($sformatf("%s at reset offset %0d has the outcome of an access after the reset but was acknowledged %0.1f ns before rst_n rose",
                         kinds[direction], offset, release_time - ack_time));
        end
        if (!performed_after && lead >= 1.5 * clk_period) begin
          fail($sformatf("%s requested %0.2f ns after rst_n fell was performed before the reset",
                         kinds[direction], lead));
        end
        outcomes[direction][performed_after]++;
        if (performed_after) last_after[direction] = offset;
      end
    end
    $display("[%0t] reads: %0d before reset, %0d after it; writes: %0d before reset (undone), %0d after it (kept)",
             $realtime, outcomes[0][0], outcomes[0][1], outcomes[1][0], outcomes[1][1]);
    $display("[%0t] latest reset offset with the access performed after the reset: read %0d, write %0d", $realtime,
             last_after[0], last_after[1]);
    for (int direction = 0; direction < 2; direction++) begin
      if (outcomes[direction][0] == 0 || outcomes[direction][1] == 0) begin
        fail($sformatf("the sweep did not reach both outcomes of a %s", kinds[direction]));
      end
    end

    // Start an access while the main domain is already in reset: it must be
    // performed after the reset ends, so a read returns the reset value and
    // a write is kept
    for (int direction = 0; direction < 2; direction++) begin
      automatic logic [31:0] written = 32'h3000_0000 + direction;
      logic [31:0] after;
      write(THRESHOLD, 32'h1000_0000);
      @(posedge clk);
      #(DRIVE) rst_n = 1'b0;
      begin_reset();
      repeat (4) @(posedge clk);
      @(posedge reg_clk);
      u_regs.start(direction == 1, THRESHOLD, written);
      fork
        u_regs.finish(value, completed);
        begin
          repeat (12) @(posedge clk);
          #(DRIVE) rst_n = 1'b1;
        end
      join
      if (!completed) fail($sformatf("%s started in reset did not complete", direction ? "write" : "read"));
      if (direction == 0) begin
        if (value !== 32'hFFFF_FFFF) fail($sformatf("read started in reset returned 0x%08h", value));
      end else begin
        read(THRESHOLD, after);
        if (after !== written) fail($sformatf("write started in reset left 0x%08h", after));
      end
    end
    $display("[%0t] accesses started in reset were performed after it", $realtime);
    main_reset(16);
    check_reset_values();
  endtask

  task automatic test_thresholds();
    run_case("threshold_zero", -1);
    main_reset(16);
    run_case("threshold_max", -1);
  endtask

  task automatic test_saturation();
    logic [31:0] expected;
    run_case("saturation", -1);
    expected = case_regs[7][31:0];
    if (expected == 0) fail("case saturation expects no saturation");

    // Write 1 to clear, bit group by bit group
    write(SATURATION, 0);
    expect_value(SATURATION, 32'hFFFF_FFFF, expected, "SATURATION after a write of 0");
    write(SATURATION, expected & 32'h00FF);
    expect_value(SATURATION, 32'hFFFF_FFFF, expected & 32'hFF00, "SATURATION after clearing [7:0]");
    write(SATURATION, 32'hFFFF_FFFF);
    expect_value(SATURATION, 32'hFFFF_FFFF, 0, "SATURATION after clearing all");
  endtask

  task automatic alignment_frame();
    int stray_at;
    program_case(-1);

    // Beats without in_first while waiting are dropped silently
    start_case(1'b0);
    for (int i = 0; i < 5; i++) u_reader.push(1'b0, 1'b0, case_input[TILE_BEATS - 1 - i][255:0]);
    while (u_reader.pending() != 0) @(posedge clk);
    repeat (10) @(posedge clk);
    expect_value(STATUS, ALIGN_ERROR, 0, "ALIGN_ERROR after beats while waiting");
    if (u_checker.accepted != 0) fail("beats without in_first were counted");

    // A repeated in_first inside the frame is data at its place
    stray_at = 300 + int'(next_random() % 400);
    for (int i = 0; i < case_beats; i++) begin
      u_reader.push(1'b1, case_input[i][256] || i == stray_at, case_input[i][255:0]);
    end
    while (u_reader.pending() != 0) @(posedge clk);
    expect_value(STATUS, ALIGN_ERROR, ALIGN_ERROR, "ALIGN_ERROR after in_first inside a frame");

    // The window is closed while the block is busy
    write(CODE_DATA_LO, ~case_code[7][31:0]);
    write(CODE_DATA_HI, ~case_code[7][63:32]);
    write(CODE_ADDR, 7);
    write(CODE_CMD, 32'h1);
    expect_value(STATUS, ACCESS_ERROR, ACCESS_ERROR, "ACCESS_ERROR after CODE_CMD while busy");
    expect_value(CODE_ADDR, 32'hFFFF_FFFF, 7, "CODE_ADDR after CODE_CMD while busy");
    write(CREDIT_LIMIT, 200);
    expect_value(CREDIT_LIMIT, 32'hFFFF_FFFF, credit_limit, "CREDIT_LIMIT after a write while busy");
    write(STATUS, STICKY_BITS);
    expect_value(STATUS, STICKY_BITS, 0, "STATUS after clearing the sticky bits");

    // A beat without in_first after the frame is dropped with an error
    u_reader.push(1'b0, 1'b0, case_input[0][255:0]);
    while (u_reader.pending() != 0) @(posedge clk);
    repeat (10) @(posedge clk);
    expect_value(STATUS, ALIGN_ERROR, ALIGN_ERROR, "ALIGN_ERROR after a beat without in_first");
    wait_outputs();
    end_case(ALIGN_ERROR);
    write(STATUS, STICKY_BITS);
    check_code_word(7);

    // Identifier, unused addresses and unused bits
    expect_value(ID, 32'hFFFF_FFFF, ID_VALUE, "ID");
    write(8'h0C, 32'hFFFF_FFFF);
    expect_value(8'h0C, 32'hFFFF_FFFF, 0, "unused address 0x0C");
    expect_value(8'hFF, 32'hFFFF_FFFF, 0, "unused address 0xFF");
    write(ID, 0);
    expect_value(ID, 32'hFFFF_FFFF, ID_VALUE, "ID after a write");
    write_check(FRAME_TILES, 32'hFFFF_FFC0, 32'h3F, "FRAME_TILES unused bits");
    write_check(OUT_SHIFT, 32'hFFFF_FFF3, 32'hF, "OUT_SHIFT unused bits");
    write_check(PHASE_RANGE, 32'hABCD_1234, 32'hFFFF, "PHASE_RANGE unused bits");
    write_check(CODE_DATA_HI, 32'hFFFF_FFFF, 32'h0FFF_FFFF, "CODE_DATA_HI unused bits");
    write_check(CODE_ADDR, 32'h0000_01FF, 32'hFF, "CODE_ADDR unused bits");
    write(CONTROL, 32'hFFFF_FFFE);
    expect_value(CONTROL, 32'hFFFF_FFFF, 0, "CONTROL unused bits");

    // Both command bits: the write is done, the read is not
    write(CODE_DATA_LO, 32'h1357_9BDF);
    write(CODE_DATA_HI, 32'h0246_8ACE);
    write(CODE_CMD, 32'h3);
    expect_value(CODE_ADDR, 32'hFFFF_FFFF, 0, "CODE_ADDR after a command at 255");
    write(CODE_DATA_LO, 0);
    write(CODE_ADDR, 255);
    write(CODE_CMD, 32'h2);
    expect_value(CODE_DATA_LO, 32'hFFFF_FFFF, 32'h1357_9BDF, "code word 255 low after both commands");
    expect_value(CODE_DATA_HI, 32'hFFFF_FFFF, 32'h0246_8ACE, "code word 255 high after both commands");
    expect_value(STATUS, STICKY_BITS, 0, "STATUS after idle window accesses");
  endtask

  // Sequence
  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("cases=%s", case_root)) case_root = "tests/cases";
    if ($value$plusargs("seed=%d", seed)) seed = seed == 0 ? 1 : seed;
    u_reader.seed = seed ^ 32'h5A5A_0F0F;
    u_regs.verbose = $test$plusargs("verbose");
    $display("[%0t] test %s, clk %0.3f ns, reg_clk %0.3f ns", $realtime, test_name, clk_period, reg_period);

    // Power-on reset
    repeat (20) @(posedge clk);
    #(DRIVE) rst_n = 1'b1;
    repeat (5) @(posedge reg_clk);
    #(DRIVE) reg_rst_n = 1'b1;
    repeat (4) @(posedge reg_clk);

    case (test_name)
      "workload":          test_workload();
      "credits_alignment": test_credits_alignment();
      "reader_pause":      test_reader_pause();
      "resets":            test_resets();
      "reg_reset_sweep":   test_reg_reset_sweep();
      "target":            run_case("target", -1);
      "thresholds":        test_thresholds();
      "saturation":        test_saturation();
      "credit_reload":     test_credit_reload();
      default:           fail({"unknown test ", test_name});
    endcase
    finish_run();
  end

endmodule
