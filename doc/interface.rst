Docking camera image: interface
===============================

This note gives what is seen at the pins and in the registers, so that the
image can be verified from outside. Formats are those of the datapath note,
the link note and the SDRAM note, and are not repeated.

Pins
----

=====================  =====  ====  =========  =================================================
Port                   Bits   Dir   Standard   Behaviour
=====================  =====  ====  =========  =================================================
``osc_25m``            1      in    LVCMOS25   25 MHz reference of both PLLs
``sen_clk``            1      in    LVDS       150 MHz forwarded clock, data on both edges
``sen_data``           8      in    LVDS       lanes, 12-bit words MSB first (datapath note)
``sen_reset_n``        1      out   LVCMOS25   low in ``sys`` reset, then follows control bit 1
``sen_trigger``        1      out   LVCMOS25   high for 100 ``sys`` cycles (1 us) every trigger
                                               period while control bit 2 is set
``lnk_data``           2      out   LVDS       8b/10b at 300 Mb/s per lane, on both edges of
                                               ``lnk_clk`` (link note)
``lnk_clk``            1      out   LVDS       150 MHz forwarded clock
``lnk_ret``            1      in    LVDS       return lane, 8b/10b at 37.5 Mb/s
``spw_din``,           1      in    LVDS       SpaceWire data and strobe
``spw_sin``
``spw_dout``,          1      out   LVDS       SpaceWire data and strobe, low while the codec
``spw_sout``                                   is not running
``sda_*``, ``sdb_*``   61     io    LVCMOS33   two SDR SDRAM channels in lockstep (SDRAM note)
=====================  =====  ====  =========  =================================================

Sensor input timing *(assumed)*. Data changes at the forwarded clock's edges
and is centred by the receiver's delay taps. The receiver tolerates any lane
skew up to one word and any offset of the sensor clock against the
oscillator, since the sensor clock domain is fully asynchronous to the core.

Link output timing. The lanes change on the edges of ``lnk_clk`` (all three
through ODDRX2F on the same edge clock), so the receiver samples with its own
quarter-period delay.

SDRAM timing. The budget of the command, write and read paths, with its
assumed part figures, is in the SDRAM note. The controller issues deselect
commands only while ``clk_sys`` is in reset.

Resets seen at the pins
-----------------------

- From power-up until PLL A locks and ``clk_sys`` leaves reset, chip select
  of both channels is high. The controller then issues NOP for the 200 us
  power-up wait.
- From power-up until PLL B locks, the link lanes send nothing meaningful and
  the return lane is ignored. After lock the transmitter trains (link note).
- After any loss of the sensor clock the image discards pixels until the next
  subframe-0 header, and the first frame it sends starts with that subframe.

Registers
---------

Registers are 32-bit words at byte addresses, written and read through RMAP.
Writes to undefined addresses are ignored and read zero. Registers ``0x08`` to
``0x1C`` take effect at the next front-end frame start, when they are copied
into the frame descriptor. Control (``0x04``) and the trigger period
(``0x20``) take effect at once. The register file is triplicated, so an upset
in one copy of a register is never seen at its outputs.

=========  ===========================  =====================  =========================
Address    Field                        Reset                  Notes
=========  ===========================  =====================  =========================
``0x00``   identification               ``0x544F4601``         read only
``0x04``   bit 0 scrub enable           1
           bit 1 sensor enable          1                      drives ``sen_reset_n``
           bit 2 trigger enable         1
``0x08``   ``sat_level`` [11:0]         4094
``0x0C``   ``ishift`` [23:0]            5 per subframe         subframe k in bits 3k+2:3k
``0x10``   ``tex_threshold`` [16:0]     2048
``0x14``   ``ur1`` [15:0],              14990, 19986           0.5 mm units
           ``ur2`` [31:16]
``0x18``   ``n1`` [2:0], ``n2`` [6:4],  4, 3, 10, 4, 2
           ``w1`` [12:8], ``ashift``
           [19:16], ``eshift`` [23:20]
``0x1C``   ``tap_bank`` [0],            0, 0                   bank used by the next frame
           ``wig_bank`` [1]
``0x20``   trigger period [31:0]        3,333,333              ``sys`` cycles (33.3 ms),
                                                               at least 101, applies at
                                                               once
=========  ===========================  =====================  =========================

If the running count is at or past a new trigger period when it is written,
the next pulse starts at once, on ``sen_trigger`` 3 ``sys`` cycles after
the register write. Otherwise the period in progress takes the new length. Pulses then follow every period. A period of 1
to 100 cycles holds ``sen_trigger`` high.

Bit 0 of ``0x04`` enables the SDRAM scrub and the wiggling-table scrub. The
tap-table scrub always runs.

Status registers are read only. Each holds two 16-bit counts that saturate at
65535 and clear only at a reset of the domain that counts them (``core`` for
the first three, the tap refusals and the matcher, ``sys`` for the rest):

