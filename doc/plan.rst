Intra prediction and reconstruction unit
========================================

The unit ``ipr`` is the intra prediction and reconstruction stage of an MPEG-5
EVC decoder core. It takes unit commands, dequantized coefficients and
configuration packets from the parser, predicts each unit from its
reconstructed neighbors, adds the inverse-transformed residual and sends the
reconstructed samples to the deblocking filter. It is built flat in ASAP7 for
800 MHz at the SS corner (0.63 V, 100 C). One copy sits in each of the two
decoder cores of a 4K television SoC, and each copy carries half of a 4K120
stream.

Pictures are 10-bit 4:2:0 and up to 4096 luma samples wide. They are coded in
CTUs of 64 x 64 luma samples, which is 32 x 32 samples of each chroma
component. Units are square, from 4 x 4 to 32 x 32 for luma and up to 16 x 16
for chroma. Under the split-unit coding order a unit can be predicted from its
left neighbors, its right neighbors or both.

The port timing, the beat formats, the handshake and the ordering rules are
given in *Ports and interface*.


Data flow
---------

The parser stream enters on ``clk_prs`` and crosses into ``clk_core`` through
a 16-entry FIFO. The packet decoder sends configuration packets and unit
commands to the sequencer and coefficients to the inverse transform. The
sequencer walks the CTUs, works out which reference samples of the next unit
are available, and starts the prefetch of that unit from the neighbor stores
while the current unit is predicted. The reference builder merges the
prefetched samples with the edges of the unit just before, substitutes and
smooths them, and writes one bank of the reference array. The lanes predict
``LANES`` samples per cycle. The reconstruction stage adds the residual,
clips, hands the unit's edges back to the stores and packs four samples per
beat for the deblocking port.

.. list-table:: Modules (cells are estimates at two lanes, before scan, clock gates and buffering)
   :header-rows: 1
   :widths: 14 14 56 10

   * - unit
     - module
     - job
     - cells
   * - input FIFO
     - ``ipr_afifo``
     - 16 x 128-bit flop FIFO, Gray pointers, write-side packet framing
     - 3,000
   * - packet decoder
     - ``ipr_parse``
     - packet rules, picture-active flag, coefficient routing
     - 1,500
   * - sequencer
     - ``ipr_seq``
     - configuration registers, CTU walk, availability, look-ahead, dispatch
     - 2,500
   * - inverse transform
     - ``ipr_itx``
     - column pass, transpose pool (TP0 to TP3), row pass, residual FIFO
     - 30,000
   * - neighbor stores
     - ``ipr_nbr``
     - seven 256 x 128 SRAMs, arbitration, read-modify-write
     - 3,000
   * - reference builder
     - ``ipr_refb``
     - gather, edge bypass, substitution, smoothing, DC, bank write
     - 6,000
   * - reference array
     - ``ipr_refa``
     - two banks of 226 samples, bank select, coarse window select
     - 9,000
   * - prediction lane
     - ``ipr_lane`` x LANES
     - fine tap select, four-tap interpolation, two-sided blend
     - 2 x 5,000
   * - reconstruction
     - ``ipr_recon``
     - residual add, clip, beat packing, pipeline hold
     - 2,000
   * - output stage
     - ``ipr_out``
     - four-entry output FIFO on the deblocking port
     - 500

The table adds up to 67,500 cells, against the 50,000 first planned for the
block. The transform dominates because DST-VII and DCT-VIII have no butterfly,
so each pass needs 32 x LANES multipliers of 16 by 8 bits, 128 in all at two
lanes.

The first synthesis at two lanes gave 115,811 cells: the transform 48,587,
the reference builder 27,220, the reference array 20,510, the sequencer
4,892, the input FIFO 3,564, each lane about 3,450, the neighbor stores 2,775
and the rest 1,371 (run record r01). Each multiplier costs about 267 cells
with its share of the adder tree. The reference builder holds a 2,240-bit
staging array and 224 smoothing filters that work in one cycle, and the
array's two 35-sample windows cost about 365 two-input multiplexers per bit;
the estimate left these out. The planned size is therefore corrected to
about 116,000 cells at synthesis. Two lanes stay, because one lane cannot
carry the stream.

SRAMs, clock gates and synchronizers sit behind the wrappers
``ipr_sram_256x128``, ``ipr_sram_128x64``, ``ipr_cg``, ``ipr_sync`` and
``ipr_rst_sync``. Only control and valid flops have a reset. Data and storage
flops are qualified by their valid bits.

Sizing
~~~~~~

**LANES = 2.** The parameter ``LANES`` sets how many samples are predicted,
transformed and reconstructed per cycle. It must be 1 or 2, because at four
lanes both transform passes need a transpose access on every cycle, and
neither the rate nor the loop bound then holds. One lane is correct at one
sample per cycle, but it cannot carry the stream, because even a
32 x 32 unit then delivers 1,024 samples in 1,034 cycles, below the mean need
derived in `Throughput`_. The build therefore uses two lanes.


Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 26 10 12 52

   * - port
     - direction
     - clock
     - purpose
   * - ``clk_core``, ``rst_core_n``
     - in
     -
     - core clock and its reset, active low
   * - ``clk_prs``, ``rst_prs_n``
     - in
     -
     - parser clock and its reset, active low
   * - ``prs_valid``, ``prs_ready``, ``prs_data[127:0]``
     - in, out, in
     - ``clk_prs``
     - parser stream
   * - ``dbk_valid``, ``dbk_ready``, ``dbk_data[63:0]``
     - out, in, out
     - ``clk_core``
     - reconstructed samples to the deblocking filter
   * - ``scan_en``, ``test_mode``, ``scan_in[15:0]``, ``scan_out[15:0]``
     - in, in, in, out
     - both
     - scan test

Both streams are valid/ready handshakes. *Ports and interface* gives their
timing, beat formats and rules.


Packets
-------

The parser stream is a sequence of packets. A packet is a header beat followed
by the number of payload beats that the header states. The header's type
selects one of four packets.

.. list-table::
   :header-rows: 1
   :widths: 10 26 64

   * - type
     - packet
     - payload
   * - 0
     - configuration
     - none
   * - 1
     - unit command
     - none
   * - 2
     - coefficients
     - N x N / 8 beats for the unit command just before it
   * - 3
     - reserved
     - skipped whole

