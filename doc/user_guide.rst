Docking camera image: user guide
================================

The image turns eight two-tap subframes of a 640x480 sensor into one
motion-compensated depth frame, 30 times a second, on an LFE5U-85F-8 in
CABGA381. The board connects four things to it: the sensor on nine LVDS
pairs, two SDR SDRAM channels, a SpaceWire link that carries RMAP register
access, and the LVDS output link to the navigation receiver. Once configured,
the camera trains its links, initializes its memory and sends depth frames by
itself. The host sets registers and loads tables over RMAP and reads the
error counters. Nothing else needs the host, and recovery from a lost clock
or link needs no host reset.

These notes collect what an integrator needs. The exact behaviour at the
ports and registers is fixed in *Docking camera image: interface*, and the
formats in *Datapath formats and arithmetic*. Where this guide repeats a
format, those notes govern.

Clocks and pins
---------------

A 25 MHz oscillator drives both PLLs. The sensor brings its own forwarded
clock, and the output link forwards one to the receiver.

==============  =========  ==============================================  ================================
Clock           Frequency  Source                                          Used by
==============  =========  ==============================================  ================================
``clk_core``    125 MHz    PLL A, VCO 500 MHz                              tap correction to the difference
                                                                           writer, front-end sequencer
``clk_sys``     100 MHz    PLL A                                           SDRAM, registers, RMAP, back end,
                                                                           phase unit, link framer
``clk_sdr``     100 MHz    PLL A, 7.5 ns behind ``clk_sys``                SDRAM read capture
``clk_io``      75 MHz     PLL B, VCO 600 MHz, 150 MHz edge clock          output link, return lane,
                                                                           SpaceWire receive sampling
``clk_sensor``  75 MHz     forwarded sensor clock (150 MHz), edge clock    lane capture and alignment
==============  =========  ==============================================  ================================

The sensor, SpaceWire and output-link pairs sit on the left side at 2.5 V,
and the SDRAM on the top, right and bottom at 3.3 V. The plan uses 159 of the
205 bonded pins. ``make pins`` checks every pin, bank, pair and I/O standard
against the Trellis database.

=================  =========  ==========  ====  ========  ====  =================================
Port               Pin        Complement  Bank  Standard  Dir   Notes
=================  =========  ==========  ====  ========  ====  =================================
``osc_25m``        A4                     7     LVCMOS25  in    PLL input (ULC_GPLL0T_IN)
``sen_clk``        H2         G1          6     LVDS      in    PCLKT6_0, 100 ohm termination
``sen_data[0]``    G2         F1          6     LVDS      in    100 ohm termination on every lane
``sen_data[1]``    J4         J5          6     LVDS      in
``sen_data[2]``    J3         K3          6     LVDS      in
``sen_data[3]``    K2         J1          6     LVDS      in
``sen_data[4]``    H1         K1          6     LVDS      in
``sen_data[5]``    K4         K5          6     LVDS      in
``sen_data[6]``    L4         L5          6     LVDS      in
``sen_data[7]``    M4         N5          6     LVDS      in
``sen_reset_n``    N4                     6     LVCMOS25  out
``sen_trigger``    P5                     6     LVCMOS25  out
``lnk_data[0]``    C4         B4          7     LVDS      out
``lnk_data[1]``    E4         D5          7     LVDS      out
``lnk_clk``        F4         E3          7     LVDS      out
``lnk_ret``        B5         C5          7     LVDS      in    100 ohm termination
``spw_dout``       A2         B1          7     LVDS      out
``spw_sout``       C1         D1          7     LVDS      out
``spw_din``        B2         C2          7     LVDS      in    100 ohm termination
``spw_sin``        D2         E1          7     LVDS      in    100 ohm termination
``sda_clk``        C18                    2     LVCMOS33  out
``sda_cs_n``       D17                    2     LVCMOS33  out   pull-up
``sda_*`` command  bank 2                 2     LVCMOS33  out   ``ras_n``, ``cas_n``, ``we_n``,
                                                                ``dqm``, ``ba``, ``a``
``sda_dq[12:0]``   bank 2                 2     LVCMOS33  io
``sda_dq[39:13]``  bank 3                 3     LVCMOS33  io
``sdb_cs_n``       R1                     8     LVCMOS33  out   D7/IO7, pull-up
``sdb_clk``        A6                     0     LVCMOS33  out
``sdb_*`` command  bank 0                 0     LVCMOS33  out   ``ras_n``, ``cas_n``, ``we_n``,
                                                                ``dqm``, ``ba``, ``a``
