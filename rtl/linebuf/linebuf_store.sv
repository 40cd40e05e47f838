// Banked SECDED word store with a three-cycle read pipeline.
module linebuf_store #(
  parameter int BANKS = 5,
  parameter int DEPTH = 512,
  localparam int ABITS = $clog2(DEPTH)
) (
  input  logic        clk,
  input  logic        rst,

  input  logic        wr_en,
  input  logic [2:0]  wr_bank,
  input  logic [ABITS-1:0] wr_addr,
  input  logic [63:0] wr_data,
  input  logic        wr_poison,     // store as a double error

  input  logic        rd_en,
  input  logic [2:0]  rd_bank,
  input  logic [ABITS-1:0] rd_addr,
  output logic        rd_valid,
  output logic [63:0] rd_data,
  output logic        rd_single,
  output logic        rd_double
);
  // WRITE STAGE
  logic        write_q;
  logic [2:0]  write_bank_q;
  logic [ABITS-1:0] write_addr_q;
  logic [63:0] write_data_q;
  logic        write_poison_q;
  logic [71:0] write_code;

  always_ff @(posedge clk or posedge rst)
    if (rst) write_q <= 1'b0;
    else     write_q <= wr_en;

  always_ff @(posedge clk) begin
    write_bank_q   <= wr_bank;
    write_addr_q   <= wr_addr;
    write_data_q   <= wr_data;
    write_poison_q <= wr_poison;
  end

  secded_enc #(.DATA(64)) encoder (.data(write_data_q), .code(write_code));

  // BANKS
  logic [71:0] bank_data [8];

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    logic [71:0] code;

    // Two flipped check bits give an even syndrome, which decodes as double
    assign code = write_poison_q ? {write_code[71:66], ~write_code[65:64], write_code[63:0]}
                                 : write_code;

    linebuf_ram #(.WIDTH(72), .DEPTH(DEPTH)) ram (
      .clk     (clk),
      .wr_en   (write_q && write_bank_q == 3'(b)),
      .wr_addr (write_addr_q),
      .wr_data (code),
      .rd_en   (rd_en && rd_bank == 3'(b)),
      .rd_addr (rd_addr),
      .rd_data (bank_data[b])
    );
  end

  for (genvar b = BANKS; b < 8; b++) begin : g_absent
    assign bank_data[b] = '0;
  end

  // READ PIPELINE
  // Block RAM clock-to-output takes most of a cycle, so every bank output is
  // registered next to its RAM and cleared unless its bank was read. An OR
  // then merges the banks in front of the correction. The error flags are
  // decoded two cycles later from the syndrome, which delays only the
  // counting pulses.
  logic [3:0]  valid_q;
  logic [7:0]  select_q;
  logic [71:0] held [8];
  logic [71:0] raw, raw_q;
  logic [63:0] corrected;
  logic [7:0]  recheck;
  logic [63:0] unused_copy;
  logic [7:0]  syndrome_q;
  logic        single, double;
  logic        unused_single, unused_double;
  logic [63:0] unused_data;

  always_ff @(posedge clk or posedge rst)
    if (rst) valid_q <= '0;
    else     valid_q <= {valid_q[2:0], rd_en};

  always_ff @(posedge clk)
    for (int b = 0; b < 8; b++) select_q[b] <= rd_en && rd_bank == 3'(b);

  always_ff @(posedge clk)
    for (int b = 0; b < 8; b++)
      if (!select_q[b]) held[b] <= '0;
      else              held[b] <= bank_data[b];

  always_comb begin
    raw = '0;
    for (int b = 0; b < BANKS; b++) raw = raw | held[b];
  end

  secded_dec #(.DATA(64)) corrector (
    .code       (raw),
    .data       (corrected),
    .err_single (unused_single),
    .err_double (unused_double)
  );

  always_ff @(posedge clk) begin
    rd_data <= corrected;
    raw_q   <= raw;
  end

  // ERROR FLAGS
  // The syndrome of {s, 0} is s, so the decoder classifies a stored syndrome.
  secded_enc #(.DATA(64)) recoder (.data(raw_q[63:0]), .code({recheck, unused_copy}));

  always_ff @(posedge clk) syndrome_q <= raw_q[71:64] ^ recheck;

  secded_dec #(.DATA(64)) classifier (
    .code       ({syndrome_q, 64'd0}),
    .data       (unused_data),
    .err_single (single),
    .err_double (double)
  );

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      rd_single <= 1'b0;
      rd_double <= 1'b0;
    end else begin
      rd_single <= valid_q[3] && single;
      rd_double <= valid_q[3] && double;
    end

  assign rd_valid = valid_q[2];
endmodule
