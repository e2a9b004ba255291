Integration notes
=================

``ipr`` is delivered as a flat hard block in ASAP7, with one supply pair, two
asynchronous clocks and 16 scan chains. It takes the parser stream on
its west edge and drives the deblocking filter from its east edge. Its
layout of release 1.1 passed the whole sign-off in run r11, from a clean
checkout. Release 1.0 passed it in run r07 and again as the release run r08.
Release 1.1 changes only the scan order, the hold repair and the shift
constraints of the reset ports, with the same outline, pins and RTL.
Release 1.2's layout is a metal-only ECO of the clock-branch wake change on
a base that lays out the release 1.1 RTL again with spare cells (runs r13
and r14, section Spare cells and metal-only changes). Its sign-off is
recorded in *sunchales-ipr*, section Status. A figure named r07 or r08
below was measured on release 1.0's layout and was not taken again for
release 1.1, where sign-off's port checks passed in r11 (port-register
skew 37.8 ps at SS against 62.5 ps). Every figure below names the run that
measured it. Coordinates are in micrometres, in the block's own
frame with the origin at the south-west corner of the die, and assume
orientation R0.

The GDS (``build/handoff/ipr.gds``, written by ``make handoff``) fills
every row with filler and decap cells besides the taps, and has no metal
fill, since the kit's rule deck has no density rules. Its 11 SRAMs are empty
cells of the same names and outlines, as the kit's memories have no layout:
merge the real memories' layouts at the top.

The ports, their timing and the handshake rules are specified in *Ports and
interface*. The clocks, resets and test modes inside the block are specified
in *Intra prediction and reconstruction unit*.


Outline and pins
----------------

The die is 316.71 x 211.14 um (66,870 um2) and the core is inset by 1.08 um
on every side, from (1.08, 1.08) to (315.63, 210.06) (r07). Every signal pin
is a rectangle 0.024 um wide that reaches 0.084 um into the die from its
edge. The north edge has no pins. The south edge has none between x = 81.46
and 133.90, where the transpose macros stand against it.

.. list-table:: Pin groups (DEF of r07)
   :header-rows: 1
   :widths: 30 10 10 50

   * - pins
     - side
     - layer
     - pin centres (r07)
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
at y = 0.042 (r07). Only ``clk_core`` is fixed by the floorplan. The other
pins are spread along their edge by the pin placer, and a new layout can
move them within their side.


Clocks
------

``clk_core`` (1.250 ns) and ``clk_prs`` (1.876 ns) are asynchronous to each
other. Each drives a propagated tree inside the block with no clock gate at
the root. Below the root, ``clk_core`` reaches each major unit through a
branch clock gate. The table gives the insertion delay from each clock port
to the block's registers, taken from the sign-off timing reports.

.. list-table:: Clock insertion and skew (sign-off of r07)
   :header-rows: 1
   :widths: 12 8 12 14 18 10 26

   * - clock
     - corner
     - registers
     - mean arrival (r07)
     - earliest to latest (r07)
     - skew (r07)
     - port registers, worst distance from the mean (r07)
   * - ``clk_core``
     - SS
     - 19,403
     - 373.0 ps
     - 351.8 to 409.9 ps
     - 58.1 ps
     - 36.8 ps over 100 registers, at most 62.5 ps
   * - ``clk_core``
     - FF
     - 19,403
     - 222.0 ps
     - 210.7 to 233.6 ps
     - 22.9 ps
     - 11.4 ps
   * - ``clk_prs``
     - SS
     - 2,082
     - 147.9 ps
     - 141.5 to 154.3 ps
     - 12.8 ps
     - 6.5 ps over 2,057 registers, at most 93.8 ps
   * - ``clk_prs``
     - FF
     - 2,082
     - 86.8 ps
     - 79.7 to 92.8 ps
     - 13.1 ps
     - 7.1 ps

The shift mode runs the same trees at 10.0 ns with the same insertion and
skew. Its port registers include those of the scan ports, and their
worst distance from the mean is 36.8 ps at SS on ``clk_core`` (r07), against
500 ps. The worst clock-pin slew is 34.14 ps at TT (r07), against a limit of
60 ps.

