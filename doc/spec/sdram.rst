SDRAM controller
================

The controller (``sdram_subsystem``) drives two SDR SDRAM channels in lockstep
as one memory of 64-bit words. Both channels get the same command and address
in the same cycle. Channel A carries data bits [31:0] and channel B bits
[63:32], and each channel stores its 32 bits with its own 8 SECDED check bits
(``{check, data}``, 40 bits). The controller runs in ``clk_sys`` (100 MHz).
Four client ports, each in its own clock, and an internal scrub share it under
fixed priority.

Assumed memory part
-------------------

Every figure in this section is *(assumed)*. None is taken from a datasheet.
One channel behaves as a single 40-bit wide part (for example a x32 and a x8
device sharing command, address and clock).

============================  ===============  =============  ============================
Figure                        Value            Cycles         Note
============================  ===============  =============  ============================
Banks, rows, columns          4, 8192, 512                    13 row bits, 9 column bits
Clock                         100 MHz          10 ns
CAS latency (CL)              2                2
tRCD (ACT to READ/WRITE)      20 ns            2
tRP (PRE to ACT)              20 ns            2
tRAS (ACT to PRE)             42 ns            5
tRC (ACT to ACT, one bank)    60 ns            6
tRRD (ACT to ACT, banks)      15 ns            2
tRFC (REF to any command)     70 ns            7
tWR (last data in to PRE)     2 clocks         2
tMRD (LMR to any command)     2 clocks         2
Refresh                       8192 in 64 ms    one per 781    7.8125 us
Power-up wait                 200 us           20,000         NOP
Refreshes in init             8
tAC (CL 2), tOH               5.4, 2.7 ns                     read data window
tIS, tIH                      1.5, 0.8 ns                     input setup and hold
============================  ===============  =============  ============================

The mode register is written with ``A[12:0] = 0x023``: burst length 8,
sequential, CAS latency 2, programmed write burst length. A burst of the
memory map (8 words on an 8-word boundary) is therefore one READ or one WRITE
command. Auto precharge is never used (``A10`` low on column commands).

Address mapping follows the SDRAM memory map of the datapath note: column
``a[8:0]``, bank ``a[10:9]``, row ``a[23:11]``. A burst never crosses a row.

Ports
-----

The client ports are those of the units note (section *SDRAM client ports*).
Clients 0 to 2 run in ``clk_core`` with ``rst_core`` and client 3 in
``clk_sys`` with ``rst_sys``. The other ports are:

====================  =====  ====  ==========================================
Port                  Bits   Dir   Meaning
====================  =====  ====  ==========================================
``clk_sys``           1      in    controller clock, 100 MHz
``rst_sys``           1      in    controller reset
``rst_sys_copy``      3      in    reset of each control copy
``clk_sdr``           1      in    read capture clock, ``clk_sys`` delayed
``clk_core``          1      in    clock of clients 0 to 2
``rst_core``          1      in    reset of clients 0 to 2
``scrub_enable``      1      in    ``clk_sys``, scrub may run
``fe_frame_start``    1      in    ``clk_sys`` pulse, rewrite the mode
                                   register
``init_done``         1      out   ``clk_sys``, initialization finished
``err_single_count``  16     out   ``clk_sys``, corrected channel words
``err_double_count``  16     out   ``clk_sys``, double-error channel words
``sda_*``, ``sdb_*``         io    channel A and B pins
====================  =====  ====  ==========================================

CKE is tied high on the board *(assumed)*, so the controller has no CKE pin
and uses neither power-down nor self refresh. The pin plan gives a channel 61
pins (``clk``, ``cs_n``, ``ras_n``, ``cas_n``, ``we_n``, ``dqm``, 2 bank, 13
address and 40 data pins), and channel B has exactly 61 (60 in banks 0 and 1
and one in bank 8), so there is none left for CKE.

Both counters wrap, so a consumer takes the difference of two samples modulo
2^16. Every channel word of every read counts, the scrub's reads included. A
64-bit word with a single error in each channel counts two.

Initialization and refresh sequencer
------------------------------------

The sequencer (``sdram_sequencer_copy``, three copies) owns initialization,
refresh and the mode register. After
``rst_sys`` it issues NOP for the power-up wait, then issues
PRECHARGE ALL, 8 AUTO REFRESH commands tRFC apart and LOAD MODE REGISTER.
``init_done`` rises tMRD after that. Until then the command FIFOs of the
clients accept nothing, because ``cmd_ready`` and ``wdata_ready`` are low.

In operation the sequencer asks for a maintenance slot (``maint_req``) when its
refresh timer expires, 700 cycles after the last AUTO REFRESH, or after a
``fe_frame_start`` pulse. The scheduler grants it (``maint_grant``) at the
first cycle in which the rules below allow every bank to be precharged. The
sequencer then issues PRECHARGE ALL, waits tRP, issues AUTO REFRESH, waits
tRFC, and, when a frame start is pending, issues LOAD MODE REGISTER and waits
tMRD. It drops ``maint_req`` with the last wait.