=========  ===========================================  ====================================
Address    Bits 15:0                                    Bits 31:16
=========  ===========================================  ====================================
``0x40``   tap-table words repaired by the scrub        tap-table double errors (scrub and
                                                        pixel reads)
``0x44``   line-buffer and band words corrected         line-buffer and band double errors
``0x48``   delay-buffer words corrected                 delay-buffer double errors
``0x4C``   row-reorder-buffer words corrected           row-reorder-buffer double errors
``0x50``   wiggling-table words repaired by the scrub   wiggling-table double errors (scrub
                                                        passes and pixel reads)
``0x54``   SDRAM channel words corrected                SDRAM channel words with a double
                                                        error
``0x58``   tap-table writes refused (bank in use)       wiggling-table writes refused
``0x5C``   tap-table writes lost at the full crossing   zero
           FIFO (during a ``core`` reset)
``0x60``   sensor line errors of the last trailer       zero
``0x64``   single errors of the last trailer            zero
``0x68``   double errors of the last trailer            zero
``0x6C``   matcher window and current-block words       matcher window and current-block
           corrected                                    double errors
=========  ===========================================  ====================================

The core counts reach these registers through a handshake that repeats every
few cycles, so a count read over RMAP is at most about 20 ``sys`` cycles old.
A double error that stays in a table is counted again on every scrub pass. A
64-bit SDRAM word with a double error in both channels counts two at ``0x54``,
while the trailer counts it once.

Table windows:

===========  ======================================  ==============================
Address      Word index                              Data
===========  ======================================  ==============================
``0x10000``  ``{bank, table, tap, column[9:0]}``     [11:0], offset (table 0) or
                                                     signed gain delta (table 1)
``0x20000``  ``{bank, frequency, index[7:0]}``       [15:0], signed phase offset
===========  ======================================  ==============================

A write to the bank that the frame in flight uses is refused and counted.
Both windows read back what was written, in either bank. The word returned is
corrected for a single error, and bit 31 is set when it has a double error. A
correction-table read is answered within about 70 ``sys`` cycles and a
wiggling-table read within 16. A read that gets no answer within 1,023 ``sys``
cycles, because ``core`` is in reset, reads zero. Addresses above the windows
(``0x18000`` to ``0x1FFFF`` and ``0x21000`` up) read zero.

An RMAP read takes one register word at a time. The register file must answer
each word within 1,100 ``sys`` cycles of its request. If a word is later, the
read reply ends with an EEP after the words already sent, and the late answer
is dropped.

Where requests meet
-------------------

=====================================================  ==========================================
Case                                                   Outcome
=====================================================  ==========================================
Register write in the cycle of a front-end frame       The shadow copy is handed over only
start                                                  between RMAP write commands. The frame
                                                       takes all registers written by one
                                                       command or none of them, never a
                                                       mixture; which one is free.
Write of ``0x08`` to ``0x1C`` during a frame           No effect on that frame. The next frame
                                                       start takes it.
Table write to the bank in use                         Refused and counted, table unchanged.
Table read right after a table write of the same word  The read returns the new word. A
                                                       correction-table read waits until the
                                                       write has left the crossing FIFO.
Table write during a table read of the same word       The read returns the old or the new
                                                       word; the order is free.
Scrub write-back and host write to one table word      The host word is kept. The scrub drops
                                                       its write-back and reads the word again.
Back-end frame start while a wiggling-table scrub      The slot is dropped. The scrub then
slot is in flight                                      passes once over the frame's bank before
                                                       the frame's first row is fetched.
Table read while the frame reads the same table        Both are served. The read takes a slot
                                                       that the frame does not use.
Register read while a table read is open               Not accepted. The RMAP target issues
                                                       one read at a time.
Table write to the other bank at a frame start that    The frame uses its recorded bank. The
selects it                                             write is refused if it reaches the table
                                                       after the start, applied if before; the
                                                       order is free.
Scrub burst and client write to the same address       The scrub read and write-back are one
                                                       held transaction. A client write that
                                                       arrives during it waits and lands after
                                                       it, so the client data is never
                                                       overwritten by stale scrub data.
Two SDRAM clients in one cycle                         Fixed priority: reference write,
                                                       difference write, band read, phase read,
                                                       scrub. Each client's bursts keep their
                                                       order.
Back-end read of a row and front-end write of a        The back end reads row y only after the
later row of the same buffer                           write of row y is done in SDRAM. Rows
                                                       above it may be written at the same time.
Front end needs a buffer the back end holds            The back-end frame is cut at its current
                                                       line, closed with a trailer marked cut,
                                                       and released before the first write.
Front-end abort during subframe 7                      Same as above for the aborted frame.
Credit arrives in the cycle of a cut                   No line packet starts after the cut.
Credit arrives in the cycle the link goes down         The credit is lost with the link. The
                                                       frame is abandoned without a trailer and
                                                       credits restart at zero after training.
Return-lane triplet during training                    Ignored for the first 1024 training sets
                                                       (link note).
Sensor clock lost during a header line                 The header is not accepted, the frame is
                                                       aborted or not started.
=====================================================  ==========================================
