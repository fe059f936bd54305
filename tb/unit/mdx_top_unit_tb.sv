// Top-level smoke bench
`timescale 1ps/1ps
module mdx_top_unit_tb;

  import mdx_pkg::*;

  localparam int CLK_PERIOD = 944;
  localparam int REG_PERIOD = 10000;
  localparam int TILES = 2;
  localparam int FRAMES = 2;
  localparam int SWEEPS_PER_TILE = COLUMNS * PASSES * TRANSMITTERS;

  logic         clk = 1'b0;
  logic         reg_clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         reg_rst_n = 1'b0;
  logic         in_valid = 1'b0;
  logic         in_first = 1'b0;
  logic [255:0] in_data = '0;
  logic         in_ready;
  logic         out_valid;
  logic         out_first;
  logic [255:0] out_data;
  logic         out_credit = 1'b0;
  logic         reg_req = 1'b0;
  logic         reg_write = 1'b0;
  logic [7:0]   reg_addr = '0;
  logic [31:0]  reg_wdata = '0;
  logic         reg_ack;
  logic [31:0]  reg_rdata;
  logic [5:0]   scan_out;

  always #(CLK_PERIOD / 2) clk = !clk;
  always #(REG_PERIOD / 2) reg_clk = !reg_clk;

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
    .test_mode  (1'b0),
    .scan_en    (1'b0),
    .scan_in    (6'd0),
    .scan_out   (scan_out)
  );

  int errors = 0;
  longint cycle = 0;

  always @(posedge clk) cycle <= cycle + 1;

  task automatic fail(input string message);
    errors++;
    if (errors <= 20) $display("ERROR at cycle %0d: %s", cycle, message);
  endtask

  // Register port
  task automatic reg_access(input logic write, input logic [7:0] addr, input logic [31:0] wdata, output logic [31:0] rdata);
    @(posedge reg_clk);
    reg_write <= write;
    reg_addr <= addr;
    reg_wdata <= wdata;
    reg_req <= 1'b1;
    do @(posedge reg_clk); while (!reg_ack);
    rdata = reg_rdata;
    reg_req <= 1'b0;
    do @(posedge reg_clk); while (reg_ack);
  endtask

  task automatic reg_wr(input logic [7:0] addr, input logic [31:0] wdata);
    logic [31:0] unused;
    reg_access(1'b1, addr, wdata, unused);
  endtask

  task automatic reg_rd(input logic [7:0] addr, output logic [31:0] rdata);
    reg_access(1'b0, addr, 32'd0, rdata);
  endtask

  task automatic reg_expect(input logic [7:0] addr, input logic [31:0] expected, input string name);
    logic [31:0] value;
    reg_rd(addr, value);
    if (value !== expected) fail($sformatf("%s reads %h, expected %h", name, value, expected));
  endtask

  // Phasor reference
  logic [63:0] code [256];
  logic [15:0] phase_range = 16'd0;
  logic [15:0] phase_offset = 16'd0;

  function automatic logic [31:0] phasor(input int t, input int n, input int g);
    logic [63:0] word;
    logic [9:0] d;
    logic [15:0] f;
    logic [15:0] ph;
    int i;
    int c;
    int s;
    word = code[2 * n + t / 6];
    d = word[10 * (t % 6) +: 10];
    f = 16'(phase_range * g + phase_offset);
    ph = 16'(d * f);
    i = int'(ph >> 6);
    c = int'($floor(16384.0 * $cos(2.0 * 3.14159265358979323846 * i / 1024.0) + 0.5));
    s = int'($floor(16384.0 * $sin(2.0 * 3.14159265358979323846 * i / 1024.0) + 0.5));
    return {16'(s), 16'(c)};
  endfunction

  // Input source
  logic [255:0] accepted [$];
  longint accepted_cycle [$];
  longint last_beat_cycle [$];
  bit discard_phase = 1'b0;
  int source_beats = 0;

  task automatic send_beats(input int count, input bit mark_first, input bit counted);
    int sent;
    sent = 0;
    while (sent < count) begin
      @(negedge clk);
      in_valid = ($urandom % 8) != 0;
      in_first = mark_first && (sent == 0);
      in_data = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
      @(posedge clk);
      if (in_valid && in_ready) begin
        if (counted) begin
          accepted.push_back(in_data);
          accepted_cycle.push_back(cycle);
          if ((source_beats % TILE_BEATS) == TILE_BEATS - 1) last_beat_cycle.push_back(cycle);
          source_beats++;
        end
        sent++;
      end
    end
    @(negedge clk);
    in_valid = 1'b0;
    in_first = 1'b0;
  endtask

  // Input transport check
  always @(posedge clk) begin
    for (int p = 0; p < PARTITIONS; p++) begin
      if (dut.part_in_valid[p] !== 1'b0 && rst_n) begin
        if (accepted.size() == 0) begin
          fail($sformatf("partition %0d pin valid without a beat", p));
        end else begin
          if (cycle != accepted_cycle[0] + 4) fail($sformatf("partition %0d beat at %0d, taken at %0d", p, cycle, accepted_cycle[0]));
          if (dut.part_in_data[p] !== accepted[0][32 * p +: 32]) fail($sformatf("partition %0d beat data", p));
        end
      end
    end
    if (dut.part_in_valid[0] === 1'b1 && accepted.size() > 0) begin
      void'(accepted.pop_front());
      void'(accepted_cycle.pop_front());
    end
  end

  // Command and phasor check at the pair pins
  int sweeps = 0;
  longint last_sweep = -1000;
  longint first_sweep_west [$];
  int phasor_index = 128;
  int sweep_tx = 0;
  int sweep_g = 0;
  logic [31:0] frame_threshold [FRAMES];
  logic [15:0] frame_range [FRAMES];
  logic [15:0] frame_offset [FRAMES];

  always @(posedge clk) begin
    if (dut.seq_sweep === 1'b1 && (sweeps % SWEEPS_PER_TILE) == 0 && first_sweep_west.size() < sweeps / SWEEPS_PER_TILE + 1) begin
      first_sweep_west.push_back(cycle);
    end
    if (phasor_index < 128) begin
      for (int q = 0; q < PARTITIONS / 2; q++) begin
        if ({dut.pair_ph_q[q], dut.pair_ph_i[q]} !== phasor(sweep_tx, phasor_index, sweep_g)) begin
          fail($sformatf("pair %0d phasor tx %0d n %0d g %0d: %h, expected %h", q, sweep_tx, phasor_index, sweep_g, {dut.pair_ph_q[q], dut.pair_ph_i[q]}, phasor(sweep_tx, phasor_index, sweep_g)));
        end
      end
      phasor_index++;
    end
    if (dut.pair_sweep[0] === 1'b1) begin
      int s;
      int tile;
      int frame;
      int column;
      int pass;
      int tx;
      s = sweeps % SWEEPS_PER_TILE;
      tile = (sweeps / SWEEPS_PER_TILE) % TILES;
      frame = sweeps / (SWEEPS_PER_TILE * TILES);
      column = s / (PASSES * TRANSMITTERS);
      pass = (s / TRANSMITTERS) % PASSES;
      tx = s % TRANSMITTERS;
      if (sweeps > 0 && ((cycle - last_sweep < 128) || ((cycle - last_sweep) % 2) != 0)) fail($sformatf("sweep distance %0d", cycle - last_sweep));
      for (int q = 0; q < PARTITIONS / 2; q++) begin
        if (dut.pair_sweep[q] !== 1'b1) fail("pairs out of step");
        if (dut.pair_pass[q] != 2'(pass) || dut.pair_tx[q] != 4'(tx) || dut.pair_column[q] != 3'(column)) begin
          fail($sformatf("sweep %0d fields pass %0d tx %0d column %0d", sweeps, dut.pair_pass[q], dut.pair_tx[q], dut.pair_column[q]));
        end
        if (dut.pair_bank[q] != 1'((sweeps / SWEEPS_PER_TILE) % 2)) fail("sweep bank");
        if (dut.pair_first[q] != (pass == 2 && tx == 0 && column == 0 && tile == 0)) fail("seq_first");
        if (frame < FRAMES && dut.pair_threshold[q] != frame_threshold[frame]) fail("cfg_threshold");
      end
      if (frame < FRAMES) begin
        phase_range = frame_range[frame];
        phase_offset = frame_offset[frame];
      end
      sweep_tx = tx;
      sweep_g = 4 * tile + column / 2;
      phasor_index = 0;
      if (phasor(sweep_tx, 0, sweep_g) !== {dut.pair_ph_q[0], dut.pair_ph_i[0]}) begin
        fail($sformatf("phasor of sample 0 not aligned with the sweep, sweep %0d", sweeps));
      end
      phasor_index = 1;
      if (pass == 2) credit_start.push_back(cycle + 100);
      last_sweep = cycle;
      sweeps++;
    end
  end

  // Credit sink: the angle stage frees each pass-2 beat 100 cycles after the sweep reaches the pins
  longint credit_start [$];
  int credit_index = 0;

  always @(negedge clk) begin
    out_credit = 1'b0;
    if (credit_start.size() > 0 && cycle >= credit_start[0]) begin
      out_credit = 1'b1;
      credit_index++;
      if (credit_index == 128) begin
        credit_index = 0;
        void'(credit_start.pop_front());
      end
    end
  end

  // Output transport check with the partition outputs driven from here
  logic [31:0] drive_data [PARTITIONS];
  logic drive_valid = 1'b0;
  logic drive_first = 1'b0;
  logic [7:0] drive_cancel = '0;
  logic [7:0] drive_out = '0;
  logic [256:0] expected_out [$];
  longint expected_cycle [$];
  bit output_check = 1'b0;

  always @(posedge clk) begin
    if (output_check) begin
      if (out_valid === 1'b1) begin
        if (expected_out.size() == 0) begin
          fail("output beat without a partition beat");
        end else begin
          if (cycle != expected_cycle[0] + 5) fail($sformatf("output beat at %0d, partition at %0d", cycle, expected_cycle[0]));
          if ({out_first, out_data} !== expected_out[0]) fail("output data");
          void'(expected_out.pop_front());
          void'(expected_cycle.pop_front());
        end
      end
    end
  end

  task automatic drive_outputs();
    output_check = 1'b1;
    for (int b = 0; b < 40; b++) begin
      @(negedge clk);
      drive_valid = (b % 3) != 2;
      drive_first = (b == 0);
      for (int p = 0; p < PARTITIONS; p++) drive_data[p] = $urandom;
      drive_cancel = (b == 5) ? 8'h21 : 8'h00;
      drive_out = (b == 7) ? 8'h84 : 8'h00;
      force dut.part_out_valid = {PARTITIONS{drive_valid}};
      force dut.part_out_first = {PARTITIONS{drive_first}};
      force dut.part_out_data = {drive_data[7], drive_data[6], drive_data[5], drive_data[4], drive_data[3], drive_data[2], drive_data[1], drive_data[0]};
      force dut.part_cancel_sat = drive_cancel;
      force dut.part_out_sat = drive_out;
      if (drive_valid) begin
        expected_out.push_back({drive_first, drive_data[7], drive_data[6], drive_data[5], drive_data[4], drive_data[3], drive_data[2], drive_data[1], drive_data[0]});
        expected_cycle.push_back(cycle - 1);
      end
    end
    @(negedge clk);
    force dut.part_out_valid = '0;
    force dut.part_cancel_sat = '0;
    force dut.part_out_sat = '0;
    repeat (10) @(posedge clk);
    if (expected_out.size() != 0) fail("output beats lost");
  endtask

  initial begin
    logic [31:0] value;

    force dut.part_out_valid = '0;
    force dut.part_out_first = '0;
    force dut.part_out_data = '0;
    force dut.part_cancel_sat = '0;
    force dut.part_out_sat = '0;

    $display("reset");
    repeat (40) @(posedge clk);
    rst_n = 1'b1;
    reg_rst_n = 1'b1;
    repeat (20) @(posedge clk);

    $display("register reset values");
    reg_expect(8'h00, 32'h4D445801, "ID");
    reg_expect(8'h01, 32'd0, "CONTROL");
    reg_expect(8'h02, 32'd2, "STATUS");
    reg_expect(8'h03, 32'd63, "FRAME_TILES");
    reg_expect(8'h04, 32'hFFFFFFFF, "THRESHOLD");
    reg_expect(8'h05, 32'd11, "OUT_SHIFT");
    reg_expect(8'h08, 32'd512, "CREDIT_LIMIT");
    reg_expect(8'h09, 32'd512, "CREDIT_COUNT");
    reg_expect(8'h0B, 32'd0, "FRAME_COUNT");
    reg_expect(8'h20, 32'd0, "unlisted");

    $display("credit limit");
    reg_wr(8'h08, 32'd5);
    reg_expect(8'h08, 32'd128, "CREDIT_LIMIT clamp");
    reg_expect(8'h09, 32'd128, "CREDIT_COUNT load");
    reg_wr(8'h08, 32'd512);

    $display("code table window");
    reg_wr(8'h10, 32'd0);
    for (int w = 0; w < 256; w++) begin
      code[w] = {4'd0, 28'($urandom), $urandom};
      reg_wr(8'h11, code[w][31:0]);
      reg_wr(8'h12, {4'd0, code[w][59:32]});
      reg_wr(8'h13, 32'd1);
    end
    reg_expect(8'h10, 32'd0, "CODE_ADDR wrap");
    for (int w = 250; w < 256; w++) begin
      reg_wr(8'h10, w);
      reg_wr(8'h13, 32'd2);
      reg_expect(8'h11, code[w][31:0], "CODE_DATA_LO");
      reg_expect(8'h12, {4'd0, code[w][59:32]}, "CODE_DATA_HI");
      reg_expect(8'h10, (w + 1) % 256, "CODE_ADDR increment");
    end

    $display("frames");
    for (int f = 0; f < FRAMES; f++) begin
      frame_threshold[f] = $urandom;
      frame_range[f] = 16'($urandom);
      frame_offset[f] = 16'($urandom);
    end
    reg_wr(8'h03, TILES - 1);
    reg_wr(8'h04, frame_threshold[0]);
    reg_wr(8'h06, frame_range[0]);
    reg_wr(8'h07, frame_offset[0]);
    reg_wr(8'h01, 32'd1);
    reg_wr(8'h13, 32'd1);
    reg_expect(8'h02, 32'h204, "STATUS waiting with ACCESS_ERROR");
    reg_wr(8'h02, 32'h200);

    fork
      begin
        send_beats(5, 1'b0, 1'b0);
        send_beats(TILES * TILE_BEATS, 1'b1, 1'b1);
        send_beats(3, 1'b0, 1'b0);
        send_beats(TILES * TILE_BEATS, 1'b1, 1'b1);
      end
      begin
        // Change the settings during frame 0 for frame 1
        do @(posedge clk); while (sweeps < 10);
        reg_wr(8'h04, frame_threshold[1]);
        reg_wr(8'h06, frame_range[1]);
        reg_wr(8'h07, frame_offset[1]);
      end
    join
    reg_wr(8'h01, 32'd0);

    do reg_rd(8'h02, value); while (!value[1]);
    $display("idle after %0d sweeps at cycle %0d", sweeps, cycle);
    if (sweeps != FRAMES * TILES * SWEEPS_PER_TILE) fail($sformatf("%0d sweeps", sweeps));
    reg_expect(8'h0B, FRAMES, "FRAME_COUNT");
    reg_expect(8'h02, 32'h102, "STATUS IDLE with ALIGN_ERROR");
    reg_wr(8'h02, 32'h100);
    reg_expect(8'h02, 32'd2, "STATUS cleared");
    if (accepted.size() != 0) fail("beats not delivered");
    for (int t = 0; t < last_beat_cycle.size(); t++) begin
      $display("tile %0d: last beat at %0d, first command at the west zone %0d cycles later", t, last_beat_cycle[t], first_sweep_west[t] - last_beat_cycle[t]);
      if (t > 0) $display("tile %0d: %0d cycles after the previous tile's first command", t, first_sweep_west[t] - first_sweep_west[t - 1]);
    end

    $display("output transport and saturation");
    drive_outputs();
    reg_expect(8'h0A, 32'h8421, "SATURATION");
    reg_wr(8'h0A, 32'h0400);
    reg_expect(8'h0A, 32'h8021, "SATURATION clear");

    $display("reset with a read in flight");
    fork
      begin
        reg_rd(8'h03, value);
        if (value != TILES - 1 && value != 63) fail($sformatf("FRAME_TILES across reset reads %0d", value));
      end
      begin
        repeat (3) @(posedge reg_clk);
        rst_n = 1'b0;
        repeat (30) @(posedge clk);
        rst_n = 1'b1;
      end
    join
    reg_expect(8'h03, 32'd63, "FRAME_TILES after reset");

    if (errors == 0) begin
      $display("PASS: %0d sweeps, %0d cycles", sweeps, cycle);
    end else begin
      $display("FAIL: %0d errors", errors);
    end
    $finish;
  end

  // in_ready port check
  always @(posedge clk) begin
    if (in_ready === 1'b1 && dut.main_rst_n !== 1'b1 && cycle > 4) fail("in_ready while the input logic is in reset");
  end

endmodule