- The grant comes at most 46 cycles after the request. The longest wait is a
  scrub that has just entered C: up to 13 cycles to its READ, 17 more to its
  WRITE and 9 of write recovery, plus the command registers. Two AUTO REFRESH
  commands are therefore at most 700 + 46 + 3 = 749 cycles apart, below the
  781 cycles (7.8125 us) that 8192 refreshes in 64 ms allow. The testbench
  checks every gap.
- The mode register is rewritten at every front-end frame boundary, so an
  upset that turns a command into LOAD MODE REGISTER (design-review finding R3)
  leaves the part wrong for one frame at most.

Client ports
------------

Each client port (``sdram_port``) contains its own crossing FIFOs
(``sdram_fifo``) and its own reservation counter. ``sdram_fifo`` behaves as
``async_fifo`` cycle for cycle, with the same filtered reset handshake, but computes
its full and empty flags from registered pointers only. Each side keeps the
Gray code of its pointer plus one in a register, so the write or read enable
only selects between two flags compared in the cycle before, and no adder
lies between the client's enable and a flag.

=================  ======  =====  ===========================================
Store              Width   Depth  Contents
=================  ======  =====  ===========================================
command FIFO       21      16     burst address ``cmd_addr[23:3]``
write data FIFO    64      32     write clients, client clock to ``clk_sys``
write staging      80      16     write clients, encoded words, ``clk_sys``
read data FIFO     66      32     read clients, ``{last, error, data}``
                           (64)   (client 3)
done FIFO          1       16     write clients, one token per burst
=================  ======  =====  ===========================================

- ``cmd_ready`` is high when the controller is out of reset and initialized
  (``init_done`` through ``sync_bit`` in the client clock, cleared at once
  by either reset), the command FIFO is not full, and the reservation
  counter allows one more burst.
- A read client reserves 8 words for each accepted command and frees one for
  each word that it takes. A command is accepted only while the reserved count
  stays at or below half the read FIFO depth. A write client reserves one done
  token per burst against half the done FIFO depth. The other half covers the
  words that the client has taken but that the write side of the FIFO cannot
  yet see (at most 4 client cycles of pointer synchronization), so the write
  side is never full when the controller pushes. The testbench asserts it.
- ``wdata_ready`` is high when the controller is initialized and the write data
  FIFO is not full. Write data and command may come in either order.
- In ``clk_sys`` a pump moves write words into the staging FIFO. A write
  command becomes eligible only when the staging FIFO holds 8 words that no
  selected burst has claimed, so a write column command never waits for data.
- ``rdata_valid`` is the read data FIFO not empty, and the client takes every
  word at once. ``done`` of a read comes with its eighth word. ``done`` of a
  write comes from its done token, pushed one cycle after the eighth word
  enters the write data register, so every command that a client issues after it sees
  ``done`` is later on the SDRAM bus.

The scrub
---------

The scrub walks the whole memory one burst at a time, address 0 up to
the last burst and round again. A timer requests one burst every 8,192 cycles
(parameter ``SCRUB_INTERVAL``) while ``scrub_enable`` is high, so a full pass
of 2^21 bursts takes 172 s and the scrub uses 1.56 MB/s. A request waits for
its grant at the lowest priority, and the next interval counts from the grant.
The request is registered, and its grant comes in the same cycle or one cycle
later, depending on where the scheduler's stages stand. With no other traffic,
consecutive scrub READ commands are therefore ``SCRUB_INTERVAL + 1`` or
``SCRUB_INTERVAL + 2`` cycles apart. A refresh or client that delays the grant
only widens a gap, but one that holds a scrub READ after its grant widens that
gap and shortens the next one by as much.
The timer and the request decide what the arbiter does and are triplicated
(``sdram_scrub_copy``). The address counter is single, like a client's own
address counter, and advances on the voted grant.

A scrub burst is one held read-correct-write transaction. It issues READ,
collects the 8 words, and issues WRITE to the same bank, row and column before
the column stage takes any other transaction. The scheduler knows that the
eighth corrected word is in the write-back buffer from its own countdown
(``to_scrub_write``), not from a flag of the data path, so that an upset in
the single data path cannot hold C, and with it every refresh, for good.
Each channel word is written back as:

- the re-encoded corrected data when it was clean or had a single error,
- the raw codeword when it had a double error, so that the error stays
  visible to the client that reads it.

Scheduler
---------

The scheduler is a three-stage pipeline in ``clk_sys``: select (S), prepare
(P) and column (C). Each stage holds at most one transaction. All stages
evaluate their rules on the registered state at the start of a cycle and
update at its end. Transactions pass from S to P to C in the order of
selection and leave C in the same order.

Transaction record, as held in P and C:

=============  ====  ========================================================
Field          Bits  Meaning
=============  ====  ========================================================
``client``     3     0 to 3, or 4 for the scrub
``write``      1     client write
``scrub``      1     read-correct-write
``bank``       2
``row``        13
``column``     9     multiple of 8
``wait``       1     C only: a scrub waits for its words
=============  ====  ========================================================

Open-row table, one entry per bank:

=========  ====  ============================================================
Field      Bits  Meaning
=========  ====  ============================================================
``open``   1     a row is active
``row``    13    the active row
=========  ====  ============================================================

ACT sets the entry, PRE clears it, PRECHARGE ALL clears all four. The table is
read at the start of the cycle, so a stage sees a change one cycle after the
command that made it. No stage bypasses it.

