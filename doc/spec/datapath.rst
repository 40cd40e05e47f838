Datapath formats and arithmetic
===============================

This note fixes every data format, width and rounding rule of the image, so
that the RTL and the C++ model compute the same bits. Figures marked
*(assumed)* describe the sensor or a memory part and are not taken from a
datasheet. ``W`` is the image width (640) and ``H`` the number of image rows
of a subframe (480 at full size, a multiple of 16 and at least 32; short
simulation frames use a smaller ``H``).

Conventions used throughout:

- ``>>`` on a signed value is an arithmetic shift (floor division by a power
  of two). ``clamp(v, lo, hi)`` saturates.
- Multi-byte fields on the output link and in SDRAM words are little-endian.
- A SECDED codeword is ``{check, data}`` with the data in the low bits.

Sensor lanes
------------

The sensor drives eight data lanes and a forwarded clock, all LVDS at
300 Mb/s (150 MHz clock, both edges). Each lane carries 12-bit words, most
significant bit first, one word every 40 ns.

Lane mapping *(assumed)*. Pixels are sent in groups of four. Lane ``l`` for
``l`` in 0 to 3 carries tap A of pixel ``4g + l``, and lane ``l + 4`` carries
tap B of the same pixel. A line of ``W`` pixels is therefore 160 words per
lane.

Line format on every lane *(assumed)*:

=========  ==========================  ======================================
Word       Value                       Meaning
=========  ==========================  ======================================
0          ``0xFFF``                   SYNC0, never sent as pixel data
1          ``0x000``                   SYNC1
2          code                        line code, below
3..162     data                        160 payload words
163        CRC                         CRC-12 of this lane's 160 payload words
=========  ==========================  ======================================

A line is 164 words, 6.56 us, which is the shortest line period. Between
lines and between subframes every lane repeats the training word ``0x6B5``
*(assumed)*. The twelve rotations of ``0x6B5`` are all different, so it
fixes the word boundary. Pixel data never takes the value ``0xFFF``.

Line code: bits [11:9] give the type and bits [8:0] the row.

- ``3'b100``: header line, row field zero. It precedes row 0 of every
  subframe.
- ``3'b101``: image line, row field 0 to ``H - 1``.
- Any other type is a line error.

Header payload: on every lane word 0 is the subframe index (0 to 7) and word 1
the sensor's frame counter (12 bits). Words 2 to 159 are zero.

CRC-12: polynomial ``x^12 + x^11 + x^3 + x^2 + x + 1`` (``0x80F``), initial
value ``0xFFF``, no final inversion, fed with the 160 payload words most
significant bit first, shifting one bit at a time (no reflection). A line
whose CRC fails on any lane, whose code is unknown, or whose row is not the
expected next row, is a *line error*.

The receiver passes every image line to the core, including a line with an
error, and marks it in the line-end event. A header line with an error, or a
subframe index that differs from the sequencer's count, aborts the front-end
frame.

The line code is the bitwise majority of the eight lanes (a bit is one when at
least five lanes send one), and a lane that sends another code makes a line
error. Image lines are numbered by their position after the header, so a line
with a wrong row field is delivered as the expected row. A header has an error
when its row field is nonzero, when a lane differs from lane 0 in payload word
0 or 1, when word 0 is above 7, or when words 2 to 159 are not all zero. A
line of unknown type counts as an image line inside a subframe and as a header
with an error where a header is due. A header that arrives before row
``H - 1`` is delivered with its error flag set, so it aborts the frame and
does not start the next one. Image lines after row ``H - 1`` are dropped. The
subframe and frame fields of a header with an error are not defined.

Core pixel stream
-----------------

The sensor receiver delivers one pixel per core cycle at most, in row order,
as tap A and tap B (12 bits each, raw). After the last pixel of an image line
it delivers a line-end event that carries the line's error flag.

Tap correction and intensity
----------------------------

