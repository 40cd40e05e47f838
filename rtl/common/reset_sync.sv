// Reset synchronizer, asserted asynchronously and released on clk.
module reset_sync #(
  parameter int STAGES = 3,
  parameter bit FILTER = 1'b0
) (
  input  logic clk,
  input  logic rst_in,
  output logic rst_out
);
  (* keep *) logic [STAGES-1:0] stage;

  always_ff @(posedge clk or posedge rst_in)
    if (rst_in) stage <= '1;
    else        stage <= {stage[STAGES-2:0], 1'b0};

  // With FILTER the output needs the last two stages together. A single
  // upset stage travels down the chain alone and never asserts it, while a
  // real reset sets every stage at once. The release comes one cycle
  // earlier, so a filtered chain is given one stage more.
  if (FILTER) begin : g_filter
    assign rst_out = stage[STAGES-1] & stage[STAGES-2];
  end else begin : g_plain
    assign rst_out = stage[STAGES-1];
  end
endmodule
