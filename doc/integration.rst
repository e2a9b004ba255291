Integration notes
=================

``ipr`` is delivered as a flat hard block in ASAP7, with one supply pair, two
asynchronous clocks and 16 scan chains. It takes the parser stream on its
west edge and drives the deblocking filter from its east edge. The delivered
layout is the flow's layout of ``rtl/``, which includes the clock-branch wake
change. Run r21 built that layout from a clean checkout and signed it off,
and its release run on the same build gave SIGNOFF PASS. What each release
changed is recorded in *Release notes*.

Every figure below names the run that measured it. Most come from r21, from
its sign-off run, its own checks or its ``make handoff``. A figure that r21
did not measure names the older run that did and says that it was not
measured again. Coordinates are in micrometres, in the block's own frame
with the origin at the south-west corner of the die, and assume orientation
R0.

The ports, their timing and the handshake rules are specified in *Ports and
interface*. The clocks, resets and test modes inside the block are specified
in *Intra prediction and reconstruction unit*. The power of each load and
the static drop of each rail are given in *Power results*.

The GDS (``build/handoff/ipr.gds``, written by ``make handoff``) fills every
row with filler and decap cells besides the taps (204,698 and 8,674 in r21),
and has no metal fill, since the kit's rule deck has no density rules. Its 11
SRAMs are empty cells of the same names and outlines, because the kit's
memories have no layout. You must merge the real memories' layouts at the top
level.


Outline and pins
----------------

The die is 316.71 x 211.14 um (66,870 um2) and the core is inset by 1.08 um
on every side, from (1.08, 1.08) to (315.63, 210.06) (r21, final DEF). The
block has 234 signal pins, 198 on M4 and 36 on M5 (r21, final DEF and LEF).
Every signal pin is a rectangle 0.024 um wide that reaches 0.084 um into the
die from its edge. The north edge has no pins. The transpose macros stand
against the south edge from x = 83.46 to 131.90, and no pin lies in front of
them.

.. list-table:: Pin groups (final DEF of r21)
   :header-rows: 1
   :widths: 30 10 10 50

   * - pins
     - side
     - layer
     - pin centres (r21)
   * - ``rst_prs_n``, ``prs_valid``, ``prs_ready``, ``clk_prs``
     - west
     - M4
     - y = 113.004, 121.836, 122.028 and 122.700
   * - ``prs_data[127:0]``
     - west
     - M4
     - y = 37.452 to 130.284
   * - ``dbk_valid``, ``dbk_ready``
     - east
     - M4
     - y = 117.612 and 117.900
   * - ``dbk_data[63:0]``
     - east
     - M4
     - y = 118.476 to 131.436
   * - ``clk_core``
     - south
     - M5
     - x = 158.364, fixed at the centre of the edge
   * - ``rst_core_n``, ``test_mode``
     - south
     - M5
     - x = 64.332 and 64.236
   * - ``scan_en``
     - south
     - M5
     - x = 193.452
   * - ``scan_in[15:0]``
     - south
     - M5
     - x = 2.028 to 2.796 (chains 0, 1, 2 and 10 to 15), 313.356 to 314.604
       (chains 3 to 9)
   * - ``scan_out[15:0]``
     - south
     - M5
     - x = 215.148 to 217.068

West pins are centred at x = 0.042, east pins at x = 316.668 and south pins
at y = 0.042 (r21). The floorplan places every pin from a table of release
1.3's pins (``flow/pins.tsv``), so the pins are where release 1.3 put them
and the LEF abstract is the same file. A new layout keeps them there unless
that table changes.


Clocks
------

``clk_core`` (1.250 ns) and ``clk_prs`` (1.876 ns) are asynchronous to each
other. Each drives a propagated tree inside the block with no clock gate at
the root. Below the root, ``clk_core`` reaches each major unit through a
branch clock gate. The table gives the arrival from each clock port at the
block's clock pins, taken from the sign-off timing tables.

.. list-table:: Clock arrival and skew (sign-off of r21)
   :header-rows: 1
   :widths: 12 8 12 14 18 10 26

   * - clock
     - corner
     - clock pins
     - mean arrival (r21)
     - earliest to latest (r21)
     - skew (r21)
     - port registers, worst distance from the mean (r21)
   * - ``clk_core``
     - SS
     - 19,412
     - 356.8 ps
     - 308.2 to 487.8 ps
     - 179.7 ps
     - 31.5 ps over 99 registers, at most 62.5 ps
   * - ``clk_core``
     - FF
     - 19,412
     - 212.5 ps
     - 186.9 to 279.5 ps
     - 92.6 ps
     - 12.0 ps
   * - ``clk_prs``
     - SS
     - 2,082
     - 171.0 ps
     - 167.9 to 176.1 ps
     - 8.2 ps
     - 5.1 ps over 2,057 registers, at most 93.8 ps
   * - ``clk_prs``
     - FF
     - 2,082
     - 100.6 ps
     - 97.9 to 104.0 ps
     - 6.0 ps
     - 3.3 ps

The clock pins of ``clk_core`` include the 9 lock-up latches of the scan
chains. The 682 registers of the neighbor stores arrive last, 466.7 to
487.8 ps at SS, with the lock-up latch on their branch (471.4 ps), and every
other clock pin of ``clk_core`` lies between 308.2 and 377.0 ps (r21). No
port register is among the late group in the functional mode.

