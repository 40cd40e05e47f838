// Reset synchronizer, asserted asynchronously and released on clk.
module reset_sync #(
  parameter int STAGES = 3,
  parameter bit FILTER = 1'b0
) (
  input  logic clk,
  input  logic rst_in,
  output logic rst_out
);
  localparam int CHAIN = FILTER ? STAGES - 1 : STAGES;

  (* keep *) logic [CHAIN-1:0] stage;

  always_ff @(posedge clk or posedge rst_in)
    if (rst_in) stage <= '1;
    else        stage <= {stage[CHAIN-2:0], 1'b0};

  // With FILTER the output needs the last two stages of the chain together,
  // so a single upset stage travels down the chain alone and never asserts it.
  // The AND is registered, because its two inputs move apart in one edge as
  // the upset passes and could pulse an asynchronous reset. It is registered
  // in three voted flops, so an upset of one of them is outvoted too. The
  // three move together except after an upset, so the vote cannot glitch.
  // The release still comes STAGES - 1 edges after rst_in falls, as in a
  // plain chain one flop shorter. With three stages the AND takes the first
  // stage, which leaves its flops one LUT less than a cycle to resolve.
  if (FILTER) begin : g_filter
    logic [2:0] held;

    // one flop per generate scope, so synthesis cannot merge the three
    for (genvar c = 0; c < 3; c++) begin : g_out
      (* keep *) logic filtered;

      (* keep *)
      always_ff @(posedge clk or posedge rst_in)
        if (rst_in) filtered <= 1'b1;
        else        filtered <= stage[CHAIN-1] & stage[CHAIN-2];

      assign held[c] = filtered;
    end

    tmr_vote #(.WIDTH(1)) u_vote (.a(held[0]), .b(held[1]), .c(held[2]), .y(rst_out));
  end else begin : g_plain
    assign rst_out = stage[CHAIN-1];
  end
endmodule
