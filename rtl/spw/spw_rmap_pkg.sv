// State of one copy of the RMAP command sequencer.
package spw_rmap_pkg;
  typedef enum logic [3:0] {
    IDLE, HEADER, DATA, TAIL, SKIP, APPLY, REPLY_ADDRESS, REPLY_HEADER, READ_FETCH, READ_DATA,
    REPLY_CRC, REPLY_END, REPLY_ABORT, CHECK, VERIFY
  } state_t;

  typedef struct packed {
    state_t           state;
    // HELD COMMAND
    logic             target_ok;           // target logical address is ours
    logic [7:0]       instruction;
    logic             key_ok;
    logic             extended_ok;         // extended address is zero
    logic [3:0]       status;              // RMAP status, or 15 to drop the packet without a reply
    logic             address_high;        // address bits 31:18 are not all zero
    logic [17:0]      address;
    logic             length_high;         // length bits 23:13 are not all zero
    logic [12:0]      length;
    logic [7:0]       crc;                 // header and data CRC of the command
    logic [4:0]       index;               // header byte, then reply byte
    logic [10:0]      count;               // data bytes, then words, 1,024 at most
    logic             count_done;          // count equals the length in words
    logic [31:0]      word;
    logic             buffer_write;        // word complete, written next cycle
    logic             link_up;             // link in Run, registered
    logic [1:0]       fetch;               // cycles since count moved, the buffer word is ready at 3
    // INPUT REGISTER
    logic             held_valid;
    logic [8:0]       held;
    // OUTPUT REGISTERS
    logic             out_valid;
    logic             out_armed;           // reply byte stable for a cycle, offered next
    logic             reg_wr_en;           // write strobe
    logic [17:0]      reg_wr_addr;
    logic [31:0]      reg_wr_data;
    logic             reg_rd_en;
  } sequencer_t;
endpackage