The shift mode runs the same trees at 10.0 ns with the same arrivals (r21).
Its port registers include those of the scan ports, and their worst distance
from the mean is 130.0 ps at SS on ``clk_core`` (r21), against 500 ps. That
register (``u_nbr.copy_first``) is one of the late group of the neighbor
stores. The worst clock-pin slew is 31.9 ps at TT (r21), against a limit of
60 ps.

The input and output delays of the specification count from the mean
arrival at the block's registers, not from the clock port. You must clock
the top-level registers that drive or capture the block's ports (the
parser's on ``clk_prs``, the deblocking filter's on ``clk_core``) so that
their clock arrives together with the block's registers, which is the
arrival at the block's clock port plus the mean arrival above, at SS and at
FF alike. Note that the mean arrival of ``clk_core`` falls from 356.8 ps at
SS to 212.5 ps at FF (r21). A top-level tree of a different make-up will not
follow it at both corners without care.

A top-level register clocked late gains setup on a path that enters it from
the block and loses the same on a path that leaves it toward the block. An
early one does the reverse. Hold is the tighter side, because every minimum
outside delay is 0. At FF the ``prs_data`` inputs keep 4.2 ps of hold (r21),
so a parser register must not be clocked earlier than the block's mean by
more than that plus its own clock-to-output and wire delay. The two clocks
need no balancing against each other in either mode, because every path
between them is a crossing with a maximum delay and no hold check.


Resets
------

``rst_core_n`` and ``rst_prs_n`` are active low, and you can assert and
release them at any time with no relation to either clock. Each is
synchronized inside the block into both clocks, so the logic behind the
synchronizers sees the assertion and the release on clock edges only. You need
no synchronizer at the top level. In the functional mode a reset port reaches
only the asynchronous clear of each synchronizer's first flop. That path is
bounded to 1.250 ns, and its recovery check passes with 1,104.0 ps at SS
(r21). ``make reset-window`` runs the testbench on the synthesized netlist
with the resets falling between two clock edges, while none, some or all of
the pins that a port reaches take it one edge late, and its six runs passed in
r21.

You must hold either reset asserted for at least 16 cycles of ``clk_prs``
(30.0 ns) with both clocks running. The derivation of that length is in
*Intra prediction and reconstruction unit*, section Resets.

.. list-table:: Each reset alone
   :header-rows: 1
   :widths: 16 50 34

   * - reset
     - inside the block
     - at the ports
   * - ``rst_core_n``
     - The core, the FIFO and the packet decoder restart. The FIFO write
       side discards the rest of the packet in transit, and units are
       dropped until the next configuration packet.
     - ``dbk_valid`` and ``prs_ready`` fall and stay low while it is
       asserted. The parser is not reset.
   * - ``rst_prs_n``
     - The FIFO and the packet decoder restart, and the beats in the FIFO
       are lost. Units whose command had reached the sequencer come out
       whole, and the picture goes on without a new configuration packet
       unless its configuration was among the lost beats.
     - ``prs_ready`` falls and stays low while it is asserted. The
       deblocking port goes on.

Both together act as a power-up reset. The exact edges are given in *Ports
and interface*, section Resets at the ports. With ``test_mode`` at 1 the
synchronizers are bypassed and both resets act synchronously at the flops,
timed in the shift mode like any other input with half of the 10.0 ns
period outside the block.


Port budgets
------------

Every input is assumed to be driven by a ``BUFx2_ASAP7_75t_R`` and every
output to drive 4 fF. The minimum outside delay is 0 everywhere. The budget
left inside is the period less the maximum outside delay and the setup
uncertainty, and what the block uses of it is that budget less the worst
setup slack.

.. list-table:: Functional mode, setup at SS and hold at FF (sign-off of r21)
   :header-rows: 1
   :widths: 17 10 11 11 14 14 13 10

   * - ports
     - clock
     - outside, max
     - left inside
     - worst setup slack (r21)
     - used inside (r21)
     - worst hold slack, FF (r21)
     - direction
   * - ``prs_valid``
     - ``clk_prs``
     - 700 ps
     - 1,119.7 ps
     - 710.9 ps
     - 408.8 ps
     - 28.9 ps
     - in
   * - ``prs_data``
     - ``clk_prs``
     - 700 ps
     - 1,119.7 ps
     - 858.4 ps
     - 261.3 ps
     - 4.2 ps
     - in
   * - ``prs_ready``
     - ``clk_prs``
     - 750 ps
     - 1,069.7 ps
     - 805.8 ps
     - 263.9 ps
     - 95.3 ps
     - out
   * - ``dbk_valid``
     - ``clk_core``
     - 625 ps
     - 587.5 ps
     - 225.2 ps
     - 362.3 ps
     - 151.1 ps
     - out
   * - ``dbk_data``
     - ``clk_core``
     - 625 ps
     - 587.5 ps
     - 172.1 ps
     - 415.4 ps
     - 57.6 ps
     - out
   * - ``dbk_ready``
     - ``clk_core``
     - 560 ps
     - 652.5 ps
     - 181.2 ps
     - 471.3 ps
     - 60.9 ps
     - in
   * - ``scan_in[1:0]``
     - ``clk_prs``
     - 938 ps
     - 881.7 ps
     - 656.8 ps
     - 224.9 ps
     - 36.4 ps
     - in
   * - ``scan_in[15:2]``
     - ``clk_core``
     - 625 ps
     - 587.5 ps
     - 273.3 ps
     - 314.2 ps
     - 8.5 ps
     - in
   * - ``scan_out[1:0]``
     - ``clk_prs``
     - 938 ps
     - 881.7 ps
     - 530.6 ps
     - 351.1 ps
     - 112.1 ps
     - out
   * - ``scan_out[15:2]``
     - ``clk_core``
     - 625 ps
     - 587.5 ps
     - 201.5 ps
     - 386.0 ps
     - 77.0 ps
     - out

