// Target store
module mdx_target_store #(
  parameter int SLOTS = 1
) (
  input  logic                        clk,
  input  logic                        scan_en,

  // Picks of a pass-0 or pass-1 sweep
  input  logic                        write,
  input  logic [3:0]                  write_tx,
  input  logic                        write_pass,
  input  logic [SLOTS-1:0][6:0]       write_bin,
  input  logic [SLOTS-1:0][27:0]      write_re,
  input  logic [SLOTS-1:0][27:0]      write_im,
  input  logic [SLOTS-1:0]            write_valid,

  // Canceller port, one entry
  input  logic [3:0]                  cancel_tx,
  input  logic                        cancel_pass,
  output logic [SLOTS-1:0][6:0]       cancel_bin,
  output logic [SLOTS-1:0][27:0]      cancel_re,
  output logic [SLOTS-1:0][27:0]      cancel_im,
  output logic [SLOTS-1:0]            cancel_valid,

  // Output stage port, both passes of one transmitter
  input  logic [3:0]                  restore_tx,
  output logic [1:0][SLOTS-1:0][6:0]  restore_bin,
  output logic [1:0][SLOTS-1:0][27:0] restore_re,
  output logic [1:0][SLOTS-1:0][27:0] restore_im,
  output logic [1:0][SLOTS-1:0]       restore_valid
);

  localparam int TRANSMITTERS = mdx_pkg::TRANSMITTERS;

  typedef struct packed {
    logic [SLOTS-1:0][6:0]  bin;
    logic [SLOTS-1:0][27:0] re;
    logic [SLOTS-1:0][27:0] im;
    logic [SLOTS-1:0]       valid;
  } entry_t;

  entry_t entry [TRANSMITTERS][2];
  entry_t incoming;

  assign incoming = {write_bin, write_re, write_im, write_valid};

  // One clock gate an entry, opened by its write
  for (genvar t = 0; t < TRANSMITTERS; t++) begin : g_tx
    for (genvar p = 0; p < 2; p++) begin : g_pass
      logic enable;
      logic gated_clk;

      assign enable = write & (write_tx == 4'(t)) & (write_pass == 1'(p));

      mdx_clock_gate u_gate (
        .clk       (clk),
        .enable    (enable),
        .scan_en   (scan_en),
        .gated_clk (gated_clk)
      );

      entry_t stored;

      always_ff @(posedge gated_clk) begin
        stored <= incoming;
      end

      assign entry[t][p] = stored;
    end
  end

  // Read ports
  entry_t cancel_entry;

  always_comb begin
    cancel_entry = '0;
    for (int t = 0; t < TRANSMITTERS; t++) begin
      if (cancel_tx == 4'(t)) begin
        cancel_entry = entry[t][cancel_pass];
      end
    end
  end

  assign cancel_bin = cancel_entry.bin;
  assign cancel_re = cancel_entry.re;
  assign cancel_im = cancel_entry.im;
  assign cancel_valid = cancel_entry.valid;

  for (genvar p = 0; p < 2; p++) begin : g_restore
    entry_t restore_entry;

    always_comb begin
      restore_entry = '0;
      for (int t = 0; t < TRANSMITTERS; t++) begin
        if (restore_tx == 4'(t)) begin
          restore_entry = entry[t][p];
        end
      end
    end

    assign restore_bin[p] = restore_entry.bin;
    assign restore_re[p] = restore_entry.re;
    assign restore_im[p] = restore_entry.im;
    assign restore_valid[p] = restore_entry.valid;
  end

endmodule