``sdb_dq[6:0]``    bank 0                 0     LVCMOS33  io
``sdb_dq[39:7]``   bank 1                 1     LVCMOS33  io
=================  =========  ==========  ====  ========  ====  =================================

The ball of every SDRAM pin is in ``constraints/pins.csv``, from which
``constraints/tof_top.lpf`` is generated. A differential port is one
top-level port on the true pin of its pair, and the complement is implied by
the standard. The SDRAM outputs are fast-slew LVCMOS33 at 8 mA.

The board must tie CKE of both SDRAM channels high *(assumed)*, because the
plan has no pin left for it. Channel B needs 61 pins and banks 0 and 1 bond
60, so its chip select is on R1, a dual-purpose pin of bank 8.

Power-on and bring-up
---------------------

The device boots by master SPI from its configuration flash. Every bonded pin of bank 8 is a
configuration pin, and R1 (D7/IO7) is one that master SPI boot does not use.
Bank 8 must therefore run at 3.3 V, shared with the configuration flash.
During configuration the pins have their weak pull-ups, so ``sdb_cs_n`` is
high and channel B sees only deselect commands. After configuration both chip
selects keep a pull-up.

Without any host action the camera then comes up in this order:

#. PLL A locks on the oscillator and releases ``clk_sys`` and ``clk_core``
   from reset. PLL B locks and releases ``clk_io``.
#. Until PLL A has locked and ``clk_sys`` has left reset, ``sen_reset_n`` is
   low and the SDRAM chip selects are high. ``sen_reset_n`` then follows
   control bit 1, and ``sen_trigger`` goes high for 1 us every trigger
   period while control bit 2 is set. Both bits are set at reset. The first
   pulse starts in the first cycle after ``clk_sys`` leaves reset and the
   next one a period (33.3 ms) later.
#. The SDRAM controller waits 200 us, then issues PRECHARGE ALL, 8 AUTO
   REFRESH and LOAD MODE REGISTER (``0x023``: burst of 8, sequential, CAS
   latency 2). Its client ports accept nothing until then.
#. The sensor domain leaves reset once PLL A is locked and the clock monitor
   has seen 64 good edges of its divide-by-16 toggle of the sensor clock. The
   lanes then train (next section).
#. The output link trains and goes up when the receiver reports lock
   (section *Output link*).
#. The SpaceWire link starts by itself, at 10 Mb/s until it reaches Run and
   at 100 Mb/s after.
#. The first front-end frame starts at the first subframe-0 header that has
   no line error, while the lanes are aligned and the sensor clock is
   present.

The host can then read the identification register (``0x544F4601`` at
``0x00``), load the tables and set the registers as described below. The
reset values are the model's defaults, and tables that power up cleared are
the identity (the codeword of zero data is zero), so a camera whose host
never writes still sends depth frames.

Lane training
-------------

The sensor receiver trains its eight lanes by itself, after the sensor
domain leaves reset and whenever it decides to retrain. The host cannot
start, stop or adjust training, and no register shows its state.

Each lane sweeps its input delay over 128 steps while the sensor sends the
training word ``0x6B5``. It takes the middle of the longest run of steps
that capture the word cleanly. A run that reaches either end of the range is
taken to extend half a bit (66 steps of 25 ps *(assumed)*) past its observed
edge. The sweep is repeated when its longest run is shorter than 8 steps or
when more than 40 steps fail, which is what a sweep sees that started during
line data. A verify step checks the chosen setting, and the lanes are then
deskewed on the next SYNC0 word, within 3 words.

- One sweep takes about 2,100 word times (84 us). The sensor must send at
  least that many training words before the header that follows a
  retraining, and it repeats the training word between lines and subframes.
- The receiver delivers nothing from a reset or a retraining until the next
  header line.
- Four consecutive line errors make the receiver retrain after the last row
  of the next subframe 7, in the gap before subframe 0. Sixteen consecutive
  line errors, or SYNC0 words more than 3 words apart across the lanes, make
  it retrain at once. The loss of alignment aborts the front-end frame in
  flight.

The host sees training only through its effects: line errors in the line
status (bit 1) and the trailer, the count of the last trailer at ``0x60``,
and frames that are missing after a retraining. The lane format, line codes
and CRC-12 are in *Datapath formats and arithmetic*, section *Sensor lanes*.

Register access over RMAP
-------------------------