Configuration
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - bits
     - field
   * - 31:16
     - picture width in luma samples, a multiple of 8 from 8 to 4096
   * - 32
     - coding-order enable (1: right availability flags are honoured)

A configuration packet starts a new picture. It takes effect once every
earlier unit has left the pipeline, that is, once the last group of that unit
has passed reconstruction, so no unit in flight sees a new width or
coding-order enable. Nothing of the previous picture is available to the new
one.

Unit command
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - bits
     - field
   * - 17:16
     - component: 0 Y, 1 Cb, 2 Cr (3 drops the command)
   * - 29:18
     - x0 in samples of its component
   * - 41:30
     - y0 in samples of its component
   * - 44:42
     - log2 of the size N: 2 to 5 for Y, 2 to 4 for Cb and Cr (other values drop the command)
   * - 50:45
     - mode: 0 DC, 1 planar, 2 bi-directional, 3 to 32 angular (33 to 63 drop the command)
   * - 51
     - left available
   * - 52
     - right available
   * - 54:53
     - horizontal transform type: 0 DCT-II, 1 DST-VII, 2 DCT-VIII (3 drops the command)
   * - 56:55
     - vertical transform type, coded as bits 54:53
   * - 57
     - coded: a coefficient packet follows

x0 and y0 are multiples of N. You must send the units of one CTU together and
the CTUs in raster order, and in each coding unit the luma unit comes before
its Cb and Cr units. A unit never lies outside the picture width. Every
sample of the row above that a unit reads must have been reconstructed by a
unit of the current picture.

Inside a CTU the units follow the split order: the four quadrants of a split in
Z order, or, with coding order enabled, the right column of a split before its
left one. The stores keep a unit's edge columns only (see `Neighbor stores`_),
and in split order no unit reads a below-left or below-right sample from the
inside of an earlier, larger unit. A stream in another order is predicted as
specified wherever that holds.

Coefficients
~~~~~~~~~~~~

Coefficient i of the packet (0 to N x N - 1) is c[v][u] with i = u x N + v,
where u is the horizontal frequency (column) and v the vertical frequency
(row). The packet is therefore in column-major order, and each column of a
32 x 32 unit fills four beats. Coefficients are 16-bit two's complement.

Decoder rules
~~~~~~~~~~~~~

- A unit command with coded = 0 is passed on at once.
- A unit command with coded = 1 is held. If the next packet is a coefficient
  packet with exactly N x N / 8 payload beats, its payload goes to the
  transform, and the command is passed to the sequencer once the last
  coefficient beat has been accepted. Otherwise the held command is dropped
  and the next packet is handled as usual. A coefficient packet with a wrong
  count is skipped whole.
- A coefficient packet with no held coded command is skipped, and so is a
  reserved packet.
- Either reset drops a held coded command, so a coefficient packet that is
  the first packet after a reset is skipped.
- A configuration packet is passed on in stream order.
- Units and their coefficient packets are dropped while no picture is active.
  A picture becomes active when a configuration packet passes the decoder.
  Only the core reset clears this flag.
- A dropped command never reaches the sequencer. It counts as no unit for
  availability (the CTU processed just before, the unit just before), for
  the edge bypass or for the CTU walk.


Prediction
----------

The formulas of this section are the unit's own, written to the statement of
work, and do not reproduce the decoding process of the EVC standard.

Samples are 10-bit (0 to 1023). N is the unit size, Wc the width of the
component (W for luma, W / 2 for chroma) and S the CTU size of the component
(64 for luma, 32 for chroma). Unit (x0, y0) lies in CTU (cx, cy) =
(x0 / S, y0 / S). Every formula below is bit exact, divisions are integer
divisions, and ``>>`` is an arithmetic shift.

Reference lines
~~~~~~~~~~~~~~~

::

   top row        T[i] = sample (x0 + i, y0 - 1)    i = -N .. 2N-1
   left column    L[j] = sample (x0 - 1, y0 + j)    j = 0 .. 2N-1
   right column   R[j] = sample (x0 + N, y0 + j)    j = 0 .. 2N-1

Availability
~~~~~~~~~~~~

A position (x, y) is available to unit U when all of these hold:

1. 0 <= x < Wc and y >= 0.
2. If y < cy x S, the position lies in the CTU row above and is available.
3. If y >= cy x S, then y < (cy + 1) x S, and either

   - cx x S <= x < (cx + 1) x S, and the 4 x 4 block of this component that
     holds (x, y) has been reconstructed by an earlier unit of the current
     CTU, or
   - x < cx x S, the CTU processed just before the current one is
     (cx - 1, cy), and its 4 x 4 block that holds (x, y) has been
     reconstructed.

   Positions with x >= (cx + 1) x S are unavailable.
4. L[j] also needs the unit's left flag. R[j] needs the right flag and the
   coding-order enable. T needs no flag.

A block counts as reconstructed once any earlier unit of the picture has
reconstructed it, the unit just before U included, and a dropped unit
reconstructs nothing. By rule 3 the right column of a unit on the right edge of
its CTU is unavailable, so it is substituted, while the unit still predicts
from both sides and blends when both flags are set.

Reference bank
~~~~~~~~~~~~~~

Each bank of the reference array holds 226 entries of 10 bits, in path order
for the largest size:

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - entry e
     - content
   * - 0 to 63
     - L[63 - e], the left column from the bottom up
   * - 64 to 159
     - T[e - 96], the top row from x0 - 32 to x0 + 63
   * - 160 to 223
     - R[e - 160], the right column from the top down
   * - 224
     - DC_L
   * - 225
     - DC_R

A unit of size N uses only L[0..2N-1], T[-N..2N-1] and R[0..2N-1]. The other
entries count as unavailable.

Substitution
~~~~~~~~~~~~

Entries 0 to 223 are taken in index order. An unavailable entry takes the
value of the nearest available entry with a lower index. If there is none, it
takes the value of the available entry with the lowest index. If no entry is
available, every entry is 512.

Smoothing
~~~~~~~~~

Smoothing applies to luma units with N >= 8 whose mode is neither DC (0) nor
bi-directional (2). Every right-hand side uses the substituted, unsmoothed
values.