Of the functional ports, ``dbk_data[44]`` from the head register of the
output stage keeps the least setup slack (r21). Of the inputs, the tightest
is ``dbk_ready`` into the enable of the head's clock gate in the output
stage.

In the shift mode every port has 5,000 ps outside. The worst setup slack on a
data or scan port is 4,284.6 ps at SS, on ``dbk_data[44]`` (r21). The resets,
which act synchronously at the flops in this mode, keep less, 3,699.9 ps at SS
on ``rst_prs_n`` (r21). Hold in the shift mode equals the functional figures
above (r21). The removal checks on the clear of the synchronizers' first flops
keep 17.1 ps at FF, on ``rst_core_n`` (r21). The shift constraints hold each
reset port only against the clock of the register that it reaches. Both ports
carry input delays against both clocks, and the hold window given against the
other clock describes a launch that never reaches that register. Setup from
either reference stays timed.

The sign-off timing table keeps only the worst path of each endpoint. An
output figure is therefore exact, and an input figure is the worst over the
endpoints whose worst path starts at that port (2,056 endpoints for
``prs_data``, 19 for ``prs_valid`` and 9 for ``dbk_ready`` at SS, r21).


Timing views
------------

``make handoff`` writes one Liberty view for each mode and corner, and each
corner in a separate run of the timer. ``views/ipr_func_SS.lib``,
``ipr_func_TT.lib`` and ``ipr_func_FF.lib`` model the functional mode.
``views/ipr_shift_SS.lib``, ``ipr_shift_TT.lib`` and ``ipr_shift_FF.lib``
model the scan shift mode, with ``scan_en`` and ``test_mode`` held at 1 and
both clocks at the shift period. The abstract is ``views/ipr.lef``. ``make
handoff`` writes them into ``build/handoff``, and ``make handoff-views``
copies them into ``views/``.

``make handoff-check`` loads all six views and compares each with flat timing
of the routed netlist under the stand-alone constraints of the same mode and
corner (below). ``make handoff-check-fault`` shows the check refusing bad
copies, among them a functional view put in place of a shift view.

The functional views were written from a copy of the constraints without the
driving cell, so that it does not enter every arc. Each has 234 pins, 150
setup, 146 hold and 164 clock-to-output arcs (r21). Against flat timing, their
input slacks agree within 0.01 ps, and their output slacks are 2.1 to 24.4 ps
lower (r21, most at SS), so the views are slightly pessimistic at the outputs.
The clock insertion that they carry reaches 483.4 ps at SS and 278.3 ps at FF
for ``clk_core``, and 158.4 ps and 97.2 ps for ``clk_prs`` (r21). Run r21
wrote all six views, which equal the committed ones, and ``make
handoff-check`` passed on every one of them.


Stand-alone constraints
-----------------------

``make handoff`` writes the block's constraints for the integrator's timer
as six files, one for each mode and corner: ``build/handoff/ipr_func_SS.sdc``,
``ipr_func_TT.sdc`` and ``ipr_func_FF.sdc`` for the functional mode, and
``ipr_shift_SS.sdc``, ``ipr_shift_TT.sdc`` and ``ipr_shift_FF.sdc`` for scan
shift. Each sources nothing. They are generated by ``scripts/handoff_sdc.py``
from ``constraints/ipr_func.sdc`` and ``constraints/ipr_shift.sdc``, which
sign-off reads, in this way:

* Every line of the source is copied, comments included, so the clocks,
  uncertainties, derates, case settings, port drivers and loads, and every
  exception with the reason written above it stand as in ``constraints/``.
* The source counts each port budget from the mean clock arrival at the
  block's registers. A Tcl procedure of the sign-off tool finds that mean at
  run time and names the register whose clock pin lies nearest to it. The
  generator drops the line that sources the procedure and the two lines that
  call it, and writes each ``set_input_delay`` and ``set_output_delay`` with
  its budget as a number against that register's clock pin
  (``-reference_pin``), with ``set_propagated_clock [all_clocks]`` after the
  clock definitions.
* The register is found as sign-off finds it, in a run of the router's
  timer with that corner alone loaded, on the routed database and its
  extraction. The register nearest the mean differs between corners, and so
  does the clock path that it shares with each port's register, which the
  timer removes as common path pessimism. One register for all corners gave
  scan output slacks up to 30.9 ps away from sign-off's at SS (r07, not
  measured again), so each corner has its own file. Many registers lie
  within a few hundredths of a picosecond of the mean, so the register named
  can differ from the one that sign-off picks, as it did at every corner in
  r21, while the port slacks agree.
* The header of each file gives the mean clock arrival at that corner and the
  reference pin. To time the block with ideal clocks instead, add the mean
  arrival to each input delay and take it from each output delay.

