I/O timing
==========

Every pin group has a timing budget that the routed design must meet. nextpnr
times neither the paths between pads and registers nor the SDRAM read window,
so ``scripts/check_io.py`` checks them on the delay dump that
``syn/route_delays.py`` writes after routing. The budgets depend on which
primitive holds each register, so the check also confirms that primitive and
its clock.

Pin groups
----------

=======================  ===========================  ==================  ==========================================
Group                    Register                     Clock               Budget
=======================  ===========================  ==================  ==========================================
SDRAM clock              ODDRX1F                      ``clk_sys``,        reference of the command and data paths
                                                      inverted
SDRAM commands, address  output register of the I/O   ``clk_sys``         setup and hold at the part against its
and mask                 cell                                             clock
SDRAM write data and     fabric register per bit      ``clk_sys``         as the commands
enable
SDRAM read data          input register of the I/O    ``clk_sdr``         read window at the capture edge, then
                         cell                                             2.5 ns into ``clk_sys``
Sensor lanes             IDDRX2F behind a DELAYF      bank 6 edge clock,  eye reachable by the delay line
                                                      ``clk_sensor``
Sensor reset, trigger    fabric register              ``clk_sys``         driven by a register, no logic after it
Link lanes and clock     ODDRX2F                      bank 7 edge clock,  lane to clock skew at the pins
                                                      ``clk_io``
Link return lane         IDDRX2F                      bank 7 edge clock   none, eight samples per bit
SpaceWire in             IDDRX2F                      bank 7 edge clock   data to strobe skew
SpaceWire out            fabric register              ``clk_sys``         data to strobe skew
Oscillator               dedicated PLL input          none                reaches the two PLLs alone
=======================  ===========================  ==================  ==========================================

Figures
-------

The part and board figures are assumed until the board is designed. The check
reads this table, so a figure is changed here only.

==========================  =========  ===================================================
Figure                      Value      Meaning
==========================  =========  ===================================================
``t_is``                    1.5 ns     SDRAM input setup *(assumed, as the SDRAM note)*
``t_ih``                    0.8 ns     SDRAM input hold *(assumed)*
``t_ac``                    5.4 ns     SDRAM access time at CAS latency 2 *(assumed)*
``t_oh``                    2.7 ns     SDRAM output hold *(assumed)*
``board_sdram_clock``       1.0 ns     board delay of the SDRAM clock *(assumed)*
``board_sdram_data``        1.0 ns     board delay of the read data *(assumed)*
``board_sdram_match``       0.1 ns     mismatch of any SDRAM trace against the clock *(assumed)*
``sensor_bit``              3.333 ns   sensor bit, both edges of the 150 MHz forwarded clock
``sensor_eye_loss``         1.0 ns     jitter and edge spread of a sensor lane *(assumed)*
``delay_step``              0.025 ns   one DELAYF step *(assumed)*
``delay_steps``             127 steps  DELAYF range
``link_bit``                3.333 ns   link bit, both edges of ``lnk_clk``
``link_receiver_aperture``  0.6 ns     setup plus hold of the link receiver *(assumed)*
``link_board_skew``         0.2 ns     board skew between the link pairs *(assumed)*
``spw_sample``              3.333 ns   SpaceWire sample, two per ``eclk_io`` period
``spw_external_skew``       1.0 ns     data to strobe skew of the far end and cable *(assumed)*
``spw_output_skew``         1.0 ns     data to strobe skew allowed at our pins *(assumed)*
==========================  =========  ===================================================

Cell figures are the Trellis timing database of speed grade 8. An output path
takes the best and the worst corner of the I/O buffer of the pin's standard
(LVCMOS33 output 1.82 to 2.19 ns and input 0.92 to 0.97 ns, LVDS output 0.96 ns
and input 0.44 ns), and every path takes the routed delay of each connection.

SDRAM
-----

The SDRAM clock leaves an ODDRX1F on ``clk_sys`` inverted, so it rises at the
pin half a period (``T/2``, 5 ns) after the ``clk_sys`` edge that launches a
command. With ``d`` the delay from that edge to a pin, a command meets the
part when

- setup: ``T/2 + d_clk,min - d_cmd,max - board_sdram_match - t_is >= 0``
- hold: ``T/2 + d_cmd,min - d_clk,max - board_sdram_match - t_ih >= 0``