::

   T[i] = (T[i-1] + 2 T[i] + T[i+1] + 2) >> 2        -N < i < 2N-1
   L[0] = (T[-1]  + 2 L[0] + L[1]   + 2) >> 2
   L[j] = (L[j-1] + 2 L[j] + L[j+1] + 2) >> 2        0 < j < 2N-1
   R[0] = (T[N]   + 2 R[0] + R[1]   + 2) >> 2
   R[j] = (R[j-1] + 2 R[j] + R[j+1] + 2) >> 2        0 < j < 2N-1

T[-N], T[2N-1], L[2N-1] and R[2N-1] keep their values.

DC values
~~~~~~~~~

Both come from the substituted, unsmoothed samples.

::

   DC_L = (sum T[0..N-1] + sum L[0..N-1] + N) >> (log2N + 1)
   DC_R = (sum T[0..N-1] + sum R[0..N-1] + N) >> (log2N + 1)

One-sided prediction
~~~~~~~~~~~~~~~~~~~~

Each side predicts the whole unit from a top line A and a side line B, using
the smoothed lines where smoothing applies. The left side uses A[i] = T[i] and
B[j] = L[j] at column xs = x. The right side uses the mirrored top line
A[i] = T[N-1-i] and B[j] = R[j] at the mirrored column xs = N - 1 - x.

::

   clampA(i) = min(max(i, -N), 2N-1)
   clampB(j) = min(max(j, 0), 2N-1)
   clip(v)   = min(max(v, 0), 1023)

   mode 0, DC
     P = DC_L on the left side, DC_R on the right side

   mode 1, planar
     P = ((N-1-xs) B[y] + (xs+1) A[N] + (N-1-y) A[xs] + (y+1) B[N] + N) >> (log2N + 1)

   mode 2, bi-directional
     P = (A[xs] + B[y] + 1) >> 1

   modes 3 to 12, horizontal family
     pos = (xs+1) a,  idx = pos >> 5,  f = pos & 31
     P = clip((sum over k = 0..3 of F[f][k] B[clampB(y + idx - 1 + k)] + 32) >> 6)

   modes 13 to 32, vertical family
     pos = (y+1) a,  idx = pos >> 5 (rounds toward minus infinity),  f = pos & 31
     P = clip((sum over k = 0..3 of F[f][k] A[clampA(xs + idx - 1 + k)] + 32) >> 6)

DC, planar and bi-directional never exceed 1023 and need no clip. The angle a
of each angular mode is:

.. list-table:: Horizontal family
   :header-rows: 1

   * - mode
     - 3
     - 4
     - 5
     - 6
     - 7
     - 8
     - 9
     - 10
     - 11
     - 12
   * - a
     - 32
     - 29
     - 26
     - 21
     - 17
     - 13
     - 9
     - 5
     - 2
     - 0

.. list-table:: Vertical family
   :header-rows: 1

   * - mode
     - 13
     - 14
     - 15
     - 16
     - 17
     - 18
     - 19
     - 20
     - 21
     - 22
   * - a
     - -32
     - -29
     - -26
     - -23
     - -20
     - -17
     - -13
     - -9
     - -5
     - -2
   * - mode
     - 23
     - 24
     - 25
     - 26
     - 27
     - 28
     - 29
     - 30
     - 31
     - 32
   * - a
     - 0
     - 2
     - 5
     - 9
     - 13
     - 17
     - 21
     - 26
     - 29
     - 32

The four-tap filter F[f][k] is a Keys cubic kernel (a = -0.5) sampled at
f / 32, scaled by 64 and rounded half away from zero, with the rounding error
put on the larger of the two centre taps. Every row sums to 64.
``model/tables.py`` generates it (``FILTER``):

==  =====  =====  =====  =====  ==  =====  =====  =====  =====
 f  k = 0  k = 1  k = 2  k = 3   f  k = 0  k = 1  k = 2  k = 3
==  =====  =====  =====  =====  ==  =====  =====  =====  =====
 0      0     64      0      0  16     -4     36     36     -4
 1     -1     64      1      0  17     -4     33     39     -4
 2     -2     64      2      0  18     -3     30     41     -4
 3     -2     62      4      0  19     -3     28     44     -5
 4     -3     61      6      0  20     -3     25     47     -5
 5     -4     61      8     -1  21     -2     22     49     -5
 6     -4     59     10     -1  22     -2     20     51     -5
 7     -4     57     12     -1  23     -2     17     54     -5
 8     -5     56     15     -2  24     -2     15     56     -5
 9     -5     54     17     -2  25     -1     12     57     -4
10     -5     51     20     -2  26     -1     10     59     -4
11     -5     49     22     -2  27     -1      8     61     -4
12     -5     47     25     -3  28      0      6     61     -3
13     -5     44     28     -3  29      0      4     62     -2
14     -4     41     30     -3  30      0      2     64     -2
15     -4     39     33     -4  31      0      1     64     -1
==  =====  =====  =====  =====  ==  =====  =====  =====  =====

Sides and blend
~~~~~~~~~~~~~~~

The effective flags are left = the left flag, and right = the right flag and
the coding-order enable.

- With only the right side effective, the prediction is P_right.
- With only the left side effective, or with neither, it is P_left.
- With both, the two sides are blended by distance::

     pred = ((2N-1-2x) P_left + (2x+1) P_right + N) >> (log2N + 1)

The flags only choose the sides. Availability still applies to every
reference sample.


Transform
---------

The matrices M_t,N[k][n] (k the frequency, n the position) are 8-bit signed
integers, generated by ``matrix(kind, size)`` in ``model/tables.py``. ``round``
rounds half away from zero.

::

   DCT-II    M[0][n] = 64
             M[k][n] = round(64 sqrt(2) cos(pi (2n+1) k / (2N)))             k > 0
   DST-VII   M[k][n] = round(128 sqrt(N / (2N+1)) sin(pi (2k+1) (n+1) / (2N+1)))
   DCT-VIII  M[k][n] = round(128 sqrt(N / (2N+1)) cos(pi (2k+1) (2n+1) / (4N+2)))

No entry exceeds 90 in magnitude. With vt the vertical and ht the horizontal
transform type of the unit, the two passes are::

   column pass   g[y][u] = clip16((sum over v of M_vt,N[v][y] c[v][u] +  64) >>  7)
   row pass      r[y][x] = clip16((sum over u of M_ht,N[u][x] g[y][u] + 512) >> 10)

