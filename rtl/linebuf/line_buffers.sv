// Line buffers holding the current subframe rows and the reference band for the block matcher.
module line_buffers #(
  parameter int IMAGE_ROWS = 480
) (
  input  logic        clk,
  input  logic        rst,

  // TAP CORRECTION STREAM
  input  logic        tc_valid,
  input  logic [7:0]  tc_int,
  input  logic [8:0]  tc_row,
  input  logic [9:0]  tc_col,
  input  logic        tc_sol,
  input  logic        tc_eol,

  // FRONT-END CONTROL
  input  logic        fe_sf_start,
  input  logic [2:0]  fe_subframe,
  input  logic        fe_abort,
  input  logic        fe_ref_buf,
  output logic        ref_sf_done,

  // MATCHER PORTS
  input  logic        cur_rd_en,
  input  logic [8:0]  cur_rd_row,
  input  logic [6:0]  cur_rd_word,
  output logic [63:0] cur_rd_data,
  input  logic        ref_rd_en,
  input  logic [8:0]  ref_rd_row,
  input  logic [6:0]  ref_rd_word,
  output logic [63:0] ref_rd_data,
  output logic [9:0]  cur_rows,
  output logic [9:0]  ref_rows,
  input  logic        mt_blockrow_done,

  // SDRAM CLIENT 0, REFERENCE WRITE
  output logic        c0_cmd_valid,
  input  logic        c0_cmd_ready,
  output logic [23:0] c0_cmd_addr,
  output logic        c0_wdata_valid,
  input  logic        c0_wdata_ready,
  output logic [63:0] c0_wdata,
  input  logic        c0_done,

  // SDRAM CLIENT 1, REFERENCE BAND READ
  output logic        c1_cmd_valid,
  input  logic        c1_cmd_ready,
  output logic [23:0] c1_cmd_addr,
  input  logic        c1_rdata_valid,
  input  logic [63:0] c1_rdata,
  input  logic        c1_rdata_error,
  input  logic        c1_done,

  // ERRORS
  output logic        ecc_single,
  output logic        ecc_double,
  output logic        lb_overrun
);
  localparam int BLOCK_ROWS = IMAGE_ROWS / 16;

  // INPUT REGISTERS
  // The sequencer and the tap correction sit far away, so their outputs are
  // registered before any logic. The pixel stream passes the same stage as
  // the subframe control, which keeps their order.
  logic       sf_start_q, abort_q;
  logic [2:0] subframe_q;
  logic       ref_buf_q;
  logic       pixel_q, eol_q;
  logic [7:0] intensity_q;
  logic [9:0] column_q;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      sf_start_q <= 1'b0;
      abort_q    <= 1'b0;
      pixel_q    <= 1'b0;
    end else begin
      sf_start_q <= fe_sf_start;
      abort_q    <= fe_abort;
      pixel_q    <= tc_valid;
    end

  always_ff @(posedge clk) begin
    subframe_q  <= fe_subframe;
    ref_buf_q   <= fe_ref_buf;
    eol_q       <= tc_eol;
    intensity_q <= tc_int;
    column_q    <= tc_col;
  end

  typedef enum logic [1:0] {IDLE, REFERENCE, MATCH} mode_t;

  mode_t       mode;
  logic [2:0]  subframe;
  logic        buffer_select;
  logic [9:0]  write_row;
  logic [55:0] pixels;
  logic [1:0]  row_end_q;
  logic [5:0]  released;
  logic        pass_fresh;

  logic start, start_reference, start_match, adopt_pass;
  logic accept, word_write, row_end, last_release;
  logic pass_start, pass_stop, pass_buf, release_row;

  logic       writer_done, writer_reading, writer_req, writer_grant, writer_land;
  logic [8:0] writer_row;
  logic [6:0] writer_word;
  logic [3:0] writer_tag;

  logic        band_wr_en, band_wr_poison, band_row_end;
  logic [5:0]  band_wr_slot;
  logic [6:0]  band_wr_word;
  logic [63:0] band_wr_data;

  logic        cur_valid, cur_single, cur_double;
  logic        band_valid, band_single, band_double;
  logic [63:0] cur_data;

  // FRONT-END EVENTS
  assign start           = sf_start_q && !abort_q;
  assign start_reference = start && subframe_q == 3'd0;
  assign start_match     = start && subframe_q != 3'd0;
  assign adopt_pass      = pass_fresh && buffer_select == ref_buf_q;

  assign accept     = pixel_q && mode != IDLE && write_row < 10'(IMAGE_ROWS);
  assign word_write = accept && column_q[2:0] == 3'd7;
  assign row_end    = accept && eol_q;

  assign release_row  = mt_blockrow_done && mode == MATCH && !pass_fresh;
  assign last_release = mt_blockrow_done && mode == MATCH && released == 6'(BLOCK_ROWS - 1);

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      mode        <= IDLE;
      ref_sf_done <= 1'b0;
      pass_fresh  <= 1'b0;
    end else if (abort_q) begin
      mode        <= IDLE;
      ref_sf_done <= 1'b0;
      pass_fresh  <= 1'b0;
    end else if (start_reference) begin
      mode        <= REFERENCE;
      ref_sf_done <= 1'b0;
      pass_fresh  <= 1'b0;
    end else begin
      if (writer_done) ref_sf_done <= 1'b1;
      if (start_match) begin
        mode       <= MATCH;
        pass_fresh <= 1'b0;
      end else if ((writer_done && mode == REFERENCE) || (last_release && subframe != 3'd7)) begin
        pass_fresh <= 1'b1;
      end
    end

  always_ff @(posedge clk)
    if (start) begin
      subframe      <= subframe_q;
      buffer_select <= ref_buf_q;
    end

  // The band is refilled from row 0 as soon as the reference is in SDRAM or
  // the last block row of a subframe is released, so that the next subframe
  // finds its top rows waiting.
  assign pass_stop  = abort_q || start_reference;
  assign pass_start = !pass_stop && ((start_match && !adopt_pass)
                   || (!start && writer_done && mode == REFERENCE)
                   || (!start && last_release && subframe != 3'd7));
  assign pass_buf   = start_match ? ref_buf_q : buffer_select;

  // CURRENT ROW WRITES
  always_ff @(posedge clk)
    if (accept) pixels <= {intensity_q, pixels[55:8]};

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      write_row <= '0;
      cur_rows  <= '0;
      row_end_q <= '0;
      released  <= '0;
    end else if (abort_q || start) begin
      write_row <= '0;
      cur_rows  <= '0;
      row_end_q <= '0;
      released  <= '0;
    end else begin
      if (row_end) write_row <= write_row + 1'b1;
      row_end_q <= {row_end_q[0], row_end};
      if (row_end_q[1]) cur_rows <= cur_rows + 1'b1;
      if (mt_blockrow_done && mode == MATCH) released <= released + 1'b1;
    end

  // OVERRUN
  // A new row lands in the slot of the row 32 above it, which must already be
  // released by the matcher or read by the reference writer.
  logic first_word, match_overrun, reference_overrun, overrun;

  assign first_word        = word_write && column_q[9:3] == '0 && write_row >= 10'd32;
  assign match_overrun     = mode == MATCH && write_row[9:4] >= released + 6'd2;
  assign reference_overrun = mode == REFERENCE && writer_reading
                          && 10'(writer_row) + 10'd32 <= write_row;
  assign overrun = (first_word && (match_overrun || reference_overrun))
                || (start && writer_reading);

  always_ff @(posedge clk or posedge rst)
    if (rst) lb_overrun <= 1'b0;
    else     lb_overrun <= overrun;

  // CURRENT STORE
  logic [4:0] cur_row_sel;
  logic [6:0] cur_word_sel;

  assign writer_grant = writer_req && !cur_rd_en;
  assign cur_row_sel  = cur_rd_en ? cur_rd_row[4:0] : writer_row[4:0];
  assign cur_word_sel = cur_rd_en ? cur_rd_word : writer_word;

  linebuf_store #(.BANKS(5), .DEPTH(512)) current (
    .clk       (clk),
    .rst       (rst),
    .wr_en     (word_write),
    .wr_bank   (column_q[9:7]),
    .wr_addr   ({write_row[4:0], column_q[6:3]}),
    .wr_data   ({intensity_q, pixels}),
    .wr_poison (1'b0),
    .rd_en     (cur_rd_en || writer_grant),
    .rd_bank   (cur_word_sel[6:4]),
    .rd_addr   ({cur_row_sel, cur_word_sel[3:0]}),
    .rd_valid  (cur_valid),
    .rd_data   (cur_data),
    .rd_single (cur_single),
    .rd_double (cur_double)
  );

  assign cur_rd_data = cur_data;

  always_ff @(posedge clk or posedge rst)
    if (rst) writer_tag <= '0;
    else     writer_tag <= {writer_tag[2:0], writer_grant};

  assign writer_land = writer_tag[3];

  // REFERENCE WRITER
  linebuf_refwrite #(.IMAGE_ROWS(IMAGE_ROWS)) writer (
    .clk            (clk),
    .rst            (rst),
    .job_start      (start_reference),
    .job_buf        (ref_buf_q),
    .abort          (abort_q),
    .rows_ready     (cur_rows),
    .job_done       (writer_done),
    .reading        (writer_reading),
    .read_row       (writer_row),
    .rd_req         (writer_req),
    .rd_word        (writer_word),
    .rd_grant       (writer_grant),
    .rd_land        (writer_land),
    .rd_data        (cur_data),
    .c0_cmd_valid   (c0_cmd_valid),
    .c0_cmd_ready   (c0_cmd_ready),
    .c0_cmd_addr    (c0_cmd_addr),
    .c0_wdata_valid (c0_wdata_valid),
    .c0_wdata_ready (c0_wdata_ready),
    .c0_wdata       (c0_wdata),
    .c0_done        (c0_done)
  );

  // BAND PREFETCH
  linebuf_prefetch #(.IMAGE_ROWS(IMAGE_ROWS)) prefetch (
    .clk            (clk),
    .rst            (rst),
    .pass_start     (pass_start),
    .pass_buf       (pass_buf),
    .pass_stop      (pass_stop),
    .enable         (ref_sf_done),
    .release_row    (release_row),
    .ref_rows       (ref_rows),
    .wr_en          (band_wr_en),
    .wr_slot        (band_wr_slot),
    .wr_word        (band_wr_word),
    .wr_data        (band_wr_data),
    .wr_poison      (band_wr_poison),
    .wr_row_end     (band_row_end),
    .c1_cmd_valid   (c1_cmd_valid),
    .c1_cmd_ready   (c1_cmd_ready),
    .c1_cmd_addr    (c1_cmd_addr),
    .c1_rdata_valid (c1_rdata_valid),
    .c1_rdata       (c1_rdata),
    .c1_rdata_error (c1_rdata_error)
  );

  // BAND STORE
  // Band row r sits in slot r mod 64, so that the read address is plain
  // wiring. A 50-row band at 80 words a row needs the slot arithmetic of a
  // modulo-50 index on the matcher's address path, which does not close at
  // the core clock.
  linebuf_store #(.BANKS(5), .DEPTH(1024)) band (
    .clk       (clk),
    .rst       (rst),
    .wr_en     (band_wr_en),
    .wr_bank   (band_wr_word[6:4]),
    .wr_addr   ({band_wr_slot, band_wr_word[3:0]}),
    .wr_data   (band_wr_data),
    .wr_poison (band_wr_poison),
    .rd_en     (ref_rd_en),
    .rd_bank   (ref_rd_word[6:4]),
    .rd_addr   ({ref_rd_row[5:0], ref_rd_word[3:0]}),
    .rd_valid  (band_valid),
    .rd_data   (ref_rd_data),
    .rd_single (band_single),
    .rd_double (band_double)
  );

  // ERROR PULSES
  // Two stores can report in one cycle, so a short backlog spreads the
  // second event over the next cycle.
  logic [1:0] single_backlog, double_backlog;
  logic [2:0] single_total, double_total;

  assign single_total = 3'(single_backlog) + 3'(cur_single) + 3'(band_single);
  assign double_total = 3'(double_backlog) + 3'(cur_double) + 3'(band_double);

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      single_backlog <= '0;
      double_backlog <= '0;
      ecc_single     <= 1'b0;
      ecc_double     <= 1'b0;
    end else begin
      ecc_single     <= single_total != '0;
      ecc_double     <= double_total != '0;
      single_backlog <= (single_total > 3'd3) ? 2'd3 : (single_total == '0) ? 2'd0 : 2'(single_total - 1'b1);
      double_backlog <= (double_total > 3'd3) ? 2'd3 : (double_total == '0) ? 2'd0 : 2'(double_total - 1'b1);
    end

  // Row and column fields are recounted here, start of line is implied by
  // the column, and read completions are counted from the data words.
  logic unused;
  assign unused = &{1'b0, tc_row, tc_sol, cur_rd_row[8:5], ref_rd_row[8:6], c1_done, cur_valid, band_valid, band_row_end};
endmodule
