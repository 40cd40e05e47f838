// State types of the register file copies.
package regfile_pkg;
  typedef struct packed {
    logic [11:0] sat_level;
    logic [23:0] ishift;
    logic [16:0] tex_threshold;
    logic [15:0] ur1;
    logic [15:0] ur2;
    logic [2:0]  n1;
    logic [2:0]  n2;
    logic [4:0]  w1;
    logic [3:0]  ashift;
    logic [3:0]  eshift;
    logic        tap_bank;
    logic        wig_bank;
  } shadow_t;

  localparam int SHADOW_W = $bits(shadow_t);
  localparam logic [SHADOW_W-1:0] SHADOW_RESET =
    {12'd4094, {8{3'd5}}, 17'd2048, 16'd14990, 16'd19986, 3'd4, 3'd3, 5'd10, 4'd4, 4'd2, 1'b0, 1'b0};

  // read sequencer states
  localparam logic [1:0] R_IDLE = 2'd0, R_TAP_HOLD = 2'd1, R_TAP_WAIT = 2'd2, R_WIG_WAIT = 2'd3;

  typedef struct packed {
    logic        scrub_enable;
    logic        sensor_enable;
    logic        trigger_enable;
    logic [31:0] trigger_period;
    shadow_t     regs;
    shadow_t     bundle;        // frozen while the shadow request is open
    logic        req;           // shadow request toggle
    logic        busy;
    logic [1:0]  rd_state;
    logic        rd_valid;
    logic        treq;          // tap table read request toggle
    logic        wig_rd_en;
  } sys_state_t;

  localparam int SYS_W = $bits(sys_state_t);

  typedef struct packed {
    shadow_t     shadow;
    logic        req_seen;
    logic        ack;
    logic        treq_seen;
    logic        tack;
    logic        pending;       // table read issued, no answer yet
  } core_state_t;

  localparam int CORE_W = $bits(core_state_t);

  localparam int STATUS_WORDS = 12;  // from byte address 0x40
endpackage
