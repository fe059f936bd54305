// Output checker and port rules
`timescale 1ns/1ps
module mdx_tb_checker (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         in_valid,
  input  logic         in_first,
  input  logic         in_ready,
  input  logic         in_counted,
  input  logic         out_valid,
  input  logic         out_first,
  input  logic [255:0] out_data,
  input  logic         out_credit
);

  // Cycles from the edge that takes a tile's last beat to the edge after which
  // the tile's first output beat is on out_data. Zero measures it instead.
  localparam int TILE_LATENCY = 3247;

  localparam int MAX_TILES     = 8;
  localparam int TILE_BEATS    = 1024;
  localparam int SWEEP_BEATS   = 128;
  localparam int COLUMN_BEATS  = 12 * SWEEP_BEATS;
  localparam int TILE_OUTPUTS  = 8 * COLUMN_BEATS;
  localparam int MAX_OUTPUTS   = MAX_TILES * TILE_OUTPUTS;
  localparam int MAX_REPORTS   = 8;
  localparam int IDLE_GAP      = 200;
  localparam int RESET_READY   = 4;
  localparam int RESET_QUIET   = 14;

  logic [259:0] expected [0:MAX_OUTPUTS-1];
  int     expected_total = 0;
  bit     armed = 1'b0;
  int     errors = 0;
  int     mismatches = 0;
  int     reports = 0;

  // In lane mode the lanes carry the same samples and are compared with
  // each other instead of with the model, and partition 0's beats are kept
  localparam int CAPTURE_BEATS = 2048;
  bit          lane_mode = 1'b0;
  logic [31:0] captured [0:CAPTURE_BEATS-1];

  longint cycle = 0;
  int     low_edges = 0;
  bit     reset_acted = 1'b0;
  bit     enable_possible = 1'b0;

  // Check TILE_LATENCY on tiles that start from idle with credits to spare
  bit     latency_check = 1'b1;

  int     accepted = 0;
  int     received = 0;
  longint last_output = -100000;
  longint last_credit = -100000;
  longint last_progress = 0;

  longint tile_accept [0:MAX_TILES-1];
  bit     tile_idle [0:MAX_TILES-1];
  int     latencies[$];
  longint column_start [0:MAX_TILES*8-1];
  longint previous_sweep = -1;
  int     sweep_gap_min = 1 << 30;
  int     sweep_gap_max = 0;
  int     output_gap_min [2] = '{1 << 30, 1 << 30};
  int     output_gap_max [2] = '{0, 0};
  longint traffic_start = -1;
  longint traffic_end = -1;

  function automatic void fail(input string message);
    errors++;
    $display("[%0t] error: %s", $realtime, message);
  endfunction

  // Arm the comparison for a new case
  function automatic void arm(input int total);
    expected_total = total;
    armed = 1'b1;
    accepted = 0;
    received = 0;
    previous_sweep = -1;
    last_progress = cycle;
    for (int t = 0; t < MAX_TILES; t++) begin
      tile_accept[t] = -1;
      tile_idle[t] = 1'b0;
    end
  endfunction

  // Start the sweep distance figures afresh
  function automatic void clear_gaps();
    sweep_gap_min = 1 << 30;
    sweep_gap_max = 0;
    output_gap_min = '{1 << 30, 1 << 30};
    output_gap_max = '{0, 0};
  endfunction

  function automatic void disarm();
    armed = 1'b0;
  endfunction

  function automatic bit complete();
    return armed && received == expected_total;
  endfunction

  function automatic int bitrev7(input int value);
    int result = 0;
    for (int i = 0; i < 7; i++) result |= ((value >> i) & 1) << (6 - i);
    return result;
  endfunction

  // Report where a beat differs, lane by lane
  function automatic void report(input int beat, input logic [259:0] got, input logic [259:0] want);
    int sweep = beat / SWEEP_BEATS;
    string place = $sformatf("beat %0d (tile %0d, column %0d, transmitter %0d, bin %0d)", beat,
                             sweep / 96, (sweep % 96) / 12, sweep % 12, bitrev7(beat % SWEEP_BEATS));
    if (got[256] !== want[256]) begin
      $display("[%0t] mismatch: %s out_first %0b, expected %0b", $realtime, place, got[256], want[256]);
    end
    for (int p = 0; p < 8; p++) begin
      if (got[32*p +: 16] !== want[32*p +: 16]) begin
        $display("[%0t] mismatch: %s partition %0d I 0x%04h, expected 0x%04h", $realtime, place, p,
                 got[32*p +: 16], want[32*p +: 16]);
      end
      if (got[32*p+16 +: 16] !== want[32*p+16 +: 16]) begin
        $display("[%0t] mismatch: %s partition %0d Q 0x%04h, expected 0x%04h", $realtime, place, p,
                 got[32*p+16 +: 16], want[32*p+16 +: 16]);
      end
    end
  endfunction

  function automatic void report_lanes(input int beat, input logic [259:0] got, input logic want_first);
    if (got[256] !== want_first) begin
      $display("[%0t] mismatch: beat %0d out_first %0b, expected %0b", $realtime, beat, got[256], want_first);
    end
    for (int p = 1; p < 8; p++) begin
      if (got[32*p +: 32] !== got[31:0]) begin
        $display("[%0t] mismatch: beat %0d partition %0d 0x%08h, partition 0 0x%08h", $realtime, beat, p,
                 got[32*p +: 32], got[31:0]);
      end
    end
  endfunction

  // Check the latency of a tile that started from idle
  function automatic void tile_latency(input int tile);
    int latency = int'(cycle - 1 - tile_accept[tile]);
    if (TILE_LATENCY != 0) begin
      if (latency != TILE_LATENCY) begin
        fail($sformatf("tile %0d latency %0d cycles, expected %0d", tile, latency, TILE_LATENCY));
      end
    end else begin
      if (latencies.size() > 0 && latency != latencies[0]) begin
        fail($sformatf("tile %0d latency %0d cycles, earlier tiles %0d", tile, latency, latencies[0]));
      end
    end
    latencies.push_back(latency);
    $display("[%0t] tile %0d latency %0d cycles", $realtime, tile, latency);
  endfunction

  function automatic int column_cycles(input int first, input int last);
    return int'((column_start[last] - column_start[first] + (last - first) / 2) / (last - first));
  endfunction

  always @(posedge clk) begin
    cycle++;

    // Track the main reset
    if (!rst_n) begin
      low_edges++;
      if (low_edges >= RESET_READY) begin
        reset_acted = 1'b1;
        enable_possible = 1'b0;
        if (in_ready) fail($sformatf("in_ready at 1 with rst_n asserted for %0d edges", low_edges));
      end
      if (low_edges >= RESET_QUIET && out_valid) begin
        fail($sformatf("out_valid at 1 with rst_n asserted for %0d edges", low_edges));
      end
    end else begin
      low_edges = 0;
    end

    if (rst_n && reset_acted) begin
      // Input side
      if (in_ready && !enable_possible) fail("in_ready at 1 before ENABLE was written");
      if (in_valid && in_ready && in_counted && armed) begin
        accepted++;
        last_progress = cycle;
        if (traffic_start < 0) traffic_start = cycle;
        if (accepted % TILE_BEATS == 0 && accepted / TILE_BEATS <= MAX_TILES) begin
          automatic int tile = accepted / TILE_BEATS - 1;
          tile_accept[tile] = cycle;
          tile_idle[tile] = latency_check && received == tile * TILE_OUTPUTS && cycle - last_output >= IDLE_GAP &&
                            cycle - last_credit >= 8;
          $display("[%0t] tile %0d taken in, %0d beats", $realtime, tile, accepted);
        end
      end

      // Output side
      if (out_valid) begin
        if (!armed || received >= expected_total) begin
          fail($sformatf("unexpected output beat after %0d beats", received));
        end else begin
          automatic logic [259:0] got = {3'b000, out_first, out_data};
          if (received % SWEEP_BEATS == 0) begin
            if (previous_sweep >= 0 && received % TILE_OUTPUTS != 0) begin
              automatic int gap = int'(cycle - previous_sweep);
              if (gap < SWEEP_BEATS || gap % 2 != 0) begin
                fail($sformatf("sweep at beat %0d starts %0d cycles after the previous one", received, gap));
              end
              if (gap < sweep_gap_min) sweep_gap_min = gap;
              if (gap > sweep_gap_max) sweep_gap_max = gap;
              if ((received / SWEEP_BEATS) % 12 != 0) begin
                automatic int parity = (received / SWEEP_BEATS) % 2;
                if (gap < output_gap_min[parity]) output_gap_min[parity] = gap;
                if (gap > output_gap_max[parity]) output_gap_max[parity] = gap;
              end
            end
            previous_sweep = cycle;
          end else if (cycle - last_output != 1) begin
            fail($sformatf("sweep broken before beat %0d", received));
          end
          if (received % COLUMN_BEATS == 0) column_start[received / COLUMN_BEATS] = cycle;
          if (received % TILE_OUTPUTS == 0 && tile_accept[received / TILE_OUTPUTS] >= 0 &&
              tile_idle[received / TILE_OUTPUTS]) begin
            tile_latency(received / TILE_OUTPUTS);
          end
          if (lane_mode) begin
            if (received < CAPTURE_BEATS) captured[received] = out_data[31:0];
            if (got[256] !== expected[received][256] || out_data !== {8{out_data[31:0]}}) begin
              mismatches++;
              if (reports < MAX_REPORTS) begin
                reports++;
                report_lanes(received, got, expected[received][256]);
              end
              fail($sformatf("output beat %0d differs between lanes", received));
            end
          end else if (got !== expected[received]) begin
            mismatches++;
            if (reports < MAX_REPORTS) begin
              reports++;
              report(received, got, expected[received]);
            end
            fail($sformatf("output beat %0d differs", received));
          end
          received++;
          if (received == expected_total) traffic_end = cycle;
          if (received % 4096 == 0 || received == expected_total) begin
            $display("[%0t] %0d of %0d output beats checked", $realtime, received, expected_total);
          end
        end
        last_output = cycle;
        last_progress = cycle;
      end
      if (out_credit) last_credit = cycle;
    end
  end

endmodule