Per column ``x`` and tap ``t`` the correction tables hold an offset
``off[t][x]`` (12 bits, unsigned) and a gain delta ``g[t][x]`` (12 bits,
signed). The gain is ``2048 + g``. Zero tables are the identity, so a table
RAM that powers up cleared is a valid default (the SECDED codeword of zero
data is zero). Tables are double-banked, see the protection note.

For raw tap value ``r``:

.. code-block:: text

   if r >= sat_level:  c = 4095                       (saturated)
   else:               c = clamp(((r - off) * (2048 + g) + 1024) >> 11, 0, 4094)

``r - off`` is a signed 13-bit value and the product is signed. The corrected
value 4095 means *saturated* everywhere downstream.

Intensity for matching, per subframe ``k`` with a 3-bit shift ``ishift[k]``:

.. code-block:: text

   s = cA + cB                 (13 bits, 0 to 8190)
   I = min(255, s >> ishift[k])

Block matcher
-------------

Blocks are 16x16. Block ``(i, j)`` covers columns ``16i`` to ``16i + 15`` and
rows ``16j`` to ``16j + 15``, ``i`` in 0 to 39 and ``j`` in 0 to ``H/16 - 1``.
``cur`` is the intensity of subframe ``k`` (1 to 7) and ``ref`` that of
subframe 0.

Border rule: a reference read at column ``x`` or row ``y`` outside the image
reads ``ref[clamp(y, 0, H-1)][clamp(x, 0, W-1)]`` (edge replication). The
current block never leaves the image.

Integer search. For every ``d = (dx, dy)`` with ``dx, dy`` in -8 to 8:

.. code-block:: text

   SAD(d) = sum over u, w in 0..15 of |cur[16j+w][16i+u] - ref[16j+w+dy][16i+u+dx]|

``SAD`` is 16 bits (at most 65,280). The best candidate minimizes the key
``(SAD, |dx| + |dy|, dy, dx)`` compared lexicographically, with ``dy`` and
``dx`` compared as signed numbers. The key does not depend on the scan order,
so the hardware may scan in any order. Call the winner ``d0``.

Texture. Over the current block:

.. code-block:: text

   T = sum over w in 0..15, u in 0..14 of |cur[w][u+1] - cur[w][u]|
     + sum over w in 0..14, u in 0..15 of |cur[w+1][u] - cur[w][u]|

``T`` is 17 bits. The block is *textured* when ``T >= tex_threshold``. An
untextured block gets no vector (its valid flag is clear). Its search and
refinement may still run, and their result is discarded.

Refinement, in quarter pixels. Let ``q0 = 4 * d0``. A reference sample at
quarter-pixel offset ``q = (qx, qy)`` from pixel ``(x, y)`` is

.. code-block:: text

   X = x + (qx >> 2), fx = qx & 3, Y = y + (qy >> 2), fy = qy & 3
   p00 = ref[Y][X], p10 = ref[Y][X+1], p01 = ref[Y+1][X], p11 = ref[Y+1][X+1]
         (each with the border rule)
   s(q) = ((4-fx)(4-fy) p00 + fx(4-fy) p10 + (4-fx) fy p01 + fx fy p11 + 8) >> 4

and ``SADq(q)`` is the sum over the block of ``|cur - s(q)|``. For
``fx = fy = 0``, ``s`` is the plain pixel, so ``SADq(q0) = SAD(d0)``.

- Half step: evaluate ``q0 + (2a, 2b)`` for ``a, b`` in -1 to 1. The winner
  ``q1`` minimizes ``(SADq, |qx| + |qy|, qy, qx)`` over the nine.
- Quarter step: evaluate ``q1 + (a, b)`` for ``a, b`` in -1 to 1 with the same
  key. The winner is ``d``, in quarter pixels, each component in -35 to 35.

The refinement reads reference pixels at block offsets ``d0 - 1`` to
``d0 + 16`` in each axis, the 18x18 patch of the architecture.

Matcher output per block: ``d = (dx, dy)`` in quarter pixels (7-bit signed
each), the valid flag (textured), and the block position. The rest of the
design uses ``v = -d``, the displacement of a scene point from subframe 0 to
subframe ``k``.

