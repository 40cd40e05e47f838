Docking camera image: specification
===================================

The image turns eight two-tap 640x480 subframes into one motion-compensated
depth frame, 30 times a second, on an LFE5U-85F-8 in CABGA381. It follows the
architecture of the docking camera, with the departures listed at the end of
this note. The formats and arithmetic are fixed in the notes under
``doc/spec/``:

==============================  ==================================================
Note                            Contents
==============================  ==================================================
``spec/datapath.rst``           sensor lanes, tap correction, matcher, median,
                                warp, phase unit, memory map, link packets
``spec/units.rst``              module boundaries, clocks, internal interfaces,
                                testbench files
``spec/sdram.rst``              SDRAM part, controller, scheduler, scrub, buffer
                                ownership, its model check
``spec/link.rst``               output link protocol, its model check
``spec/budgets.rst``            derived timing, latency, bandwidth and deadline
                                figures (generated)
``spec/crossings.rst``          kinds of clock-domain crossing, their bounds and
                                the list drawn from the netlist
``spec/secded_matrices.txt``    check matrices of every SECDED width (generated)
``interface.rst``               what is seen at the ports and registers
``design_review.rst``           review findings and the tests that cover them
==============================  ==================================================

Normal operation
----------------

Pixels arrive from the sensor at up to 100 Mpixel/s. The sensor receiver
aligns the eight lanes, checks every line, and hands pixels to the core clock.
Tap correction feeds two paths. The intensity path stores subframe 0 as the
reference in SDRAM and, for subframes 1 to 7, feeds the line buffers and the
block matcher, which finds one vector per 16x16 block against the reference.
The tap path waits in the 60-row delay buffer until the median-filtered
vectors of its rows are known, is warped onto the reference grid, and its
tap difference is written to SDRAM. When subframe 7 begins to arrive the back
end starts: the phase unit reads the eight differences of each row, computes
range and confidence, and the link sends the frame as a header, one packet per
row and a trailer.

Clock plan
----------

=============  =========  ========================================  ==========================================
Domain         Frequency  Source                                    Contents
=============  =========  ========================================  ==========================================
``sensor``     75 MHz     forwarded clock, PCLKT6_0, ECLKSYNCB,     IDDRX2F capture, alignment, line checks,
                          CLKDIVF (150 MHz edge clock)              write side of the pixel FIFO
``core``       125 MHz    PLL A CLKOP, VCO 500 MHz from 25 MHz      tap correction to the difference writer,
                                                                    frame sequencer front end
``sys``        100 MHz    PLL A CLKOS                               SDRAM, registers, back end, phase unit,
                                                                    link framer, clock monitor
``sdr``        100 MHz    PLL A CLKOS2, phase-shifted               SDRAM read capture registers
``io``         75 MHz     PLL B 150 MHz, ECLKSYNCB, CLKDIVF         8b/10b, ODDRX2F lanes, return lane
=============  =========  ========================================  ==========================================

PLL B takes the oscillator on the upper-left PLL input (pin A4), so it is a
left-side PLL. The sensor edge clock is in bank 6 and the link edge clock in
bank 7, each divided by its own CLKDIVF. CLKDIV0 takes ECLK0 and CLKDIV1 takes
ECLK1, so the two must use edge clocks of opposite index. nextpnr promotes the
first edge clock of each bank to ECLK0, so PLL B's clock passes an
ECLKBRIDGECS on the left side, which makes it ECLK1 of bank 7 and lets it
reach CLKDIV1. The CKE pins of both SDRAM channels are tied high on the board
*(assumed)*.

Reset plan
----------

Every domain has three copy resets (``rst_<domain>_copy[2:0]``) and one
voted reset (``rst_<domain>``). Each copy reset comes from its own
``reset_sync`` (three flops) in copy ``c`` of ``reset_ctrl``
(``g_tmr[c].u_copy``), asserted asynchronously and released synchronously to
the domain's clock. Copy ``c`` of every protected unit is reset by copy reset
``c``, and the datapath by the majority of the three. ``sys`` and ``core``
leave reset when PLL A locks, ``io`` when PLL B locks. ``sensor`` leaves reset
when PLL A is locked and the clock monitor sees the forwarded clock running.
``sdr`` has no reset, because its capture registers hold data for one cycle
only.

