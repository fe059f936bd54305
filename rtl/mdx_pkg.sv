// Girder-MDX package
package mdx_pkg;

  // Sizing
  localparam int CANCEL_SLOTS = 1;
  localparam int PARTITIONS = 8;
  localparam int TRANSMITTERS = 12;
  localparam int CHIRPS = 128;
  localparam int PASSES = 3;
  localparam int COLUMNS = 8;
  localparam int TILE_BEATS = 1024;

  // Datapath widths
  localparam int SAMPLE_WIDTH = 16;
  localparam int ROT_WIDTH = 21;
  localparam int FFT_WIDTH = 28;
  localparam int TWIDDLE_WIDTH = 16;

  // Transport stages, west edge register to partition pin register
  localparam int IN_STAGES = 5;
  localparam int OUT_STAGES = 4;
  localparam int CREDIT_STAGES = 4;

  // Partition timing contract, cycles counted from seq_sweep at the pin register
  localparam int SWEEP_WRITE_DONE = 133;
  localparam int PART_OUT_LATENCY = 155;
  localparam int PART_RESET_DELAY = 1;

endpackage
