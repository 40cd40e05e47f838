Release notes
=============

Release 1.0 (draft)
-------------------

Release 1.0 is the first complete image of the docking camera on an
LFE5U-85F-8 in CABGA381. It takes the eight two-tap subframes of a 640x480
sensor, compensates the motion between them and sends one depth frame of
16-bit range and 8-bit confidence per pixel on the output link, 30 times a
second. The figures of this release come from its release runs, which are
recorded under ``runs/`` and summarized in the README's status table. They
are not repeated here.

Units
~~~~~

=====================================  ================  ==================================
Unit                                   Clock             Function
=====================================  ================  ==================================
Sensor receiver and lane aligner       sensor, core      eye search, deskew, line checks,
                                                         pixel FIFO into ``clk_core``
Tap correction                         core              per-column offset and gain, tap
                                                         sum and intensity
Line buffers                           core              current rows and reference band,
                                                         reference through SDRAM
Block matcher                          core              16x16 blocks, 17x17 integer
                                                         search, quarter-pixel refinement
Vector median                          core              3x3 median of the valid vectors
Delay buffer and warp                  core              60 rows of both taps, bilinear
                                                         warp, difference to SDRAM
SDRAM controller                       sys               two channels in lockstep, SECDED,
                                                         scrub, four client ports
Phase unit                             sys               phase, amplitude, unwrapping,
                                                         wiggling correction, confidence
Output link                            sys, io           framing, 8b/10b, credits
SpaceWire and RMAP                     io, sys           codec, link state machine, RMAP
                                                         target
Register file, frame sequencer,        sys, core         registers and tables, front-end
back-end control, reset control                          and back-end frames, domain resets
=====================================  ================  ==================================

Interfaces
~~~~~~~~~~

=================  ==============================================  =====================================
Interface          Pins and rate                                   Defined in
=================  ==============================================  =====================================
Sensor             8 LVDS lanes at 300 Mb/s and a forwarded        *Datapath formats and arithmetic*,
                   clock, reset and trigger outputs                *Sensor lanes*
SDRAM              two SDR channels of 32 data and 8 check bits    *SDRAM controller*
                   at 100 MHz
SpaceWire          data and strobe in and out, 100 Mb/s, RMAP      *SpaceWire codec and RMAP target*
                   register and table access
Output link        2 LVDS lanes at 300 Mb/s, forwarded clock,      *Output link protocol*
                   return lane at 37.5 Mb/s
Registers          RMAP byte addresses below ``0x40000``           *Docking camera image: interface*,
                                                                   *Registers*
=================  ==============================================  =====================================

The integrators' view of all of them is in *Docking camera image: user
guide*.

Protection
~~~~~~~~~~

- Every block RAM word and every SDRAM word carries SECDED. Single errors
  are corrected and counted per memory class, and double errors mark the
  pixels, the line status or the trailer (*Docking camera image:
  specification*, section *Protection*).
- The tap-correction tables are scrubbed continuously, and the wiggling
  tables and the SDRAM while the scrub enable is set.
- The frame sequencer, the SDRAM sequencer, arbiter and scheduler of both
  channels, the register file, the SpaceWire link state machine and RMAP
  command sequencer, the output link state machine, the lane alignment and
  the reset control with the clock monitor keep their state in three copies,
  each stepping from its own voter.
- Every domain reset has one synchronizer per copy. Protected control that
  crosses a clock domain goes through one synchronizer per copy.
- The front end and the back end each have their own frame boundary, flush
  and watchdog, so an upset in the datapath spoils at most the frame that it
  reaches.
- The tables are double-banked, and a write to the bank in use is refused
  and counted. An RMAP write is applied only after its data CRC and its
  SECDED check.

Verification
~~~~~~~~~~~~

``make test`` runs every CI check: lint, the pin check, the copy and region
checks, the model's tests, the unit testbenches and the independent ones
written from the documents, the top-level cases against the bit-exact model,
the upset sample, synthesis with the copy count, packing and the planted
bugs. Its figures are in the README's status table. The release adds the
runs below, each from a clean checkout.

=========================================  ==============================  =============================
Release run                                Command                         Record
=========================================  ==============================  =============================
Full-size depth frames against the model,  ``make sim-full``               ``runs/top_sim``
with faults and mid-frame table writes
Place and route, committed seed and three  ``make pnr SEEDS="1 2 3 4"``    ``runs/pnr_regions``
others, every clock with hold
Bitstream of the committed seed            ``make bit``                    ``runs/pnr_regions``
Upset campaign                             ``make upsets``                 ``runs/upsets``
Link and SDRAM protocol models             ``make model``                  ``runs/formal_link``,
                                                                           ``runs/formal_sdram``
Depth error on the review scenes           ``make depth``                  ``runs/depth_error``
=========================================  ==============================  =============================

What 1.0 does not contain
~~~~~~~~~~~~~~~~~~~~~~~~~

- The filtered vector field of each frame is not sent on the output link.
  A later release adds it, and the image is closed again for it.
- Every missed target, failing test, unfinished part and check not done is
  in the README's known-issues list, with its reason and current figure.
  That list is part of these notes. At the time of this draft it holds,
  among others, the routing and timing of the whole device with the copy
  regions, the upset bounds of register arrays inside copies, the routed
  crossing delays against a bound per crossing, the line coverage, the
  netlist smoke test and the four-state run.