An upset in a reset synchronizer flop asserts its copy reset for at most one
cycle, within two cycles of the upset. The voted reset stays low, because the
other two copies hold it, and the copy that was reset takes the vote of the
other two in the cycle after its release. A copy reset also clears the
synchronizers of its own copy, which refill within their depth after it, so
the copies agree again within the synchronizer-chain bound of section
*Triplication*. A voted reset cannot glitch, since the
majority of three flops of one clock moves at most once when they all move
the same way.

What a reset of one domain alone does:

=============  ===============================================================
Domain         Effect
=============  ===============================================================
``sensor``     Lanes untrained, pixel FIFO emptied from both sides through the
               crossing FIFO's reset handshake. The front-end frame in flight
               is aborted (``rx_aligned`` falls). After release the lanes
               retrain and pixels are discarded until a subframe-0 header.
``core``       The front end goes idle and forgets its buffer claims. Every
               crossing FIFO with a side in ``core`` is reset on both sides.
               A back-end frame in flight waits for rows that will not come
               and is cut by its watchdog, or by the next front-end frame
               start, whichever is first.
``sys``        SDRAM controller, back end, registers and link framer restart.
               Registers return to their reset values. SDRAM contents are
               lost after the initialization sequence. The front end aborts
               its frame because its SDRAM clients refuse transfers until the
               controller has initialized.
``io``         The link leaves UP and retrains. The back-end frame in flight
               is abandoned (no trailer), the receiver drops it, and the next
               frame starts with a header.
=============  ===============================================================

While a domain is in reset, its ports accept no transfer: a crossing FIFO
reports full on its write side and empty on its read side while either side
is in reset, and the SDRAM client ports hold ``cmd_ready`` and
``wdata_ready`` low until initialization is done.

The asynchronous reset of a flop is a reset input of its module, one flop, or
a vote of three copies, and its logic may combine reset inputs with at most
one flop. A reset input is checked in the same way in the module above.
Logic of two flops can pulse when they move in opposite directions in one
edge. ``make reset-sources`` checks this on a Yosys elaboration of the RTL,
and ``constraints/reset_waivers.csv`` gives the two waived resets with their
reasons.

A crossing FIFO (``async_fifo``, and ``sdram_fifo`` in the SDRAM client ports)
resets both sides when either is reset. The write side's reset reaches the
read side three read-clock edges after its release, and the read side's reset
reaches the write side two write-clock edges after its release, so the read
side always leaves reset after the write side has cleared its pointer. It
never decodes a stale Gray pointer (design-review finding R7).

In both FIFOs and in the client reset of ``sdram_port`` the synchronizers
are filtered (``reset_sync`` with ``FILTER``). Three output flops, set with the
chain, each take the AND of the last two stages, and the reset is their
majority. A single upset flop travels down the chain alone, or is outvoted at
the output, and never resets one side by itself. Without the filter such a
reset left the two pointers apart, which replayed stale commands in an SDRAM
port and left later write bursts without their words.

The AND is registered because its two inputs move in opposite directions in
the edge at which an upset stage passes, and the routed delays could then
pulse an asynchronous reset. The output flops move together except after an
upset, so their majority cannot glitch, for the same reason as a voted reset.
The chain before them is one flop shorter than the release count. The
write-to-read synchronizer (``STAGES`` 4) has three chain flops and releases
after three edges, and the read-to-write synchronizer and the client reset
(``STAGES`` 3) have two and release after two. In the two-flop chains the
AND reads the first stage, so the output flops resolve a release close to an
edge in one cycle less a LUT delay.

The clock monitor in ``sys`` times the edges of a divide-by-16 toggle of the
sensor clock. With no edge for 48 ``sys`` cycles (0.48 us, more than four
toggle periods) it declares the clock lost, holds the sensor domain in reset
and aborts the front-end frame. It releases the reset after 64 good edges.

The monitor is triplicated with the reset control. Each copy has its own
divider on the sensor clock, under its own power-on synchronizer, its own
two-flop synchronizer of its divider's toggle, and its own edge timer and
loss flag. The divider and the monitor state step from the copy's voter of
all three copies. The sensor reset synchronizer of each copy takes the voted
loss flag, so an upset in one copy's flag resets no sensor copy. The loss
flag reaches ``clk_core`` through one synchronizer per copy
(``sensor_lost_core_copy``) and is voted after them.

Crossing list
-------------

The crossings below are those of the design. Every crossing of the netlist,
its kind and its bound in the routed design are in the crossings note.

