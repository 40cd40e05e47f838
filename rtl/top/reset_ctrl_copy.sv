// One copy of the reset synchronizers and the sensor clock monitor.
(* keep_hierarchy *)
module reset_ctrl_copy #(
  parameter int COPY         = 0,
  parameter int LOST_CYCLES  = 48,
  parameter int RETURN_EDGES = 64
) (
  input  logic        clk_sys,
  input  logic        clk_core,
  input  logic        clk_io,
  input  logic        clk_sensor,
  input  logic        por_a,
  input  logic        por_b,

  input  logic [3:0]  divider_in [3],   // {toggle, count} of every copy
  input  logic [14:0] monitor_in [3],   // {lost, good_edges, since_edge, toggle_prev}
  output logic [3:0]  divider,
  output logic [14:0] monitor,

  output logic        rst_sys,
  output logic        rst_core,
  output logic        rst_io,
  output logic        rst_sensor,
  output logic        lost_core
);
  // DOMAIN RESETS
  logic por_sensor, lost_vote;

  reset_sync u_rst_sys    (.clk(clk_sys),    .rst_in(por_a), .rst_out(rst_sys));
  reset_sync u_rst_core   (.clk(clk_core),   .rst_in(por_a), .rst_out(rst_core));
  reset_sync u_rst_io     (.clk(clk_io),     .rst_in(por_b), .rst_out(rst_io));
  reset_sync u_por_sensor (.clk(clk_sensor), .rst_in(por_a), .rst_out(por_sensor));

  // The voted loss flag drives the reset, so an upset in one copy's flag
  // resets no sensor copy.
  reset_sync u_rst_sensor (.clk(clk_sensor), .rst_in(por_a || lost_vote), .rst_out(rst_sensor));

  // SENSOR CLOCK DIVIDER
  // A divide-by-16 toggle under the power-on reset only, so it keeps running
  // while the sensor domain is held.
  logic [3:0] divider_vote;

  tmr_vote #(.WIDTH(4)) u_divider_vote (
    .a(divider_in[0]), .b(divider_in[1]), .c(divider_in[2]), .y(divider_vote)
  );

  (* keep *)
  always_ff @(posedge clk_sensor or posedge por_sensor)
    if (por_sensor) divider <= '0;
    else            divider <= {divider_vote[3] ^ (divider_vote[2:0] == 3'd7), divider_vote[2:0] + 3'd1};

  // EDGE TIMING
  logic       toggle_sys, edge_seen;
  logic [14:0] monitor_vote;
  logic       lost, toggle_prev;
  logic [6:0] good_edges;
  logic [5:0] since_edge;

  sync_bit u_toggle_sync (.clk(clk_sys), .rst(rst_sys), .d(divider[3]), .q(toggle_sys));

  tmr_vote #(.WIDTH(15)) u_monitor_vote (
    .a(monitor_in[0]), .b(monitor_in[1]), .c(monitor_in[2]), .y(monitor_vote)
  );

  assign {lost, good_edges, since_edge, toggle_prev} = monitor_vote;
  assign lost_vote = lost;
  assign edge_seen = toggle_sys != toggle_prev;

  logic       lost_next;
  logic [6:0] good_next;
  logic [5:0] since_next;

  always_comb begin
    lost_next  = lost;
    good_next  = good_edges;
    since_next = since_edge;
    if (edge_seen) since_next = '0;
    else if (since_edge != 6'(LOST_CYCLES)) since_next = since_edge + 6'd1;

    if (since_edge == 6'(LOST_CYCLES)) begin
      lost_next = 1'b1;
      good_next = '0;
    end else if (edge_seen && lost) begin
      if (good_edges == 7'(RETURN_EDGES)) lost_next = 1'b0;
      else good_next = good_edges + 7'd1;
    end
  end

  (* keep *)
  always_ff @(posedge clk_sys or posedge rst_sys)
    if (rst_sys) monitor <= {1'b1, 7'd0, 6'd0, 1'b0};
    else         monitor <= {lost_next, good_next, since_next, toggle_sys};

  // LOSS INTO CORE
  sync_bit #(.INIT(1'b1)) u_lost_core (.clk(clk_core), .rst(rst_core), .d(monitor[14]), .q(lost_core));

  logic unused;
  assign unused = COPY[0];
endmodule