Each entry also carries a ``match`` flag, set when its row is the row of the
transaction in P. The scheduler compares every FIFO head and the scrub
address with the table in every cycle and stores the results. The grant
selects the results of its client into the ``match`` flags, and the ACT of
P's bank sets its flag. This holds because P is empty in the cycle before a
grant, so no ACT changes the table between the compare and the grant, and a
head is popped only after its grant. The testbench asserts that P is empty
whenever a grant is pending and that the flag of P's open bank agrees with
the table. The hit test of P is then ``open`` and ``match`` of its bank.

Bank timers, one set per bank, each counting down to zero:

==================  =========================================================
Timer               Loaded with, on
==================  =========================================================
``to_column``       tRCD on ACT
``to_precharge``    tRAS on ACT, 8 on READ, 9 (8 + tWR - 1) on WRITE,
                    whichever is larger
``to_activate``     tRC on ACT, tRP on PRE
==================  =========================================================

After a PRECHARGE ALL the sequencer's own waits, tRP and tRFC, cover the
banks. A global ``to_any_activate`` timer is loaded with tRRD on every ACT,
and ``to_scrub_write`` with ``READ_LATENCY`` + 9 = 16 on a scrub's READ. Two data
bus timers, ``to_next_read`` and ``to_next_write``, are loaded on every column
command. After a write both get 8. After a read ``to_next_read`` gets 8 and
``to_next_write`` gets CL + 9 = 11, which leaves one idle cycle between the
last read word and the first write word on the DQ pins. Every timer has a
stored flag that is set while it is zero, computed with its next value, so
the rules below test one flag instead of a four-bit compare.

Rules of one cycle
^^^^^^^^^^^^^^^^^^

1. **Maintenance.** When ``maint_req`` is high and C is empty and every bank's
   ``to_precharge`` is zero, the scheduler asserts ``maint_grant``. From that
   cycle until ``maint_req`` falls, the sequencer owns the command bus, and
   the open-row table is cleared by its PRECHARGE ALL.
2. **Column.** C issues its column command when its bank's ``to_column`` and
   the data bus timer of its direction are zero and maintenance does not own
   the bus. A read or
   write leaves C with that command. A scrub issues READ, waits until
   ``to_scrub_write`` and ``to_next_write`` are zero, issues WRITE and leaves C
   with it. C never yields to another transaction between the two.
3. **Prepare.** P looks up its bank in the open-row table.

   - On a hit it moves into C when C is empty and ``maint_req`` is low.
   - On a miss with another row open it issues PRE when C is empty or holds
     another bank, the bank's ``to_precharge`` is zero and C does not issue a
     command in the same cycle.
   - With the bank closed it issues ACT when the bank's ``to_activate`` and
     ``to_any_activate`` are zero and C does not issue a command.
   - While ``maint_req`` is high P issues nothing and keeps its transaction.
     After the PRECHARGE ALL it finds its bank closed and activates it again.

4. **Select.** When P is empty, no grant is pending and ``maint_req`` is low,
   the arbiter (``sdram_arbiter_copy``) grants the eligible request of highest
   priority. The grant is registered, the client's FIFO head is popped in the
   next cycle and the transaction enters P one cycle after that. Nothing else
   pops that FIFO in between, so only a reset of the port can change the
   head (see *Resets*). The order is
   client 0, client 2, client 1, client 3, scrub. A read is eligible when its
   command FIFO is not empty, a write when in addition its staging FIFO holds
   8 words that no selected burst has claimed, and the scrub when its timer
   has fired and ``scrub_enable`` is high.

The stalls are exactly these: P waits for C to empty before a hit moves on,
P may not precharge the bank that C holds, nothing moves from P into C while
maintenance is requested, and S waits for P to empty and for its own grant.
There are no bypasses.
Because C issues a column command at most every 8 cycles and P uses the 7
free command slots in between, the activation of the next bank is hidden behind
the current burst.

The bank and address outputs follow the transaction in P whenever no column
or maintenance command goes out, so they change during NOPs, which the part
ignores. A PRECHARGE of one bank drives only ``A10`` low and leaves the other
address bits at P's row. This keeps the PRE and ACT conditions off all but
one address bit.

Read return
^^^^^^^^^^^

Every READ starts 8 beats, and each beat carries the tag of its transaction
(client, scrub, last) through a delay line of ``READ_LATENCY`` cycles (7, see
*PHY*), counted from the start as voted after the transport stages towards
channel A, one cycle after the start register of the copies. A beat
that leaves the line takes the decoded word of both channels in the same
cycle. A client beat goes through one more register into that client's read
data FIFO, and a scrub beat goes into the scrub's 8-word write-back buffer.
The order of return is the order of the READ commands, so no reordering
store is needed.

Write data
^^^^^^^^^^

The pump encodes both halves of every write word on its way into the staging
FIFO. Each channel has its own write lane in the data path, with a beat
counter and a 40-bit write data register, started by the write start as
voted after the stages towards that channel. A client WRITE pops its 8
codewords in 8 cycles. Channel A's lane pops the staging FIFO and sends the
done token, and channel B's lane takes its half of the same head word in the
same cycle. A scrub WRITE takes its words from the write-back buffer.

