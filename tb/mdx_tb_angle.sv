// Angle stage model with its credit buffer
`timescale 1ns/1ps
module mdx_tb_angle (
  input  logic clk,
  input  logic rst_n,
  input  logic out_valid,
  output logic out_credit
);

  localparam int RESET_LIMIT = 512;
  localparam int SWEEP_BEATS = 128;

  int     limit = RESET_LIMIT;
  int     latency = 8;
  int     interval = 1;
  bit     alternate = 1'b0;
  bit     pulse_in_reset = 1'b0;
  int     extra_left = 0;

  // Beats are read and credited only while fewer than hold_at have been
  // credited since reset or set_limit; -1 reads without a hold
  longint hold_at = -1;

  longint cycle = 0;
  longint due[$];
  longint received = 0;
  longint returned = 0;
  longint last_drain = -1000;
  longint last_credit = -1000;
  int     peak_occupancy = 0;
  int     errors = 0;
  bit     reset_acted = 1'b0;
  int     reset_edges = 0;

  initial out_credit = 1'b0;

  function automatic void fail(input string message);
    errors++;
    $display("[%0t] error: credits: %s", $realtime, message);
  endfunction

  // Take a new limit, as a CREDIT_LIMIT write sets the count to it
  function automatic void set_limit(input int value);
    limit = value;
    received = 0;
    returned = 0;
    due.delete();
  endfunction

  // Take a new limit with the beats still in the buffer, as a CREDIT_LIMIT
  // write while beats are outstanding keeps them
  function automatic void change_limit(input int value);
    limit = value;
  endfunction

  function automatic int occupancy();
    return int'(received - returned);
  endfunction

  always @(posedge clk) begin
    cycle++;
    out_credit <= 1'b0;
    if (!rst_n) begin
      reset_edges++;
      if (reset_edges >= 4) reset_acted = 1'b1;
      limit = RESET_LIMIT;
      received = 0;
      returned = 0;
      due.delete();
      if (pulse_in_reset) out_credit <= cycle[0];
    end else begin
      reset_edges = 0;

      // Take a beat
      if (reset_acted && out_valid) begin
        if (received % SWEEP_BEATS == 0 && received + SWEEP_BEATS > limit + returned) begin
          fail($sformatf("sweep started at beat %0d with %0d credits granted", received,
                         limit + returned - received));
        end
        if (received + 1 > limit + returned) begin
          fail($sformatf("beat %0d sent without a credit", received));
        end
        due.push_back(cycle + latency + ((alternate && (received / SWEEP_BEATS) % 2 == 1) ? 1 : 0));
        received++;
        if (occupancy() > peak_occupancy) peak_occupancy = occupancy();
        if (occupancy() > limit) fail($sformatf("buffer holds %0d beats over a limit of %0d",
                                                occupancy(), limit));
      end

      // Drain a beat and return its credit
      if (due.size() > 0 && cycle >= due[0] && cycle - last_drain >= interval &&
          (hold_at < 0 || returned < hold_at)) begin
        void'(due.pop_front());
        returned++;
        last_drain = cycle;
        last_credit = cycle;
        out_credit <= 1'b1;
      end else if (extra_left > 0) begin
        extra_left--;
        last_credit = cycle;
        out_credit <= 1'b1;
      end
    end
  end

endmodule