clip16 clips to -32768 .. 32767. A sum of 32 products of a 16-bit value and an
entry of at most 90 stays below 2^27, so each accumulator needs 28 bits
signed. Uncoded units have r = 0.

The column pass is output stationary. For each column u it produces
g[y][u] for y = 0 to N - 1, LANES values per cycle, each a sum of N products.
It writes four values per word to the transpose store, and the row pass
reads them back in groups of four rows (see `Transpose store`_).


Reconstruction
--------------

::

   rec[y][x] = clip(pred[y][x] + r[y][x])

The reconstructed samples go to the deblocking port in raster order, four to
a beat. The unit's rows with y mod 4 = 3, its right column and its left column
go to the neighbor stores, and the samples on the next unit's reference lines
go to the edge bypass.


Stores
------

The 256 x 128 macro is ``fakeram_256x128`` (16.72 x 84.0 um) and the 128 x 64
macro is ``fakeram7_128x64`` (16.72 x 21.6 um). Both are single-port and have
no write mask, so every partial-word write is a read-modify-write. A macro is
enabled only on a cycle with an access, and read data are valid only in the
cycle after the read, so every read is captured at once in a register that no
stall holds. The project's own simulation models write the whole word and
return unknown read data after a cycle without ``ce_in``.

Neighbor stores
~~~~~~~~~~~~~~~

An AL word holds 32 samples, sample k in bits 10k+9:10k of the 384-bit word
{AL2, AL1, AL0} (AL0 holds bits 127:0). An HE, VEL or VER word holds 8
samples, sample k in bits 10k+9:10k, with bits 127:80 zero. In the table,
r = (y mod S) / 4, w = (x mod S) / 8, q = (x mod S) / 4 and h = (y mod S) / 8,
and p is the CTU parity, which toggles at every new CTU.

.. list-table::
   :header-rows: 1
   :widths: 14 26 46 14

   * - store
     - content
     - address
     - words used
   * - AL0 to AL2
     - row S - 1 of each CTU of the CTU row above, whole picture width
     - Y x / 32, Cb 128 + x / 32, Cr 192 + x / 32
     - 256 of 256
   * - HE0, HE1
     - rows with y mod 4 = 3 of the current and the previous CTU
     - i = p x 192 + (Y r x 8 + w, Cb 128 + r x 4 + w, Cr 160 + r x 4 + w),
       word at HE(i mod 2), address i / 2
     - 384 of 512
   * - VEL
     - columns with x mod 4 = 3 of the current CTU, and the last column of
       the previous CTU
     - Y q x 8 + h, Cb 128 + q x 4 + h, Cr 160 + q x 4 + h. The last column
       (q = 15 for Y, 7 for Cb and Cr) at parity 1 goes to Y 192 + h,
       Cb 200 + h, Cr 204 + h instead.
     - 208 of 256
   * - VER
     - columns with x mod 4 = 0 of the current CTU
     - as VEL, without the parity slots
     - 192 of 256
   * - TP0 to TP3
     - column-pass results
     - see `Transpose store`_
     - up to 512 of 512

The parity slots of VEL keep the previous CTU's last column while the current
CTU writes its own. Each unit writes back every row with y mod 4 = 3 to HE,
its right column to VEL and its left column to VER. The inner rows are needed
because a smaller unit coded later can take its above-left or above-right
samples from an inner row of a larger one: with coding order enabled, the
8 x 8 unit at (8,0) can be coded before the 4 x 4 unit at (4,4), whose
above-right samples are row 3 of that 8 x 8 unit. Words that a unit covers only
in part are read, merged and written.

Reference sources
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - reference
     - source
   * - samples of the unit just before
     - the edge bypass, whatever the stores hold
   * - T, y0 mod S != 0
     - HE at the current parity for x in the current CTU, HE at the previous
       parity for x in the CTU to the left
   * - T, y0 mod S = 0, the CTU holding (x, y0 - 1) processed just before the current one
     - HE at the previous parity (only in pictures one or two CTUs wide)
   * - T, y0 mod S = 0, x in the CTU to the left
     - the tail flops
   * - T, y0 mod S = 0, other x
     - AL
   * - L
     - VEL current slots, or the previous CTU's last-column slots when x0 = cx x S
   * - R
     - VER

The edge bypass holds the left column, the right column and the bottom row of
the last two units. The bank of unit B is merged from the edges of A, the
unit just before, and from the stores. The prefetch of B waits until the
write-back of every unit before A is done, so those edges are in the stores
by then. The bypass still holds two units, because A is being written back
while B is produced.

Above-line copy
~~~~~~~~~~~~~~~

Reconstruction never writes AL directly, because units of the same CTU still
read the old row there. When the first unit of a new CTU (cx, cy) arrives,
the tail flops first take the AL samples at x from cx x S - 32 to
cx x S - 1 for luma and from cx x S - 16 to cx x S - 1 for chroma. Then row
S - 1 of the finished CTU is copied from HE at the previous parity into AL, in
16 HE reads and 4 AL writes. The copy must end before the next CTU change,
and the sequencer waits for it if needed. In pictures 64 or 128 luma samples
wide the CTU above can be the one just finished, and the row above is then
read from HE, not from AL, as the table shows.

Transpose store
~~~~~~~~~~~~~~~

A transpose word (64 bits) holds g[4m..4m+3][u] of one column u, value 4m + k
in bits 16k+15:16k. The four macros form a pool of eight half macros of 64
words each (half 2t is words 0 to 63 of TPt, half 2t + 1 words 64 to 127).

- A 32 x 32 unit takes four halves, that is, two whole macros. Columns 0 to 15
  go to the first macro and columns 16 to 31 to the second, at word
  (u mod 16) x 8 + m.
- A unit of 16 x 16 or less takes one half, at word u x (N / 4) + m inside
  the half.

The column pass of a unit starts once its first half is free and claims each
further half when it reaches the first column that goes there. A half is
released when the row pass has read its last word. Which free half a unit
takes is left to the implementation. The schedule below takes the lowest
numbered one.


Reconstruction loop
-------------------

