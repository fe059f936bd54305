// Register port driver and monitor
`timescale 1ns/1ps
module mdx_tb_regs (
  input  logic        reg_clk,
  input  logic        reg_rst_n,
  output logic        reg_req,
  output logic        reg_write,
  output logic [7:0]  reg_addr,
  output logic [31:0] reg_wdata,
  input  logic        reg_ack,
  input  logic [31:0] reg_rdata
);

  localparam int TIMEOUT_CYCLES = 200;

  // Inputs change this long after the reg_clk edge, in ns
  localparam real DRIVE = 0.1;

  int errors = 0;
  int accesses = 0;
  int abandoned = 0;
  bit verbose = 0;
  realtime ack_low_edge = -1.0;

  // Drive outputs
  initial begin
    reg_req   = 1'b0;
    reg_write = 1'b0;
    reg_addr  = 8'h00;
    reg_wdata = 32'h0;
  end

  function automatic void fail(input string message);
    errors++;
    $display("[%0t] error: register port: %s", $realtime, message);
  endfunction

  // Perform one access, give up when reg_rst_n is asserted
  task automatic access(input bit write, input logic [7:0] addr, input logic [31:0] wdata,
                        output logic [31:0] rdata, output bit completed);
    int cycles;
    rdata = 32'h0;
    completed = 1'b0;

    // Raise the request on the edge that saw the last reg_ack fall, as a
    // registered master would, instead of idling for one more cycle
    if ($realtime != ack_low_edge) @(posedge reg_clk);
    while (!reg_rst_n) @(posedge reg_clk);

    // Wait for the previous acknowledge to fall
    cycles = 0;
    while (reg_ack && reg_rst_n) begin
      @(posedge reg_clk);
      if (++cycles > TIMEOUT_CYCLES) begin
        fail($sformatf("reg_ack stuck at 1 before access to 0x%02h", addr));
        return;
      end
    end
    start(write, addr, wdata);
    finish(rdata, completed);
  endtask

  // Raise the request on this edge
  task automatic start(input bit write, input logic [7:0] addr, input logic [31:0] wdata);
    #(DRIVE);
    reg_write = write;
    reg_addr  = addr;
    reg_wdata = wdata;
    reg_req   = 1'b1;
  endtask

  // Wait for the acknowledge, drop the request and wait for its end
  task automatic finish(output logic [31:0] rdata, output bit completed);
    int cycles;
    rdata = 32'h0;
    completed = 1'b0;
    cycles = 0;
    do begin
      @(posedge reg_clk);
      if (!reg_rst_n) begin
        #(DRIVE) reg_req = 1'b0;
        abandoned++;
        return;
      end
      if (++cycles > TIMEOUT_CYCLES) begin
        fail($sformatf("no reg_ack for access to 0x%02h", reg_addr));
        #(DRIVE) reg_req = 1'b0;
        return;
      end
    end while (!reg_ack);
    rdata = reg_rdata;
    #(DRIVE) reg_req = 1'b0;

    cycles = 0;
    do begin
      @(posedge reg_clk);
      if (!reg_rst_n) begin
        abandoned++;
        return;
      end
      if (++cycles > TIMEOUT_CYCLES) begin
        fail($sformatf("reg_ack stuck at 1 after access to 0x%02h", reg_addr));
        return;
      end
    end while (reg_ack);
    ack_low_edge = $realtime;
    accesses++;
    completed = 1'b1;
    if (verbose) begin
      $display("[%0t] register %s 0x%02h = 0x%08h", $realtime, reg_write ? "write" : "read",
               reg_addr, reg_write ? reg_wdata : rdata);
    end
  endtask

  // Serve accesses from one process, so the callers stay small
  bit          command_valid = 1'b0;
  bit          command_write = 1'b0;
  logic [7:0]  command_addr = 8'h00;
  logic [31:0] command_data = 32'h0;
  logic [31:0] command_mask = 32'h0;
  string       command_name = "";
  logic [31:0] result_data = 32'h0;

  initial begin
    forever begin
      logic [31:0] value;
      bit completed;
      wait (command_valid);
      access(command_write, command_addr, command_write ? command_data : 32'h0, value, completed);
      if (!completed && reg_rst_n) begin
        fail($sformatf("%s of 0x%02h did not complete", command_write ? "write" : "read", command_addr));
      end
      result_data = value;
      if (command_name != "" && (value & command_mask) !== (command_data & command_mask)) begin
        fail($sformatf("%s (0x%02h) reads 0x%08h, expected 0x%08h under mask 0x%08h",
                       command_name, command_addr, value, command_data, command_mask));
      end
      command_valid = 1'b0;
    end
  end

  task automatic write(input logic [7:0] addr, input logic [31:0] wdata);
    command_write = 1'b1;
    command_addr  = addr;
    command_data  = wdata;
    command_name  = "";
    command_valid = 1'b1;
    wait (!command_valid);
  endtask

  task automatic read(input logic [7:0] addr, output logic [31:0] rdata);
    command_write = 1'b0;
    command_addr  = addr;
    command_name  = "";
    command_valid = 1'b1;
    wait (!command_valid);
    rdata = result_data;
  endtask

  task automatic expect_value(input logic [7:0] addr, input logic [31:0] mask,
                              input logic [31:0] expected, input string name);
    command_write = 1'b0;
    command_addr  = addr;
    command_data  = expected;
    command_mask  = mask;
    command_name  = name;
    command_valid = 1'b1;
    wait (!command_valid);
  endtask

  // Check the handshake order
  bit        reset_acted = 1'b0;
  int        reset_edges = 0;
  bit        previous_ack = 1'b0;
  bit        previous_req = 1'b0;
  bit        request_acked = 1'b0;
  bit        quiet_after_reset = 1'b0;
  logic [31:0] held_rdata = 32'h0;
  int        ack_rises = 0;
  int        request_rises = 0;

  always @(posedge reg_clk) begin
    if (verbose) $display("[%0t] reg_rst_n %b reg_req %b reg_ack %b", $realtime, reg_rst_n, reg_req, reg_ack);
    if (!reg_rst_n) begin
      reset_edges++;
      if (reset_edges >= 4) begin
        reset_acted = 1'b1;
        if (reg_ack) fail("reg_ack at 1 while reg_rst_n has been asserted for 4 cycles");
      end
      quiet_after_reset = 1'b1;
      request_acked = 1'b0;
    end else begin
      reset_edges = 0;
      if (reset_acted) begin
        if (reg_req && !previous_req) request_rises++;
        if (reg_req) quiet_after_reset = 1'b0;
        if (quiet_after_reset && reg_ack) fail("reg_ack at 1 after reg_rst_n before a new request");
        if (reg_ack && !previous_ack) begin
          ack_rises++;
          if (!reg_req) fail("reg_ack rose without reg_req");
          if (request_acked) fail("second reg_ack for one request");
          request_acked = 1'b1;
          held_rdata = reg_rdata;
        end
        if (!reg_ack && previous_ack && reg_req) fail("reg_ack fell while reg_req was 1");
        if (reg_ack && previous_ack && !reg_write && reg_rdata !== held_rdata) begin
          fail("reg_rdata changed while reg_ack was 1");
        end
        if (!reg_req && !reg_ack) request_acked = 1'b0;
      end
    end
    previous_ack = reg_rst_n ? reg_ack : 1'b0;
    previous_req = reg_req;
  end

endmodule