===============  ================  =========================================  ================================
From             To                Signal                                     Mechanism
===============  ================  =========================================  ================================
sensor           core              pixels, line-end and header events         ``async_fifo``
sensor           core              ``rx_aligned``, per copy                   ``sync_bit`` per copy, voted
sensor           core              sensor copy resets (pixel unpack,          ``reset_sync`` per copy on the
                                   ``rx_aligned`` synchronizers)              core clock, voted for the unpack
core             sensor            core copy resets (pixel FIFO hold)         ``reset_sync`` per copy on the
                                                                              sensor clock, voted
sys              sensor            sensor copy resets, from the voted loss    ``reset_sync`` per copy on the
                                   flag                                       sensor clock
sensor           sys               clock-monitor toggle, per copy             ``sync_bit`` per copy, edge
                                                                              timing
sys              core              sensor clock lost, per copy                ``sync_bit`` per copy, voted
sys              core              register shadow (106 bits)                 toggle handshake per copy, three
                                                                              synchronizers, bus held stable
sys              core              correction-table writes                    ``async_fifo``
sys              core              correction-table read request              toggle per copy, three
                                                                              synchronizers, address held
core             sys               correction-table read answer               toggle per copy, three
                                                                              synchronizers, data held
core             sys               error and refusal counts (112 bits)        toggle handshake, bus held stable
core             sys               frame events (available, cut, done)        ``frame_events_copy`` per copy,
                                                                              in order
core             sys               rows of subframe 7 written, per buffer     Gray code, monotonic while read
sys              core              buffer released, per buffer                toggle, synchronizer per copy
core             sys               front-end frame start                      toggle, synchronizer per copy
core             sys               SDRAM clients 0 to 2                       ``sdram_fifo`` per client
sdr              sys               SDRAM read data                            I/O register, fixed phase
sys              io                link symbols                               ``async_fifo``
io               sys               link state, credits                        two-flop synchronizers of
                                                                              quasi-static levels
io               sys               SpaceWire characters                       ``async_fifo``
sys              io                SpaceWire receiver enable                  two-flop synchronizer per copy,
                                                                              voted after the three
PLL locks        every domain      copy resets                                ``reset_sync`` per copy and
                                                                              domain
===============  ================  =========================================  ================================

Front end, back end and frame buffers
-------------------------------------

The front end (``frame_seq`` in ``core``) starts a frame at a subframe-0
header that has no line error, while the lanes are aligned and the sensor
clock is present. It counts the subframe headers, which must come in order.
Its frame ends when the difference writer reports subframe 7 complete in
SDRAM (``warp_sf_done``). The back end (``backend_ctrl`` and ``phase_unit`` in
``sys``) starts a frame with the link header and ends it after the trailer.

- Register writes land in ``regfile``, whose shadow copy is handed to ``core``.
  At a front-end frame start the shadow is copied into the frame descriptor.
  The back end receives the descriptor with the frame, so a register write
  never changes a frame in flight (design-review finding R1).
- The reference intensity and the difference store each have two buffers. The
  front end hands its difference buffer to the back end when subframe 7 starts
  (the back end may read rows as soon as they are written) and takes the other
  buffer when the frame completes. A buffer is written only after the back end
  has released it (R4).
- A front-end frame is aborted on a header with a line error, a header out of
  order, a lost sensor clock, lost lane alignment, or a delay-buffer or line
  buffer overrun. An aborted frame keeps its buffers and takes no frame
  number.
- An abort during subframe 7, after the back end may have started the frame,
  sends a cut to the back end. The back end stops at the current line, closes
  the frame with a trailer marked cut, and releases the buffer. The front end
  writes that buffer again only after the release.
- At a front-end frame start, a back-end frame that still holds the buffer the
  front end needs is cut in the same way. A frame that was handed over but
  never started is dropped and its buffer released at once.
- The link may drop a frame (link down at its start) or abandon it (link lost
  during it). Either way the phase unit is cut, the buffer released, and the
  next frame starts with a header.
- Each end has its own watchdog. The front end aborts a frame whose next
  header, or whose final difference write, does not come within two subframe
  periods (8.8 ms). The back end cuts a frame that is still open 45 ms after
  its start. Each flushes its own end only.