.. list-table:: Reference registers and mean arrivals (make handoff of r21)
   :header-rows: 1
   :widths: 10 12 13 65

   * - corner
     - clock
     - mean arrival (r21)
     - reference pin (r21)
   * - SS
     - ``clk_core``
     - 356.9 ps
     - ``u_refa.g_bank[1].g_seg[6].store[98]$_DFF_P_/CLK``
   * - SS
     - ``clk_prs``
     - 170.9 ps
     - ``u_afifo.g_entry[2].word[122]$_DFF_P_/CLK``
   * - TT
     - ``clk_core``
     - 264.4 ps
     - ``u_itx.u_row.g_buffer[27].word[13]$_DFF_P_/CLK``
   * - TT
     - ``clk_prs``
     - 125.7 ps
     - ``u_afifo.g_entry[15].word[111]$_DFF_P_/CLK``
   * - FF
     - ``clk_core``
     - 212.6 ps
     - ``u_refa.g_bank[1].g_seg[4].store[126]$_DFF_P_/CLK``
   * - FF
     - ``clk_prs``
     - 100.6 ps
     - ``u_afifo.g_entry[12].word[52]$_DFF_P_/CLK``

The same register serves both modes at a corner. ``make handoff-check``
times every port but the clocks at SS, TT and FF in both modes, once under
each stand-alone file and once under ``constraints/``, and requires the
setup and hold slacks to agree within 0.05 ps. In r21 they agreed exactly
(458 port slacks in the functional mode and 460 in shift, at each corner).

The integrator's timer must accept two things. The clock-domain exceptions
select the synchronizers' first stages and the FIFO's read registers by name
through a small Tcl procedure (``register_pins``), defined in the file as in
the source. And ``set_driving_cell`` names ``BUFx2_ASAP7_75t_R``.


Frame-memory channels on M7
---------------------------

The top level keeps a third of the M7 tracks for frame-memory buses that
cross the block from south to north. The block reserves 26 vertical channels
on M7 over its full height, each 4.096 um wide (64 tracks at the 0.064 um
pitch) on a 12.288 um pitch. The floorplan starts the pattern at the west
edge of the die, and channel k (k = 0 to 25) runs from x = 12.288 k to
12.288 k + 4.096.

.. list-table:: M7 channels (final DEF and LEF of r21)
   :header-rows: 1
   :widths: 30 70

   * - channel
     - x range (r21)
   * - first (k = 0)
     - 0 to 4.096
   * - second (k = 1)
     - 12.288 to 16.384
   * - last (k = 25)
     - 307.200 to 311.296

The 5.414 um east of the last channel are not reserved. A pattern that goes
on across the top level puts its next channel at x = 319.488, 2.778 um past
the east edge. The block's M7 tracks lie at x = 0.016 + 0.064 n, so place
the block on the 0.064 um grid in x to keep the channel tracks on the top
level's. The block's signal wiring and its M7 power straps stay out of every
channel. None of the 42,989 M7 shapes of the routed nets lies in a channel
(r21, ``make handoff-check``). The LEF abstract leaves the channels open on
M7 for the top-level router and blocks the rest of M7 over the block, which
carries the block's own wiring. Its pins carry no antenna area, because the
kit's technology LEF defines no antenna rules and sign-off has no antenna
check to run in this kit.


Supply and bumps
----------------

The block has one supply, VDD at 0.63 V at SS, and its ground VSS. The grid
rises from M1 and M2 rails through M5, M6 and M7 straps to a mesh on M8 and
M9, which carry power only and cover the block. Route no top-level signal
over the block on M8 or M9.

.. list-table:: Mesh under the bumps (final DEF of r21)
   :header-rows: 1
   :widths: 10 16 10 32 32

   * - layer
     - direction
     - width
     - VDD centres (r21)
     - VSS centres (r21)
   * - M8
     - horizontal
     - 1.6 um
     - y = 4.78 + 5.4 n, 39 stripes to y = 209.98
     - y = 2.08 + 5.4 n, 39 stripes to y = 207.28
   * - M9
     - vertical
     - 1.6 um
     - x = 4.78 + 5.4 n, 58 stripes to x = 312.58
     - x = 2.08 + 5.4 n, 59 stripes to x = 315.28

The block is laid out for a 50 um area array of bumps centred on the die,
six columns by four rows with VDD and VSS in a checkerboard, 12 bumps of
each net. The bump centres lie at x = 33.355 + 50 i and y = 30.570 + 50 j.

.. list-table:: Bump nets by centre
   :header-rows: 1
   :stub-columns: 1

   * - y \\ x
     - 33.355
     - 83.355
     - 133.355
     - 183.355
     - 233.355
     - 283.355
   * - 180.570
     - VSS
     - VDD
     - VSS
     - VDD
     - VSS
     - VDD
   * - 130.570
     - VDD
     - VSS
     - VDD
     - VSS
     - VDD
     - VSS
   * - 80.570
     - VSS
     - VDD
     - VSS
     - VDD
     - VSS
     - VDD
   * - 30.570
     - VDD
     - VSS
     - VDD
     - VSS
     - VDD
     - VSS

The IR analysis feeds each bump at the M9 points of its net under a 20 um
landing pad, 173 points for VDD and 164 for VSS, and the LEF's supply pins
cover every one of them (r21). You must place the block so that the
top-level bump array falls on these centres with the same nets. If it falls
elsewhere, the drop figures do not hold, and the analysis must be run again
with the sources moved. Both the bump array and the M7 channel pattern fix
the block's x position, modulo 50 um and 12.288 um, and the top-level plan
must choose the two grids together.

Use sign-off's full-load power of 68.84 mW (r21) for the supply and the
package. At 0.63 V that is 109.3 mA per rail, about 9.1 mA per bump, and at
1.25 times full load 86.1 mW, 136.6 mA per rail and 11.4 mA per bump. These
currents are derived from the total power and were not measured at the bumps.