Buffer ownership rules
----------------------

The frame buffers of the difference store and the reference intensity are
owned by the front end and the back end, not by the controller, but their
handover depends on the ordering that the controller gives. Every owner must
keep these rules:

- The front end hands a buffer over only after the ``done`` of its last write
  burst. ``done`` of a write means that any later command is later on the
  SDRAM bus.
- The back end reads row ``y`` only after the front end's ``done`` count has
  passed row ``y`` of the final subframe.
- The back end releases a buffer only after the ``done`` of its last read
  burst, not after its last command. Client 2 has a higher priority than
  client 3, so a front-end write issued after an early release can overtake a
  queued back-end read of the same address.
- A buffer is free once its front-end frame has completed and the back-end
  frame that read it has closed, in either order.
- The front end takes a new buffer only after the back end has started the
  frame that it announced before.
- A front-end abort keeps the buffer. When the back end has already started a
  frame on that buffer, it stops issuing reads, waits for the ``done`` of the
  reads in flight, closes its frame with an invalid trailer and releases its
  share. The front end writes the buffer again only after that release.

Model check
-----------

The scheduler and the buffer handover are checked in Murphi (``make -C formal
sdram``). The model runs the pipeline above cycle by cycle, one rule per
``clk_sys`` cycle, with the clients, the sequencer and upsets as rules that can
fire between cycles. It keeps every table of the pipeline and only the stalls
listed under *Rules of one cycle*. Fields of an empty stage, queue slot or idle
end are undefined, so a rule that reads one fails. The size is the smallest at
which requests collide:

- one bank with two rows and two columns (four addresses),
- two buffers, one per row, with two image rows each,
- client 2 (front-end writes) and client 3 (back-end reads), each with a
  command FIFO of one entry, and the scrub, on column 0 of either row,
- maintenance requested at any cycle,
- one double upset, in the word that both the scrub and the front end write.

What the model leaves out:

- a burst is one word, a read returns one cycle after its command, and the
  timers are one cycle each, with ``to_any_activate`` and the data bus timers
  left out,
- clients 0 and 1 (the reference buffers follow the same ownership rules),
  the crossing FIFOs and the reservation counters,
- the grant register of S, the second command register, the transport
  stages and the two-stage decode, which add latency and reorder nothing,
- single upsets, which change no order and no ownership,
- more than one bank, and a front-end generation count beyond 3, so a stale
  row three attempts old would pass the data check.

A first version with two-entry FIFOs, a read latency of 2, single upsets and
scrubs of every address explored 76 million states in 455 s and did not finish
its liveness proof within 10 minutes, so it was cut down to the size above.

The model checks in every state:

- data: the scrub never writes back a value other than the last client write
  to its address, and a back-end frame closed valid read only words of its own
  front-end generation,
- order: back-end read words and front-end write dones come back in the order
  of their commands,
- ownership: the front end never writes a buffer that the back end holds for
  another generation, a column command always finds its row open, and the
  front end keeps its buffer across an abort,
- deadlock: from every state a state can be reached in which the front end has
  just taken a buffer and every queue, stage and the back end are idle
  (``liveness``).

Model findings
^^^^^^^^^^^^^^

- **Back end done before the handover.** The back end can read the last row
  of a frame and close it before the front end reports the frame complete,
  because the last ``done`` reaches both ends at once. With the release tied to
  the back end's close alone, the buffer then stayed owned by the back end for
  ever and the front end stopped (liveness counterexample after 7.9 million
  states). We decided that a buffer is free once both the front-end frame has
  completed and the back-end frame that read it has closed, in either order.
- **One announced frame.** The front end takes a new buffer only after the back
  end has started the frame announced before it. A second announcement would
  otherwise overwrite the first and a complete frame would never be sent. Under
  this rule a back end that releases its buffer after its last read command,
  before the read words arrive, could not be made to fail in the model, because
  the front end can only want that buffer back once the back end has closed
  it. We keep the release-after-``done`` rule, since the announcement rule
  belongs to the frame sequencer and not to the controller.
- **Planted faults.** Each was set in a copy of the model and gave an error
  trace (``make -C formal sdram-bugs``):

  ==================================  ==========================================
  Fault                               Error found
  ==================================  ==========================================
  scrub WRITE not held in C           scrub write-back loses a client write
  P moves into C during maintenance   column command to a closed row
  abort without closing the back end  front end writes a buffer that the back
                                      end holds
  ==================================  ==========================================

The counterexamples are repeated as testbench cases: a scrub running over
addresses that client 2 keeps writing, and frame starts (mode register
rewrites) during traffic from every client.

PHY
---

Each channel has its own PHY (``sdram_phy``), placed at its own edge of the die.

======================  =================================================
Signal                  Register
======================  =================================================
``clk``                 ODDRX1F, ``clk_sys`` inverted (rising at
                        mid-cycle)
``cs_n``, ``ras_n``,    output register in the I/O cell, ``clk_sys``
``cas_n``, ``we_n``,
``dqm``, ``ba``, ``a``
``dq`` out              fabric register per bit, ``clk_sys``, from the
                        channel's write data register
