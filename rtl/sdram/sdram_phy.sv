// SDR SDRAM pins of one channel, registered in the I/O cells.
module sdram_phy #(
  parameter bit IO_CELLS = 1'b1      // 0 for out-of-context timing
) (
  input  logic        clk_sys,
  input  logic        clk_sdr,
  input  logic        rst,

  input  logic [3:0]  cmd,           // {cs_n, ras_n, cas_n, we_n}, voted
  input  logic [1:0]  ba,
  input  logic [12:0] addr,
  input  logic        dq_enable_in,  // voted
  input  logic [39:0] wr_code,
  output logic [39:0] rd_code,       // clk_sys

  output logic        sd_clk,
  output logic        sd_cs_n,
  output logic        sd_ras_n,
  output logic        sd_cas_n,
  output logic        sd_we_n,
  output logic        sd_dqm,
  output logic [1:0]  sd_ba,
  output logic [12:0] sd_a,
  inout  wire  [39:0] sd_dq
);
  localparam int OUTS = 4 + 1 + 2 + 13;

  logic [OUTS-1:0] out_d, out_q;
  logic [39:0]     dq_out, dq_enable, dq_in;

  // Inhibit while in reset. CKE is tied high on the board.
  assign out_d = {cmd, 1'b0, ba, addr};
  assign {sd_cs_n, sd_ras_n, sd_cas_n, sd_we_n, sd_dqm, sd_ba, sd_a} = out_q;

  for (genvar i = 0; i < 40; i++) begin : g_dq
    assign sd_dq[i] = dq_enable[i] ? dq_out[i] : 1'bz;
  end

  // The pin registers take their reset at a clock edge. An asynchronous reset
  // could move chip select or a DQ driver inside the part's setup and hold
  // window around its sampling edge.

  // Simulation always takes the fabric registers, which behave the same.
`ifdef SYNTHESIS
  localparam bit CELLS = IO_CELLS;
`else
  localparam bit CELLS = 1'b0;
`endif

  if (CELLS) begin : g_cells
`ifdef SYNTHESIS
    // The clock is inverted so that the part samples in the middle of the window.
    ODDRX1F u_clk (.SCLK(clk_sys), .RST(1'b0), .D0(1'b0), .D1(1'b1), .Q(sd_clk));

    for (genvar i = 0; i < OUTS; i++) begin : g_out
      if (i == OUTS - 1) begin : g_set
        OFS1P3JX u_reg (.SCLK(clk_sys), .SP(1'b1), .PD(rst), .D(out_d[i]), .Q(out_q[i]));
      end else begin : g_clear
        OFS1P3IX u_reg (.SCLK(clk_sys), .SP(1'b1), .CD(rst), .D(out_d[i]), .Q(out_q[i]));
      end
    end

    for (genvar i = 0; i < 40; i++) begin : g_dq_reg
      // The I/O cell of a DQ pin takes one clock, and its input register runs
      // on clk_sdr. The write data and enable registers of each bit are
      // therefore fabric registers of their own next to the pad. Their path
      // to the pin is not timed by nextpnr; the SDRAM note gives its budget.
      // Every bit keeps its own enable flop beside its pad; the attribute on
      // the wire alone let synthesis merge all 80 of them into one.
      logic oe_q;
      logic out_bit;
      (* keep *)
      always_ff @(posedge clk_sys)
        if (rst) oe_q <= 1'b0;
        else     oe_q <= dq_enable_in;
      always_ff @(posedge clk_sys) out_bit <= wr_code[i];
      assign dq_enable[i] = oe_q;
      assign dq_out[i]    = out_bit;
      IFS1P3DX u_in  (.SCLK(clk_sdr), .SP(1'b1), .CD(1'b0), .D(sd_dq[i]), .Q(dq_in[i]));
    end
`endif
  end else begin : g_fabric
    assign sd_clk = ~clk_sys;

    always_ff @(posedge clk_sys)
      if (rst) out_q <= {4'b1111, 1'b0, 2'b00, 13'h0000};
      else out_q <= out_d;

    always_ff @(posedge clk_sys)
      if (rst) dq_enable <= '0;
      else dq_enable <= {40{dq_enable_in}};

    always_ff @(posedge clk_sys) dq_out <= wr_code;
    always_ff @(posedge clk_sdr) dq_in <= sd_dq;
  end

  // Fixed-phase transfer from clk_sdr, both outputs of PLL A
  always_ff @(posedge clk_sys) rd_code <= dq_in;
endmodule
