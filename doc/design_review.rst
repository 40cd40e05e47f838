Design review table
===================

Each row is a fault that was shown on a concrete case, with the fix and the
test or run that covers it. Rows R1 to R10 come from the review of the
architecture, rows S1 to S5 from a second review of the plan against the
requirements, rows F1 to F3 from the review of the redrawn floorplan, and rows
A1 onwards from changes that later work made to the architecture. Where the covering test does not exist yet, the row says so.

.. list-table::
   :header-rows: 1
   :widths: 5 27 7 31 30

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - The back end of frame N runs 18.5 ms, across the next front-end frame
       start. A flush or register swap there cuts or corrupts every frame.
     - high
     - Separate front-end and back-end boundaries, flushes and watchdogs. The
       frame descriptor is captured at the front-end start and travels with
       the frame to the back end.
     - ``make -C tb/seq test``, cases ``reg_midframe``, ``fe_watchdog_*``,
       ``be_watchdog``; at the top level ``sim-case-mid_frame_writes``
       (descriptor registers and both tables written through RMAP while both
       ends run, every packet against the model) and ``make sim-full``
       (``full_faults``).
   * - R2
     - Validity sent in the header, 11.7 ms before a double error in row 300
       is found.
     - high
     - Status byte after the pixels of every line packet, validity and counts
       in the trailer, invalid pixel code where a double error is found.
     - ``make -C tb/phase test`` (case ``errors``: SDRAM, reorder-buffer and
       wiggling-table double errors; case ``tables``: a double error found by
       the wiggling-table scrub marks every line), ``make -C tb/warp test`` (delay-buffer
       double error), ``make -C tb/xcheck test``; at the top level
       ``make sim-r2`` (SDRAM double error in row 60 of subframe 7) and
       ``make upset-sample`` (case ``r2_faults``: delay-buffer, SDRAM and
       wiggling-table double errors).
   * - R3
     - A registered voter flop turns AUTO REFRESH into LOAD MODE REGISTER with
       a stale address.
     - high
     - Consumers vote combinationally; the mode register is rewritten at every
       front-end frame boundary.
     - Mode-register rewrite: ``make -C tb/sdram test``, case
       ``frame_starts``. Voters: the same test, cases ``upset_sequencer``,
       ``upset_arbiter``, ``upset_scrub`` and ``upset_scheduler`` (single
       upsets in the SDRAM control copies, pins compared with a shadow
       subsystem). Upsets in the command I/O registers:
       ``make upsets`` (``runs/upsets``).
   * - R4
     - Frame buffers without an owner: a late or aborted frame is overwritten.
     - high
     - One owner per buffer, a claim answered by the back end, an aborted
       frame keeps its buffer, a late frame cut with an invalid trailer.
     - ``make -C tb/seq test``, cases ``late_frame``, ``abort_sf7``,
       ``abort_sf7_pending``, ``core_reset``, ``sys_reset``; ``make model``
       (SDRAM scheduler and link models); at the top level
       ``sim-case-out_link_cut_held`` (case A, a frame cut for its buffer
       while credits are withheld, closed by its cut trailer, the next frames
       exact), ``sim-case-out_link_cut`` (the same with the return lane lost
       during the cut) and ``sim-case-clock_loss_line`` (case B, the
       sensor clock lost in frame 0, frame 1 exact); ``make spec-seq``, cases
       ``close_order`` and ``abort_subframe7`` (the model's traces).
   * - R5
     - Textureless background blocks outvote a target corner in the median.
     - high
     - Texture threshold, valid-only median, ties to zero motion, no-vector
       flag.
     - ``make depth`` (``r5_stationary``, ``r5_moving``);
       ``make -C tb/matcher test`` (untextured blocks);
       ``make -C tb/median test``.
   * - R6
     - The warp used ``d`` instead of ``v = -d``; error twice the motion.
     - high
     - ``v = -d`` fixed in the datapath note and the model.
     - ``make depth`` (``r6_plus_x``, ``r6_minus_x``, ``r6_plus_y``,
       ``r6_minus_y``: vector sign against ground truth); ``make sim``
       (moving target, every packet against the model).
   * - R7
     - A one-domain reset of a crossing FIFO lets the reader decode a stale
       pointer and read 11 old words.
     - medium
     - Reset of either side resets both; read side released after the write
       side; the front end discards pixels until a subframe-0 header.
     - ``make -C tb/common test`` (each side reset alone in mid-traffic, the
       all-ones Gray point, an access in the first cycle after each reset);
       ``make -C tb/sensor test`` (each domain reset alone); at the top level
       ``sim-case-reset_sensor``, ``reset_core``, ``reset_sys``,
       ``reset_sys_mid`` and ``reset_io`` (each domain alone in mid-traffic,
       with bound checks that no crossing FIFO or SDRAM port takes a transfer
       in reset). No FIFO port there was offered a transfer in the exact first
       cycle after release.
   * - R8
     - No read port for refinement, stall at each row start: 15.85 line
       periods per block row.
     - medium
     - Three windows in the store, 64-bit loads, own patch registers, row
       start preloaded, 12,100 cycles per block row.
     - ``make -C tb/matcher test`` (11,575 cycles per full-width block row,
       fails above 12,100).
   * - R9
     - Channel B needs 61 pins and banks 0 and 1 bond 60.
     - medium
     - Chip select of channel B on R1 (bank 8, D7), pulled up during
       configuration; CKE tied high on the board.
     - ``make pins`` (``scripts/check_pins.py`` against iodb.json).
   * - R10
     - The phase unit needs a two-row reorder buffer.
     - low
     - Reorder buffer of two rows in block RAM with SECDED.
     - ``make pnr`` utilization, ``runs/pnr_full``.
   * - S1
     - Sensor clock lost at line 300 of subframe 7: the restarted frame
       overwrites rows that the back end is still sending.
     - high
     - An abort in subframe 7 claims the buffer back; the back end cuts its
       frame, closes it with an invalid trailer and releases the buffer before
       the front end writes it.
     - ``make -C tb/seq test``, cases ``abort_sf7`` and
       ``abort_sf7_pending``; at the top level ``sim-case-clock_loss_back``
       (the clock lost in subframe 7 while the back end sends).
   * - S2
     - One upset in a reset synchronizer flop clears all three copies of the
       protected state.
     - high
     - One reset synchronizer per copy and domain, each in its copy of
       ``reset_ctrl``; a voted reset for the datapath; the clock monitor
       triplicated, with the sensor reset of each copy taken from the voted
       loss flag.
     - ``make -C tb/reset test`` (every reset synchronizer, the divider, the
       monitor state and both crossing synchronizers flipped in one copy in
       mid-traffic: no voted reset, no other copy reset, copies agree within
       the bound; the same flop flipped in two copies must reach the voted
       reset); ``make -C tb/sensor test``, case ``upsets`` (sensor and core
       copy resets of the receiver); ``make pnr`` checks that every cell of each
       copy, its reset synchronizers included, lies in its own region
       (``scripts/check_regions.py``); on the first run 41 cells were left
       just outside their bands (``runs/pnr_tmr``), so the separation is not
       yet met.
   * - S3
     - An upset in the lane alignment spoils every later frame with valid
       status.
     - high
     - The delay code, word offset, eye target, search step, word slot,
       training control and word skew are triplicated with voters. The eye
       search and the skew measurement are single, and a result that they
       spoil fails the verify step or the line checks. Sync words are still
       checked on every lane of every line; a mismatch is a line error, which
       invalidates the lines that read it, and repeated errors retrain the
       lanes before the next subframe 0.
     - ``make -C tb/sensor test`` (corrupted sync word, a five-line error
       burst with retraining; case ``upsets``: 18 single upsets in mid-traffic
       with pixels, line flags and delay codes unchanged, no retraining and
       copies agreeing within four cycles, and 4 during the power-up eye
       search; case ``upset_search``: an upset of the lane 2 search engine
       fails one training, which is repeated; case ``upsets_double``: the
       same bit in two copies must be caught).
   * - S4
     - An upset in the RMAP target ends register access for good.
     - high
     - A packet time-out returns the target to idle; a write is applied only
       after its data CRC. The command sequencer with its write strobe and
       held command, and the link state machine, are triplicated with a
       voter in every copy. The write buffer is kept once with SECDED, and
       every word is checked before the write is applied.
     - ``make -C tb/spw test``, cases ``timeout``, ``data_crc``, ``cut``,
       ``upset_held`` (write strobe, state, status, address and data of each
       copy flipped while a command with a bad data CRC is held),
       ``upset_rmap``, ``upset_single`` (double error refused, reply upsets
       seen as CRC errors), ``upset_link``;
       at the top level ``sim-case-rmap_access`` (every error case of the
       interface note, each followed by an access) and
       ``sim-case-spw_link_loss`` (disconnect, silence, parity and escape
       errors through a frame that arrives exactly).
   * - S5
     - A host write to a correction table changes a frame in flight.
     - high
     - Double-banked tables, bank recorded in the frame descriptor, writes to
       the bank in use refused and counted.
     - ``make -C tb/tapcorr test`` and ``make -C tb/phase test`` (refused
       writes), ``make -C tb/xcheck test`` (tables written through the port);
       at the top level ``sim-case-mid_frame_writes`` and
       ``sim-case-rmap_access`` (refused writes counted, frames unchanged).
       The refusal counts cannot be read by RMAP.
   * - F1
     - One full-width band per copy at half fill: the datapath took the free
       sites, legalisation pushed 1,003 to 1,318 copy cells out of their bands
       and 21 to 96 could not be moved back.
     - high
     - Three exclusive regions per unit, sized at about three quarters copy
       fill, and every other cell constrained to the rest of the die. The
       plain cells of each copy are bound inside its region before placement.
     - ``scripts/check_regions.py`` on the placed and routed netlist of every
       seed (``make pnr``); seen to fail on a copy outside its region
       (``make tmr-checks``).
   * - F2
     - A lockstep SDRAM control beside one PHY, with a stage towards the other
       channel alone, gives that channel every command one cycle late, and
       its half of every word comes from the neighbouring beat with valid
       check bits.
     - high
     - The control copies stay together near the top right corner. Command,
       bank, address, DQ enable and write start leave every copy through one
       stage towards each channel, voted at each pin group, and the read
       latency counts the stage.
     - ``make -C tb/sdram test`` (both channels' command pins and DQ enables
       change in the same cycle, every cycle), its ``lockstep-selftest`` with
       channel B alone staged, which must fail, and ``make sim-full`` on the
       staged control (``runs/sdram_staged``).
   * - F3
     - The region check failed only on overlapping rectangles, so two regions
       that touch, or with only a block RAM row between them, passed.
     - medium
     - The check measures the gap between every pair of a unit's regions and
       between the placed cells of its copies in logic rows and columns,
       skipping block RAM and DSP rows, and fails below two.
     - ``scripts/check_regions.py``; seen to fail on two regions that touch
       (``make tmr-checks``, ``regions_touch.csv``).
   * - A1
     - A sensor line error could not reach the line status, since the
       delay-buffer word has no spare bit and the warp wrote 0x8000 for it.
     - medium
     - A per-row line-error flag in the delay buffer and a difference code of
       its own, 0x8002, from which the phase unit sets status bit 1.
     - ``make -C tb/warp test``, ``make -C tb/phase test``,
       ``make -C tb/xcheck test``, ``make sim`` (row 20 of frame 1).
   * - A2
     - In subframe 7 the front end writes the buffer that the back end already
       reads. A writer that waits for the release stalls into an overrun and
       every frame is aborted.
     - high
     - The writer may write its buffer after the hand-over until the frame
       completes; the back end reads only rows already written.
     - ``make sim`` (``runs/top_sim``, run 2 failed before the fix).
   * - A3
     - After a reset of one end, the front end's record of which buffer the
       back end holds is stale: a core reset forgot a held buffer and a sys
       reset never released one.
     - high
     - Ownership is a claim that the back end answers, so either end's reset
       is repaired at the next frame start.
     - ``make -C tb/seq test``, cases ``core_reset`` and ``sys_reset``.
   * - A4
     - A line that starts in the cycle after the previous line end was written
       into the previous row pair of the delay buffer.
     - medium
     - The row base moves in the same cycle as the row slot.
     - ``make -C tb/xcheck test``, case ``warp_line_gap``.