The RMAP target answers logical address ``0xFE`` with key ``0x00``. It
takes writes (verified or not, with or without reply) and reads of 32-bit
big-endian words at byte addresses, incrementing or repeated. The extended
address must be 0, the address word aligned and below ``0x40000``, and the
length a multiple of 4, at most 256 bytes (64 words) for a write and 1,024
bytes for a read. The status
codes of the reply are listed in *SpaceWire codec and RMAP target*, section
*RMAP target*.

- Every write is buffered and applied only after its data CRC and EOP have
  arrived and every word has passed its SECDED check. A command cut off by
  link loss or by the 2 ms packet time-out writes nothing, so the host can
  simply send it again. The verify bit makes no difference.
- A read takes one register word at a time. A word that the register file
  has not answered within 1,100 ``sys`` cycles ends the reply with an EEP.
- Writes to undefined addresses are ignored, and undefined addresses read
  zero.

The testbenches use instruction ``0x7C`` (incrementing write, verified, with
reply), ``0x74`` (the same without reply) and ``0x4C`` (incrementing read)
with no reply address.

Registers
~~~~~~~~~

Registers ``0x08`` to ``0x1C`` land in shadow registers and are copied into
the frame descriptor at the next front-end frame start, so a write never
changes a frame in flight. The shadow is handed over only between RMAP write
commands, so a frame takes all registers written by one command or none of
them. Control (``0x04``) and the trigger period (``0x20``) take effect at
once.

=========  ================================================  ==============  =====
Address    Field                                             Reset           Acc.
=========  ================================================  ==============  =====
``0x00``   identification                                    ``0x544F4601``  R
``0x04``   [0] scrub enable, [1] sensor enable               1, 1, 1         RW
           (``sen_reset_n``), [2] trigger enable
``0x08``   [11:0] ``sat_level``                              4094            RW
``0x0C``   [23:0] ``ishift``, subframe k in bits 3k+2:3k     5 each          RW
``0x10``   [16:0] ``tex_threshold``                          2048            RW
``0x14``   [15:0] ``ur1``, [31:16] ``ur2`` (0.5 mm units)    14990, 19986    RW
``0x18``   [2:0] ``n1``, [6:4] ``n2``, [12:8] ``w1``,        4, 3, 10, 4, 2  RW
           [19:16] ``ashift``, [23:20] ``eshift``
``0x1C``   [0] ``tap_bank``, [1] ``wig_bank``                0, 0            RW
``0x20``   [31:0] trigger period in ``sys`` cycles,          3,333,333       RW
           at least 101, applies at once
=========  ================================================  ==============  =====

Bits outside the fields are ignored on write and read as zero. Bit 0 of
``0x04`` enables both the SDRAM scrub and the wiggling-table scrub. The
tap-table scrub always runs. The use of each descriptor field is in
*Datapath formats and arithmetic*, section *Registers that the datapath
uses*.

Status registers
~~~~~~~~~~~~~~~~

The status registers are read only. Each word holds two 16-bit counts that
saturate at 65535 and clear only at a reset of the domain that counts them.
The counts of ``core`` reach the register file through a handshake, so a
count read over RMAP is at most about 20 ``sys`` cycles old.

=========  ============================================  =========================================  ======
Address    Bits 15:0                                     Bits 31:16                                 Domain
=========  ============================================  =========================================  ======
``0x40``   tap-table words repaired by the scrub         tap-table double errors                    core
``0x44``   line-buffer and band words corrected          line-buffer and band double errors         core
``0x48``   delay-buffer words corrected                  delay-buffer double errors                 core
``0x4C``   reorder-buffer words corrected                reorder-buffer double errors               sys
``0x50``   wiggling-table words repaired by the scrub    wiggling-table double errors               sys
``0x54``   SDRAM channel words corrected                 SDRAM channel words with a double error    sys
``0x58``   tap-table writes refused (core)               wiggling-table writes refused (sys)
``0x5C``   tap-table writes lost at the full crossing    zero                                       sys
           FIFO
``0x60``   sensor line errors of the last trailer        zero                                       sys
``0x64``   single errors of the last trailer             zero                                       sys
``0x68``   double errors of the last trailer             zero                                       sys
``0x6C``   matcher window and current-block words        matcher window and current-block double    core
           corrected                                     errors
=========  ============================================  =========================================  ======

Tables and banks
~~~~~~~~~~~~~~~~

The tap-correction tables and the wiggling tables are double-banked. The
frame descriptor records the bank of each at the front-end frame start, so
the bank in use belongs to the frame, not to the register.

