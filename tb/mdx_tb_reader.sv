// Reader model for the input stream
`timescale 1ns/1ps
module mdx_tb_reader (
  input  logic         clk,
  input  logic         in_ready,
  output logic         in_valid,
  output logic         in_first,
  output logic [255:0] in_data,
  output logic         in_counted
);

  typedef struct packed {
    logic         counted;
    logic         first;
    logic [255:0] data;
  } beat_t;

  beat_t       beats[$];
  bit          hold = 1'b0;
  int unsigned gap_percent = 0;
  int unsigned gap_max = 0;
  int unsigned gap_left = 0;
  int unsigned seed = 32'h1234_5678;
  int          taken = 0;

  initial begin
    in_valid   = 1'b0;
    in_first   = 1'b0;
    in_data    = '0;
    in_counted = 1'b0;
  end

  function automatic int unsigned next_random();
    seed ^= seed << 13;
    seed ^= seed >> 17;
    seed ^= seed << 5;
    return seed;
  endfunction

  function automatic void push(input bit counted, input bit first, input logic [255:0] data);
    beat_t beat;
    beat.counted = counted;
    beat.first   = first;
    beat.data    = data;
    beats.push_back(beat);
  endfunction

  // Keep the beats but stop counting them, as after a main reset
  function automatic void disown();
    foreach (beats[i]) beats[i].counted = 1'b0;
    in_counted = 1'b0;
  endfunction

  function automatic int pending();
    return beats.size();
  endfunction

  // Present beats, keep a beat until it is taken
  always @(posedge clk) begin
    if (in_valid && in_ready) begin
      void'(beats.pop_front());
      taken++;
    end
    if (in_valid && !in_ready) begin
      in_counted <= beats[0].counted;
    end else if (beats.size() == 0 || hold) begin
      in_valid <= 1'b0;
    end else if (gap_left > 0) begin
      gap_left--;
      in_valid <= 1'b0;
    end else if (gap_percent > 0 && next_random() % 100 < gap_percent) begin
      gap_left = next_random() % (gap_max + 1);
      in_valid <= 1'b0;
    end else begin
      in_valid   <= 1'b1;
      in_first   <= beats[0].first;
      in_data    <= beats[0].data;
      in_counted <= beats[0].counted;
    end
  end

endmodule
