// State of one copy of the RMAP command sequencer.
package spw_rmap_pkg;
  typedef enum logic [3:0] {
    IDLE, HEADER, DATA, TAIL, SKIP, APPLY, REPLY_ADDRESS, REPLY_HEADER, READ_FETCH, READ_DATA,
    REPLY_CRC, REPLY_END, REPLY_ABORT, CHECK
  } state_t;

  typedef struct packed {
    state_t           state;
    // HELD COMMAND
    logic [7:0]       target;
    logic [7:0]       instruction;
    logic [7:0]       key;
    logic [7:0]       initiator;
    logic [7:0]       extended;
    logic [7:0]       status;
    logic [11:0][7:0] reply_address;
    logic [15:0]      transaction;
    logic [31:0]      address;
    logic [23:0]      length;
    logic [7:0]       crc;
    logic [4:0]       index;               // header byte, then reply byte
    logic [10:0]      count;               // data bytes, then words, 1,024 at most
    logic [31:0]      word;
    logic             reply_found;         // a reply address byte is not zero
    logic [3:0]       reply_start;         // the first such byte
    logic [7:0]       read_wait;           // cycles since the register read was issued
    logic             buffer_write;        // word complete, written next cycle
    // INPUT REGISTER
    logic             held_valid;
    logic [8:0]       held;
    // OUTPUT REGISTERS
    logic             out_valid;
    logic [8:0]       out_data;
    logic             reg_wr_en;           // write strobe
    logic [17:0]      reg_wr_addr;
    logic [31:0]      reg_wr_data;
    logic             reg_rd_en;
    logic [17:0]      reg_rd_addr;
  } sequencer_t;
endpackage