- The burst counts and FIFO pointers between a ``clk_core`` SDRAM client
  and its port are not cleared by a flush, because bursts that the port has
  accepted still need their words. After an upset in one of them the client
  and the port no longer agree on the words owed, which stalls the client or
  shifts every later burst. So the client side of the three ``clk_core``
  ports is reset one cycle after every front-end frame start and abort,
  together with the difference writer, and the line buffers are reset with
  them after an abort. The port's client reset drops the bursts not yet
  selected and the done tokens and read words of the rest. At a frame start
  no burst of the previous frame is in flight.
- A back-end frame whose rows are all read, or that is cut, ends when its
  SDRAM reads have drained, or after 4,095 ``clk_sys`` cycles without a read
  word, and the phase unit clears its read count at the next frame start, so
  a count spoiled by an upset cannot hold the back end.

The minimum gap between subframes that the front end needs is set by the warp
of the last two block rows. They wait for the matcher's last block row and
then take 32 rows of 680 cycles, so ``warp_sf_done`` comes about 34,000
``clk_core`` cycles (272 us, 42 line periods) after the last line. A header
that arrives earlier raises ``warp_overrun`` and aborts the frame. The assumed
sensor gap at full rate is 1.02 ms, 155 line periods.

Protection
----------

Every block RAM word carries SECDED. Single errors are corrected and counted,
double errors give the invalid pixel code, mark the line status and the
trailer. In the matcher's window and current blocks a double error instead
takes away the vector of every block that read the word, as if the block were
untextured, and counts in the trailer.

====================================  =========  ==========  =================
Memory                                Data bits  Codeword    Where
====================================  =========  ==========  =================
Tap offset and gain tables            12         18          ``tap_correct``
Intensity line buffers and band       64         72          ``line_buffers``
Matcher window and current blocks     64         72          ``block_matcher``
Delay buffer                          12         18          ``delay_warp``
Row reorder buffer                    64         72          ``phase_unit``
Wiggling tables                       16         22          ``phase_unit``
SDRAM, per channel                    32         40          ``sdram_subsystem``
====================================  =========  ==========  =================

SDRAM is scrubbed by the controller, one held read-correct-write burst at a
time (SDRAM controller, section *The scrub*).

The tap tables are scrubbed through the spare port B of their RAMs, one word
every six or seven ``clk_core`` cycles, and a pass over the 8,192 words takes
about 0.4 ms. The wiggling tables have no spare port, but the pixel pipeline
never reads them in more than four cycles in a row, because a group of four
pixels takes eight reorder-buffer reads. Every other cycle is a spare slot.
The scrub reads one word of all four tables in a slot, corrects it in the
pixel decoders and writes it back through the write port, so a pass over the
256 words takes about 1,300 ``sys`` cycles. A host write takes precedence over
a write-back, and a host write to any word between the read and the write-back
makes the scrub read the word again, so a newer word is never overwritten.
The wiggling scrub runs while control bit 0 (scrub enable) is set, like the
SDRAM scrub. The tap scrub always runs.

Both scrubs count what they repair in the status registers, and a double
error is never repaired. The tap scrub's double errors also count in the
front-end frame's double errors, which set trailer status bit 3.

The wiggling scrub keeps pace with the back-end frames, so that what it adds
to a frame does not depend on where it stood when the frame began:

- When a back-end frame starts with the scrub enabled, the phase unit drops
  any scrub slot not yet at its write-back and scrubs the frame's bank once,
  128 slots of at least four ``sys`` cycles each (5.1 us or more), before it
  fetches the frame's first row.
- A single error that this start pass finds is repaired and counts once in
  the frame's corrected errors, so the pixels never read it. A double error
  counts once in the frame's double errors and marks every line of the frame
  with line status bit 2, so the frame is not valid. The pixels that read
  the word count and flag it again at every read.
- For the rest of the frame the scrub walks the other bank only, and between
  frames it walks both. These findings count in the status registers only,
  never in a trailer.

During a frame nothing writes the frame's bank, because host writes to it are
refused and the scrub stays away. An upset that strikes the bank during the
frame is corrected and counted, or flagged, at every pixel read, and the next
frame's start pass repairs it. The C++ model follows these rules for a fault
present at the frame start. With the scrub disabled there is no start pass,
and the pixels read every fault as it stands.
Read-back of either table window takes a spare slot the same way and returns
the corrected word.