The loop runs from the cycle in which the last group of unit A leaves the
residual adder (cycle 0, ``rec_valid`` with ``rec_last``) to the cycle in
which the first group of the next unit B leaves it. It must close within 12
cycles when nothing stalls, that is, when ``dbk_ready`` is high, B was sent
before A began, no reset or configuration lies between A and B, and a coded
B has its first residual group in the residual FIFO. The pipeline never
overlaps two units in prediction. B's bank is completed after A's last
group, whether or not B depends on A, and the sequencer has read every other
neighbor of B and precomputed its parameters while A ran.

.. list-table::
   :header-rows: 1
   :widths: 12 22 66

   * - cycle
     - block
     - step
   * - 0
     - reconstruction
     - last group of A leaves the residual adder
   * - 1
     - reference builder
     - edge bypass holds A's last edge samples, A's write-back queued
   * - 2
     - reference builder
     - B's prefetched neighbors merged with the bypass
   * - 3
     - reference builder
     - substitution
   * - 4
     - reference builder, sequencer
     - smoothing and DC, bank write, unit start of B
   * - 5
     - reference array
     - bank select and coarse window select
   * - 6
     - lanes
     - fine tap select
   * - 7 and 8
     - lanes
     - four-tap products, then sum, rounding and clip (DC, planar and
       bi-directional use the same stages)
   * - 9 and 10
     - lanes
     - blend products, then sum and rounding
   * - 11
     - reconstruction
     - residual add and clip, first group of B

The loop takes 11 cycles, which leaves one cycle of margin. A stall on the
deblocking port is contention and lies outside the bound. At the deblocking
port, with ``dbk_ready`` high, the loop is the number of cycles from the beat
with A's last sample to the beat with B's first sample, minus (4 / LANES - 1).


Transpose schedule
------------------

At full load a coding unit is a 32 x 32 luma unit Y followed by two 16 x 16
chroma units Cb and Cr, all coded. At two lanes each pass handles two values
per cycle. The column pass spends 16 cycles on a luma column and 8 on a
chroma column, and writes one word every second cycle. The row pass spends 64
cycles on a luma group of four rows and 32 on a chroma group. It reads the
words of the next group while it computes the current one, from a
double-buffered four-row buffer.

Both passes take 512 + 128 + 128 = 768 cycles per coding unit, and the pool
lets them overlap fully. Cycles below count from the start of the column pass
of Y_n in steady state, and the passes of coding unit n - 1 run before it.

.. list-table:: Busy time of each pass (cycles, first to last)
   :header-rows: 1
   :widths: 16 28 28 28

   * - unit
     - column pass
     - row pass reads
     - row pass output
   * - Y_n-1
     - -768 to -257
     - -256 to 191
     - -224 to 287
   * - Cb_n-1
     - -256 to -129
     - 224 to 383
     - 288 to 415
   * - Cr_n-1
     - -128 to -1
     - 384 to 511
     - 416 to 543
   * - Y_n
     - 0 to 511
     - 512 to 959
     - 544 to 1055
   * - Cb_n
     - 512 to 639
     - 992 to 1151
     - 1056 to 1183
   * - Cr_n
     - 640 to 767
     - 1152 to 1279
     - 1184 to 1311

.. list-table:: Transpose pool events
   :header-rows: 1
   :widths: 10 90

   * - cycle
     - event
   * - 0
     - Y_n-1 holds TP3 (columns 0 to 15) and TP0, Cb_n-1 the low half of
       TP1, Cr_n-1 its high half, and TP2 is free. Y_n claims TP2 low
       (columns 0 to 7).
   * - 128
     - Y_n claims TP2 high (columns 8 to 15).
   * - 160 to 191
     - Y_n-1 reads its last group, rows 28 to 31. TP3 and TP0 are free at 192.
   * - 256
     - Y_n claims TP0 low (columns 16 to 23), 64 cycles after its release.
   * - 384
     - Y_n claims TP0 high (columns 24 to 31). Cb_n-1 has read its last word,
       and TP1 low is free.
   * - 512
     - Column pass of Y_n complete. Cb_n claims TP1 low. Cr_n-1 has read its
       last word, and TP1 high is free. The row pass reads the first group
       of Y_n from TP2 and TP0, one word per cycle, until 543.
   * - 544
     - Row output of Y_n starts, as Cr_n-1 ends.
   * - 640
     - Cr_n claims TP1 high.
   * - 768
     - As at cycle 0 with n + 1 for n, and TP2 and TP3 swapped.

The tightest points are the claim of TP0 low at cycle 256, 64 cycles after
Y_n-1 released it, and the first group of a luma unit, which must be read in
the 32 cycles that the last chroma group takes to compute. The row pass
therefore reads a luma group at one word per cycle, alternating between the
unit's two macros, so that each macro still sees one access every second
cycle. At one word every second cycle the row pass would lose 32 cycles per
coding unit. A column-pass write and a row-pass read never meet on one macro
in this schedule. Pipeline stages shift both passes by a few cycles and leave
the period unchanged. With the store split into two fixed halves the same
coding unit would repeat only every 1,152 cycles.


Throughput
----------

Half of a 4096 x 2160 4:2:0 stream at 120 pictures per second is
796.3 million samples per second, which is 0.995 samples per core cycle on
average.

At two lanes a unit of size N takes N x N / 2 cycles, and the loop adds 10
empty cycles between units, because no two units overlap in prediction.

.. list-table::
   :header-rows: 1

   * - unit
     - cycles
     - samples per cycle
   * - 4 x 4
     - 8 + 10
     - 0.89
   * - 8 x 8
     - 32 + 10
     - 1.52
   * - 16 x 16
     - 128 + 10
     - 1.86
   * - 32 x 32
     - 512 + 10
     - 1.96

The need is a mean over the picture. A region coded only in 4 x 4 units runs
below it, and larger units elsewhere in the picture make up for it.

The full-load workload is a sustained stream of coded 32 x 32 luma units with
dense residuals, each with its two 16 x 16 chroma units, and with both side
flags set on every unit. A coding unit then takes 768 + 3 x 10 = 798 cycles,
which is 1,925 samples per 1,000 core cycles. The transform repeats every 768
cycles, so it runs ahead and is throttled by the residual FIFO. The sign-off
goal is at least 1,800 samples per 1,000 core cycles at two lanes, measured at
the deblocking port with ``dbk_ready`` high over the testbench's measured
window. It allows 853 cycles per coding unit, so 55 cycles per coding unit are
left for stalls outside the loop.

