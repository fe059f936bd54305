// Top reset X check
`timescale 1ns / 100fs

module xprop_top_tb;

  localparam realtime CLK_HALF = 0.4715;
  localparam realtime REG_CLK_HALF = 5.0;
  localparam int RESET_CYCLES = 16;
  localparam int REG_RESET_CYCLES = 4;
  localparam int UNKNOWN_CYCLES = 8;
  localparam int CHECK_CYCLES = 600;
  localparam int OUTPUTS = 6;

  logic         clk = 1'b0;
  logic         reg_clk = 1'b0;
  logic         rst_n;
  logic         reg_rst_n;
  logic         in_valid;
  logic         in_first;
  logic [255:0] in_data;
  logic         out_credit;
  logic         reg_req;
  logic         reg_write;
  logic [7:0]   reg_addr;
  logic [31:0]  reg_wdata;
  logic         test_mode;
  logic         scan_en;
  logic [5:0]   scan_in;

  logic         in_ready;
  logic         out_valid;
  logic         out_first;
  logic [255:0] out_data;
  logic         reg_ack;
  logic [31:0]  reg_rdata;
  logic [5:0]   scan_out;

  always #(CLK_HALF) clk = ~clk;
  always #(REG_CLK_HALF) reg_clk = ~reg_clk;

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
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // Output bookkeeping
  string names [OUTPUTS] = '{"in_ready", "out_valid", "out_first", "reg_ack",
                             "out_data while out_valid", "reg_rdata while reg_ack"};
  int    bad_samples [OUTPUTS];
  int    first_bad [OUTPUTS];
  string first_value [OUTPUTS];
  int    cycle;

  function automatic logic [OUTPUTS-1:0] unknown_outputs();
    unknown_outputs[0] = $isunknown(in_ready);
    unknown_outputs[1] = $isunknown(out_valid);
    unknown_outputs[2] = $isunknown(out_first);
    unknown_outputs[3] = $isunknown(reg_ack);
    unknown_outputs[4] = (out_valid !== 1'b0) && $isunknown(out_data);
    unknown_outputs[5] = (reg_ack !== 1'b0) && $isunknown(reg_rdata);
  endfunction

  function automatic string output_value(int index);
    case (index)
      0: return $sformatf("%b", in_ready);
      1: return $sformatf("%b", out_valid);
      2: return $sformatf("%b", out_first);
      3: return $sformatf("%b", reg_ack);
      4: return $sformatf("%h", out_data);
      default: return $sformatf("%h", reg_rdata);
    endcase
  endfunction

  initial begin
    int passed;
    int failed;
    logic [OUTPUTS-1:0] unknown;

    // Start with every input unknown
    $display("xprop_top: inputs unknown for %0d clk cycles", UNKNOWN_CYCLES);
    repeat (UNKNOWN_CYCLES) @(posedge clk);

    // Assert both resets with the other inputs idle
    @(negedge clk);
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    in_valid = 1'b0;
    in_first = 1'b0;
    in_data = '0;
    out_credit = 1'b0;
    reg_req = 1'b0;
    reg_write = 1'b0;
    reg_addr = '0;
    reg_wdata = '0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;

    // Release each reset after its minimum length
    $display("xprop_top: rst_n low for %0d clk cycles, reg_rst_n low for %0d reg_clk cycles",
             RESET_CYCLES, REG_RESET_CYCLES);
    fork
      begin
        repeat (RESET_CYCLES) @(posedge clk);
        @(negedge clk);
        rst_n = 1'b1;
      end
      begin
        repeat (REG_RESET_CYCLES) @(posedge reg_clk);
        #(REG_CLK_HALF);
        reg_rst_n = 1'b1;
      end
    join
    $display("xprop_top: reset released");

    // Check the outputs at every clk edge
    foreach (bad_samples[i]) begin
      bad_samples[i] = 0;
      first_bad[i] = -1;
    end
    for (cycle = 1; cycle <= CHECK_CYCLES; cycle++) begin
      @(posedge clk);
      unknown = unknown_outputs();
      for (int i = 0; i < OUTPUTS; i++) begin
        if (unknown[i]) begin
          if (first_bad[i] < 0) begin
            first_bad[i] = cycle;
            first_value[i] = output_value(i);
            $display("xprop_top: %s unknown (%s) at cycle %0d after release", names[i],
                     first_value[i], cycle);
          end
          bad_samples[i]++;
        end
      end
      if (cycle % 100 == 0) begin
        $display("xprop_top: cycle %0d, rst_n %b, reg_rst_n %b, in_ready %b, out_valid %b, reg_ack %b",
                 cycle, rst_n, reg_rst_n, in_ready, out_valid, reg_ack);
      end
    end

    // Report one check an output
    passed = 0;
    failed = 0;
    for (int i = 0; i < OUTPUTS; i++) begin
      if (bad_samples[i] == 0) begin
        passed++;
        $display("xprop_top: pass %s known for %0d cycles", names[i], CHECK_CYCLES);
      end else begin
        failed++;
        $display("xprop_top: fail %s unknown in %0d of %0d cycles, first at cycle %0d",
                 names[i], bad_samples[i], CHECK_CYCLES, first_bad[i]);
      end
    end
    $display("xprop_top: %0d passed, %0d failed", passed, failed);
    $display("xprop_top: %s", failed == 0 ? "PASS" : "FAIL");
    $finish;
  end

endmodule
