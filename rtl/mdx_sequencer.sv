// Sequencer
module mdx_sequencer
  import mdx_pkg::*;
#(
  parameter int OUT_CREDITS = 512,
  parameter int PHASOR_LATENCY = 8
) (
  input  logic        clk,
  input  logic        rst_sync_n,
  input  logic        rst_n,

  // Input stream
  output logic        in_ready,
  input  logic        west_valid,
  input  logic        west_first,
  output logic        west_keep,

  // Settings
  input  logic        enable,
  input  logic [5:0]  frame_tiles,
  input  logic [31:0] threshold,
  input  logic [3:0]  out_shift,
  input  logic [15:0] phase_range,
  input  logic [15:0] phase_offset,
  input  logic [9:0]  credit_limit,
  input  logic        credit_load,
  input  logic [9:0]  credit_load_value,

  // Status
  output logic        running,
  output logic        waiting,
  output logic        align_error,
  output logic [9:0]  credit_count,
  output logic [31:0] frame_count,

  // Credit return
  input  logic        credit,

  // Phasor generator
  output logic        ph_start,
  output logic [3:0]  ph_tx,
  output logic [7:0]  ph_range_bin,
  output logic [15:0] ph_range,
  output logic [15:0] ph_offset,

  // Commands and settings to the broadcast
  output logic        seq_sweep,
  output logic [1:0]  seq_pass,
  output logic [3:0]  seq_tx,
  output logic [2:0]  seq_column,
  output logic        seq_bank,
  output logic        seq_first,
  output logic [31:0] cfg_threshold,
  output logic [3:0]  cfg_out_shift
);

  localparam int RELEASE_CYCLES = IN_STAGES + PART_RESET_DELAY;
  localparam int RELEASE_WIDTH = $clog2(RELEASE_CYCLES + 1);

  // A bank is refilled only after its tile's last write-back, counted from the issue of the last sweep
  localparam int WRITE_BACK_WAIT = PHASOR_LATENCY + SWEEP_WRITE_DONE;
  localparam int WRITE_BACK_WIDTH = $clog2(WRITE_BACK_WAIT + 1);

  // A sweep is finished once its last write-back and its last output beat are done
  localparam int OUT_DONE = PART_OUT_LATENCY + CHIRPS + OUT_STAGES;
  localparam int DRAIN_WAIT = PHASOR_LATENCY + IN_STAGES + ((SWEEP_WRITE_DONE > OUT_DONE) ? SWEEP_WRITE_DONE : OUT_DONE);
  localparam int DRAIN_WIDTH = $clog2(DRAIN_WAIT + 1);

  localparam logic [9:0] SWEEP_CREDITS = 10'(CHIRPS);

  // Partition release after reset
  logic [RELEASE_WIDTH-1:0] release_count;
  logic released;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      release_count <= '0;
      released <= 1'b0;
    end else if (!released) begin
      release_count <= release_count + 1'b1;
      released <= (release_count == RELEASE_WIDTH'(RELEASE_CYCLES - 1));
    end
  end

  // Frame alignment on the west edge register
  logic       in_frame;
  logic       after_frame;
  logic [9:0] beat;
  logic [5:0] tile;
  logic [5:0] last_tile;
  logic       fill_bank;
  logic [1:0] bank_full;
  logic [1:0][5:0] bank_tile;
  logic [1:0] bank_last;

  logic frame_start;
  logic tile_done;
  logic frame_done;
  logic [1:0] bank_release;

  assign west_keep = west_valid && (in_frame || west_first);
  assign frame_start = west_valid && !in_frame && west_first;
  assign tile_done = west_keep && (beat == 10'(TILE_BEATS - 1));
  assign frame_done = tile_done && (tile == last_tile);
  assign align_error = west_valid && (in_frame ? west_first : (!west_first && after_frame));

  // Next state of the input
  logic            in_frame_next;
  logic [9:0]      beat_next;
  logic [5:0]      tile_next;
  logic [5:0]      last_tile_next;
  logic            fill_bank_next;
  logic [1:0]      bank_full_next;

  assign in_frame_next = frame_start || (in_frame && !frame_done);
  assign beat_next = west_keep ? beat + 10'd1 : beat;
  assign tile_next = frame_done ? 6'd0 : (tile_done ? tile + 6'd1 : tile);
  assign last_tile_next = frame_start ? frame_tiles : last_tile;
  assign fill_bank_next = fill_bank ^ tile_done;
  assign bank_full_next = (bank_full | ({1'b0, tile_done} << fill_bank)) & ~bank_release;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_frame <= 1'b0;
      after_frame <= 1'b0;
      beat <= '0;
      tile <= '0;
      fill_bank <= 1'b0;
      bank_full <= '0;
    end else begin
      in_frame <= in_frame_next;
      after_frame <= after_frame || frame_done;
      beat <= beat_next;
      tile <= tile_next;
      fill_bank <= fill_bank_next;
      bank_full <= bank_full_next;
    end
  end

  always_ff @(posedge clk) begin
    last_tile <= last_tile_next;
    if (tile_done) begin
      bank_tile[fill_bank] <= tile;
      bank_last[fill_bank] <= frame_done;
    end
  end

  // in_ready for the next edge
  logic next_beat_ends_tile;
  logic next_beat_ends_frame;
  logic room;
  logic doubtful;

  assign next_beat_ends_tile = (beat_next == 10'(TILE_BEATS - 1));
  assign next_beat_ends_frame = next_beat_ends_tile && (tile_next == last_tile_next);
  assign room = !bank_full_next[fill_bank_next];

  // Drop in_ready for a cycle if the beat that may be taken on this edge ends a tile or a frame that the next beat cannot follow
  assign doubtful = in_ready && in_frame_next && next_beat_ends_tile && (bank_full_next[!fill_bank_next] || (next_beat_ends_frame && !enable));

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      in_ready <= 1'b0;
    end else begin
      in_ready <= released && (in_frame_next || enable) && room && !doubtful;
    end
  end

  assign waiting = !in_frame && enable;

  // Tile and sweep schedule
  logic       proc_active;
  logic       proc_bank;
  logic [5:0] proc_tile;
  logic       proc_last;
  logic [2:0] column;
  logic [1:0] pass;
  logic [3:0] tx;
  logic [6:0] gap;
  logic       phase;
  logic       write_back_pending;
  logic [WRITE_BACK_WIDTH-1:0] write_back_count;
  logic [DRAIN_WIDTH-1:0] drain;

  logic tile_start;
  logic issue;
  logic last_tx;
  logic last_pass;
  logic tile_end;

  assign tile_start = !proc_active && !write_back_pending && bank_full[proc_bank];
  assign issue = proc_active && (gap == '0) && !phase && ((pass != 2'd2) || (credit_count >= SWEEP_CREDITS));
  assign last_tx = (tx == 4'(TRANSMITTERS - 1));
  assign last_pass = (pass == 2'(PASSES - 1));
  assign tile_end = issue && last_tx && last_pass && (column == 3'(COLUMNS - 1));
  assign bank_release = {1'b0, write_back_pending && (write_back_count == '0)} << !proc_bank;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      proc_active <= 1'b0;
      proc_bank <= 1'b0;
      column <= '0;
      pass <= '0;
      tx <= '0;
      gap <= '0;
      phase <= 1'b0;
      write_back_pending <= 1'b0;
      drain <= '0;
    end else begin
      // Restart the read phase at a tile start, which waits for every earlier write-back, so the tile latency is fixed
      phase <= tile_start ? 1'b0 : !phase;

      if (tile_start) begin
        proc_active <= 1'b1;
      end else if (tile_end) begin
        proc_active <= 1'b0;
        proc_bank <= !proc_bank;
      end

      if (issue) begin
        gap <= 7'(CHIRPS - 1);
        tx <= last_tx ? 4'd0 : tx + 4'd1;
        if (last_tx) begin
          pass <= last_pass ? 2'd0 : pass + 2'd1;
          if (last_pass) begin
            column <= column + 3'd1;
          end
        end
      end else if (gap != '0) begin
        gap <= gap - 7'd1;
      end

      if (tile_end) begin
        write_back_pending <= 1'b1;
      end else if (write_back_count == '0) begin
        write_back_pending <= 1'b0;
      end

      if (issue) begin
        drain <= DRAIN_WIDTH'(DRAIN_WAIT);
      end else if (drain != '0) begin
        drain <= drain - 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (tile_end) begin
      write_back_count <= WRITE_BACK_WIDTH'(WRITE_BACK_WAIT);
    end else if (write_back_count != '0) begin
      write_back_count <= write_back_count - 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (tile_start) begin
      proc_tile <= bank_tile[proc_bank];
      proc_last <= bank_last[proc_bank];
    end
  end

  assign running = in_frame || (bank_full != '0) || proc_active || write_back_pending || (drain != '0);

  // Credits. The balance is CREDIT_LIMIT minus the beats whose credits have
  // not returned. A CREDIT_LIMIT write moves it by the change of the limit,
  // so the beats still outstanding stay counted; below a new limit smaller
  // than they are, the balance is negative, CREDIT_COUNT reads 0, and that
  // many returned credits make up the shortfall before the count rises.
  logic take;
  logic give;
  logic signed [10:0] credit_balance;
  logic signed [10:0] limit_change;

  assign take = issue && (pass == 2'd2);
  assign give = credit && (take || (credit_count < credit_limit));
  assign limit_change = credit_load ? (11'(credit_load_value) - 11'(credit_limit)) : 11'sd0;
  assign credit_count = credit_balance[10] ? 10'd0 : credit_balance[9:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_balance <= 11'(OUT_CREDITS);
    end else begin
      credit_balance <= credit_balance - (take ? 11'(SWEEP_CREDITS) : 11'sd0) + 11'(give) + limit_change;
    end
  end

  // Frame count
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame_count <= '0;
    end else if (tile_end && proc_last) begin
      frame_count <= frame_count + 32'd1;
    end
  end

  // Issue register
  logic frame_first;
  assign frame_first = (proc_tile == '0) && (column == '0) && (pass == '0) && (tx == '0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ph_start <= 1'b0;
    end else begin
      ph_start <= issue;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      seq_pass <= pass;
      seq_tx <= tx;
      seq_column <= column;
      seq_bank <= proc_bank;
      seq_first <= (pass == 2'd2) && (tx == '0) && (column == '0) && (proc_tile == '0);
      ph_range_bin <= {proc_tile, column[2:1]};
    end
  end

  assign ph_tx = seq_tx;

  // Take the settings at the first sweep of a frame
  always_ff @(posedge clk) begin
    if (issue && frame_first) begin
      cfg_threshold <= threshold;
      cfg_out_shift <= out_shift;
      ph_range <= phase_range;
      ph_offset <= phase_offset;
    end
  end

  // Hold the command back until the phasor of sample 0 is ready
  logic [PHASOR_LATENCY-1:0] sweep_delay;

  always_ff @(posedge clk) begin
    sweep_delay <= {sweep_delay[PHASOR_LATENCY-2:0], ph_start};
  end

  assign seq_sweep = sweep_delay[PHASOR_LATENCY-1];

  // Enable the checks after a full reset
  logic checking;

  mdx_check_enable u_check_enable (
    .clk      (clk),
    .rst_n    (rst_sync_n),
    .checking (checking)
  );

  // Check the port, the sweep spacing and the credits. A sweep that follows
  // the previous one by more than SWEEP_WRITE_DONE cycles may keep any phase.
  logic [31:0] sweep_distance;

  assign sweep_distance = 32'(DRAIN_WAIT + 1) - 32'(drain);

  always_ff @(posedge clk) begin
    if (checking) begin
      assert (rst_n || !in_ready);
    end
    if (checking && rst_n) begin
      assert (!(issue && (drain != '0)) || ((sweep_distance >= CHIRPS) && (!sweep_distance[0] || (sweep_distance > SWEEP_WRITE_DONE))));
      assert (credit_balance <= $signed(11'(credit_limit)));
    end
  end

endmodule