``dq`` enable           fabric register per bit, ``clk_sys``, from the
                        staged and voted DQ enable of the copies
``dq`` in               input register in the I/O cell, ``clk_sdr``,
                        then one ``clk_sys`` register
======================  =================================================

The SDRAM clock rises in the middle of the command window, which gives half a
cycle (5 ns) of setup and hold against tIS and tIH less the clock-to-out skew
between pins. ``dqm`` is held low, because every access is a full burst.

An I/O cell takes one clock, and the DQ input register runs on ``clk_sdr``,
so the DQ output and enable registers are fabric registers, one per bit. Their
clock-to-pad delay adds to the write data path: with about 0.5 ns clock to
output, 1.5 ns of routing to the pad and the same output buffer delay as the
SDRAM clock pin, write data reaches the pins about 3 ns before the SDRAM clock
edge, against tIS of 1.5 ns *(assumed routing, not timed by nextpnr)*.

Read timing, counted in ``clk_sys`` cycles from the cycle ``n`` in which the
scheduler decides a READ:

===================================  ======================================
Event                                Time
===================================  ======================================
first command register and start     edge ``n + 1``
register of the copies
second command register and DQ       edge ``n + 2``
enable of the copies, transport
stages of the start
transport stages of command,         edge ``n + 3``
address and DQ enable, write data
registers
I/O register, command on the pins    edge ``n + 4``
SDRAM samples the command            ``n + 4.5``
first word valid at the FPGA pins    ``n + 5.5`` + tAC + 2 ns to
                                     ``n + 6.5`` + tOH + 2 ns
capture register on ``clk_sdr``      ``n + 6`` + lag of ``clk_sdr``
``clk_sys`` register                 edge ``n + 7``
syndrome register                    edge ``n + 8``
decoded word register                edge ``n + 9``
===================================  ======================================

The 2 ns are the board delay of the clock out and the data back, 1 ns each
*(assumed)*. The SDRAM clock leaves through an output register and an
LVCMOS33 buffer, about 3 ns after the ``clk_sys`` edge (*I/O timing budgets*),
so the first word is valid at the pins from about 5.4 ns to 12.7 ns after
edge ``n + 6``. The capture edge must also come before ``clk_sys`` edge
``n + 7`` for ``READ_LATENCY`` to hold. ``clk_sdr`` lags ``clk_sys`` by 7.5 ns
(``SDR_SHIFT_STEPS`` of 30), which leaves about 1 ns of setup at the input
register. The capture register to ``clk_sys`` register path is a fixed-phase
transfer between two outputs of PLL A, not a synchronizer, and has 10 ns less
the lag (2.5 ns). The top-level timing must check it as such. Another lag moves
the data by a whole cycle only outside that window, and ``READ_LATENCY``
must then change with it.

The decode takes two cycles. The first forms the syndrome of each channel
word with the encoder and registers it. The second gives the decoder the
syndrome alone, as the check bits of an all-zero data word, so the decoder
returns the bits to flip and the error flags. This keeps the generated decoder
and halves its logic depth per cycle.

Write data leaves the write data register with the command, so the first word
is on the pins in the same cycle as the WRITE and word ``k`` follows ``k``
cycles later, as burst length 8 needs. The output enable register of every DQ bit follows the
same timing.

Transport stages
^^^^^^^^^^^^^^^^

The control copies sit together near the top right corner of the die, a few
tiles from channel A's command pins and up to about 120 tiles from channel
B's. Every signal that leaves the copies for the pins or the data path
therefore passes exactly one register stage per copy and per pin group and
is voted at the group, right before its I/O register or write lane:

=============================  =====  ======================================
Stage bank                     Bits   Carries
=============================  =====  ======================================
``u_stage_a.g_tmr[0..2]``      25     command, bank, address, DQ enable,
                                      write start, read start, client
``u_stage_b.g_tmr[0..2]``      24     the same without the read start
=============================  =====  ======================================

Stage copy ``c`` takes the registers of scheduler copy ``c``, so one upset
anywhere on the way reaches one input of each vote. A stage is rewritten in
every cycle, is read by no copy and has no reset, so an upset in it lasts one
cycle and is outvoted. Command, address and DQ enable go through the stages
from the second command register, and the start from the start register one
cycle ahead, because the write data register of each lane sits between the
staged start and the DQ output register.

The stages take the place of the third command register and of the data
path's own start register, which was a single flop holding a voted value.
The command therefore reaches the pins at the same edge as before, and
``READ_LATENCY`` stays 7, now counted from the staged start of channel A.
Both channels see every command in the same cycle, and both halves of a
write word leave with their own channel's command.

Resets
------

``rst_sys`` stops the controller at once. Commands, write data and read data
in flight are lost, the open-row table is cleared and initialization starts
again. The power-up wait of 200 us then passes without refresh, so the SDRAM
contents must be taken as lost. Each client port drops ``cmd_ready`` and
``wdata_ready`` in the same cycle as the reset is asserted, clears its
reservation count, and raises them again two client cycles after
``init_done``.