The input and output delays of the specification count from the mean
arrival at the block's registers, not from the clock port. You must clock
the top-level registers that drive or capture the block's ports (the
parser's on ``clk_prs``, the deblocking filter's on ``clk_core``) so that
their clock arrives together with the block's registers, which is the
arrival at the block's clock port plus the mean insertion delay above, at SS
and at FF alike. Note that the insertion of ``clk_core`` falls from
373.0 ps at SS to 222.0 ps at FF (r07). A top-level tree of a different
make-up will not follow it at both corners without care.

A top-level register clocked late gains setup on a path that enters it from
the block and loses the same on a path that leaves it toward the block. An
early one does the reverse. Hold is the tighter side, because every minimum
outside delay is 0. At FF the ``prs_data`` inputs keep 14.7 ps of hold (r07),
so a parser register must not be clocked earlier than the block's mean by
more than that plus its own clock-to-output and wire delay. The two clocks
need no balancing against each other in either mode, because every path
between them is a crossing with a maximum delay and no hold check.


Resets
------

``rst_core_n`` and ``rst_prs_n`` are active low. Assertion is asynchronous
at the ports, and each release is synchronized inside the block into both
clocks. You need no synchronizer at the top level. The path from each
reset port to its synchronizers is bounded to 1.250 ns, and the recovery
check on them passes with 511.2 ps at SS (r07).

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
       whole, and the picture goes on without a new configuration packet.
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

.. list-table:: Functional mode, setup at SS and hold at FF (sign-off of r07)
   :header-rows: 1
   :widths: 17 10 11 11 14 14 13 10

   * - ports
     - clock
     - outside, max
     - left inside
     - worst setup slack (r07)
     - used inside (r07)
     - worst hold slack, FF (r07)
     - direction
   * - ``prs_valid``
     - ``clk_prs``
     - 700 ps
     - 1,119.7 ps
     - 685.1 ps
     - 434.6 ps
     - 28.0 ps
     - in
   * - ``prs_data``
     - ``clk_prs``
     - 700 ps
     - 1,119.7 ps
     - 785.6 ps
     - 334.1 ps
     - 14.7 ps
     - in
   * - ``prs_ready``
     - ``clk_prs``
     - 750 ps
     - 1,069.7 ps
     - 828.5 ps
     - 241.2 ps
     - 88.1 ps
     - out
   * - ``dbk_valid``
     - ``clk_core``
     - 625 ps
     - 587.5 ps
     - 243.8 ps
     - 343.7 ps
     - 144.0 ps
     - out
   * - ``dbk_data``
     - ``clk_core``
     - 625 ps
     - 587.5 ps
     - 188.4 ps
     - 399.1 ps
     - 60.0 ps
     - out
   * - ``dbk_ready``
     - ``clk_core``
     - 560 ps
     - 652.5 ps
     - 171.2 ps
     - 481.3 ps
     - 82.6 ps (r05)
     - in
   * - ``scan_in[1:0]``
     - ``clk_prs``
     - 938 ps
     - 881.7 ps
     - 689.2 ps
     - 192.5 ps
     - 23.0 ps
     - in
   * - ``scan_in[15:2]``
     - ``clk_core``
     - 625 ps
     - 587.5 ps
     - 259.8 ps
     - 327.7 ps
     - 25.9 ps
     - in
   * - ``scan_out[1:0]``
     - ``clk_prs``
     - 938 ps
     - 881.7 ps
     - 477.9 ps
     - 403.8 ps
     - 149.6 ps
     - out
   * - ``scan_out[15:2]``
     - ``clk_core``
     - 625 ps
     - 587.5 ps
     - 221.6 ps
     - 365.9 ps
     - 75.4 ps
     - out

Of the functional ports, the tightest path is ``dbk_ready`` into the write
slot of the output stage (r07). In the shift mode every port has 5,000 ps
outside. The worst setup slack on a data or scan port is 4,296.2 ps at SS, on
``scan_out[1]`` (r07). The resets, which act synchronously at the flops in
this mode, keep less, 2,941.4 ps at SS on ``rst_prs_n`` (r07). Hold in the
shift mode equals the functional figures above. From release 1.1 on, the
shift constraints hold each reset port only against the clock of the
register that it reaches: both ports carry input delays against both
clocks, and the hold window given against the other clock describes a launch
that never reaches that register. Setup from either reference stays timed.