IR drop budget
--------------

The specification allows a static drop of 3% per rail at 1.25 times
full-load power, which is 18.9 mV at 0.63 V. The drops of the block, the
top-level grid, the bumps and the package add. The block is signed off at
full load to 2.4%, which is 3% at 1.25 times because static drop is linear
in the load current. The sign-off treats the bump points as ideal sources,
so its figures are the block's own share only. *Power results*, section
Static IR drop, gives them for both rails.

Scaled to 1.25 times full load, the block's drop leaves 1.78% (11.24 mV) on
VDD and 1.66% (10.46 mV) on VSS for the top-level grid, the bumps and the
package (r21). Note that the block's own limit of 2.4% at full load takes the
whole 3% by itself. The top level therefore has only what the block leaves,
and that share shrinks whenever a new layout raises the block's drop.


Scan and test
-------------

The block has 16 scan chains. Chain n runs from ``scan_in[n]`` to
``scan_out[n]``, and chains 0 and 1 are on ``clk_prs`` and the others on
``clk_core``. No chain mixes the two clocks. For shift you set ``test_mode``
to 1 and ``scan_en`` (active high) to 1, hold both resets at 1, and run both
clocks at 100 MHz. ``scan_en`` is also the test enable of every clock gate and
opens them all while it is 1. ``test_mode`` bypasses the reset synchronizers.
The first flop of each of the four reset synchronizers has an asynchronous
clear and is in no chain, and neither are the 112 spare flops. The second
synchronizer flops shift in their chains like every other flop, so each can
hold a shifted 1 when ``test_mode`` falls. After test mode you must therefore
hold both resets asserted for their minimum length with ``test_mode`` at 0
before the first transfer.

.. list-table:: Chains (r21, scan description)
   :header-rows: 1
   :widths: 24 16 20 24 16

   * - chains
     - clock
     - flops (r21)
     - ``scan_out`` against ``scan_in`` (r21)
     - lock-up latches (r21)
   * - 0 and 1
     - ``clk_prs``
     - 1,040 each
     - not inverted
     - none
   * - 4, 10 and 13
     - ``clk_core``
     - 1,385 each
     - inverted
     - 2 each on chains 4 and 10
   * - 2, 3, 5 to 9, 11, 12, 14 and 15
     - ``clk_core``
     - 1,386 each
     - not inverted
     - 2 each on chains 2 and 6, 1 on chain 8

The chains follow the clock trees. The flops of one branch clock gate stay
together, and inside a branch each flop captures from one clocked no earlier.
Where a chain passes from one branch to the next, a lock-up latch
(``DLLx1``, named ``scan_lockup_C_K``) stands on the link. It is open while
the launching flop's clock is low, so it holds the shifted bit for half a
period and the next flop may be clocked late. A latch is not a shift stage,
so a chain's shift length is its number of flops. The delivered layout has
9 such latches and 21,481 scan flops (r21).

Each scan flop drives the next from its inverted output, so a value inverts
at every stage and a chain of odd length returns the complement of what
entered it. ``make handoff`` writes the scan description
(``build/handoff/ipr_scan.txt``), which lists each chain's clock and its
flops in order from ``scan_in[n]`` to ``scan_out[n]``, so you can take each
flop's polarity from its position. It has one ``lockup`` line for each
lock-up latch, with the positions it joins, its cell, clock and branch gate.
Loading the longest chain takes 1,386 shift cycles, 13.86 us at 100 MHz.

The scan shift simulation through every chain passed on the routed netlist
(r21, own check), with 288,983 ``scan_out`` bits and 300,734 flop states
compared. It runs without cell delays, so shift timing rests on sign-off's
shift mode. Writing the description also traces every scan flop's and every
clock gate's enable back through buffers to the port. All 425 clock gates
and every scan flop take ``scan_en`` without inversion (``make handoff`` of
r21), and ``make handoff-check-fault`` shows this refusing a netlist with one
clock gate's enable tied low.

.. list-table:: Shift timing at 100 MHz (sign-off of r21)
   :header-rows: 1
   :widths: 40 30 30

   * - paths
     - worst setup slack, SS (r21)
     - worst hold slack, FF (r21)
   * - scan links into the scan input of a flop
     - 4,312.0 ps
     - 4.9 ps
   * - links into a lock-up latch
     - 4,575.5 ps
     - 25.5 ps
   * - every path of the shift mode
     - 865.4 ps
     - 4.2 ps

The worst setup path of the shift mode is a FIFO crossing under its 1.250 ns
maximum delay, and the worst hold path runs from ``prs_data`` into a FIFO
entry, as in the functional mode. The scan ports are in section Port
budgets.

Timing views by mode
~~~~~~~~~~~~~~~~~~~~

``views/`` holds a Liberty model of the block for each mode and corner. Use
``ipr_shift_SS.lib``, ``ipr_shift_TT.lib`` or ``ipr_shift_FF.lib`` while
``scan_en`` and ``test_mode`` are held at 1, and ``ipr_func_SS.lib``,
``ipr_func_TT.lib`` or ``ipr_func_FF.lib`` in every other mode. Each view
was written in a session of its own, from its mode's stand-alone
constraints without the driving cell. In the shift views both clocks run at
10.0 ns with 300 ps of setup uncertainty. They have the same 234 pins as the
functional views, and ``scan_en`` and ``test_mode`` carry no arcs, so you
must hold them steady during shift. Every other input has setup and hold
arcs and every output a clock-to-output arc. The two modes' views differ
only at the resets and in the minimum period. Because ``test_mode`` bypasses
the reset synchronizers, ``rst_core_n`` and ``rst_prs_n`` have setup and
hold arcs in the shift views.