The following state is triplicated with voters: the frame sequencer with
the front-end and back-end frame state and the frame descriptor, the SDRAM
initialization and refresh sequencer and the arbiter and scheduler state of
both channels, the register file with the table bank selects, the SpaceWire
link state machine, the RMAP command sequencer with its write strobe and held
address and data, the output link state machine, the lane alignment settings
and training control, the clock monitor and the reset control.

Triplication
~~~~~~~~~~~~

A protected unit keeps its state in a copy module (``*_copy``) that carries
``keep_hierarchy`` and a ``COPY`` parameter, and its flops carry ``keep``.
Each copy takes the registered state of all three copies, votes it with its
own ``tmr_vote``, computes its next state from that vote and stores it. A
single upset is therefore outvoted in the next cycle. The three copies must
agree again within a bound that depends on the kind of bit, counted in cycles
of the upset bit's clock:

=====================  ==========================================================
Kind                   Agreement bound
=====================  ==========================================================
Plain state            4 cycles. The copy takes the vote at the next edge.
Synchronizer chain     N + 1 + ⌈R · f / g⌉ cycles for a chain of N stages on
                       clock f. The upset leaves the chain after at most N
                       edges and the copy takes the vote at the next. R is the
                       refill, the cycles on clock g that state of the same
                       copy needs after the chain's output has reset it (0 for
                       a chain into voted state).
Swept register array   The sweep period of the array, after which every word has
                       been rewritten from the vote.
=====================  ==========================================================

The refill of a copy reset is the depth of the synchronizers that it clears.
A reset that runs on through another chain adds that chain's stages and one
cycle. A write-side reset of the frame-event FIFO, for example, runs through
the three-stage read-side chain and refills the two-stage pointer
synchronizer, so its refill is six ``clk_sys`` cycles.
A register-array word inside a copy that no sweep rewrites has no bound and
stays apart until it is next written. The injection testbench checks every
flipped bit against the bound of its kind, taken from the kind table
(``tb/top/upset_kinds.csv``).

A register array inside a copy is not rewritten by the copy's voter, so
its words are swept. In every cycle in which the array is offered no write,
each copy rewrites one word with the vote of the three copies' words at that
index, and the index, itself voted state, steps on. An upset word is
outvoted on every read and rewritten by the sweep within the bound below.
The frame-event FIFO of ``frame_seq`` (four words) is swept this way. The
other sequencer, back-end control and register file copies hold no array.

==============================================  ==================================================
Protected bit                                   Copies agree again after one upset
==============================================  ==================================================
Self-voting register                            within 1 cycle
Synchronizer chain                              within its depth in cycles
RMAP held command words                         within 1 cycle, since they are fields of the
(``spw_rmap_seq_copy``)                         sequencer state written from the vote every
                                                cycle, not an array, and need no sweep
Frame-event FIFO word (``frame_events_copy``)   within 4 ``clk_core`` cycles, plus 1 cycle for
                                                each frame event in that time
Frame-event FIFO sweep index                    within 1 ``clk_core`` cycle
==============================================  ==================================================

The wrapper instantiates the copies in a generate loop named ``g_tmr``, so
every protected cell of copy ``c`` has ``g_tmr[c]`` in its hierarchical name.
The copy-count check, the region constraints and the upset list all find the
copies by that name. Synthesis reads the design with its hierarchy
(``read_slang --best-effort-hierarchy``), so the copies are optimized apart,
and flattens the netlist only after ``synth_ecp5``.

- A consumer votes combinationally on the three registered copies. A voted
  value is never stored in a single flop of protected state, except in the I/O
  registers listed below. The datapath may register voted control into its own
  state, because an upset there spoils at most the frame that it reaches and
  the watchdogs end that frame.
- Each copy has its own reset synchronizer in its own region. The reset
  controller gives every domain three copy resets (``rst_<domain>_copy``) and
  a voted reset for the datapath. Majority is monotonic, so the voted reset
  cannot glitch when the three copies are released together.
- Protected control that crosses a clock domain goes through three
  synchronizers, one per copy, each in the copy's own scope, and is voted after
  them.

The register file follows these rules with ``regfile_sys_copy`` (host
registers, shadow bundle, handshake toggles and read sequencer state) and
``regfile_core_copy`` (core shadow, handshake toggles and the pending flag of
a table read). These registers set the camera for as long as the host leaves
them, and a lost toggle or pending flag would stall every later table read,
so they are triplicated. A copy samples the held bus of the other domain from
the copy of its own index. All three load in the same cycle, so a word
spoiled in one copy is outvoted in the next cycle.

