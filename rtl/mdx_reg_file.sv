// Register file
module mdx_reg_file
  import mdx_pkg::*;
#(
  parameter int OUT_CREDITS = 512
) (
  input  logic                  clk,
  input  logic                  rst_n,

  // Access from the register port
  input  logic                  access,
  input  logic                  write,
  input  logic [7:0]            addr,
  input  logic [31:0]           wdata,
  output logic [31:0]           rdata,
  output logic                  done,

  // Settings
  output logic                  enable,
  output logic [5:0]            frame_tiles,
  output logic [31:0]           threshold,
  output logic [3:0]            out_shift,
  output logic [15:0]           phase_range,
  output logic [15:0]           phase_offset,
  output logic [9:0]            credit_limit,
  output logic                  credit_load,
  output logic [9:0]            credit_load_value,

  // Status
  input  logic                  running,
  input  logic                  waiting,
  input  logic                  align_error,
  input  logic [9:0]            credit_count,
  input  logic [31:0]           frame_count,
  input  logic [PARTITIONS-1:0] cancel_sat,
  input  logic [PARTITIONS-1:0] out_sat,

  // Code-table window
  output logic                  win_enable,
  output logic                  win_write,
  output logic [7:0]            win_addr,
  output logic [63:0]           win_wdata,
  input  logic [63:0]           win_rdata
);

  localparam logic [31:0] ID_VALUE = 32'h4D445801;

  localparam logic [7:0] ADDR_ID = 8'h00;
  localparam logic [7:0] ADDR_CONTROL = 8'h01;
  localparam logic [7:0] ADDR_STATUS = 8'h02;
  localparam logic [7:0] ADDR_FRAME_TILES = 8'h03;
  localparam logic [7:0] ADDR_THRESHOLD = 8'h04;
  localparam logic [7:0] ADDR_OUT_SHIFT = 8'h05;
  localparam logic [7:0] ADDR_PHASE_RANGE = 8'h06;
  localparam logic [7:0] ADDR_PHASE_OFFSET = 8'h07;
  localparam logic [7:0] ADDR_CREDIT_LIMIT = 8'h08;
  localparam logic [7:0] ADDR_CREDIT_COUNT = 8'h09;
  localparam logic [7:0] ADDR_SATURATION = 8'h0A;
  localparam logic [7:0] ADDR_FRAME_COUNT = 8'h0B;
  localparam logic [7:0] ADDR_CODE_ADDR = 8'h10;
  localparam logic [7:0] ADDR_CODE_DATA_LO = 8'h11;
  localparam logic [7:0] ADDR_CODE_DATA_HI = 8'h12;
  localparam logic [7:0] ADDR_CODE_CMD = 8'h13;

  localparam logic [9:0] CREDIT_MIN = 10'd128;

  logic idle;
  assign idle = !enable && !running;

  // Decode
  logic write_access;
  logic restricted;
  logic credit_write;
  logic code_command;

  assign write_access = access && write;
  assign credit_write = write_access && (addr == ADDR_CREDIT_LIMIT);
  assign code_command = write_access && (addr == ADDR_CODE_CMD);
  assign restricted = (credit_write || code_command) && !idle;

  assign credit_load = credit_write && idle;
  assign credit_load_value = (wdata[9:0] < CREDIT_MIN) ? CREDIT_MIN : wdata[9:0];

  // Settings
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enable <= 1'b0;
      frame_tiles <= 6'd63;
      threshold <= 32'hFFFFFFFF;
      out_shift <= 4'd11;
      phase_range <= '0;
      phase_offset <= '0;
      credit_limit <= 10'(OUT_CREDITS);
    end else if (write_access) begin
      case (addr)
        ADDR_CONTROL:      enable <= wdata[0];
        ADDR_FRAME_TILES:  frame_tiles <= wdata[5:0];
        ADDR_THRESHOLD:    threshold <= wdata;
        ADDR_OUT_SHIFT:    out_shift <= wdata[3:0];
        ADDR_PHASE_RANGE:  phase_range <= wdata[15:0];
        ADDR_PHASE_OFFSET: phase_offset <= wdata[15:0];
        ADDR_CREDIT_LIMIT: begin
          if (idle) begin
            credit_limit <= credit_load_value;
          end
        end
        default: ;
      endcase
    end
  end

  // Sticky status
  logic       align_sticky;
  logic       access_sticky;
  logic [PARTITIONS-1:0] cancel_sticky;
  logic [PARTITIONS-1:0] out_sticky;
  logic       status_clear;
  logic       saturation_clear;

  assign status_clear = write_access && (addr == ADDR_STATUS);
  assign saturation_clear = write_access && (addr == ADDR_SATURATION);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      align_sticky <= 1'b0;
      access_sticky <= 1'b0;
      cancel_sticky <= '0;
      out_sticky <= '0;
    end else begin
      align_sticky <= (align_sticky && !(status_clear && wdata[8])) || align_error;
      access_sticky <= (access_sticky && !(status_clear && wdata[9])) || restricted;
      cancel_sticky <= (cancel_sticky & ~({PARTITIONS{saturation_clear}} & wdata[7:0])) | cancel_sat;
      out_sticky <= (out_sticky & ~({PARTITIONS{saturation_clear}} & wdata[15:8])) | out_sat;
    end
  end

  // Code-table window
  logic [7:0]  code_addr;
  logic [31:0] code_data_low;
  logic [27:0] code_data_high;
  logic        window_write;
  logic        window_read;
  logic        read_pending;
  logic        read_capture;

  assign window_write = code_command && idle && wdata[0];
  assign window_read = code_command && idle && !wdata[0] && wdata[1];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      win_enable <= 1'b0;
      read_pending <= 1'b0;
      read_capture <= 1'b0;
    end else begin
      win_enable <= window_write || window_read;
      read_pending <= window_read;
      read_capture <= read_pending;
    end
  end

  always_ff @(posedge clk) begin
    if (window_write || window_read) begin
      win_write <= window_write;
      win_addr <= code_addr;
      win_wdata <= {4'd0, code_data_high, code_data_low};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      code_addr <= '0;
      code_data_low <= '0;
      code_data_high <= '0;
    end else if (read_capture) begin
      code_data_low <= win_rdata[31:0];
      code_data_high <= win_rdata[59:32];
    end else if (window_write || window_read) begin
      code_addr <= code_addr + 8'd1;
    end else if (write_access) begin
      case (addr)
        ADDR_CODE_ADDR:    code_addr <= wdata[7:0];
        ADDR_CODE_DATA_LO: code_data_low <= wdata;
        ADDR_CODE_DATA_HI: code_data_high <= wdata[27:0];
        default: ;
      endcase
    end
  end

  // Check the window against the idle rule
  always_ff @(posedge clk) begin
    assert (!(rst_n && (window_write || window_read) && !idle));
  end

  // Read data
  always_ff @(posedge clk) begin
    if (access) begin
      case (addr)
        ADDR_ID:           rdata <= ID_VALUE;
        ADDR_CONTROL:      rdata <= {31'd0, enable};
        ADDR_STATUS:       rdata <= {22'd0, access_sticky, align_sticky, 5'd0, waiting, idle, running};
        ADDR_FRAME_TILES:  rdata <= {26'd0, frame_tiles};
        ADDR_THRESHOLD:    rdata <= threshold;
        ADDR_OUT_SHIFT:    rdata <= {28'd0, out_shift};
        ADDR_PHASE_RANGE:  rdata <= {16'd0, phase_range};
        ADDR_PHASE_OFFSET: rdata <= {16'd0, phase_offset};
        ADDR_CREDIT_LIMIT: rdata <= {22'd0, credit_limit};
        ADDR_CREDIT_COUNT: rdata <= {22'd0, credit_count};
        ADDR_SATURATION:   rdata <= {16'd0, out_sticky, cancel_sticky};
        ADDR_FRAME_COUNT:  rdata <= frame_count;
        ADDR_CODE_ADDR:    rdata <= {24'd0, code_addr};
        ADDR_CODE_DATA_LO: rdata <= code_data_low;
        ADDR_CODE_DATA_HI: rdata <= {4'd0, code_data_high};
        default:           rdata <= '0;
      endcase
    end
  end

  // Acknowledge after the window read has landed; not reset by rst_n so that an access in flight still completes
  logic [2:0] done_delay;

  always_ff @(posedge clk) begin
    done_delay <= {done_delay[1:0], access};
  end

  assign done = done_delay[2];

endmodule