``d`` is the routed clock delay to the register, the register's clock to
output, the route to the buffer and the output buffer. For a command in an I/O
cell register the route is the cell's own wire. The write data and enable of
every DQ bit leave fabric registers, so their ``d`` holds the fabric route to
the pad, and the enable passes the inverter that nextpnr puts in front of the
buffer's T input. They take the same two conditions.

A READ word is driven by the part on the clock edge half a period before the
``clk_sys`` edge ``n + 6`` of the SDRAM note and held until the next. At the
FPGA pins it is valid from ``-T/2 + d_clk,max + t_ac + flight`` to
``T/2 + d_clk,min + t_oh + flight`` after edge ``n + 6``, where ``flight`` is the
sum of the two board delays. The input register captures on ``clk_sdr``, the lag
of PLL A's settings (7.5 ns) after that edge, plus its routed clock delay.

- setup: the capture edge less the start of the window, the input buffer, the
  route to the register and its setup (0.317 ns) is at least zero
- hold: the end of the window plus the best input buffer and the route, less
  the capture edge and the hold (0.258 ns), is at least zero

Note that ``d_clk`` puts the SDRAM clock about 3 ns after the ``clk_sys``
edge, and the SDRAM note's read timing counts it.

The word then passes from the input register to a ``clk_sys`` register, and
that path must be shorter than the period less the lag (2.5 ns). The crossing list
checks the same path as its fixed-phase row.

Sensor lanes
------------

Each lane is captured by an IDDRX2F on the bank 6 edge clock, which comes from
``sen_clk`` through ECLKSYNCB, and its data pass a DELAYF stepped by the eye
search. The phase of a lane against the clock is unknown, so the delay line
must place the sampling point inside the eye whatever the phase. A delay range
``R`` leaves a gap of ``sensor_bit - R`` of sampling points it cannot reach, and
the eye is ``sensor_bit - sensor_eye_loss`` less the IDDRX2F aperture (setup
plus hold, 0.382 ns). The gap must be smaller than the eye:
``3.333 - 3.175 = 0.158 ns`` against 1.95 ns.

The check confirms the IDDRX2F, the edge clock from ``sen_clk``, the delay line
with its three control inputs, and that the data reach the IDDRX2F without
fabric routing. It reports the spread of the data arrival against the edge
clock over the eight lanes, which the eye search takes up. ``sen_reset_n`` and
``sen_trigger`` must come straight from registers so that no glitch reaches the
sensor.

Output link
-----------

The two lanes and ``lnk_clk`` leave ODDRX2F cells on the same edge clock, and
the receiver samples each lane a quarter of a clock period (half a bit) after
each clock edge. The skew of a lane against the clock at the pins must stay
within ``link_bit / 2 - link_receiver_aperture / 2 - link_board_skew``, which is
1.167 ns. The return lane is sampled eight times per bit by an IDDRX2F, and
the bit recovery takes any phase, so only its capture cell is checked.

SpaceWire
---------

Data and strobe are each sampled by an IDDRX2F every ``spw_sample`` and a bit is
taken at every change of their exclusive OR. A skew between them of a whole
sample would make one transition look like two, so the skew inside the FPGA
must stay below ``spw_sample - spw_external_skew`` less the IDDRX2F aperture,
1.95 ns. On the way out, data and strobe leave fabric registers on
``clk_sys``, and their skew at the pins must stay below ``spw_output_skew``.

Limits of the check
-------------------

- The clock delays are measured from the last wire of the global or edge
  clock spine, because nextpnr binds the spines without pips. Both ends of
  every budget above hang off the same clock tree, except the SDRAM read
  capture, whose ``clk_sdr`` and ``clk_sys`` share PLL A and the same kind of
  global buffer.
- Routed delays are nextpnr's worst case. Only the buffers take a best corner.
- The DELAYF step is not in the timing database.

Results
-------

The check has not run on the whole design, because no seed has been routed.
Every place-and-route seed runs it on its own dump (Makefile, target
``pnr``), and its figures belong in the record of that run.

On the small pinned design of the I/O check's own test, which places every
pin of the sensor, link, SpaceWire and SDRAM channel A groups at its site
(run record ``runs/xio_checks``), the read capture missed setup by 0.773 ns
with a lag of 6 ns and met it by 0.727 ns with a lag of 7.5 ns, where the
transfer into ``clk_sys`` kept 1.19 ns of its 2.5 ns. The design now uses
7.5 ns (``SDR_SHIFT_STEPS`` of 30) with ``READ_LATENCY`` kept, since the
capture edge stays before the next ``clk_sys`` edge.
