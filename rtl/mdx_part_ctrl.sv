// Partition control
module mdx_part_ctrl
  import mdx_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  // Sweep command from the pin registers, cycle S
  input  logic        sweep,
  input  logic [1:0]  sweep_pass,
  input  logic [3:0]  sweep_tx,
  input  logic [2:0]  sweep_column,
  input  logic        sweep_bank,
  input  logic        sweep_first,
  input  logic [31:0] sweep_threshold,
  input  logic [3:0]  sweep_out_shift,

  // Canceller twiddle index restart, S + 1
  output logic        index_start,

  // Tile buffer read engine, loaded in S + 3
  output logic        read_load,
  output logic        read_bank,
  output logic [2:0]  read_column,
  output logic        read_write_back,

  // Sweep whose spectrum leaves the FFT next
  input  logic        spectrum_start,
  output logic [3:0]  next_tx,

  // Sweep of the spectrum, from the cycle after its start
  output logic [1:0]  spectrum_pass,
  output logic [3:0]  spectrum_tx,
  output logic        spectrum_first,
  output logic [31:0] spectrum_threshold,
  output logic [3:0]  spectrum_out_shift
);

  localparam int QUEUE_DEPTH = 2;

  // Start pulses for the canceller and the read engine
  logic [2:0] start_delay;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start_delay <= '0;
    end else begin
      start_delay <= {start_delay[1:0], sweep};
    end
  end

  assign index_start = start_delay[0];
  assign read_load = start_delay[2];

  // Hold the read command until the engine takes it
  always_ff @(posedge clk) begin
    if (sweep) begin
      read_bank <= sweep_bank;
      read_column <= sweep_column;
      read_write_back <= sweep_pass != 2'd0;
    end
  end

  // Sweeps in flight through the rotator and the FFT
  typedef struct packed {
    logic [1:0]  pass;
    logic [3:0]  tx;
    logic        first;
    logic [31:0] threshold;
    logic [3:0]  out_shift;
  } sweep_t;

  sweep_t [QUEUE_DEPTH-1:0] queue;
  logic                     write_pointer;
  logic                     read_pointer;
  logic [1:0]               queued;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= 1'b0;
      read_pointer <= 1'b0;
      queued <= '0;
    end else begin
      if (sweep) begin
        write_pointer <= ~write_pointer;
      end
      if (spectrum_start) begin
        read_pointer <= ~read_pointer;
      end
      queued <= queued + 2'(sweep) - 2'(spectrum_start);
    end
  end

  always_ff @(posedge clk) begin
    if (sweep) begin
      queue[write_pointer] <= {sweep_pass, sweep_tx, sweep_first, sweep_threshold, sweep_out_shift};
    end
  end

  assign next_tx = queue[read_pointer].tx;

  // Take the sweep of the spectrum that starts
  always_ff @(posedge clk) begin
    if (spectrum_start) begin
      spectrum_pass <= queue[read_pointer].pass;
      spectrum_tx <= queue[read_pointer].tx;
      spectrum_first <= queue[read_pointer].first;
      spectrum_threshold <= queue[read_pointer].threshold;
      spectrum_out_shift <= queue[read_pointer].out_shift;
    end
  end

  // Enable the checks after a full reset
  logic checking;

  mdx_check_enable u_check_enable (
    .clk      (clk),
    .rst_n    (rst_n),
    .checking (checking)
  );

  always_ff @(posedge clk) begin
    if (checking && rst_n) begin
      assert (!(sweep && queued == 2'(QUEUE_DEPTH) && !spectrum_start));
      assert (!(spectrum_start && queued == '0));
    end
  end

  // Sweep distance is at least 128, and even while the previous sweep may still write back
  logic [7:0] since_sweep;
  logic       sweep_seen;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      since_sweep <= '0;
      sweep_seen <= 1'b0;
    end else if (sweep) begin
      since_sweep <= 8'd1;
      sweep_seen <= 1'b1;
    end else if (since_sweep >= 8'd254) begin
      since_sweep <= since_sweep - 8'd1;
    end else begin
      since_sweep <= since_sweep + 8'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (checking && rst_n && sweep && sweep_seen) begin
      assert (since_sweep >= 8'd128 && (!since_sweep[0] || since_sweep > 8'(SWEEP_WRITE_DONE)));
    end
  end

endmodule
