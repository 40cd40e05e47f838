// Frame sequencer state words shared by the wrapper and its copies.
package frame_seq_pkg;
  // EVENT FORMAT, front end to back end, in order through one FIFO per copy
  localparam int EV_P = 16 + 8 + 16 + 16 + 3 + 3 + 5 + 4 + 4 + 1;
  localparam int EV_W = 2 + 1 + EV_P;
  localparam logic [1:0] EV_AVAIL = 2'd0;
  localparam logic [1:0] EV_CLAIM = 2'd1;
  localparam logic [1:0] EV_DONE  = 2'd2;

  // FRONT END, clk_core
  typedef struct packed {
    logic            run;
    logic            sf_start;
    logic            flush;            // fe_abort
    logic [2:0]      subframe;
    logic            final_sub;        // running in subframe 7
    logic            ref_buf;
    logic            diff_buf;
    logic [15:0]     frame_no;
    logic [15:0]     frames_done;
    logic [15:0]     frames_aborted;
    logic [7:0]      sensor_frame;
    logic [1:0]      owned;            // released by the back end, writable by the front end
    logic [1:0][9:0] rows_done;
    logic [1:0][9:0] rows_gray;
    logic            avail_sent;
    logic            ev_wr;
    logic [1:0]      ev_type;          // the payload is taken from the state a cycle later
    logic            ev_buf;
    logic [15:0]     line_errors;
    logic [15:0]     single_count;
    logic [15:0]     double_count;
    logic [20:0]     age;
    logic            late;             // age at the watchdog limit
    logic [11:0]     sat_level;
    logic [16:0]     tex_threshold;
    logic            tap_bank;
    logic [23:0]     ishift;
    logic [15:0]     ur1;
    logic [15:0]     ur2;
    logic [2:0]      n1;
    logic [2:0]      n2;
    logic [4:0]      w1;
    logic [3:0]      ashift;
    logic [3:0]      eshift;
    logic            wig_bank;
    logic [1:0]      release_sync1;    // own synchronizer, not voted between stages
    logic [1:0]      release_sync2;
    logic [1:0]      release_prev;
    logic [1:0]      settle;
    logic            start_toggle;
    logic            diff_buf_owned;   // output registers, kept equal to their functions of the state
    logic            diff_buf_writable;
    logic [2:0]      ishift_now;
    logic            watchdog;
  } fe_state_t;

  // BACK END, clk_sys
  typedef struct packed {
    logic             run;
    logic             start;
    logic             cut;
    logic             pending;
    logic [EV_P:0]    pending_ev;
    logic [1:0]       release_toggle;
    logic [1:0][15:0] count_line;
    logic [1:0][15:0] count_single;
    logic [1:0][15:0] count_double;
    logic             buffer;
    logic [15:0]      frame_no;
    logic [7:0]       sensor_frame;
    logic [15:0]      ur1;
    logic [15:0]      ur2;
    logic [2:0]       n1;
    logic [2:0]       n2;
    logic [4:0]       w1;
    logic [3:0]       ashift;
    logic [3:0]       eshift;
    logic             wig_bank;
    logic [1:0][9:0]  rows_sync1;       // own synchronizers, not voted between stages
    logic [1:0][9:0]  rows_sync2;
    logic             start_sync1;
    logic             start_sync2;
    logic             start_prev;
    logic             frame_start_sys;
  } be_state_t;

  localparam int FE_BITS = $bits(fe_state_t);
  localparam int BE_BITS = $bits(be_state_t);

  // BACK-END CONTROL, clk_sys
  localparam logic [1:0] BC_IDLE = 2'd0, BC_RUN = 2'd1, BC_CLOSE = 2'd2;

  typedef struct packed {
    logic [1:0]  state;
    logic        be_done;
    logic        pu_start;
    logic        lk_frame_start;
    logic        lk_frame_end;
    logic        lk_cut;
    logic        cut_sent;
    logic        link_finished;
    logic        overrun;
    logic [22:0] age;
    logic        be_watchdog;
    logic [15:0] lk_line_errors;
    logic [15:0] lk_err_single;
    logic [15:0] lk_err_double;
  } backend_state_t;

  localparam int BC_BITS = $bits(backend_state_t);

  // EVENT FIFO POINTERS, depth 4
  typedef struct packed {
    logic [2:0] bin;
    logic [2:0] gray;
    logic [2:0] far_sync1;             // other side's Gray pointer, own synchronizer
    logic [2:0] far_sync2;
    logic       flag;                  // full on the write side, empty on the read side
  } pointer_t;

  localparam int PTR_BITS = $bits(pointer_t);
endpackage