The sign-off timing table keeps only the worst path of each endpoint. An
output figure is therefore exact, and an input figure is the worst over the
endpoints whose worst path starts at that port (2,056 endpoints for
``prs_data``, 19 for ``prs_valid`` and 9 for ``dbk_ready`` at SS, r07). At FF
in r07 no endpoint has its worst hold path from ``dbk_ready``, so the hold
figure of that port is still the one of r05.


Stand-alone constraints
-----------------------

``make handoff`` writes the block's constraints for the integrator's timer
as six files, one for each mode and corner: ``build/handoff/ipr_func_SS.sdc``,
``ipr_func_TT.sdc`` and ``ipr_func_FF.sdc`` for the functional mode, and
``ipr_shift_SS.sdc``, ``ipr_shift_TT.sdc`` and ``ipr_shift_FF.sdc`` for scan
shift. Each source nothing. They are generated by ``scripts/handoff_sdc.py``
from ``constraints/ipr_func.sdc`` and ``constraints/ipr_shift.sdc``, which
sign-off reads, in this way:

* Every line of the source is copied, comments included, so the clocks,
  uncertainties, derates, case settings, port drivers and loads, and every
  exception with the reason written above it stand as in ``constraints/``.
* The source counts each port budget from the mean clock arrival at the
  block's registers, which a helper of the sign-off tool finds at run time:
  it names the register whose clock pin lies nearest to that mean. The
  generator drops the line that sources the helper and the two lines that
  call it, and writes each ``set_input_delay`` and ``set_output_delay`` with
  its budget as a number against that register's clock pin
  (``-reference_pin``), with ``set_propagated_clock [all_clocks]`` after the
  clock definitions.
* The register is found as sign-off finds it: in a session of the router's
  timer with that corner alone loaded, on the routed database and its
  extraction. The register nearest the mean differs between corners, and so
  does the clock path that it shares with each port's register, which the
  timer removes as common path pessimism. One register for all corners gave
  scan output slacks up to 30.9 ps away from sign-off's at SS (r07), so each
  corner has its own file.
* The header of each file gives the mean clock arrival at that corner and the
  reference pin. To time the block with ideal clocks instead, add the mean
  arrival to each input delay and take it from each output delay.

.. list-table:: Reference registers and mean arrivals (make handoff of r08)
   :header-rows: 1
   :widths: 10 12 13 65

   * - corner
     - clock
     - mean arrival
     - reference pin
   * - SS
     - ``clk_core``
     - 373.0 ps
     - ``u_refb.tail_cb[78]$_DFF_P_/CLK``
   * - SS
     - ``clk_prs``
     - 148.0 ps
     - ``u_afifo.g_entry[7].word[112]$_DFF_P_/CLK``
   * - TT
     - ``clk_core``
     - 276.5 ps
     - ``u_itx.u_row.g_buffer[1].word[39]$_DFF_P_/CLK``
   * - TT
     - ``clk_prs``
     - 108.6 ps
     - ``u_afifo.g_entry[4].word[120]$_DFF_P_/CLK``
   * - FF
     - ``clk_core``
     - 222.1 ps
     - ``u_itx.u_row.g_buffer[29].word[60]$_DFF_P_/CLK``
   * - FF
     - ``clk_prs``
     - 86.7 ps
     - ``u_afifo.g_entry[10].word[63]$_DFF_P_/CLK``

``make handoff-check`` times every port but the clocks at SS, TT and FF in
both modes, once under each stand-alone file and once under
``constraints/``, and requires the setup and hold slacks to agree within
0.05 ps. In r08 they agreed exactly (458 port slacks in the functional mode
and 460 in shift, at each corner). ``make handoff-check-fault`` shows the
check refusing a copy with one input budget cut by 50 ps.

Two things the integrator's timer must accept: the clock-domain exceptions
select the synchronizers' first stages and the FIFO's read registers by name
through a small Tcl procedure (``register_pins``), defined in the file as in
the source; and ``set_driving_cell`` names ``BUFx2_ASAP7_75t_R``. The
timing models in ``views/`` were written from a copy without the driving
cell, so that it does not enter every arc.