A sustained stream of coded 16 x 16 coding units with their two 8 x 8 chroma
units takes 128 + 10 + 2 x (32 + 10) = 222 cycles for 384 samples, which is
1,730 samples per 1,000 core cycles. The transform then holds three transpose
halves at a time, so it needs all four macros of the pool. Over the measured
window of such a stream the unit must reach at least 1,617 samples per 1,000
core cycles, the same share of the stream's figure (1,800 of 1,925) as the
full-load goal.

The parser port carries eight coefficients per beat at 533 MHz, which is 5.33
coefficients per core cycle. A full-load coding unit needs 198 beats, or 297
core cycles of the port, in its 798 cycles.


Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 14 14 14 58

   * - clock
     - period
     - setup uncertainty
     - drives
   * - ``clk_core``
     - 1.250 ns
     - 37.5 ps
     - everything but the parser side of the FIFO
   * - ``clk_prs``
     - 1.876 ns
     - 56.3 ps
     - the FIFO write side and entries, the read-pointer synchronizers, the
       parser-side reset logic
   * - both, in ``shift``
     - 10.0 ns
     - 300 ps
     - scan shift

``clk_core`` runs at 1.250 ns, and ``clk_prs`` at 1.876 ns or slower, at any
phase to ``clk_core``. Setup uncertainty is 3% of each period and hold
uncertainty is 8 ps everywhere. Crossings and asynchronous inputs are
bounded by a maximum delay of one core period, with hold not checked. Derates are 5%
early and late on cells and nets, and 10% on the SRAMs, whose views are
typical only, so figures on paths through them are estimates.

``clk_core`` enters at the south edge centre and is carried by a buffered
trunk to the middle of the register mass, then by the tree builder with a
skew bound. The SRAM clock pins hang on the register tree. ``clk_prs`` serves
only the logic near the west edge.

Clock gating
~~~~~~~~~~~~

No clock gate stands at the root. Every gate is an ``ICGx2_ASAP7_75t_R``
behind the wrapper ``ipr_cg``. Below the root, ``clk_core`` enters each major
unit through a branch gate, and each register group inside the unit through
a leaf gate below it.

.. list-table::
   :header-rows: 1
   :widths: 22 46 32

   * - gate
     - enable
     - enable path
   * - branch gate ``ipr_branch``, one at the head of each major unit
     - the unit's wake, registered two cycles ahead into the flop ``open_q``
       beside the gate
     - one wire from ``open_q``, with the wake logic a cycle ahead of it
   * - leaf gate, every register group of 8 bits or more with a load enable
     - the load condition, computed one cycle ahead where known, into a flop
       beside the gate
     - one cycle
   * - FIFO entries, on ``clk_prs``
     - ``prs_valid``, ``prs_ready`` and the write-pointer decode
     - about 1,000 ps
   * - output FIFO
     - its own handshake
     - about 530 ps after ``dbk_ready``

Every gate is held open while its domain's synchronized reset is asserted, so
that gated registers see the reset. The FIFO alone has 2,048 storage flops,
which no sequencer enable can gate, so its entries need their own gates to
reach the gated share of `Power targets`_.

The FIFO, the packet decoder, the reset synchronizers and the branch flops
run on the free ``clk_core``. Every other unit sits below one of
``LANES + 7`` branch gates: the sequencer, the transform with its transpose
macros, the neighbor stores with their seven macros, the reference builder,
the reference array, each lane, reconstruction and the output stage. The
SRAM clock pins therefore stop with their unit's branch.

Each of these units has a ``busy`` output, which is 1 whenever one of its
registers can change on the next edge without new input: a valid bit, a
state other than idle, a counter, a write-back, copy or prefetch under way,
a buffer that is not empty, or a leaf enable flop that is set. A branch's
wake is the OR of the unit's own ``busy`` and of the busy flags and valids
of the units that hand it work. The sequencer's wake, which the stores share,
takes the busy flag of the FIFO read side only outside the body of a
coefficient packet. No beat there yields a command, and the body ends while
two payload beats remain, so the sequencer still passes the two edges before a
command can transfer. The flop ``open_q`` takes the wake, ORed with
the branch's synchronized reset, on every edge of the free clock, and the
gate passes the edge after that. A wake in cycle n thus lets edge n + 2
through, two cycles ahead. The terms are chosen so that a branch passes at
least one edge before the first edge on which one of its registers must
change, and at least one edge after its unit has gone idle, so that every
register and leaf enable has settled before the clock stops. *Ports and
interface* lists the terms of each branch.

Two rules keep a closed unit from missing a handshake. A unit uses the
signals that it takes on every cycle from another branch (``hold``,
``unit_ready``, ``bank_ready``, ``res_level`` and the like) only while it is
busy. The one exception is the almost-full flag of the output stage, which
reconstruction registers on every cycle, so reconstruction stays open while
the output stage holds a beat. A closed unit's outputs show its idle state,
in which its ready to an upstream unit is 1, and the wake terms open the
unit's branch for every edge on which such a transfer can fall. Once the
stream is empty and every output has drained, the wakes fall and every
branch closes two edges later.

The idle power of run r05 (13.8% of full load) was measured with leaf gates
alone, before the branch gates were built.


Resets
------

Both resets are active low and asynchronous at the ports. Each is
synchronized into each clock by two flops. The port clears the first flop at
once, the second follows it on the next rising edge, and the release passes
both, so the synchronized reset changes only on an edge of its clock. The
logic behind it takes the assertion on the second edge after the port and the
release on the third. Logic that a reset does not clear, such as the
decoder's output slot and the transform's claims on the transpose halves,
reads the reset as a data term, so it must see the assertion on the same
edge as the logic that the reset clears. Every other flop with a reset resets
synchronously, because ASAP7 has no scan flop with an asynchronous reset. The
FIFO and the packet decoder restart on either reset, because the FIFO
pointers must restart together. The decoder takes no beat while it is in
reset, so a beat that is still in the read side's output register when the
reset arrives is lost with the FIFO and never reaches the decoder's output
slot. The rest of each domain resets only with its own reset.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - reset
     - effect
   * - ``rst_prs_n`` alone
     - The FIFO (both sides) and the packet decoder restart. A configuration
       or unit command that waits in the decoder for the sequencer is kept
       and passes on. Only the beats in the FIFO, its read side's output
       register included, a coded command held for its coefficient packet
       and a packet still in progress are lost. The core finishes every unit whose command has
       reached the sequencer, the transform drops a unit whose coefficients
       are incomplete, and the deblocking handshake goes on. The picture
       configuration, active and pending, is kept in the sequencer, and the
       decoder's picture-active flag is kept, so units of the same picture
       can follow without a new configuration packet.
   * - ``rst_core_n`` alone
     - The whole core, the FIFO and the packet decoder restart. The FIFO
       write side keeps its packet framing and discards the rest of the
       packet in transit, so the first beat written after the reset is a
       header. Units are dropped until the next configuration packet,
       because the neighbor stores no longer hold the picture.
   * - both
     - Everything restarts as at power-up. Units are dropped until the next
       configuration packet.