.. list-table:: Scan arcs of the shift views at the smallest slew and load, in ps (r21, make handoff)
   :header-rows: 1

   * - corner
     - ``scan_out`` clock to output
     - ``scan_in`` setup
     - ``scan_in`` hold
   * - SS
     - 382.5 to 706.0
     - -171.8 to 52.4
     - 9.8 to 259.2
   * - TT
     - 273.3 to 502.8
     - -137.6 to 25.9
     - 17.6 to 199.4
   * - FF
     - 211.2 to 391.3
     - -119.4 to 9.1
     - 22.8 to 166.0

Under the shift constraints the views give the ``scan_in`` slacks of flat
timing of the routed netlist to within 0.01 ps. Their ``scan_out`` slacks read
up to 38.0 ps lower at SS (r21), because a model cannot credit the clock path
that a chain's last flop shares with the reference register. The views leave
out the port budgets, the driving cell and every exception with a ``-through``
or ``-to`` point. The resets' hold against the other clock, which the shift
constraints declare false, therefore stays in the model and is pessimistic. A
capture cycle has no view.

``scan_en`` and ``test_mode`` are constant by case analysis in both
signed-off modes, and no path from them is timed. You must let ``scan_en``
settle before the first shift edge and before a capture edge. A capture
cycle with ``test_mode`` at 1 and ``scan_en`` at 0 is not a signed-off mode,
so its timing is not checked.


Spare cells and metal-only changes
----------------------------------

The layout carries 112 clusters of spare cells, so that a later logic fix can
be made in the metal layers alone. No spare is used in release 1.4. A cluster
holds 14 cells, fixed and abutting in one row. Each cell is named
``spare_<cluster>_<type>``.

.. list-table:: Cells of a cluster
   :header-rows: 1
   :widths: 12 30 58

   * - type
     - master
     - use
   * - ``inv``
     - INVx2_ASAP7_75t_L
     - a changed enable, wake or select term
   * - ``nand2``
     - NAND2x1_ASAP7_75t_L
     - a changed enable, wake or select term
   * - ``nor2``
     - NOR2x1_ASAP7_75t_L
     - a changed enable, wake or select term
   * - ``aoi21``
     - AOI21x1_ASAP7_75t_L
     - a changed enable, wake or select term
   * - ``oai21``
     - OAI21x1_ASAP7_75t_L
     - a changed enable, wake or select term
   * - ``and2``
     - AND2x2_ASAP7_75t_L
     - a changed enable, wake or select term
   * - ``or2``
     - OR2x2_ASAP7_75t_L
     - a changed enable, wake or select term
   * - ``xor2``
     - XOR2x1_ASAP7_75t_L
     - a changed enable, wake or select term
   * - ``flop``
     - SDFHx1_ASAP7_75t_R
     - a register added by the fix (the scan flop of the design)
   * - ``icg``
     - ICGx1_ASAP7_75t_L
     - a clock gate added by the fix
   * - ``buf``
     - BUFx4_ASAP7_75t_L
     - a long new wire
   * - ``hold``
     - HB1xp67_ASAP7_75t_L
     - a hold miss on a new wire
   * - ``tielo``
     - TIELOx1_ASAP7_75t_L
     - holds every input of the cluster low
   * - ``tiehi``
     - TIEHIx1_ASAP7_75t_L
     - a constant 1 for the fix

Every input of a cluster, clock, data, scan and enable pins included, is on
the net ``spare_<cluster>_low`` from the cluster's own tie-low cell, never
straight on a rail, and every output is open. The gates, the buffer, the
hold cell, the ties and the tie net are dont_touch, so sizing, buffering and
repair leave them alone. The flop and the clock gate are not, because a
dont_touch flop stops the clock tree builder (*Design review*, finding S2).
Their clock pins are tied, so no tree reaches them, and the scan stages, the
scan check and every other count of flops pass over ``spare_*`` by name.

The final database keeps dont_touch on every spare gate, and the spare flops
and clock gates stay without it. The spare census (``make spare-check``,
part of ``make signoff``) reports how many unused spare gates have
dont_touch and how many lack it, and fails if one lacks it. In r21 it
counted 1,344 unused spare gates with dont_touch and none without, and the
224 spare flops and clock gates without it. ``make check-faults`` shows it
refusing a database with one unused gate without dont_touch (r21).

The clusters stand on a grid of 13 columns by 9 lines over the core at a
pitch of 24.20 by 23.22 um, each on the free row span nearest to its grid
point. The 9 points under the macros have no row near them and get none,
which leaves 108 grid clusters (r21, spare census). Four control clusters
stand beside the logic on the free clock. Three stand at the mean place of
their logic after global placement, ``parse`` at (59.5, 113.3) beside the
packet decoder, ``fifo_read`` at (38.4, 148.1) beside the FIFO read side and
``seq`` at (86.4, 113.3) beside the sequencer. The fourth, ``branch`` at
(174.4, 83.6), stands beside the branch enable flops (r21). The 112 clusters
hold 1,568 cells (1,456 spares and 112 tie-low cells). No register is more
than 25.7 um (Manhattan) from an unused spare of each type (r21, spare
census).