The read path of the register file is single and reads voted values only.
It contains the read multiplexer and the reply register, the address, request
and answer registers of a table read, both read time-outs and the count of
cycles since the last table write. An upset there spoils one read reply (a
wrong word, or a double error or zero after a time-out), and the next read
loads the registers again. RMAP keeps no state in a reply. The error counters
(``regfile_status``), the table write FIFO and its output register are not
triplicated either, because an upset there changes one count or one table
word, which the host can read back. Until the reset controller supplies copy
resets, the three copies of a domain share its reset.

A correction-table read crosses to ``clk_core`` after every earlier table
write has left the crossing FIFO (the sequencer waits 32 ``sys`` cycles after
the last such write). The core copies give ``tap_correct`` the request, which
is served in the next scrub read slot. An answer that has not come within 255
``clk_core`` cycles is given as a double error, so a request lost to an upset
in the single request flop of ``tap_correct`` cannot stall the handshake. In
the unit testbenches a read takes at most 71 ``sys`` cycles.

Single registers after a voter:

=====================================  ==========================================
Register                               Recovery
=====================================  ==========================================
SDRAM command, address and DQ output   Rewritten every cycle. The mode register
registers (both channels)              is rewritten at every front-end frame
                                       boundary, so a corrupted command cannot
                                       leave it wrong.
Output link and SpaceWire output       Rewritten every bit. A wrong bit is a
registers                              code or parity error at the receiver.
Sensor reset and trigger outputs       Rewritten every cycle.
=====================================  ==========================================

The lane alignment is protected state in the sensor domain. Each lane keeps
its search step, delay code, eye target and word offset in
``sensor_lane_copy``, and the word slot, the training state and the per-lane
word skew are kept in ``sensor_train_copy``. These settings decide every word
that the receiver delivers until the next training, so they are triplicated.
A copy takes a new eye target, word offset or skew only in the step where the
voted control commits it, and a locked lane no longer reads its search.

The eye search of each lane (``sensor_eye_search``, with the scan counters,
the run and best-eye accumulators and the centre arithmetic) and the skew
measurement in ``sensor_deframe`` are single and step from the voted
control. An upset there spoils one training result. A result that fails the
verify step starts the search again. A result that passes with too little
margin, or a wrong skew, gives sync-word and CRC errors on the lines, which
request retraining as described below. An off-centre setting that still
gives no errors stays until the next training.

The capture primitives, the bit history, the aligned word registers and the
line checks, with the skew check of the run state, stay single. An upset in
the skew check can start one retraining at once, which aborts the frame in
flight and loses the frames that start before the lanes are trained again.
The delay controls of the ``DELAYF`` primitives (``LOADN``, ``MOVE``,
``DIRECTION``) are voted, not registered. With one copy upset the other two
hold the vote, so ``MOVE`` sees no false edge.

The lane aligner still checks the sync words of every lane on every line. A
mismatch is a line error, and repeated errors request retraining before the
next subframe-0 header. This covers what the copies cannot, such as an upset
in a word register, the bit history, the search engine or the delay line of a
``DELAYF`` itself, and such an upset spoils the frames up to the next
retraining only.

The RMAP target discards a packet and returns to idle after a timeout, so an
upset in its state cannot end register access. A write is applied only after
its data CRC checks.
In the RMAP target the sequencer state, the input byte register, the command
CRC, counts and checked header fields, the word being assembled, the write
and read strobes, the held write address and data and the packet timer are
triplicated, because they decide what is written or could hold register
access. The reply fields, reply byte multiplexers, reply CRC, output data
register, read address and read wait counter are single and read the voted
state, because an upset there spoils one reply, which the host sees as a CRC
error, a wrong read value or a lost reply. The write data are kept once in
distributed RAM with SECDED, every word is checked before the first is
applied and the write is applied from corrected data only, so a single upset
is corrected and a double error refuses the write with status 1.

The correction tables and the wiggling tables are double-banked. The bank in
use is recorded in the frame descriptor at the front-end frame start, and a
write to that bank is refused and counted, so a table write never changes a
frame in flight.

SpaceWire and RMAP
------------------