Frame-memory channels on M7
---------------------------

The top level keeps a third of the M7 tracks for frame-memory buses that
cross the block from south to north. The block reserves 26 vertical channels
on M7 over its full height, each 4.096 um wide (64 tracks at the 0.064 um
pitch) on a 12.288 um pitch. The floorplan starts the pattern at the west
edge of the die, and channel k (k = 0 to 25) runs from x = 12.288 k to
12.288 k + 4.096.

.. list-table:: M7 channels (floorplan script and DEF of r07)
   :header-rows: 1
   :widths: 30 70

   * - channel
     - x range (r07)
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
channel. The LEF abstract ``views/ipr.lef`` is written by ``make handoff``
(into ``build/handoff``, and copied into ``views/`` by ``make handoff-views``).
It leaves the channels open on M7 for the top-level router and blocks the
rest of M7 over the block, which carries the block's own wiring. Its pins
carry no antenna area: the kit's technology LEF defines no antenna rules,
and sign-off has no antenna check to run in this kit, so none was computed.


Spare cells and metal-only changes
----------------------------------

The base layers carry 112 clusters of spare cells, so that a late logic fix
can be made in the metal layers alone. A cluster holds 14 cells, fixed and
abutting in one row 6.26 um wide. Each cell is named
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
straight on a rail, and every output is open. Sizing, buffering and repair
leave the gates, the buffer, the hold cell, the ties and the tie net alone,
because they are dont_touch. The flop and the clock gate are not dont_touch,
because a dont_touch flop stops the clock tree builder. Their clock pins are
tied, so no tree reaches them, and the scan stages, the scan check and every
other count of flops pass over ``spare_*`` by name.

The clusters stand on a grid of 13 columns by 9 lines over the core at a
pitch of 24.20 by 23.22 um (r13), each on the free row span nearest to its
grid point. The 9 points under the macros have no row within about 12 um and
get none, which leaves 108 grid clusters (r13). Four control clusters stand
beside the logic on the free clock: ``parse`` beside the packet decoder,
``fifo_read`` beside the FIFO read side and ``seq`` beside the sequencer,
each at the mean place of that logic after global placement, and
``branch`` 6 um west of the middle of the core registers, beside the branch
enable flops. The 112 clusters hold 1,568 cells (1,456 spares and 112
tie-low cells) on 189 um2, and at global placement no register was more
than 26.2 um from a spare of any type (r13).

The map of every cluster is ``doc/spare_map.tsv``. It is generated by
``scripts/spare_map.py`` (``make spare-map``) from the layout's spare table
(``spares.tsv``, written by the spare stage into ``build/flow``) and the
ECO's used-spares table (``build/eco/spares_used.tsv``). Its first line says
so, and a line of column names follows. The script fails, and leaves the
map as it was, on a malformed row, an unknown set of columns, a used spare
that is not in the spare table, or a table without spares.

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

Release 1.2's ECO used eight gates (r14). The first three clusters below
decode the end of a packet from the packet decoder's remaining-beat count,
and ``g06_04`` stands beside the gate that feeds the sequencer branch's
enable flop.

.. list-table:: Spares used by release 1.2 (r14)
   :header-rows: 1
   :widths: 20 80

   * - cluster
     - spares used
   * - ``g02_02``
     - ``and2``, ``nand2``, ``oai21``, ``nor2``, ``or2``
   * - ``g02_03``
     - ``and2``
   * - ``g01_02``
     - ``and2``
   * - ``g06_04``
     - ``and2``

Running the ECO stage on a new change
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

1. Change the RTL in ``rtl/``. The base is built from ``base/rtl``, which
   must stay as it is. The testbench and the proofs must pass on the changed
   RTL first, because every later step compares the layout with it.