===========  ==========================================  =====================================
Window       Word index (byte address = window + 4 x     Data
             index)
===========  ==========================================  =====================================
``0x10000``  ``{bank, table, tap, column[9:0]}``         [11:0], offset (table 0) or signed
                                                         gain delta (table 1)
``0x20000``  ``{bank, frequency, index[7:0]}``           [15:0], signed phase offset
===========  ==========================================  =====================================

For example, offset column 100 of tap A in tap bank 1 is at ``0x14190``, and
entry 10 of the f1 table in wiggling bank 1 at ``0x20828``. Frequency 0 is
f1 and 1 is f2. Addresses ``0x18000`` to ``0x1FFFF`` and from ``0x21000`` up
read zero.

- A read returns the word corrected for a single error, with bit 31 set when
  it has a double error. A correction-table read is answered within about
  70 ``sys`` cycles and a wiggling-table read within 16. A read that gets no
  answer within 1,023 ``sys`` cycles, because ``core`` is in reset, reads
  zero.
- A correction-table read waits until every earlier table write has left
  the crossing FIFO, so a read right after a write returns the new word.
- A write to the bank in use is refused, leaves the table unchanged and is
  counted at ``0x58``. The RMAP reply does not show the refusal.
- For the tap tables the bank in use is the bank of the last front-end frame
  start, and bank 0 after a reset. For the wiggling tables it is the bank of
  the back-end frame that is running. A back-end frame ends with its
  trailer, well after the next front-end frame has started (*Derived
  budgets*, section *Output link and deadline*).

Loading tables and switching banks
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A table is always written into the bank that no frame uses, and the bank is
switched only after every word is in place. The safe sequence, at any point
of a frame:

#. Write the new table into the other bank, at most 64 words per command.
#. Read the words back and check bit 31, and check that the refusal count at
   ``0x58`` has not moved.
#. Write ``0x1C`` with the new bank bit, keeping the other table's bit as it
   was.
#. The next front-end frame starts on the new bank. The frame in flight keeps
   its own bank to its end.
#. Write the old bank again only once it is free: for the tap tables after
   the next front-end frame start, for the wiggling tables after the trailer
   of the last frame that used it.

A write to the other bank that meets the frame start selecting that bank
is refused if it reaches the table after the start and applied if before,
and the order is not defined. Finishing step 2 before step 3 avoids this.

Because bank 0 is in use after a reset, the tap tables can be loaded only
into bank 1 until a frame has started on bank 1. The wiggling tables can be
loaded into either bank before the first back-end frame starts.

Tap-table writes cross into ``clk_core`` through a FIFO. Writes that find it
full while ``core`` is in reset are lost and counted at ``0x5C``.

Output link
-----------

The link carries 8b/10b on two lanes at 300 Mb/s each, with a 150 MHz
forwarded clock (``lnk_clk``). All three change on the same edges, so the
receiver samples half a bit (1.67 ns) after each clock edge. The return lane
(``lnk_ret``) carries the receiver's status triplets at 37.5 Mb/s. The
symbol rules and link states are in *Output link protocol*.

Bring-up of the link
~~~~~~~~~~~~~~~~~~~~

- The transmitter sends training sets (K28.5, D21.5, K28.5, D10.2 on both
  lanes) for at least 10,240 ``clk_io`` cycles (136.5 us) and ignores the
  triplets that arrive in that time. After the first triplet with lock clear
  it sends idle (K28.5) and goes up on a triplet with lock set. Without one
  within another 10,240 cycles it trains again.
- The receiver must lock when both lanes have shown at least 8 training sets
  and the first idle follows, never on idle alone. It reports lock clear
  while training is still received.
- At lock the receiver sets its credit count to its free line slots (1 to
  127), drops any partial frame and waits for a header.

Packets
~~~~~~~

A packet is a start symbol (K27.7) on both lanes, its bytes with byte 2n on
lane 0 and byte 2n+1 on lane 1, and an end symbol (K29.7) on both lanes.
Multi-byte fields are little-endian, and every packet ends with the IEEE
802.3 CRC-32 of the bytes before it. A frame is a header, one line packet per
row in row order (0 to 479) and a trailer.

Header, 20 bytes:

