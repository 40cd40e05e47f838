// Banked SECDED word store with a four-cycle read pipeline.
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
  // WRITE STAGES
  // The codeword is registered before it fans out to the banks, so a word
  // lands in its block RAM two cycles after wr_en.
  logic        write_q, store_q;
  logic [2:0]  write_bank_q, store_bank_q;
  logic [ABITS-1:0] write_addr_q, store_addr_q;
  logic [63:0] write_data_q;
  logic        write_poison_q;
  logic [71:0] write_code, store_code_q;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      write_q <= 1'b0;
      store_q <= 1'b0;
    end else begin
      write_q <= wr_en;
      store_q <= write_q;
    end

  always_ff @(posedge clk) begin
    write_bank_q   <= wr_bank;
    write_addr_q   <= wr_addr;
    write_data_q   <= wr_data;
    write_poison_q <= wr_poison;
  end

  secded_enc #(.DATA(64)) encoder (.data(write_data_q), .code(write_code));

  // Two flipped check bits give an even syndrome, which decodes as double
  always_ff @(posedge clk) begin
    store_bank_q <= write_bank_q;
    store_addr_q <= write_addr_q;
    store_code_q <= write_poison_q ? {write_code[71:66], ~write_code[65:64], write_code[63:0]}
                                   : write_code;
  end

  // BANKS
  logic [71:0] bank_data [8];

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    linebuf_ram #(.WIDTH(72), .DEPTH(DEPTH)) ram (
      .clk     (clk),
      .wr_en   (store_q && store_bank_q == 3'(b)),
      .wr_addr (store_addr_q),
      .wr_data (store_code_q),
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
  // registered next to its RAM and cleared unless its bank was read. The
  // banks are then merged by an OR, and the syndrome is registered beside
  // the merged word. The syndrome is taken as the XOR of the bank syndromes,
  // which is the same because only one bank is nonzero, so that the merge
  // does not sit in front of the XOR tree.
  logic [3:0]  valid_q;
  logic [7:0]  select_q;
  logic [71:0] held [8];
  logic [7:0]  bank_syndrome [BANKS];
  logic [71:0] merged;
  logic [7:0]  syndrome;
  logic [63:0] data_q;
  logic [7:0]  syndrome_q;
  logic [63:0] flip;

  always_ff @(posedge clk or posedge rst)
    if (rst) valid_q <= '0;
    else     valid_q <= {valid_q[2:0], rd_en};

  always_ff @(posedge clk)
    for (int b = 0; b < 8; b++) select_q[b] <= rd_en && rd_bank == 3'(b);

  always_ff @(posedge clk)
    for (int b = 0; b < 8; b++)
      if (!select_q[b]) held[b] <= '0;
      else              held[b] <= bank_data[b];

  for (genvar b = 0; b < BANKS; b++) begin : g_syndrome
    logic [7:0]  recheck;
    logic [63:0] unused_copy;

    secded_enc #(.DATA(64)) recoder (.data(held[b][63:0]), .code({recheck, unused_copy}));
    assign bank_syndrome[b] = held[b][71:64] ^ recheck;
  end

  always_comb begin
    merged   = '0;
    syndrome = '0;
    for (int b = 0; b < BANKS; b++) begin
      merged   = merged | held[b];
      syndrome = syndrome ^ bank_syndrome[b];
    end
  end

  always_ff @(posedge clk) begin
    data_q     <= merged[63:0];
    syndrome_q <= syndrome;
  end

  // The syndrome of {s, 0} is s, so the decoder turns a registered syndrome
  // into the flip mask.
  logic unused_single, unused_double;

  secded_dec #(.DATA(64)) flipper (
    .code       ({syndrome_q, 64'd0}),
    .data       (flip),
    .err_single (unused_single),
    .err_double (unused_double)
  );

  always_ff @(posedge clk)
    rd_data <= data_q ^ flip;

  // ERROR FLAGS
  // A cycle after the data. A single error has an odd syndrome that matches
  // a data column (a bit of the flip mask) or a check column (weight one).
  logic [7:0] hit_q;
  logic       check_hit_q, odd_q, nonzero_q, flag_valid_q;
  logic       single;

  always_ff @(posedge clk) begin
    for (int g = 0; g < 8; g++) hit_q[g] <= |flip[8*g +: 8];
    check_hit_q <= syndrome_q != '0 && (syndrome_q & (syndrome_q - 8'd1)) == '0;
    odd_q       <= ^syndrome_q;
    nonzero_q   <= syndrome_q != '0;
  end

  always_ff @(posedge clk or posedge rst)
    if (rst) flag_valid_q <= 1'b0;
    else     flag_valid_q <= valid_q[2];

  assign single = odd_q && (hit_q != '0 || check_hit_q);

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      rd_single <= 1'b0;
      rd_double <= 1'b0;
    end else begin
      rd_single <= flag_valid_q && single;
      rd_double <= flag_valid_q && nonzero_q && !single;
    end

  assign rd_valid = valid_q[3];
endmodule