The SpaceWire codec runs at 100 Mb/s receive, sampled in ``io`` at 300
Msample/s, and transmits from ``sys``, starting at 10 Mb/s. The RMAP target
supports write (verified, with reply) and read of single 32-bit words, and
incrementing reads and writes of table windows. Addresses are byte addresses
of ``regfile``:

==============  ========================================================
Address         Contents
==============  ========================================================
``0x00000``     identification (read only)
``0x00004``     control: scrub enable, sensor enable, trigger enable
``0x00008``     ``sat_level``
``0x0000C``     ``ishift`` of the eight subframes, 3 bits each
``0x00010``     ``tex_threshold``
``0x00014``     ``ur1`` (bits 15:0), ``ur2`` (bits 31:16)
``0x00018``     ``n1``, ``n2``, ``w1``, ``ashift``, ``eshift``
``0x0001C``     ``tap_bank``, ``wig_bank``
``0x00020``     trigger period in ``sys`` cycles
``0x00040``     tap tables: corrected (15:0), double errors (31:16)
``0x00044``     line buffers: corrected, double errors
``0x00048``     delay buffer: corrected, double errors
``0x0004C``     row reorder buffer: corrected, double errors
``0x00050``     wiggling tables: corrected, double errors
``0x00054``     SDRAM channel words: corrected, with a double error
``0x00058``     refused table writes: tap (15:0), wiggling (31:16)
``0x0005C``     tap table writes lost at the full crossing FIFO
``0x00060``     sensor line errors of the last trailer
``0x00064``     single errors of the last trailer
``0x00068``     double errors of the last trailer
``0x0006C``     matcher window and current blocks: corrected, double errors
``0x10000``     correction tables, one 32-bit word per entry,
                word index ``{bank, table, tap, column}``
``0x20000``     wiggling tables, word index ``{bank, frequency, index}``
==============  ========================================================

Addresses ``0x00040`` to ``0x0006C`` are read only. Their counts run from the
reset of the domain that counts them and saturate at 65535. A table read goes
through the SECDED decoder, so a single error is corrected in the word
returned, and bit 31 is set when the word has a double error. Register reads
take one cycle. A wiggling-table read takes at most 16 ``sys`` cycles and a
correction-table read about 70 (below), and a table that does not answer
within 1,023 cycles reads zero.

Pins and banks
--------------

The pin plan is ``constraints/pins.csv``. ``scripts/gen_lpf.py`` writes the
constraint file from it and ``scripts/check_pins.py`` checks every pin,
bank, pair and I/O standard against the Trellis database for the package.

=========  ======  ========  ==================================================
Bank       Side    VCCIO     Contents
=========  ======  ========  ==================================================
6          left    2.5 V     sensor clock (PCLKT6_0 pair) and 8 data pairs,
                             LVDS inputs with 100 ohm termination, sensor reset
                             and trigger
7          left    2.5 V     oscillator on the PLL input A4, link lanes and
                             clock (true LVDS outputs on A/B pairs), return
                             pair, SpaceWire data and strobe in and out
2, 3       right   3.3 V     SDRAM channel A
0, 1       top     3.3 V     SDRAM channel B except chip select
8          bottom  3.3 V     SDRAM channel B chip select on R1 (D7/IO7)
=========  ======  ========  ==================================================

The plan uses 159 pins of the 205 bonded. The requirements give 177. Per
channel the SDRAM uses clock, chip select, RAS, CAS, WE, one DQM, two bank
bits, 13 address bits and 40 data bits, which is 61 pins; CKE is tied high on
the board *(assumed)*. The sensor takes 18 pins and 2 control pins, the link 8,
SpaceWire 8 and the oscillator 1, so 2 x 61 + 20 + 8 + 8 + 1 = 159. We keep
the count that the interfaces give, and the requirements' figure is 18 higher.

Banks 0 and 1 bond 60 pins and channel B needs 61 (design-review finding R9).
Its chip select is on R1, a dual-purpose pin of bank 8 that master SPI boot
does not use. During configuration the pins have their weak pull-ups, so chip
select is high and the SDRAM sees only deselect commands. Bank 8 must then run
at 3.3 V, which the configuration flash shares.

Floorplan
---------

The logic tiles of the die lie in columns 2 to 124 and rows 2 to 93. Rows 10,
34 and 58 hold the multipliers and rows 22, 46, 70 and 82 the block RAMs, so
there are 85 logic rows of 123 tiles. Each protected unit has three copy
regions of its own, one per copy, beside the logic and pins that its copies
drive (``constraints/regions.csv``, tile coordinates, corners included):