2. Run ``make eco-synth``. It synthesizes ``rtl/*.v`` into ``build/eco``
   exactly as the base was synthesized.
3. Write a map file like ``eco/wake_map.tsv`` that says which pins go onto
   which nets. Each line has three or four fields separated by tabs, in the
   order of the table below. Blank lines, lines that begin with ``#`` and a
   line whose first field is ``cell`` are skipped.
4. Run ``make eco-patch ECO_MAP=<your map>``. It reads the base's routed
   database (``build/flow/final.odb`` unless you set ``ECO_BASE``), moves the
   pins, removes the wires of every net it changed, and writes the patched
   database, netlist and DEF with ``changed_nets.txt`` and
   ``spares_used.tsv`` into ``build/eco``.
5. Run ``make eco-equiv``. It takes the unused spares off a copy of the
   patched netlist and proves that copy equal to the changed RTL in the
   functional mode, with the stages of the ``make eco-synth`` run as hints.
   This proves the map on the patched netlist before routing. It does not
   cover the routed netlist, which sign-off's equivalence and RTL checks
   compare, nor the scan mode, the timing, or whether the RTL change itself
   is right. In r14 it was seen to fail on a wrong map.
6. Run ``make spare-eco``. In a scratch session from the patched DEF, every
   other net is made special with its shapes as special wires (143,468 nets
   in r14), so that the router can move none of them, clock trunks
   included. Only the changed nets are routed, from M2 up to a top layer,
   and their wiring is spliced into the patched DEF. The finish step checks
   the whole layout for router and antenna violations, times both modes on
   extracted wires, and writes ``final.def``, ``final.odb`` and ``final.v``
   only when both counts are 0. The comparison then fails unless every
   component, pin, special net and row and every unchanged net equals the
   base, and no new wiring lies above the top layer. It reports what changed
   on each layer above it.
7. Run ``make spare-map`` to bring ``doc/spare_map.tsv`` up to date.
8. Sign off with ``make signoff``, which builds the base, its fingerprint
   (``make base-fingerprint``) and the ECO, and runs ``signoff/ipr.toml``
   with the own checks, the spare census among them. That configuration
   takes ``build/eco/synth.v`` as the synthesized netlist and the ECO's DEF
   and GDS as the layout. Its ``[frozen]`` table starts at the rebuilt base's
   DEF (``build/flow/final.def``) and keeps ``base_layers``, ``ports``,
   ``pins``, ``outline`` and ``clock_tree``, and the layers M6 to M9 with
   the vias V6 to V8. A ``[[rebuilt]]`` entry compares
   ``base/fingerprint.txt``, the committed fingerprint of the r13 base,
   with ``build/flow/base_fingerprint.txt`` from ``make base-fingerprint``,
   so the frozen check compares with that base and not with a different
   rebuild. The configuration's comments describe release
   1.2's route, so restate them from your own comparison report.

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
first that leaves no router violation and no net without wires. Release 1.2
routed up to M4 (r14). A route that needs M6 passes ``make spare-eco`` but
changes a layer that the frozen check holds, so sign-off will fail it.

A net whose pins change is rerouted whole, not only where a pin moved. In
r14 the 22 changed nets (8 new, 14 existing) went from 102.9 um of wire in
the base to 494.9 um, on M2 (15.4 um), M3 (188.4 um) and M4 (291.1 um). Their
delays change, and the ECO stage repairs nothing, so mend a slew or hold miss
on them in the map with a spare buffer or hold cell. The flow's own timing
after r14 equals the base's (SS setup +46.2 ps, FF hold +5.1 ps).

The old wire of such a net is removed on every layer, and the new one stays
at or below the top layer. M5 can therefore lose shapes of a changed net,
which the comparison reports without failing. In r14 M5 lost three shapes of
the FIFO busy net (``net4834``), whose pin on the sequencer branch's OR4
moved to the new AND2. A changed net with wiring on M6 or above would change
a frozen layer in the same way.

No ECO has used a spare flop or clock gate yet. Either would join a clock
net, which is then rerouted whole like any other changed net, and the scan
stages still pass over it by name, so it stays out of the scan chains.


Supply and bumps
----------------

The block has one supply, VDD at 0.63 V at SS, and its ground VSS. The grid
rises from M1 and M2 rails through M5, M6 and M7 straps to a mesh on M8 and
M9, which carry power only and cover the block. Route no top-level signal
over the block on M8 or M9.

.. list-table:: Mesh under the bumps (DEF of r07)
   :header-rows: 1
   :widths: 10 16 10 32 32

   * - layer
     - direction
     - width
     - VDD centres (r07)
     - VSS centres (r07)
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
each net (r07). The bump centres lie at x = 33.355 + 50 i and
y = 30.570 + 50 j.

.. list-table:: Bump nets by centre (r07)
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
landing pad (173 points for VDD and 164 for VSS, r07). You must place the
block so that the top-level bump array falls on these centres with the same
nets. If it falls elsewhere, the drop figures below do not hold, and the
analysis must be run again with the sources moved. Both the bump array and
the M7 channel pattern fix the block's x position, modulo 50 um and
12.288 um, and the top-level plan must choose the two grids together.

At full load the block draws 110.6 mA per rail (69.68 mW at 0.63 V, r07),
about 9.2 mA per bump. At 1.25 times full load that is 138.3 mA, or
11.5 mA per bump.


IR drop budget
--------------

The specification allows a static drop of 3% per rail at 1.25 times
full-load power, which is 18.9 mV at 0.63 V. The drops of the block, the
top-level grid, the bumps and the package add. The block is signed off at
full load to 2.4%, which is 3% at 1.25 times because static drop is linear
in the load current. The sign-off treats the bump points as ideal sources,
so its figures are the block's own share only.

.. list-table:: Static drop of the block (sign-off of r07, SS, 100 C)
   :header-rows: 1
   :widths: 10 28 28 34

   * - rail
     - at full load (r07)
     - at 1.25 times full load (r07)
     - left of 3% for the top level and package (r07)
   * - VDD
     - 0.97% (6.12 mV)
     - 1.21% (7.65 mV)
     - 1.79% (11.25 mV)
   * - VSS
     - 1.07% (6.75 mV)
     - 1.34% (8.44 mV)
     - 1.66% (10.46 mV)

The worst points are supply pins of the transpose macros on the south edge,
TP0 at (91.821, 11.904) for VDD and TP1 at (123.541, 11.520) for VSS (r07).
Note that the block's own limit of 2.4% at full load takes the whole 3% by
itself. The top level therefore has only what the block leaves, 1.66% on
VSS in r07, and that share shrinks whenever a new layout raises the block's
drop.


Power
-----

All figures are at SS (0.63 V, 100 C) with the sign-off parasitics of the
routed layout and activity from the testbench runs ``idle``, ``load40`` and
``workload`` at the functional clock rates.

.. list-table:: Power (r07)
   :header-rows: 1
   :widths: 30 22 22 26

   * - run and check
     - standard cells (r07)
     - SRAMs (r07)
     - standard cells against full load (r07)
   * - idle, own check
     - 1.68 mW
     - 1.42 mW, Liberty only
     - 7.3%, at most 15%
   * - 40% load, own check
     - 9.25 mW
     - 15.29 mW, Liberty only
     - 40.1%, at most 55%
   * - full load, own check
     - 23.07 mW
     - 25.12 mW, Liberty only
     - 100%
   * - full load, sign-off power check
     - 22.33 mW
     - 47.35 mW, Liberty and fixed figures, 69.68 mW with the cells
     - 100%

The own checks and the sign-off take their activity from separate runs of
the same workload, and their standard-cell figures differ by 3%. Use the
sign-off total of 69.68 mW (r07) for the supply and package, and 87.1 mW at
1.25 times full load. Of the standard-cell power that the sign-off finds
at full load, the clock tree takes 3.31 mW, the registers 4.52 mW and the
logic 14.50 mW (r07). The activity comes from simulation without cell
delays, and glitch power is left out.


Scan and test
-------------

The block has 16 scan chains. Chain n runs from ``scan_in[n]`` to
``scan_out[n]``, and chains 0 and 1 are on ``clk_prs`` and the others on
``clk_core``. No chain mixes the two clocks. For shift you set
``test_mode`` to 1 and ``scan_en`` (active high) to 1, hold both resets at 1,
and run both clocks at 100 MHz. ``scan_en`` is also the test enable of every
clock gate and opens them all while it is 1. ``test_mode`` bypasses the reset
synchronizers. The eight flops of the reset synchronizers are in no chain.

.. list-table:: Chains (r11)
   :header-rows: 1
   :widths: 24 16 20 24 16

   * - chains
     - clock
     - flops
     - ``scan_out`` against ``scan_in``
     - lock-up latches
   * - 0 and 1
     - ``clk_prs``
     - 1,039 each
     - inverted
     - none
   * - 5, 6, 12, 13 and 14
     - ``clk_core``
     - 1,385 each
     - inverted
     - 2 on chain 12
   * - 2 to 4, 7 to 11 and 15
     - ``clk_core``
     - 1,386 each
     - not inverted
     - 1 on chain 3, 2 each on chains 4, 8 and 15

The chains follow the clock trees: the flops of one branch clock gate stay
together, and inside a branch each flop captures from one clocked no earlier.
Where a chain passes from one branch to the next, a lock-up latch
(``DLLx1``, named ``scan_lockup_C_K``) stands on the link. It is open while
the launching flop's clock is low, so it holds the shifted bit for half a
period and the next flop may be clocked late. A latch is not a shift stage:
a chain's shift length is its number of flops. The release 1.1 layout has 9
such latches.

Each scan flop drives the next from its inverted output, so a value inverts
at every stage and a chain of odd length returns the complement of what
entered it. ``make handoff`` writes the scan description
(``build/handoff/ipr_scan.txt``), which lists each chain's clock and its
flops in order from ``scan_in[n]`` to ``scan_out[n]``, so you can take each
flop's polarity from its position, and one ``lockup`` line for each lock-up
latch, with the positions it joins, its cell, clock and branches. Loading the longest
chain takes 1,386 shift cycles, 13.86 us at 100 MHz. The scan shift
simulation through every chain passed on the routed netlist (r11, own
check). Writing the description also traces every scan flop's and every
clock gate's enable back through buffers to the port: all 425 clock gates
and every scan flop take ``scan_en`` without inversion (``make handoff`` of
r11), and ``make handoff-check-fault`` shows this refusing a netlist with
one clock gate's enable tied low.

``scan_en`` and ``test_mode`` are constant by case analysis in both
signed-off modes, and no path from them is timed. You must let ``scan_en``
settle before the first shift edge and before a capture edge. A capture
cycle with ``test_mode`` at 1 and ``scan_en`` at 0 is not a signed-off mode,
so its timing is not checked.

The Liberty views in ``views/`` model the functional mode only. For scan
shift, time the block flat at the top from ``build/handoff/ipr.v``, the SPEF
of the corner and ``ipr_shift_CORNER.sdc``, or take its shift slacks as
given in section Port budgets.


Estimates from the SRAM views
-----------------------------

The SRAM views are typical only. Timing arcs through them carry a 10%
derate instead of 5%, and their power is what their Liberty gives plus the
specification's fixed figures of 2.5 mW for each 256 x 128 and 1.2 mW for
each 128 x 64. Every figure in this table is therefore an estimate.

.. list-table:: Figures that rest on the SRAM views (sign-off of r07)
   :header-rows: 1
   :widths: 40 22 38

   * - figure
     - value (r07)
     - path or part
   * - worst setup slack from SRAM read data, SS
     - 204.4 ps
     - HE0 into the reference builder
   * - worst setup slack into an SRAM, SS
     - 288.8 ps
     - write data of VER
   * - worst hold slack into an SRAM, FF
     - 14.2 ps
     - write data of AL0, from the above-line copy buffer
   * - SRAM power at full load
     - 47.35 mW
     - 25.05 mW from Liberty and 22.30 mW of fixed figures, 68% of the
       total
   * - static drop at full load
     - 0.97% (VDD), 1.07% (VSS)
     - carries the SRAM power above

The hold slack into AL0 at FF is the figure most exposed to a real SRAM
view.


Figures not in the reports
--------------------------

The reports of r07 do not give these, and this note does not estimate them:

- the drop in the bumps, the package and the top-level grid, because the
  sign-off feeds the block at ideal sources (the currents per bump above are
  derived from the total power, not measured)
- power at idle and at 40% load from the sign-off, which runs the full-load
  workload only, and power at any corner other than SS
- every path that starts at an input port or an SRAM output, because the
  timing table keeps one path for each endpoint
- timing of ``scan_en`` and ``test_mode`` transitions, and of a capture
  cycle in test mode