*Ports and interface* gives what the ports show during and after each reset.
After ``rst_prs_n`` alone, a later unit must not take reference samples of
the row above from the area of a dropped unit, because the stores do not hold
it.

Minimum length
~~~~~~~~~~~~~~

You must hold a reset asserted for at least **16 cycles of** ``clk_prs``
(30.0 ns at the rated 1.876 ns) with both clocks running. The length covers
the longest chain of flops that a reset must clear, in either clock, counted
from the port:

.. list-table::
   :header-rows: 1
   :widths: 64 36

   * - chain
     - length
   * - core: capture by the second synchronizer flop (two cycles when it
       misses the first edge), the enable flop of a branch gate, the enable
       flop of a leaf gate, then the gated flop
     - 5 ``clk_core`` cycles, 6.3 ns
   * - parser side: capture as above, the enable flop of a gate, the gated
       flop
     - 4 ``clk_prs`` cycles, 7.5 ns
   * - FIFO pointers: a pointer resets as in the rows above, then crosses
       through two synchronizer flops and one cycle of phase in the other
       clock
     - 4 + 3 or 5 + 3 cycles of the two clocks, 11.9 ns

The longest chain is 11.9 ns, under seven ``clk_prs`` cycles. The release
passes one flop more than the assertion, so the logic sees the reset for at
least as long as the port holds it. The 16 cycles cover the longest chain
more than twice over, so that a stage or a gate level added later does not
change the rule.


Test modes
----------

.. list-table::
   :header-rows: 1
   :widths: 14 18 68

   * - mode
     - ``test_mode``, ``scan_en``
     - behaviour
   * - ``func``
     - 0, 0
     - normal operation at the clocks above
   * - ``shift``
     - 1, 1
     - scan chains shift, both clocks at the shift period

When ``test_mode`` is 1 the reset synchronizers are bypassed and the raw port
resets act, still synchronously at the flops. The bypass computes
``(stage2 | test_mode) & (rst_n | ~test_mode)`` from an inverter, two OR
gates and an AND gate that the RTL instantiates from the cell library, so
that synthesis cannot merge it into the logic after it. With ``test_mode``
at 0 the OR gate that carries the port drives a constant 1, and the port
then reaches only the first synchronizer stage. Every clock gate takes
``scan_en`` as its test enable, so all gates are open while it is 1. There
are 16 chains. Chains 0 and 1 are on ``clk_prs`` and chains 2 to 15 on
``clk_core``, balanced in length. The chains are stitched in the layout, so
the RTL ties ``scan_out`` to 0 and leaves ``scan_in`` unused. No chain mixes
the two clocks, and no chain ends on the first stage of a synchronizer. The
first flop of each reset synchronizer has an asynchronous clear and stays out
of the chains, and the second sits in the chains like every other flop. It
can hold a shifted 1 when ``test_mode`` falls, so after test mode you must
hold both resets asserted for their minimum length with ``test_mode`` at 0
before the first transfer.

Scan order
~~~~~~~~~~

The chains are stitched twice. After global placement they follow the
placement, so that the placed design can be checked and proved equal to the
RTL. Once the clock trees are built, the layout orders them again along the
trees, so that shift needs little hold delay, and that order is the one
delivered. The order follows these rules:

- Each clock keeps its own chains: chains 0 and 1 hold every ``clk_prs``
  flop and chains 2 to 15 every ``clk_core`` flop, and the chains of one
  clock differ in length by at most one flop, or two where a cut is moved
  off a synchronizer.
- The flops of one branch stay together. A branch is the branch gate above a
  flop, or the free ``clk_core`` trunk for the flops that no branch gate
  stops. The branches are laid end to end from west to east and then cut
  into the chains.
- Inside a branch, the flops of one leaf clock net are consecutive, and the
  leaves run from the latest clock arrival to the earliest, in bins of 3 ps
  of their earliest arrival over both corners. Each flop then captures from
  a flop whose clock arrives no earlier, within one bin. Inside a bin the
  leaves, and inside a leaf the flops, follow the shortest next step.
- Where a chain passes from one branch to the next, a lock-up latch
  (``DLLx1``, open while its clock is low) stands on the link. Its clock is
  the launching flop's clock net, so it holds the launched bit for half a
  period whatever the skew between the two trees. A latch is not a shift
  stage, so a chain's length is its number of flops. The latches are named
  ``scan_lockup_C_K`` (chain C, K-th latch).
- A synchronizer stage other than the last is never followed by a lock-up
  latch, by the end of its branch or by the end of a chain. In the
  functional mode a latch's D input and a scan output are real loads, and
  the first stage must feed the second alone.

The scan description ``scan_chains_final.tsv`` lists, for each chain and
position, the flop and the lock-up latch on the link into it, or ``-``.


Floorplan
---------

The die is a 3:2 rectangle, wider than tall. The core area is::

   core = (cell area after scan insertion + macro area) / 0.46

The macros are seven 256 x 128 at 1,404.5 um2 and four 128 x 64 at 361.2 um2,
which is 11,276 um2 in all. At the RTL freeze (run r05) the cells after scan
insertion took 18,858 um2, which gave a die of 316.71 x 211.14 um (66,870 um2)
with a core inset by 1.08 um on every side (314.55 x 208.98 um, 65,735 um2).
That outline is now fixed, and the flow lays it out as given, so that a small
netlist change cannot move the die. The floorplan check holds the starting
utilization to 46% within one point, the aspect to 3:2 and the die area to at
most 66,871 um2.

