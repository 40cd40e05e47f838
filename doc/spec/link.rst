Output link protocol
====================

The output link carries each depth frame from ``link_tx`` to the navigation
receiver on two forward lanes and a forwarded clock, and brings the receiver's
lock, ready and credit state back on one return lane. The packet formats, the
CRC and the status triplet are those of the datapath note ("Output link
packets" and "Return lane"). This note adds the symbol rules, training, the
link states, the credit rules and what each side does on loss, return and a
cut frame. The rules marked *(model)* were found or confirmed with the Murphi
message model ``formal/link/link.m``.

Wire level
----------

Both forward lanes and ``lnk_clk`` leave through ODDRX2F on the 150 MHz edge
clock ``eclk_io`` with ``clk_io`` (75 MHz) as the slow clock, so each lane
runs at 300 Mb/s and ``lnk_clk`` toggles at 150 MHz with the pattern 1, 0, 1,
0. Clock and data edges coincide, so the receiver samples half a bit
(1.67 ns) after each clock edge.

- A 10-bit code is sent with bit ``a`` first (``abcdei fghj``). ODDRX2F sends
  its ``D0`` first, so the gearbox puts the oldest bit on ``D0``.
- The gearbox takes one symbol for each lane every 2.5 ``clk_io`` cycles, two
  symbols every five cycles.
- ``lnk_ret`` is captured with IDDRX2F, 4 samples per ``clk_io`` cycle and 8
  samples per bit at 37.5 Mb/s. A bit is taken 4 samples after the last
  transition seen, so the capture follows a return clock of any phase and a
  frequency offset far beyond that of two crystal oscillators.

Forward symbols
---------------

Both lanes always send the same kind of symbol in the same slot, so the
receiver can deskew them on any control symbol.

==========  ============================  ======================================
Symbol      Use                           Rule
==========  ============================  ======================================
K28.5       idle, and the comma of the    fills every slot outside a packet
            training set
K27.7       packet start                  one on each lane
K29.7       packet end                    one on each lane
K30.7       fill inside a packet          sent only if the crossing FIFO runs
                                          dry inside a packet, the receiver
                                          then drops the packet and its lock
D21.5,      second and fourth symbol of   training only
D10.2       the training set
==========  ============================  ======================================

The training set is K28.5, D21.5, K28.5, D10.2 on both lanes. The encoders are
set to negative running disparity when training starts. D21.5 and D10.2 are
balanced and the set holds two K28.5, so the disparity is negative again after
every set. Training always ends after a whole set, so each lane's disparity is
negative when the first idle follows. Idle is K28.5 alone, which is how the
receiver tells idle from training.

The crossing FIFO underrun cannot happen in normal operation. A line packet is
started only once its first pixel is at the framer. The phase unit then
delivers the row at 25 Mpixel/s from its reorder buffer, and the framer
writes 75 MB/s into the FIFO against the link's 60 MB/s. The testbench
checks that no K30.7 is sent.

Link states of the transmitter
------------------------------

=========  ==============================  =====================================
State      Lanes send                      Leaves
=========  ==============================  =====================================
TRAIN      training sets                   to WAIT once ``TRAIN_CYCLES`` have
                                           passed and a triplet with lock
                                           clear has arrived after them
WAIT       idle                            to UP on a triplet with lock set,
                                           to TRAIN after ``WAIT_CYCLES``
                                           without one
UP         idle and packets                to TRAIN on a triplet with lock
                                           clear, on return-lane loss, or on a
                                           credit count behind the line count
=========  ==============================  =====================================

``link_up`` is high in UP only. ``TRAIN_CYCLES`` and ``WAIT_CYCLES`` are
10,240 ``clk_io`` cycles each in the image, the time of 1024 training sets
(136.5 us), against a round trip of a few microseconds (receiver lock, one
1.07 us triplet period, return-lane sync). Triplets that arrive during the
first ``TRAIN_CYCLES`` of training are ignored *(model)*.
Without that rule a triplet with lock set, sent by the receiver before it saw
the new training, moved the transmitter to UP with the credit of a session
that the training was about to end, and a line went out without credit.

The return lane is in sync after a comma and two good triplets in a row. It is
lost after three code or disparity errors without a good triplet between them,
or after 2,048 ``clk_io`` cycles (27 us, about 25 triplet periods) without a
good triplet.

The state and timer of the link state machine are triplicated in
``link_state_copy`` modules (``g_tmr``). Each copy computes its next value
from its own voter of all three, so an upset in one copy is outvoted and
repaired on the next cycle. Each copy also has its own synchronizer of the
``clk_sys`` reset. The copies are stored in the same encoding. When the design
was read flat, the next-state logic of copies 1 and 2 was merged into that of
copy 0 (1 LUT4 left in each), although the kept flops survived, which is why
the copies used to be stored under inverting masks. Read with its hierarchy,
every copy keeps its own 19 flops and 55 LUT4 (``make -C tb/link timing``,
which then reaches 155.4 MHz in ``clk_sys`` and 122.4 MHz in ``clk_io``
against 133 and 100).
The case ``normal`` of ``make -C tb/link test`` flips a state bit of copy 1,
a timer bit of copy 2 and the first reset synchronizer stage of copy 0 in UP.
The copies must agree again within four ``clk_io`` cycles and the link must
stay up.

What the receiver must do
-------------------------

- It aligns each lane on the training set and locks when both lanes have
  shown at least 8 sets and the first idle follows. It reports lock clear
  while training is still received, and lock set from that first idle.
- It never locks on idle alone *(model)*. A receiver that relocks on idle
  after a short loss starts a new credit count that the transmitter never
  hears of. The transmitter then either waits forever or sends more lines
  than the receiver can hold.
- At lock it sets its credit count to the number of free line slots (1 to
  127), drops any partial frame and waits for a header. A line or trailer
  before the first header is a protocol error *(model)*.
- It drops its lock on training received while locked, on a code or
  disparity error, on a CRC error and on a malformed packet. A lost packet
  cannot be counted against the credits, so resuming after one would leak a
  credit for good.
- It grants a credit each time a line slot frees. Line packets of a frame that
  it drops still free their slots.

Credits
-------

The transmitter counts line packets from 0 at every change to UP (``s``,
modulo 256). It keeps the credit byte of the latest good triplet and starts
line packet ``s`` only when ``(credit - s) mod 256`` is in 1 to 127. Header
and trailer packets need no credit.

In the model the credit distance never falls to 128 or above while the link
is up *(model)*. The transmitter still checks every triplet, and a distance
of 128 or more takes the link down, which recovers from a corrupted count on
either side.

Frames
------

The back-end sequencer starts a frame with ``lk_frame_start`` and the header
fields. The framer sends the header at once if the link is up and the last
triplet said ready. Otherwise the frame is *dropped*. The line packets follow
in row order, 0 to ``H - 1``. Each line packet starts when the first pixel of
the row is at the framer and a credit is free, and it carries the line status
from ``pu_status`` after the pixels. The sequencer ends the frame with
``lk_frame_end`` once the phase unit has given its last pixel, and the framer
then sends the trailer.

Trailer status follows the datapath note. Bit 0 is set when the frame was not
cut and every line packet sent had status bit 0, bit 1 when it was cut, bit 2
when ``lk_line_errors`` is not zero and bit 3 when ``lk_err_double`` is not
zero. A frame that ends with fewer line packets than ``lk_rows`` counts as cut
even without ``lk_cut``, because an upset in the back end can end a frame
early.

Cut frame
~~~~~~~~~

When the front end needs the buffer that the back end still reads, the
sequencer pulses ``lk_cut`` and cuts the phase unit (``be_cut``). A line packet
already started is finished. No line packet starts after the cut, even when a
credit arrives in the same cycle, and the framer accepts and discards every
further pixel. At ``lk_frame_end`` it sends the trailer with the cut bit set
and the number of line packets actually sent. The trailer needs no credit, so
a cut frame closes even while the receiver withholds every credit *(model)*.

Receiver loss and return
~~~~~~~~~~~~~~~~~~~~~~~~

When the link leaves UP during a frame, the frame is *abandoned*. The lanes
change to training at once, which tears a packet under way, and the receiver
drops it as malformed. The framer stops, the crossing FIFO is flushed and the
io side discards anything left in it. The framer accepts and discards the
rest of the frame's pixels, and no trailer is sent. ``link_up`` falls, so the
sequencer can cut the phase unit early.

After the link returns to UP, the first packet is always a header, of the next
frame that the sequencer starts. The receiver dropped the abandoned frame when
it lost lock, so both sides meet again at a frame boundary *(model)*. An
abandoned or dropped frame keeps its frame number.

``lk_frame_done`` pulses when the last byte of a frame's trailer has been
queued, and when a dropped or abandoned frame has been drained.

Resets
~~~~~~

A reset of ``clk_io`` alone puts the link state machine in TRAIN, so the link
leaves UP, the frame in flight is abandoned as above and the receiver drops
the torn packet. A reset of ``clk_sys`` alone also resets the io side through
a reset synchronizer, so the line count in sys and the one checked against
the credits in io restart together at the next UP. The crossing FIFOs reset
both of their sides. After any reset the io side sends its link state again,
so the sys side never keeps a stale ``link_up``.

Transmitter ports
-----------------

==========================  ====  =====  =========================================
Port                        Bits  Clock  Meaning
==========================  ====  =====  =========================================
``clk_sys``, ``rst_sys``    1     sys
``clk_io``, ``eclk_io``,    1     io     75 MHz, its 150 MHz edge clock and reset
``rst_io``
``rst_sys_copy``,           3     both   copy resets of the link state machine
``rst_io_copy``
``pu_*``                          sys    pixel stream of the phase unit
``lk_frame_start``          1     sys    pulse, the header fields are valid
``lk_frame_number``         16    sys    frame number
``lk_rows``                 10    sys    rows ``H``
``lk_ur1``, ``lk_ur2``      16    sys    unambiguous ranges of the descriptor
``lk_sensor_frame``         8     sys    sensor frame counter, low 8 bits
``lk_frame_end``            1     sys    pulse, the last pixel was given and the
                                         trailer counts are valid
``lk_line_errors``          16    sys    sensor line errors of the subframes
``lk_err_single``           16    sys    corrected single errors
``lk_err_double``           16    sys    double errors
``lk_cut``                  1     sys    pulse, cut the frame
``lk_frame_done``           1     sys    pulse, the frame is closed
``link_up``                 1     sys    link in UP
``link_ready``              1     sys    ready bit of the last triplet
``link_waiting``            1     sys    a line waits for a credit
``link_underrun``           1     sys    sticky, K30.7 was sent
``lnk_data``                2     pad    forward lanes
``lnk_clk``                 1     pad    forwarded clock
``lnk_ret``                 1     pad    return lane
==========================  ====  =====  =========================================

What the model covers
---------------------

The model ``formal/link/link.m`` has one transmitter and one receiver joined
by a forward queue of three messages and a return queue of two. A message is
a training burst, an idle run, a header, a line or a trailer forward, and a
status triplet back. The sizes are the smallest at which the requests
collide: two lines a frame, so a cut can fall before and between lines, two
receiver slots, and a credit modulus of 8 with a window of 3, so a stale
credit can exceed the free slots. Loss of the receiver's lock, loss of the
return lane, a missed triplet, a change of ready, a cut and the wait timeout
can each happen in any state.

It checks that lines arrive in order without loss or repetition inside a
frame, that the trailer's count matches, that no line arrives without a free
slot, that nothing arrives that the receiver's state does not expect, and
that from every state a whole frame can still be delivered (a liveness
property, which also rules out deadlock).

It leaves out symbol timing, the 8b/10b code and the CRC (a corrupted packet
is a loss of lock), packets torn by the loss (a packet is one message), the
crossing FIFOs and the real timer values. The minimum training time is a
ghost rule that marks every triplet sent before the receiver saw the latest
training as stale. The trace that showed the stale triplet is repeated at
the register level by the link testbench, which kills the return lane while
the receiver stays locked.