======  =====  ==========================================================
Offset  Bytes  Field
======  =====  ==========================================================
0       1      ``0x01``
1       2      frame number
3       2      width (640)
5       2      rows (480)
7       2      ``ur1`` of the frame's descriptor
9       2      ``ur2``
11      1      sensor frame counter of the subframe-0 header, low 8 bits
12      4      zero
16      4      CRC-32
======  =====  ==========================================================

Line packet, 1928 bytes at full width:

======  =====  ==========================================================
Offset  Bytes  Field
======  =====  ==========================================================
0       1      ``0x02``
1       2      row
3       1920   pixel x at 3 + 3x: range (2 bytes, 0.5 mm), confidence (1)
1923    1      line status: bit 0 valid, bit 1 sensor line error,
               bit 2 memory double error
1924    4      CRC-32
======  =====  ==========================================================

Trailer, 20 bytes:

======  =====  ==========================================================
Offset  Bytes  Field
======  =====  ==========================================================
0       1      ``0x03``
1       2      frame number
3       1      status: bit 0 frame valid, bit 1 cut, bit 2 sensor line
               error seen, bit 3 memory double error seen
4       2      line packets sent
6       2      sensor line errors in the frame's subframes
8       2      corrected single errors counted during the frame
10      2      double errors counted during the frame
12      4      zero
16      4      CRC-32
======  =====  ==========================================================

The line status follows the pixels because it is known only at the end of
the line. An invalid or saturated pixel has range 0 and confidence 0. The
frame is valid when it was not cut, every line was sent valid and no double
error was counted during the frame. The frame number counts front-end frames completed since a ``core`` reset, from 0,
and an aborted front-end frame takes no number. The receiver must hold a
frame until its trailer, because most of the frame's memory reads happen
after the header has left.

Credits
~~~~~~~

The receiver repeats the triplet K28.1, status byte, credit byte. Status bit
0 is lock and bit 1 is ready. The credit byte is the number of line packets
granted since the receiver last gained lock, modulo 256.

- The transmitter counts line packets from 0 at every change to UP and
  starts line packet s only when (credit - s) mod 256 is in 1 to 127. A
  distance of 128 or more takes the link down.
- Header and trailer packets need no credit. A frame header is sent only
  when the link is up and the last triplet said ready, otherwise the frame
  is dropped.
- The receiver grants a credit each time a line slot frees, also for the
  lines of a frame that it drops.
- The receiver drops its lock on training received while locked, on a code
  or disparity error, on a CRC error and on a malformed packet. It must not
  resume after a lost packet, because a lost packet cannot be counted against
  the credits.
- The transmitter takes the return lane as lost after three code or
  disparity errors without a good triplet between them, or after 2,048
  ``clk_io`` cycles (27 us) without a good triplet.

A receiver that withholds credits delays the frame. If the front end then
needs the buffer that the late frame still reads, the frame is cut at its
current line and closed with a trailer marked cut, which needs no credit.

Errors and validity
-------------------

Every block RAM word and every SDRAM word carries SECDED. Single errors are
corrected and counted. The tap tables are scrubbed all the time, and the
wiggling tables and the whole SDRAM while control bit 0 is set.

==================  ==================================  ==================================  =========
Memory              Single error                        Double error                        Counter
==================  ==================================  ==================================  =========
Tap tables          corrected on read, repaired and     counted in the front-end frame,     ``0x40``
                    counted by the scrub                trailer bit 3
Line buffers and    corrected and counted               counted in the front-end frame,     ``0x44``
band                                                    trailer bit 3
Matcher window      corrected and counted               block without a vector, counted in  ``0x6C``
and blocks                                              the front-end frame, trailer bit 3
Delay buffer        corrected and counted               difference word ``0x8000``, pixel   ``0x48``
                                                        invalid, line status bit 2
SDRAM               corrected and counted per channel   the word's four pixels invalid,     ``0x54``
                    word                                line status bit 2
Reorder buffer      corrected and counted               pixels invalid, line status bit 2   ``0x4C``
Wiggling tables     corrected on read, repaired and     pixel invalid, line status bit 2.   ``0x50``
                    counted by the scrub                Found by the scrub in the running
                                                        frame's bank, every later line of
                                                        the frame gets bit 2.
RMAP write buffer   corrected                           write refused with status 1         none
==================  ==================================  ==================================  =========

A double error is never repaired, so one that stays in a table is counted
again on every scrub pass. The trailer counts cover the decodes of the
frame's own data and what the tap and wiggling scrubs find while the frame
runs. Corrections on the line buffers' SDRAM reads of the band count at
``0x54`` only. A band word read with a double error counts as a line-buffer
double error when the matcher reads it. Line status bit 1 marks a line whose
input pixels came from a sensor line with an error.