The data flow west to east.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - region
     - content
   * - west edge
     - ``prs_*``, ``clk_prs`` and ``rst_prs_n`` pins (132), the input FIFO
       and the packet decoder
   * - north band
     - the seven 256 x 128 macros in a row along the north edge, in
       face-to-face pairs that share a pin channel: (AL0, AL1), AL2,
       (HE0, HE1), (VEL, VER)
   * - under the north band
     - reference builder, then the reference array as a strip about 200 um
       long, with the lanes along it
   * - south-west
     - transform, with TP0 to TP3 in a 2 x 2 block on the south edge between
       the column pass (west) and the row pass (east)
   * - centre-east
     - sequencer, write-back path and reconstruction
   * - east edge
     - output stage and ``dbk_*`` pins (66)
   * - south edge
     - ``scan_*``, ``test_mode``, ``clk_core`` and ``rst_core_n`` pins (36)

The macros have their pins on M4 along one 84.0 um side and block M1 to M4
only, so pin wires rise to M5 and above in the shared channel. The band takes
7 x 16.72 = 117.0 um of the north edge plus its channels, and 84.0 um of the
height. Macros stay in orientations R0 and MY, with halos and soft blockages
in their channels.

If each lane selected among both banks, 2 x 226 x 10 = 4,520 wires would leave
the array toward every lane, more than all the tracks across a compact block.
The bank select and the coarse window select of N + 3 samples a side therefore
stand beside the array, and each lane side receives about 35 x 10 = 350
wires.

Signals use M1 to M7, and M8 and M9 carry power only. The top level keeps a
third of the M7 tracks for frame-memory buses that cross the block, as
vertical M7 routing blockages 4.096 um wide every 12.288 um over the whole
block, starting at the west edge of the die. At the M7 pitch of 0.064 um that
is 64 of every 192 tracks. The block's own wiring and power stay out of these
channels, and its LEF leaves them open.

Spare cells
~~~~~~~~~~~

The base layers carry clusters of spare cells, so that a late logic or timing
fix can be made in the metal layers alone. A cluster holds the cells that a
late control or enable fix needs, all fixed and abutting in one row:

.. list-table::
   :header-rows: 1
   :widths: 20 30 50

   * - type
     - cell
     - use
   * - ``inv``, ``nand2``, ``nor2``, ``aoi21``, ``oai21``, ``and2``,
       ``or2``, ``xor2``
     - INVx2, NAND2x1, NOR2x1, AOI21x1, OAI21x1, AND2x2, OR2x2, XOR2x1 (LVT)
     - a changed enable, wake or select term
   * - ``flop``
     - SDFHx1 (RVT), the scan swap's flop
     - a register added by the fix
   * - ``icg``
     - ICGx1 (LVT)
     - a clock gate added by the fix
   * - ``buf``, ``hold``
     - BUFx4, HB1xp67 (LVT)
     - a long new wire, or a hold miss on it
   * - ``tielo``, ``tiehi``
     - TIELOx1, TIEHIx1 (LVT)
     - the tie of the cluster's inputs, and a constant for the fix

Every input of a cluster is tied to its tie-low cell's output, never straight
to a rail, and every output is open. Sizing, buffering and repair leave the
gates, ties and hold cell alone. The flop and the clock gate are not kept from
change, because a kept flop stops the clock tree builder. Their clock, data,
scan and enable pins are tied, so no tree reaches them. Spare instances are
named ``spare_<cluster>_<type>``. The scan stitch, the scan order, the flow's
endpoint gate, the scan check, the hold census and the targets check pass
over them by that name and print how many they passed over.

The clusters stand on a grid of 13 columns by 9 lines over the core
(24.2 x 23.2 um), one on the free row span nearest to each grid point. A
point with no row span within 12 um (under the macros) gets none, which
leaves 108 grid clusters. Four more stand beside the logic on the free clock,
whose enables a fix is most likely to touch: the packet decoder, the FIFO read
side, the sequencer (each at the mean place of its cells after global
placement) and the branch enable flops (6 um west of the middle of the core
registers, beside the column that the clock tree stage builds). The grid
leaves every register within about 25 um (Manhattan) of a cluster, and run r13
measured 26.2 um at most after global placement.

A cluster is 6.26 um wide and takes 1.69 um2. The 112 clusters hold 1,568
cells (1,344 without the tie cells), about 1% of the placed cells, and 189 um2.
The starting utilization is 45.9% without them and 46.2% with them.


Power grid and bumps
--------------------

The grid has M1 and M2 rails, M5 and M6 straps, M7 straps outside the
reserved channels and an M8 and M9 mesh. Bumps lie on a 50 um area array over
the block, VDD and VSS alternating in a checkerboard, which puts about ten
bumps of each net over the outline of `Floorplan`_. Each bump is modeled as the set
of M9 points of its net under a 20 um landing pad, and these points are the
supply sources for the analysis.

The limit is a static drop of 3% per rail at 1.25 times full-load power.
Static drop is linear in the load current, so sign-off holds the drop at
full-load power to 3% / 1.25 = 2.4%, which is 15.1 mV at the SS supply. The analysis
runs at the hot SS corner with the workload's activity and with each 256 x
128 at 2.5 mW and each 128 x 64 at 1.2 mW, 22.3 mW for the macros.


Power targets
-------------

Idle, 40% load and full load are runs of the same testbench (``idle``,
``load40`` and ``workload``), measured on the final netlist with the sign-off
parasitics at the SS corner.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - target
     - definition
   * - idle
     - standard-cell power with the clocks running and the stream empty, at
       most 15% of full load
   * - 40% load
     - standard-cell power at 40% of the full-load sample rate, at most 55%
       of full load
   * - SRAM at idle
     - no SRAM enabled on any cycle in which no unit is in the pipeline and
       no copy is under way
   * - gated flops
     - at least 90% of the flops behind a clock gate
   * - SLVT
     - at most 25% of the cells

If power grew linearly from idle to full load, 40% load would cost
15% + 0.4 x 85% = 49% of full load, which leaves a margin of 6 points. At
SS and 100 C an SLVT cell leaks about 6 times an LVT cell and 40 times an RVT
cell, so SLVT is kept well under its cap.