``doc/spare_map.tsv`` is the map of this layout's 112 clusters, none used
(r21). It is generated by ``scripts/spare_map.py`` (``make spare-map``) from
the spare table (``spares.tsv``, written by the spare stage into
``build/flow``). An ECO adds its used-spares table with ``--used``, as ``make
spare-map`` did at commit e0452c4. The map's first line says how it was
made, and a line of column names follows. The script fails, and leaves the
map as it was, on a malformed row, an unknown set of columns, a used spare
that is not in the spare table, or a table without spares. The map gives each
cluster at the mean place of its cells, and the spare census lists every
cluster with its place (``build/checks/spares.txt``).

.. list-table:: Columns of the spare map
   :header-rows: 1
   :widths: 12 88

   * - column
     - content
   * - ``cluster``
     - ``gCC_LL`` for grid column CC and line LL, or the control group's name
   * - ``kind``
     - ``grid`` or ``control``
   * - ``x_um``, ``y_um``
     - mean of the cells' lower-left corners in the spare table, in um to 3
       decimals, so ``y_um`` is the bottom of the cluster's row
   * - ``cells``
     - number of cells, 14 in every cluster
   * - ``used``
     - the cluster's spares that an ECO has used, separated by commas, or
       empty

The ECO of release 1.3 used eight gates in the grid clusters ``g01_02``,
``g02_02``, ``g02_03`` and ``g06_04`` (r19), which the map still shows as
used. In this layout they are unused again.

ECO scripts of releases 1.2 and 1.3
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Releases 1.2 and 1.3 delivered the wake change as a metal-only ECO. ``rtl/``
then held the frozen RTL of a signed-off base with spare cells, the change
was the patch ``eco/wake.patch`` with its spare map ``eco/wake_map.tsv``, and
the ECO joined spare cells by metal on the base's routed database. The
rebuilt base had to equal ``base/fingerprint.txt``, ``signoff/ipr_base.toml``
signed off the base, and ``signoff/ipr.toml`` signed off the ECO with a
``[frozen]`` table that held the base layers, the clock tree and M6 to M9 of
the base.

Release 1.4 holds the wake change in ``rtl/`` and lays the block out from it,
so the ECO is no part of the build, the sign-off or continuous integration,
and ``signoff/ipr.toml`` now judges the flow's layout and freezes nothing.
``eco/``, ``flow/eco.mk`` with the scripts that it names,
``base/fingerprint.txt`` and ``signoff/ipr_base.toml`` stay in the tree, and
they run at commit e0452c4 (release 1.3). A new metal-only ECO on this layout
would start from them, with this layout's routed database as its base, a
fingerprint of this layout and a sign-off configuration of its own with the
same limits and a ``[frozen]`` table.

At commit e0452c4, ``make eco-rtl`` copies ``rtl/`` to ``build/eco/rtl``,
applies the patches of ``eco/`` there in name order, and writes
``build/eco/design.json``, the project's design file with the copy's paths.
A patch that no longer applies stops make with a message that names the file
that failed. Everything that concerns the ECO reads that copy: its
synthesis, ``make eco-equiv``, the wake proof and its fault task, ``make
branch-idle`` on the ECO, and the rtl, bench, coverage and mutants checks of
its sign-off.

Running the ECO stage on a new change
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The steps below are those of commit e0452c4, where the ECO stage is part of
the build. A new ECO on this layout takes this layout's routed database as
its base, as above.

1. Leave ``rtl/`` and ``design.json`` as they are. Write the change as a
   unified patch of the design files in ``rtl/``, with paths as ``git diff``
   writes them, and put it in ``eco/``. It is applied without fuzz, so its
   context lines must match ``rtl/`` exactly.
2. Run ``make eco-rtl``. Then make the testbench and the proofs pass on the
   patched copy (``make function`` and ``make wake-proof``), because every
   later step compares the layout with it.
3. Write a map file like ``eco/wake_map.tsv`` that says which pins go onto
   which nets. Each line has three or four fields separated by tabs, in the
   order of the table below. Blank lines, lines that begin with ``#`` and a
   line whose first field is ``cell`` are skipped.
4. Run ``make eco-synth eco-equiv spare-eco ECO_MAP=<your map>``. The steps
   below run in this order.
5. ``eco-synth`` synthesizes ``build/eco/rtl`` into ``build/eco`` exactly as
   the base was synthesized.
6. ``eco-patch`` (a step of the two targets that follow) reads the base's
   routed database (``build/flow/final.odb`` unless you set ``ECO_BASE``),
   moves the pins, removes the wires of every net it changed, and writes the
   patched database, netlist and DEF with ``changed_nets.txt`` and
   ``spares_used.tsv`` into ``build/eco``.
7. ``eco-equiv`` takes the unused spares off a copy of the patched netlist
   and proves that copy equal to the patched RTL in the functional mode,
   with the stages of the synthesis run as hints. This proves the map on
   the patched netlist before routing. It does not cover the routed netlist,
   which sign-off's equivalence and RTL checks compare, nor the scan mode,
   the timing, or whether the RTL change itself is right. It was seen to
   refuse a wrong map in r14.