=========  ==========================  ==========================  ==========================
Unit       Copy 0                      Copy 1                      Copy 2
=========  ==========================  ==========================  ==========================
link       columns 2-5, rows 12-14     8-11, 12-14                 14-17, 12-14
resets     2-5, 26-30                  8-11, 26-30                 14-17, 26-30
spw        2-13, 35-44                 16-27, 35-44                30-41, 35-44
sensor     2-13, 47-59                 2-13, 64-76                 2-13, 81-93
backend    40-43, 11-21                46-49, 11-21                52-55, 11-21
regs       46-51, 23-42                54-59, 23-42                62-67, 23-42
seq        70-86, 25-43                89-105, 25-43               79-95, 47-65  
sdram      108-121, 4-24               92-105, 4-24                76-89, 4-24
=========  ==========================  ==========================  ==========================

- The link, SpaceWire and sensor copies sit at the left edge beside their I/O
  cells. The SDRAM control copies sit together in the top right corner,
  between channel A's command pins on the right edge and channel B's pins on
  the top edge. They leave the two top rows and the three right columns to
  the logic beside the two channels' pins.
- The register file, sequencer and back-end control sit between the core
  datapath in the lower half and the ``sys`` units, the phase unit and the
  link in the upper rows. The sequencer's copies form a triangle, two side by
  side and the third below them, so that no copy's voter nets cross another
  copy's region.
- A region is sized so that the cells of one copy, bound as below, reach
  into 80 to 90% of its tiles (the small link, reset, back-end and stage
  regions less). The copies and the SDRAM stages take 3,126 of the 10,455
  logic tiles.
- The SDRAM control, its port and data-path copies share a region per copy,
  and the transport stages towards each channel sit in regions of their own:
  towards channel A at columns 115 to 118 of rows 30 to 41, towards channel B
  at columns 40 to 55 of rows 2 and 3.
- The three regions of a unit are at least two logic tiles apart. Block RAM
  and multiplier rows are not counted, because a strike that reaches across
  them reaches the logic on both sides.

Copy regions are exclusive. The pre-place script ``syn/regions.py`` creates a
region per copy and a region of every other bel, and constrains every logic,
block RAM and multiplier cell to one of them. Copy cells are those that
synthesis tagged with ``tmr_copy``. nextpnr drops the attribute on the cells
that it makes of a copy's LUT RAM, which keep the RAM's name, and on the feed
cells that it adds to carry chains. A chain or a LUT RAM is placed as one
cluster, so every cell of a cluster takes the region of its tagged cells, and
the script fails if a cluster touches two regions. Such cells carry
``tmr_region`` into the routed netlist.

The placers' solvers do not see regions, and their legalisers search outward
from the solver's spot, which for a copy cell lies beside its consumers and
far from its region. The script therefore binds every cell of every copy
inside its region before placement: carry chains first, as whole slices along
one row from slice A of a tile, then LUT RAMs in slices A to C of a tile,
then the other LUTs in order of connection, each with the first flop it
feeds, then the remaining flops beside their driver or in the next free slot.
It fails, naming the cells, if a copy does not fit its region. The legalisers
are left with the datapath alone. The pre-route script
``syn/regions_fix.py`` moves any copy cell found outside its region to the
nearest free bel of the same kind inside it and writes the placement.

``scripts/check_regions.py`` checks, on the placed or routed netlist of every
seed, that every copy cell lies in its region, that no other logic cell lies
in a copy region, that no two regions overlap, and that the regions of a unit
and the placed cells of its copies are at least two logic tiles apart. It is
seen to fail on a region outside the placed copy and on two regions that
touch (``make tmr-checks``). The heap placer could not place a small
triplicated counter with regions, so the flow uses the static placer.

Departures from the architecture
--------------------------------

- The line packet carries its status after the pixels, because the status is
  known only at the end of the line.
- A sensor line error marks the rows that read it through the warp as invalid,
  through a per-row flag in the delay buffer, since the delay-buffer word has
  no spare bit.
- The warp reads two rows per cycle from even and odd banks and spends one
  extra cycle at the first pixel of every block (680 cycles a row).
- Two invalid codes are used, ``0x8000`` for an error and ``0x8001`` for
  saturation, so the line status tells an error from a bright pixel.