Recovery from lost clocks and links
-----------------------------------

The camera returns to a clean frame boundary by itself after every event
below, and none of them needs a host reset. The host sees missing frames,
cut frames or a lost RMAP reply.

====================================  ==============================================  ======================================
Event                                 What the camera does                            What the host sees
====================================  ==============================================  ======================================
Sensor clock lost                     After 48 ``sys`` cycles (0.48 us) without an    missing frame, or a cut trailer when
                                      edge of the monitor's toggle, the sensor        the clock was lost in subframe 7
                                      domain is held in reset and the front-end       while the frame was being sent
                                      frame aborted. After 64 good edges the lanes
                                      retrain, and pixels are discarded until the
                                      next subframe-0 header.
Header with an error or out of        front-end frame aborted, buffers kept           missing frame
order, lane alignment lost, buffer
overrun
Output link lost (receiver lock,      leaves UP, abandons the frame in flight         frame without trailer, dropped by
return lane, credit distance)         without a trailer, trains again                 the receiver. The next packet is a
                                                                                      header.
Link down or receiver not ready at    frame dropped                                   missing frame
a frame start
Credits withheld                      frame waits, and is cut if the front end        trailer with bit 1 set and the
                                      needs its buffer                                lines actually sent
SpaceWire error or disconnect         link resets and starts again by itself. A       no reply, so the host sends the
                                      command cut off writes nothing, and the         command again
                                      target returns to idle after the 2 ms
                                      packet time-out.
Front end stalls                      frame aborted when its next header or final     missing frame
                                      difference write does not come within 8.8 ms
Back end stalls                       frame cut 45 ms after its start                 trailer with bit 1 set
====================================  ==============================================  ======================================

An abandoned or dropped frame keeps its frame number, so the receiver sees a
gap in the numbers. After an abandoned frame both sides meet again at a
frame boundary, because the receiver dropped the partial frame when it lost
lock.

A reset of one clock domain alone is also recovered. Its effect on each
domain is listed in *Docking camera image: specification*, section *Reset
plan*. Note that the clock monitor runs in ``sys`` and starts in its lost
state, so a ``sys`` reset also holds the sensor domain until the monitor has
seen 64 good edges again. A ``core`` reset restarts the frame numbers, and a
``sys`` reset returns the registers to their reset values and loses the
SDRAM contents. The top-level cases of these events are listed
with their results in ``runs/top_sim``.

Building the bitstream
----------------------

The flow uses Yosys 0.69 with read_slang, nextpnr-ecp5 with the Trellis
database and ecppack. ``build/`` is a link to a folder under
``/var/cache`` that is made by hand.

============================  ==========================================================
Command                       Does
============================  ==========================================================
``make test``                 every CI check, with one log per check in ``build/logs``
``make pins``                 pins, banks, pairs and I/O standards against the Trellis
                              database
``make synth``                Yosys synthesis of the whole design, with the count of
                              the three copies of every protected register
``make pack``                 nextpnr packing of the synthesized design for CABGA381
``make pnr SEEDS="1 2 3 4"``  place and route with the copy regions, one process per
                              seed, then the copy and region checks on each routed
                              netlist. It fails when a clock misses its target.
``make bit``                  packs the routed design of the committed seed with
                              ecppack
``make sim-full``             the top-level testbench on full 640x480 depth frames,
                              outside CI
``make upsets``               the whole upset campaign, outside CI
============================  ==========================================================

Synthesis took 14 minutes on a loaded machine (``runs/pnr_tmr``), and one
seed of the first whole-design run took 57 minutes in nextpnr
(``runs/pnr_full``), so place and route runs outside CI. The figures of each
run are recorded under ``runs/``.

Known issues
------------

The README lists the open issues with their current figures, and that list
governs. For an integrator the main ones are these:

- Timing of the whole device is not closed, so no routed bitstream of the
  triplicated design meets every clock yet.
- Cells of the copies are left outside their regions after legalisation.
- Some upsets in register arrays and synchronizers inside the copies are
  outvoted but stay apart longer than the specification's bound.
- An upset in an SDRAM command pin register, and one combination of
  datapath upsets, were not seen to recover.
- The sensor eye centring assumes a 25 ps delay step, and the SDRAM write
  data path to the pins is budgeted but not timed by nextpnr.
- The pin count is 159, against 177 in the requirements.