8. ``spare-eco`` routes the changed nets. In a scratch database read from the
   patched DEF, every other net is made special with its shapes as special
   wires (143,468 nets in release 1.3, r19), so that the router can move none
   of them, clock trunks included. Only the changed nets are routed, from M2
   up to a top layer, and their wiring is spliced into the patched DEF. The
   finish step checks the whole layout for router and antenna violations,
   times both modes on extracted wires, sets dont_touch on the unused spare
   gates, and writes ``final.def``, ``final.odb`` and ``final.v`` only when
   both counts are 0. The comparison then fails unless every component, pin,
   special net and row and every unchanged net equals the base, and no new
   wiring lies above the top layer. It reports what changed on each layer
   above it.
9. Run ``make spare-map`` to bring ``doc/spare_map.tsv`` up to date.
10. Sign off the ECO with ``make signoff`` and the base with ``make signoff
    LAYOUT=base``. The comments of the ECO's configuration describe release
    1.3's route, so restate them from your own comparison report.

.. list-table:: Columns of the map file, as the patch reads them
   :header-rows: 1
   :widths: 12 88

   * - column
     - content
   * - ``cell``
     - ``spare:CLUSTER.TYPE`` for the spare ``spare_CLUSTER_TYPE``,
       ``register:NAME`` for the one flop whose instance name up to the ``$``
       that synthesis appends is NAME, or ``driver:NAME/PIN`` for the one
       cell whose output drives pin PIN of that register
   * - ``pin``
     - a pin of that cell's master (``A``, ``B``, ``Y``, ``A1`` and so on)
   * - ``net``
     - ``new:NAME`` for a net that the base does not hold, or ``CELL/PIN``
       with CELL written as in the first column, for the net on that pin in
       the base before any pin of the map moves
   * - ``check``
     - optional. ``fanin:REGISTER`` requires that register within 12 levels
       of gates in the fan-in of the net that the pin joins, when the net
       column names a pin, or of the net that it leaves, when the net column
       is ``new:``. Empty or ``-`` checks nothing.

The patch refuses a map that would change more than connections. It stops on
a locator that names no cell or more than one, a pin given twice, a new net
that the base already holds, a pin of another cell that is an output or on no
net, a tie cell, a spare already used (an input off its tie net or an output
on a net), a used spare with an input still on its tie net, and a changed net
without exactly one driver. It also compares every cell's master, place,
orientation and status before and after, so a fix that needs an added,
moved, resized or removed cell cannot be made here. Give every input and the
output of each spare that you use a line of the map.

Limits
~~~~~~

The route tries M4 as its top layer first, then M5, then M6, and keeps the
first that leaves no router violation and no net without wires. The ECO of
release 1.3 routed up to M4 (r19). A route that needs M6 passes ``make
spare-eco`` but changes a layer that the frozen check holds, so sign-off will
fail it.

A net whose pins change is rerouted whole, not only where a pin moved. In
release 1.3 the 22 changed nets (8 new, 14 existing) went from 102.9 um of
wire in the base to 494.9 um, on M2 (15.4 um), M3 (188.4 um) and M4
(291.1 um) (r19). Their delays change, and the ECO stage repairs nothing, so
mend a slew or hold miss on them in the map with a spare buffer or hold
cell. The flow's own timing after that ECO equalled the base's (SS setup
+46.2 ps, FF hold +5.1 ps, r19).

The old wire of such a net is removed on every layer, and the new one stays at
or below the top layer. M5 can therefore lose shapes of a changed net, which
the comparison reports without failing. In release 1.3 M5 lost three shapes of
the FIFO busy net (``net4834``), whose pin on the sequencer branch's OR4 moved
to the new AND2 (r19). A changed net with wiring on M6 or above would change a
frozen layer in the same way.

No ECO has used a spare flop or clock gate yet. Either would join a clock
net, which is then rerouted whole like any other changed net, and the scan
stages still pass over it by name, so it stays out of the scan chains.


Estimates from the SRAM views
-----------------------------

The SRAM views are typical only. Timing arcs through them carry a 10%
derate instead of 5%, and their power is what their Liberty gives plus the
specification's fixed figures of 2.5 mW for each 256 x 128 and 1.2 mW for
each 128 x 64. Every figure in this table is therefore an estimate, and so
are the SRAM power and the static drop in *Power results*.

.. list-table:: Timing that rests on the SRAM views (sign-off of r21)
   :header-rows: 1
   :widths: 40 22 38

   * - figure
     - value (r21)
     - path or part
   * - worst setup slack into an SRAM, SS
     - 276.2 ps
     - chip enable of TP3, from the row pass of the transform
   * - worst hold slack into an SRAM, FF
     - 8.1 ps
     - write data of TP3, from the column pass of the transform
   * - worst setup slack from SRAM read data, SS
     - not in the reports of r21
     - 139.9 ps over the 1,001 endpoints whose worst path starts at an SRAM
       output (HE1 into the reference builder)

The hold slack into TP3 at FF is the figure most exposed to a real SRAM
view. The timing table keeps one path for each endpoint, so a path from SRAM
read data to an endpoint whose worst path starts elsewhere does not appear
in it.


Figures not in the reports
--------------------------

The reports of r21 do not give these, and this note does not estimate them:

- the drop in the bumps, the package and the top-level grid, because the
  sign-off feeds the block at ideal sources (the currents per bump above are
  derived from the total power, not measured)
- power at idle and at 40% load from the sign-off, which runs the full-load
  workload only, and power at any corner other than SS
- every path that starts at an input port or an SRAM output and is not the
  worst path of its endpoint, because the timing table keeps one path for
  each endpoint
- timing of ``scan_en`` and ``test_mode`` transitions, and of a capture
  cycle in test mode
