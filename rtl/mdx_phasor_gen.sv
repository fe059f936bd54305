// Phasor generator
module mdx_phasor_gen (
  input  logic        clk,
  input  logic        rst_n,

  // Sweep start, fields held until the next start
  input  logic        start,
  input  logic [3:0]  tx,
  input  logic [7:0]  range_bin,
  input  logic [15:0] phase_range,
  input  logic [15:0] phase_offset,

  // Code table
  output logic        code_read,
  output logic [7:0]  code_addr,
  input  logic [63:0] code_rdata,

  // Phasor stream
  output logic        ph_valid,
  output logic [15:0] ph_i,
  output logic [15:0] ph_q
);

  // Code-table address
  logic [6:0] chirp;
  logic       upper;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      code_read <= 1'b0;
    end else if (start) begin
      code_read <= 1'b1;
    end else if (chirp == 7'd127) begin
      code_read <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      chirp <= '0;
      upper <= (tx >= 4'd6);
    end else begin
      chirp <= chirp + 7'd1;
    end
  end

  assign code_addr = {chirp, upper};

  // Stage valids
  logic [7:1] valid;

  always_ff @(posedge clk) begin
    valid <= {valid[6:1], code_read};
  end

  assign ph_valid = valid[7];

  // Frequency factor F = PHASE_RANGE * g + PHASE_OFFSET, switched in as sample 0 reaches the multiply
  logic        start_d1;
  logic        start_d2;
  logic [15:0] range_low;
  logic [15:0] range_high;
  logic [15:0] factor;
  logic [2:0]  lane;

  always_ff @(posedge clk) begin
    start_d1 <= start;
    start_d2 <= start_d1;
  end

  always_ff @(posedge clk) begin
    if (start_d1) begin
      range_low <= phase_range * range_bin[3:0];
      range_high <= phase_range * range_bin[7:4];
      lane <= (tx >= 4'd6) ? 3'(tx - 4'd6) : tx[2:0];
    end
  end

  always_ff @(posedge clk) begin
    if (start_d2) begin
      factor <= range_low + {range_high[11:0], 4'd0} + phase_offset;
    end
  end

  // Select the transmitter's offset
  logic [9:0] offset;

  always_ff @(posedge clk) begin
    case (lane)
      3'd0:    offset <= code_rdata[9:0];
      3'd1:    offset <= code_rdata[19:10];
      3'd2:    offset <= code_rdata[29:20];
      3'd3:    offset <= code_rdata[39:30];
      3'd4:    offset <= code_rdata[49:40];
      default: offset <= code_rdata[59:50];
    endcase
  end

  // Multiply d * F modulo 2^16 in two partial products
  logic [15:0] product_low;
  logic [10:0] product_high;
  logic [9:0]  angle;

  always_ff @(posedge clk) begin
    product_low <= 16'(offset[4:0] * factor);
    product_high <= 11'(offset[9:5] * factor[10:0]);
  end

  always_ff @(posedge clk) begin
    angle <= 10'((product_low + {product_high, 5'd0}) >> 6);
  end

  // Fold into the first quadrant
  logic [1:0] quadrant;
  logic [8:0] near_index;
  logic [8:0] far_index;

  always_ff @(posedge clk) begin
    quadrant <= angle[9:8];
    near_index <= {1'b0, angle[7:0]};
    far_index <= 9'd256 - {1'b0, angle[7:0]};
  end

  // Look up cos of both indices
  logic [14:0] near_rom;
  logic [14:0] far_rom;
  logic [14:0] near_value;
  logic [14:0] far_value;
  logic [1:0]  quadrant_rom;

  mdx_phasor_rom u_near_rom (
    .index (near_index),
    .value (near_rom)
  );

  mdx_phasor_rom u_far_rom (
    .index (far_index),
    .value (far_rom)
  );

  always_ff @(posedge clk) begin
    near_value <= near_rom;
    far_value <= far_rom;
    quadrant_rom <= quadrant;
  end

  // Unfold the quadrant
  logic [15:0] near_positive;
  logic [15:0] far_positive;

  assign near_positive = {1'b0, near_value};
  assign far_positive = {1'b0, far_value};

  always_ff @(posedge clk) begin
    case (quadrant_rom)
      2'd0: begin
        ph_i <= near_positive;
        ph_q <= far_positive;
      end
      2'd1: begin
        ph_i <= -far_positive;
        ph_q <= near_positive;
      end
      2'd2: begin
        ph_i <= -near_positive;
        ph_q <= -far_positive;
      end
      default: begin
        ph_i <= far_positive;
        ph_q <= -near_positive;
      end
    endcase
  end

endmodule
