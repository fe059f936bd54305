// Tile buffer
module mdx_tile_buffer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,

  // Input samples from the pin registers
  input  logic        in_valid,
  input  logic [31:0] in_data,

  // Sweep to read, loaded in S + 3
  input  logic        read_load,
  input  logic        read_bank,
  input  logic [2:0]  read_column,
  input  logic        read_write_back,

  // Read data register, R + 2
  output logic        read_valid,
  output logic [63:0] read_data,

  // Write-back register of the canceller, R + 3
  input  logic [63:0] write_data,
  output logic        write_valid,
  output logic        write_first,
  output logic        write_last
);

  // Refill position, bank 0 first
  logic [9:0] fill_beat;
  logic       fill_bank;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_beat <= '0;
      fill_bank <= 1'b0;
    end else if (in_valid) begin
      fill_beat <= fill_beat + 10'd1;
      if (fill_beat == 10'd1023) begin
        fill_bank <= ~fill_bank;
      end
    end
  end

  // Hold the even chirp's eight samples
  logic [7:0][31:0] even_chirp;

  always_ff @(posedge clk) begin
    if (in_valid & ~fill_beat[3]) begin
      even_chirp[fill_beat[2:0]] <= in_data;
    end
  end

  // Write one word a beat of the odd chirp
  logic        fill_write;
  logic        fill_receiver;
  logic [7:0]  fill_address;
  logic [63:0] fill_word;

  assign fill_write = in_valid & fill_beat[3];
  assign fill_receiver = fill_beat[2];
  assign fill_address = {fill_beat[1:0], fill_beat[9:4]};
  assign fill_word = {in_data, even_chirp[fill_beat[2:0]]};

  // Read engine, one word every two cycles
  logic       engine_active;
  logic       engine_odd;
  logic [5:0] engine_word;
  logic       engine_bank;
  logic [2:0] engine_column;
  logic       engine_write_back;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      engine_active <= 1'b0;
      engine_odd <= 1'b0;
      engine_word <= '0;
    end else if (read_load) begin
      engine_active <= 1'b1;
      engine_odd <= 1'b0;
      engine_word <= '0;
    end else if (engine_active) begin
      engine_odd <= ~engine_odd;
      if (engine_odd) begin
        engine_word <= engine_word + 6'd1;
        if (engine_word == 6'd63) begin
          engine_active <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (read_load) begin
      engine_bank <= read_bank;
      engine_column <= read_column;
      engine_write_back <= read_write_back;
    end
  end

  logic       issue_read;
  logic [7:0] issue_address;

  assign issue_read = engine_active & ~engine_odd;
  assign issue_address = {engine_column[2:1], engine_word};

  // Access pipeline, each stage carries its own bank and macro
  typedef struct packed {
    logic       valid;
    logic       write_back;
    logic       first;
    logic       last;
    logic       bank;
    logic       receiver;
    logic [7:0] address;
  } access_t;

  access_t issue;
  access_t access_read;
  access_t access_data;
  access_t access_write;

  assign issue.valid = issue_read;
  assign issue.write_back = engine_write_back;
  assign issue.first = engine_word == 6'd0;
  assign issue.last = engine_word == 6'd63;
  assign issue.bank = engine_bank;
  assign issue.receiver = engine_column[0];
  assign issue.address = issue_address;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      access_read.valid <= 1'b0;
      access_data.valid <= 1'b0;
      access_write.valid <= 1'b0;
    end else begin
      access_read.valid <= issue.valid;
      access_data.valid <= access_read.valid;
      access_write.valid <= access_data.valid;
    end
  end

  always_ff @(posedge clk) begin
    access_read[$bits(access_t)-2:0] <= issue[$bits(access_t)-2:0];
    access_data[$bits(access_t)-2:0] <= access_read[$bits(access_t)-2:0];
    access_write[$bits(access_t)-2:0] <= access_data[$bits(access_t)-2:0];
  end

  logic commit;

  assign commit = access_write.valid & access_write.write_back;

  // Enable the checks after a full reset
  logic checking;

  mdx_check_enable u_check_enable (
    .clk      (clk),
    .rst_n    (rst_n),
    .checking (checking)
  );

  // Macros, bank b and receiver r at index 2 b + r
  logic [3:0]       macro_fill;
  logic [3:0]       macro_read;
  logic [3:0]       macro_commit;
  logic [3:0][63:0] macro_rdata;

  for (genvar m = 0; m < 4; m++) begin : g_macro
    localparam logic BANK = 1'(m / 2);
    localparam logic RECEIVER = 1'(m % 2);

    logic        enable;
    logic        write;
    logic [7:0]  address;
    logic [63:0] wdata;

    assign macro_fill[m] = fill_write & (fill_bank == BANK) & (fill_receiver == RECEIVER);
    assign macro_read[m] = issue.valid & (issue.bank == BANK) & (issue.receiver == RECEIVER);
    assign macro_commit[m] = commit & (access_write.bank == BANK) & (access_write.receiver == RECEIVER);

    assign enable = macro_fill[m] | macro_read[m] | macro_commit[m];
    assign write = macro_fill[m] | macro_commit[m];
    assign address = macro_fill[m] ? fill_address
                   : macro_read[m] ? issue.address
                   : access_write.address;
    assign wdata = macro_fill[m] ? fill_word : write_data;

    mdx_sram_256x64 u_sram (
      .clk       (clk),
      .test_mode (test_mode),
      .enable    (enable),
      .write     (write),
      .addr      (address),
      .wdata     (wdata),
      .rdata     (macro_rdata[m])
    );

    // One access a macro and cycle
    always_ff @(posedge clk) begin
      if (checking && rst_n) begin
        assert (!(macro_read[m] && write));
        assert (!(macro_fill[m] && macro_commit[m]));
      end
    end
  end

  // Read data register
  always_ff @(posedge clk) begin
    if (access_read.valid) begin
      read_data <= macro_rdata[{access_read.bank, access_read.receiver}];
    end
  end

  assign read_valid = access_data.valid;
  assign write_valid = access_write.valid;
  assign write_first = access_write.first;
  assign write_last = access_write.last;

  // Refill stays out of the bank that a sweep uses
  logic [3:0] sweep_bank_busy;

  assign sweep_bank_busy[0] = engine_active & (engine_bank == fill_bank);
  assign sweep_bank_busy[1] = access_read.valid & (access_read.bank == fill_bank);
  assign sweep_bank_busy[2] = access_data.valid & (access_data.bank == fill_bank);
  assign sweep_bank_busy[3] = access_write.valid & (access_write.bank == fill_bank);

  // Reads on even and write-backs on odd cycles of the sweep's phase
  always_ff @(posedge clk) begin
    if (checking && rst_n) begin
      assert (!(fill_write && sweep_bank_busy != '0));
      assert (!(issue.valid && commit));
    end
  end

endmodule