Subframe 0 is not matched. Its vectors are zero and valid.

Vector median
-------------

The median of block ``(i, j)`` takes the 3x3 neighbourhood in the order
``n = 0..8`` of ``(dj, di)`` = (-1,-1), (-1,0), (-1,1), (0,-1), (0,0), (0,1),
(1,-1), (1,0), (1,1). Neighbours outside the block grid do not exist.
Candidates are the *valid* vectors of existing neighbours. For every candidate
``c`` the cost is ``sum over valid neighbours m of |c.vx - m.vx| + |c.vy - m.vy|``.
The output is the candidate of least cost, ties to the lowest ``n``. With no
valid candidate the output is ``(0, 0)`` with the *no-vector* flag set.

Warp
----

For output pixel ``p = (x, y)`` of subframe ``k`` let ``v = (vx, vy)`` be the
filtered vector of block ``(x >> 4, y >> 4)`` in quarter pixels.

.. code-block:: text

   X = x + (vx >> 2), fx = vx & 3, Y = y + (vy >> 2), fy = vy & 3
   rows Y0 = clamp(Y, 0, H-1), Y1 = clamp(Y+1, 0, H-1)
   cols X0 = clamp(X, 0, W-1), X1 = clamp(X+1, 0, W-1)
   for each tap t:  a_t = ((4-fx)(4-fy) t[Y0][X0] + fx(4-fy) t[Y0][X1]
                          + (4-fx) fy t[Y1][X0] + fx fy t[Y1][X1] + 8) >> 4

The four words of both taps are always read, whatever the weights. For the
error counts, each row of block ``i`` reads the 17 columns
``clamp(16i + (vx >> 2) + k, 0, W-1)`` for ``k`` in 0 to 16 from rows ``Y0``
and ``Y1`` (once when they are equal) for both taps, and every decode counts.

Difference word (16 bits), in priority order:

1. ``0x8000`` *invalid*: any of the eight words read has a SECDED double error.
2. ``0x8002`` *line error*: row ``Y0`` or ``Y1`` had a line error.
3. ``0x8001`` *saturated*: any of the eight words read is 4095.
4. Otherwise bits [12:0] hold ``aA - aB`` (two's complement, -4094 to 4094),
   bit 13 holds the no-vector flag of the block, bits [15:14] are zero.

Subframe 0 is warped with zero vectors, which reads ``t[y][x]`` exactly.

Phase unit
----------

For every pixel the eight difference words ``D0`` to ``D7`` of subframes 0 to
7 are read. If any is ``0x8000`` or ``0x8002`` the pixel is *invalid*, and if
any is ``0x8001`` it is *saturated*. Both give range 0 and confidence 0. An SDRAM
double error on a word, a reorder-buffer double error or a wiggling-table
double error makes the pixels involved invalid. Otherwise, with ``e_k`` the
sign-extended bits [12:0] of ``D_k``:

.. code-block:: text

   I1 = e0 - e2, Q1 = e1 - e3, I2 = e4 - e6, Q2 = e5 - e7   (14-bit signed)

CORDIC, vectoring mode, once for each frequency:

.. code-block:: text

   if I < 0: x = -I << 2, y = -Q << 2, z = 0x80000
   else:     x =  I << 2, y =  Q << 2, z = 0
   for i in 0..15:
       if y >= 0: x, y, z = x + (y >> i), y - (x >> i), (z + A[i]) mod 2^20
       else:      x, y, z = x - (y >> i), y + (x >> i), (z - A[i]) mod 2^20
   phase = ((z + 8) >> 4) mod 2^16
   amp   = min(65535, x >> 2)

``x`` and ``y`` are 20-bit signed registers and both updates of an iteration
use the values from before it. ``A[i] = round(atan(2^-i) * 2^20 / (2 pi))``:

.. code-block:: text

   131072  77376  40884  20753  10417   5213   2607   1304
      652    326    163     81     41     20     10      5

Wiggling correction, table ``Tf`` of 256 signed 16-bit phase offsets for each
frequency:

.. code-block:: text

   n = phase >> 8, f = phase & 255
   c = Tf[n] + (((Tf[(n+1) & 255] - Tf[n]) * f + 128) >> 8)
   phase' = (phase - c) mod 2^16

Range per frequency, in units of 0.5 mm, with ``UR1`` and ``UR2`` the
unambiguous ranges in the same units (14990 for 20 MHz and 19986 for 15 MHz):

.. code-block:: text

   r_f = (phase'_f * UR_f + 32768) >> 16

Every pixel runs this arithmetic on bits [12:0] of its words and reads
``Tf[n]`` and ``Tf[(n+1) & 255]`` for both frequencies, invalid and saturated
pixels too. Each of these four reads is counted, and a double error in one
makes the pixel invalid. The four difference words of an SDRAM word that
arrives with ``rdata_error`` are taken as ``0x8000``. Such a word counts one
double error, and each corrected channel word counts one single error.

Unwrapping. For ``n1`` in 0 to ``N1 - 1`` (outer loop) and ``n2`` in 0 to
``N2 - 1`` (inner loop), ``R1 = r1 + n1 * UR1``, ``R2 = r2 + n2 * UR2`` and
``e = |R1 - R2|``. The pair with the least ``e`` wins, the first in loop order
on a tie. Defaults are ``N1 = 4``, ``N2 = 3``. A count of 0 searches one wrap
like a count of 1, and ``w1`` above 16 acts as 16.

.. code-block:: text

   R    = min(65535, (w1 * R1 + (16 - w1) * R2 + 8) >> 4)
   a    = min(255, (amp1 + amp2) >> ashift)
   pen  = min(255, e >> eshift)
   conf = max(0, a - pen), halved (>> 1) if any D_k has the no-vector flag

Output pixel: 16-bit range ``R`` and 8-bit confidence.

Registers that the datapath uses
--------------------------------

These values are captured into the frame descriptor at the front-end frame
start. The reset values below are also the model's defaults.

===================  =====  ========  =======================================
Name                 Bits   Reset     Use
===================  =====  ========  =======================================
``sat_level``        12     4094      raw level treated as saturated
``ishift[0..7]``     3      5         intensity shift per subframe
``tex_threshold``    17     2048      texture threshold
``ur1``, ``ur2``     16     14990,    unambiguous ranges, 0.5 mm units
                            19986
``n1``, ``n2``       3      4, 3      wrap counts searched
``w1``               5      10        weight of frequency 1, out of 16
``ashift``           4      4         amplitude shift of the confidence
``eshift``           4      2         residual shift of the confidence
``tap_bank``         1      0         correction-table bank in use
``wig_bank``         1      0         wiggling-table bank in use
===================  =====  ========  =======================================

SDRAM memory map
----------------

The two channels form one memory of 64-bit words. Bits [31:0] of a word are on
channel A and bits [63:32] on channel B. Each channel stores its 32 data bits
with their own 8 check bits. A 24-bit word address ``a`` maps to column
``a[8:0]``, bank ``a[10:9]`` and row ``a[23:11]`` (4 banks, 8192 rows, 512
columns per part, *(assumed)*). Every transfer is a burst of 8 words on an
8-word boundary.

===================  ==================================  =====================
Region               Word address                        Size
===================  ==================================  =====================
Reference buffer r   ``0x000000 + r * 0x010000``         ``H * 80`` words
Difference buffer b  ``0x100000 + b * 0x100000``         ``H * 1280`` words
===================  ==================================  =====================

- Reference row ``y``: words ``base + y * 80 + x / 8``, byte ``x mod 8`` of the
  word holds intensity pixel ``x``.
- Difference row ``y`` of subframe ``k``: words
  ``base + y * 1280 + k * 160 + x / 4``, bits ``[16m+15:16m]`` hold pixel
  ``4 * (x / 4) + m``. The eight subframes of a row are one run of 1280 words.

Output link packets
-------------------

The framer produces packets as byte strings. A packet is sent as a pair of
start symbols (K27.7 on both lanes), its bytes with byte ``2n`` on lane 0 and
byte ``2n + 1`` on lane 1, and a pair of end symbols (K29.7 on both lanes).
Every packet has an even length. Between packets both lanes send K28.5. Each
lane keeps its own running disparity, starting negative after training.
The CRC-32 is the IEEE 802.3 one (reflected, polynomial ``0x04C11DB7``,
initial value and final inversion ``0xFFFFFFFF``) over every byte before it,
appended little-endian.

Header packet (20 bytes):

======  =====  ==============================================================
Offset  Bytes  Field
======  =====  ==============================================================
0       1      ``0x01``
1       2      frame number
3       2      width ``W``
5       2      rows ``H``
7       2      ``ur1`` of the frame's descriptor
9       2      ``ur2``
11      1      sensor frame counter from the subframe-0 header, low 8 bits
12      4      zero
16      4      CRC-32
======  =====  ==============================================================

Line packet (``3W + 8`` bytes, 1928 at full width):

======  =====  ==============================================================
Offset  Bytes  Field
======  =====  ==============================================================
0       1      ``0x02``
1       2      row ``y``
3       3W     pixel ``x`` at ``3 + 3x``: range (2 bytes), confidence (1 byte)
3+3W    1      line status: bit 0 valid, bit 1 sensor line error,
               bit 2 memory double error, other bits zero
4+3W    4      CRC-32
======  =====  ==============================================================

A line is valid when none of its pixels is invalid and no double error touched
it. Bit 1 is set when any input pixel of the line came from a row with a line
error, bit 2 when an SDRAM, reorder-buffer, delay-buffer or table double error
touched it. The status follows the pixels because it is known only at the end
of the line. Bit 1 of row ``y`` is set when any difference word of the row,
in any subframe, is ``0x8002``. Bit 2 is set when any difference word of the
row is ``0x8000``, or any SDRAM or reorder-buffer word of the row or any table
read of its pixels had a double error. It is also set on every line of a
frame whose wiggling-table bank held a double error at the scrub's start pass
(specification, section *Protection*).
The phase unit sees only the words, so these rules are stated on the words.

Trailer packet (20 bytes):

======  =====  ==============================================================
Offset  Bytes  Field
======  =====  ==============================================================
0       1      ``0x03``
1       2      frame number
3       1      status: bit 0 frame valid, bit 1 cut, bit 2 sensor line error
               seen, bit 3 memory double error seen
4       2      line packets sent
6       2      sensor line errors in the frame's subframes
8       2      corrected single errors counted during the frame
10      2      double errors counted during the frame
12      4      zero
16      4      CRC-32
======  =====  ==============================================================

The frame is valid when it was not cut, every line was sent valid and no
double error was counted during the frame, so a double error that touched no
line (a line-buffer word or a tap-table read, say) still marks the frame
invalid. The frame number counts front-end frames completed since reset,
starting at 0; an aborted front-end frame takes no number.

Status bit 2 is set when the line-error count is nonzero and bit 3 when the
double-error count is nonzero. The counts saturate at 65535. They cover the
decodes of the frame's own data, the matcher's window and current-block
reads, the warp's reads of its subframes and the phase unit's reads of its
rows, what the tap scrub finds while the frame runs, and what the wiggling
scrub's start pass finds in the frame's bank.
Corrections on the line buffers' SDRAM reads of the band count at ``0x54``
only. A band word read with a double error counts as a line-buffer double
error when the matcher reads it. The C++ model follows the start pass but has
no tap scrub, so tap-table errors that the scrub finds are not in its counts.

Return lane
-----------

The receiver sends 8b/10b at 37.5 Mb/s. It repeats the status triplet K28.1,
status byte, credit byte, optionally separated by K28.5. Status bit 0 is lock
(both forward lanes aligned), bit 1 is ready. The credit byte is the total
number of line packets granted since the receiver last gained lock, modulo 256.
The transmitter may start line packet number ``s`` (counted from 0 since the
link came up, modulo 256) when ``(credit - s) mod 256`` is in 1 to 127. Header
and trailer packets need no credit.