A reset of ``rst_core`` alone resets the crossing FIFOs of clients 0 to 2 on
both sides (the FIFO's own handshake) and is seen in ``clk_sys`` through a
reset synchronizer. Bursts that the scheduler already holds for those clients
complete on the SDRAM, writes with their own staged words. Their read words
and done tokens are counted and dropped, and the staged words of bursts not
yet selected are discarded. The reset clears the head of the command FIFO
at once, so when it comes in the cycle after the arbiter has stored a grant
for such a client, the grant is withdrawn. The head is then not popped, and
the scheduler takes nothing in that cycle. A burst is therefore either
selected with its own address and staged words or not selected at all. A
reset of ``rst_sys`` withdraws a stored grant in the same way. A command
given in the first cycle after the release waits only for ``cmd_ready``, and
runs after the bursts that completed the old traffic.

Triplication
------------

The control of both channels is triplicated by the rules of the
specification (section *Protection*, *Triplication*). ``sdram_control``
holds three copies, in ``g_tmr``, of each of these units:

========================  ==============================================  ====
Copy module               Stored state                                    Bits
========================  ==============================================  ====
``sdram_sequencer_copy``  state, wait and refresh counters, refreshes     57
                          left, mode pending, ``init_done``,
                          ``maint_req``, bus ownership, command and
                          address registers
``sdram_scrub_copy``      pacing timer and request                        14
``sdram_arbiter_copy``    grant register                                  5
``sdram_scheduler_copy``  P and C with the held scrub, open-row table     250
                          with match flags, the compares of every head,
                          bank and bus timers with zero flags, two
                          command registers, the beats of a write left,
                          the DQ enable, the start register
========================  ==============================================  ====

The scrub copy has ``log2(SCRUB_INTERVAL)`` + 1 bits, 14 at the default
interval. Each copy votes the stored state of all three copies with its own
``tmr_vote``, computes its next state from that vote and stores it. The
units of one copy are wired to each other through voted signals only, for
example the scheduler copy ``c`` takes ``maint_req`` and the sequencer's
command as voted by sequencer copy ``c``, and the arbiter copy ``c`` takes
``sel_enable`` from scheduler copy ``c``. A single upset is therefore
outvoted at the next edge, and the copies agree again one cycle after it.
The second command register, the DQ enable and the start register are
rewritten every cycle, so the scheduler copies do not vote them for their
own use.

The single consumers vote in ``sdram_control``:

- the client ports pop their FIFO heads on the voted grant, and the scrub
  address advances on it,
- ``init_done`` goes voted to the ports and to the top level. Each port
  brings it into its client clock through its own single synchronizer, not
  through three, because the port is single. An upset there changes
  ``cmd_ready`` for two client cycles at most, and no command is granted
  before initialization ends, because the sequencer owns the bus,
- the command, bank, address and DQ enable go through the transport stages
  and are voted at each PHY into its I/O and DQ enable registers. These are
  the single registers after a voter of design-review finding R3, rewritten
  every cycle,
- the start goes through the same stages and is voted at each write lane and
  at the read tags.

Each copy is reset by its own bit of ``rst_sys_copy``. The top level ties all
three to ``rst_sys`` until the reset controller supplies copy resets. The
data path, the ports and the scrub address take ``rst_sys``.

Port state
^^^^^^^^^^

Four parts of the client ports and the data path keep counts that must
match the traffic for as long as the controller runs. With one copy, a
single upset in them lasted until a reset (see *Testbench* for the
injection):

- a staging pointer of a write client shifted every later write burst of
  that client by a word, and a wrong staging count stopped the client,
- a read tag sent a burst's words to the wrong client or dropped them, and
  the client's reservation never returned,
- a reserved count that was too high stopped the client for good,
- a wrong count of bursts in flight dropped the replies of later bursts
  after a client reset, or passed stale ones.

These are triplicated in the same way as the control, each copy voting all
three and stepping from the vote, and so are the write lanes' beat counters
and the response push register, which can add or drop a done token or a
staged word:

==========================  =============================  ================
Copy module                 Stored state                   Bits per copy
==========================  =============================  ================
``sdram_staging_copy``      staging count and the count    28
                            one less, unclaimed count,
                            write pointer, read pointer
                            and the pointer one on, the
                            pop of the cycle before
                            (clients 0 and 2)
``sdram_tag_copy``          read beat counter and client,  56
                            7 tags of valid, client, beat
``sdram_lane_copy``         busy, beat and client of       7
                            each write lane
``sdram_stage_copy``        response push of each client   4
(``u_push``)
``sdram_flight_copy``       bursts in flight, replies to   9
                            drop, no-drop flag
                            (every client)
``sdram_reserve_copy``      reserved count and its flag    6 to 8
                            (every client, client clock)
==========================  =============================  ================

Their scopes are ``u_port<n>.g_tmr``, ``u_port<n>.g_write.g_tmr`` and
``u_data.g_tmr``. The word pop of channel A's lane comes from its voters late
in the cycle, so a staging copy only stores it and counts it one cycle later.
The count and the read pointer are kept with their values one word on, and
the stored pop selects between them, so the staging FIFO is read at the
pointer that already includes the pop and the pump sees the same count as
before. The three copies of a port share its reset, since the
subsystem has no copy resets for ``clk_core``. The staging words, the
crossing FIFOs with their pointers, the write data registers, SECDED, the
write-back buffer, the error counts and the scrub address stay single. An
upset there spoils data or one burst, and the following are still exposed
until a reset:

- a crossing FIFO pointer can repeat or skip entries, which leaves the
  reservation off,
- the scrub address skips or repeats part of a pass.

Timing and size
---------------

The subsystem alone was synthesized with ``synth_ecp5 -nowidelut`` and placed
and routed out of context by ``tb/sdram/ooc.sh`` (nextpnr, static placer).
That run keeps the I/O registers in the fabric and turns the DQ tristates into
plain drivers, because it has no pads. It reads the design with its
hierarchy, keeps the control copies apart through ``synth_ecp5`` and
flattens afterwards, as the full synthesis does. ``tb/sdram/ooc_copies.py``
then counts the flip-flops of each copy in the netlist by their ``g_tmr``
names and fails unless the three copies of every unit are present and
equal. Client 3 runs in ``clk_sys``, so its port has to meet 133 MHz as
well.

==========================  ======================  ==============
Figure                      Result, seeds 1 to 3    Target
==========================  ======================  ==============
``clk_sys``                 135.1, 136.0, 135.4     133 MHz
``clk_core``                181.8, 187.8, 178.3     167 MHz
LUT4, logic, carry and RAM  9,139
flip-flops                  3,010
block RAMs                  0
==========================  ======================  ==============

Both clocks meet their targets on all three seeds, with little room in
``clk_sys``. Its worst path runs inside a scheduler copy, from the voted bank
of P through the open-row lookup and the ACT decision into the open-row
table, with about three quarters of its delay in routing. The seeds spread by
as much as the last changes moved the figures.

Flip-flops of each copy in the netlist:

=================================  ======  ======  ======
Copy                               Copy 0  Copy 1  Copy 2
=================================  ======  ======  ======
``u_control.u_sequencer``          56      56      56
``u_control.u_scrub``              14      14      14
``u_control.u_arbiter``            5       5       5
``u_control.u_scheduler``          250     250     250
``u_stage_a``                      25      25      25
``u_stage_b``                      24      24      24
``u_port0``, ``u_port2`` staging   28      28      28
``u_port<n>.u_flight``             9       9       9
``u_port<n>.u_reserve``            6 to 8  6 to 8  6 to 8
``u_data.u_tags``                  53      53      53
``u_data.u_lane_a``, ``_b``        7       7       7
``u_data.u_push``                  4       4       4
=================================  ======  ======  ======

The sequencer stores 57 bits, and synthesis removes its ``cs_n`` command
bit, which is never high. Synthesis keeps 53 of the 56 bits of
each tag copy. The worst ``clk_core`` path runs from a
reserved count copy through the voter into the reservation flag of the next
cycle. With the stages and the port copies the unit grew from 7,320 to
9,139 LUT cells and from 2,481 to 3,010 flip-flops. The records of the runs
are in ``runs/sdram_ooc``, ``runs/sdram_staged`` and
``runs/sdram_grant_reset``.

Every store of the controller is a FIFO or a small buffer in distributed RAM or
flip-flops, so no block RAM is used and none needs SECDED. The routed delay of
the capture register to ``clk_sys`` register path was 1.1 ns, within the 4 ns
that a 6 ns lag leaves, but the out-of-context run does not time that path
against the phase.

Testbench
---------

The testbench (``make -C tb/sdram test``) runs the subsystem in Verilator
against two instances of the timing-checked SDRAM model, one per channel, with
``clk_sdr`` 7.5 ns behind ``clk_sys``, as PLL A sets it. Any timing or protocol violation that the
model reports fails the case. Every case also checks that both channels get
the same command, that the command pins and the DQ enables of the two
channels change in the same cycles, that no response FIFO is pushed while
full outside ``rst_sys``, and that no ``cmd_ready`` or ``wdata_ready`` is high in reset or before
``init_done``.
The cases use a power-up wait of 500 cycles, except ``init``, which uses the
full 20,000.

================  ===========================================================
Case              Checks
================  ===========================================================
``init``          the full initialization sequence, accepted by the model
``write_alone``   clients 0 and 2 alone, words read back from the model
``read_alone``    clients 1 and 3 alone, words loaded into the model
``all_clients``   all four clients with random gaps and the scrub on
``ordering``      repeated writes of one address by one client, reads after
                  ``done``
``ecc``           single errors in A, in B and in both, double errors in A
                  and in B, flags and both counts
``refresh``       every AUTO REFRESH gap at most 7812.5 ns, one LOAD MODE
                  REGISTER per ``fe_frame_start``
``scrub``         scrub over addresses that client 2 keeps writing (the
                  model's lost-write counterexample), a single error
                  corrected in place, a double error left visible
``frame_starts``  a mode register rewrite every 20 to 60 cycles under traffic
                  from every client (the model's closed-row counterexample)
``reset_sys``     ``rst_sys`` in mid-traffic, then a command in the first
                  cycle of ``cmd_ready``
``reset_core``    ``rst_core`` alone in mid-traffic while client 3 runs on
``bandwidth``     four clients streaming without gaps, at least 370 MB/s
``upset_*``       single upsets in one unit's copies under traffic, see below
``port_*``        single upsets in one copy of the port state, see below
``grant_*``       a reset in the cycle after a stored grant, see below
================  ===========================================================

Every case also asserts that P is empty whenever a grant is pending, which
the row match of the scheduler relies on.

The upset cases (``upset_sequencer``, ``upset_arbiter``, ``upset_scrub``,
``upset_scheduler`` and ``upset_stage``, the last over both stage banks) run
in a second build that places a
shadow subsystem, with its own two memory models, beside the one under
test. Both get the same inputs. Traffic from all four clients runs with
random gaps, the scrub on and a frame start every 150 to 350 cycles, so
refreshes, mode register rewrites and scrub bursts fall among the upsets.
Every 4 to 27 cycles one bit of one copy of the named unit, both drawn at
random, is inverted at mid-cycle by a hierarchical reference. The cases
fail when:

- any SDRAM pin of either channel, or any client output, differs from the
  shadow in any cycle,
- the copies of any unit still differ four cycles after an upset, or differ
  when no upset is pending,
- a read word differs from what was written, or the memory models report a
  violation,
- fewer than 100 upsets were placed.

The port cases (``port_staging``, ``port_tags``, ``port_flight``,
``port_reserve`` and ``port_lanes``, the last over the write lanes and the
response push register) run traffic from all four clients and invert one
bit of one copy every 10 to 40 cycles. They fail when the copies still differ
five ``clk_sys`` cycles after an upset (four of ``clk_core``), when the
traffic does not drain, or when a second round on fresh addresses, or a read
of the first round's writes, returns a wrong word. Before these parts were
triplicated, the same traffic with one upset in the single register gave:

=================================  ======================================
Upset, one run each                Outcome
=================================  ======================================
staging write pointer, 3 runs      every later word of the client wrong
staging read pointer               every later word of the client wrong
staging count                      client 2 stopped, no drain
unclaimed count                    no effect seen
read tag valid bit                 260 wrong words, a client stopped
read tag client or beat, 5 runs    no effect seen
reserved count of client 1, bit 1  client 1 stopped
reserved count, 5 other runs       no effect seen
bursts in flight, 6 runs           no effect seen
=================================  ======================================

A flip can land on a tag that carries no beat, and a reserved count raised
within its limit only lowers the client's capacity from then on, so "no
effect seen" holds for that run only.
A count of bursts in flight matters only at a client reset, which these runs
did not make, so its effect is taken from the logic: the replies of that many
bursts are dropped or passed after the reset.

The grant cases raise a reset in the cycle after the arbiter has stored a
grant for one port, while all four clients stream with random gaps. The
testbench watches the voted grant register and picks a grant past the fourth
since the port's last reset and away from the command FIFO's first entry, so
that a stale FIFO head differs from the granted one. A case fails when no such
grant comes.

==================  ====  =================================================
Case                Port  Reset
==================  ====  =================================================
``grant_client0``   0     ``rst_core``, at the next ``clk_core`` edge
``grant_client1``   1     ``rst_core``, at the next ``clk_core`` edge
``grant_client2``   2     ``rst_core``, at the next ``clk_core`` edge
``grant_client3``   3     ``rst_sys``, 0.3 ns after the grant's edge
``grant_port0``     0     ``rst_sys``, 0.3 ns after the grant's edge
``grant_port1``     1     ``rst_sys``, 0.3 ns after the grant's edge
``grant_port2``     2     ``rst_sys``, 0.3 ns after the grant's edge
==================  ====  =================================================

Port 3 has no port reset apart from its client reset, which is ``rst_sys``. The
testbench lists every command that a client hands over, and every READ and
WRITE on the bus must be the oldest listed burst of its client. Only bursts
listed before a later reset of that client may be passed over, because the
reset dropped them. A WRITE must leave exactly its own 8 words in the model,
unless ``rst_sys`` cut its data. After the reset every client runs a next
frame in fresh regions, which is read back, and the staging, unclaimed,
in-flight and reserved counts of every port must be zero once the clients
are idle.

``make -C tb/sdram lockstep-selftest``, part of ``test``, builds a subsystem
whose channel A votes its copies without the stage, so only channel B is
staged, and requires ``write_alone`` to fail with the message that the
command pins of the two channels change in different cycles.

``tb/sdram/mutants.sh`` plants faults in a copy of the RTL and requires the
named case to fail. Four of them are in the triplication: a scheduler copy
that votes only its own state, which ``upset_scheduler`` finds by the copies
that stay apart, a stage voter that takes copy 0 twice, which
``upset_stage`` finds by the pins that differ from the shadow, a staging copy
that votes only its own state (``port_staging``), and a response push voter
that takes copy 0 twice (``port_lanes``).

The SDRAM model behaves as the datasheet of an SDR SDRAM allows when it sees
an illegal command: an ACTIVE to an open bank, a READ or WRITE to an idle
bank, and an AUTO REFRESH or LOAD MODE REGISTER with a bank open or a
reserved mode are ignored, and a READ or WRITE inside tRCD moves random
data. Outside the disturbance windows that the top-level testbench gives it,
every violation still stops the run. Inside a window it prints a warning and
goes on, so the top-level upset runs can show the recovery after an upset in
the command and mask I/O registers.
