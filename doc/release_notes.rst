Release notes
=============

``ipr``, the intra prediction and reconstruction unit of an MPEG-5 EVC
decoder core, is delivered as a flat hard block in ASAP7 at 800 MHz. Every
release keeps the outline and the targets of release 1.0, and each release
was built and signed off from a clean checkout. Each figure
names the run that measured it, and *Runs* holds the table of runs and their
records.


Release 1.0
-----------

Release 1.0 is commit 53ae5fd (run r08). Its RTL is frozen at
c4f19d5 and its layout is that of run r07, which r08 rebuilt to a
byte-identical routed DEF. Against r07 (da624b8) it changes only the
hand-off: the stand-alone constraints are written for each corner, and the
hand-off faults gain a netlist with one clock gate deaf to ``scan_en``.

.. list-table:: Targets of release 1.0 (r08, and r07 on the same layout)
   :header-rows: 1

   * - target
     - limit
     - release 1.0
   * - ``clk_core``, 800 MHz at SS
     - setup slack >= 0
     - +40.9 ps (r08, sign-off, extracted)
   * - hold, every corner
     - >= 0
     - +10.9 ps (FF, r08)
   * - shift mode, 10 ns
     - setup and hold >= 0
     - setup +887 ps (SS), hold +10.9 ps (FF) (r08)
   * - full-load throughput at two lanes
     - >= 1,800 samples per kcycle
     - 1,925 (r08, record check, equal to r07)
   * - reconstruction loop
     - <= 12 cycles
     - 11 (r08)
   * - outline
     - 3:2 at 46% starting utilization, die at most 66,871 um2
     - 316.71 x 211.14 um (66,870 um2), 45.9% at the floorplan (r08)
   * - SLVT share
     - <= 25% of cells
     - 10.9% of the routed cells (r08)
   * - flops behind clock gates
     - >= 90%
     - 99.8% (r08)
   * - SRAM enabled on an idle cycle
     - never
     - 0 of 2,936 cycles (r08)
   * - idle power, standard cells
     - <= 15% of full load
     - 7.3% (SS, r08)
   * - 40% load power, standard cells
     - <= 55% of full load
     - 40.1% (SS, r08)
   * - static IR drop per rail, at full load
     - <= 2.4% (3% at 1.25 times full load)
     - 0.97% (VDD, r07), 1.07% (VSS, r08)
   * - DRC, routing
     - clean
     - 0 router and 0 DRC violations (r08)

Sign-off counted 116,110 cells at synthesis, 141,157 placed cells and
21,029 um2 of cells, and 69.68 mW at SS with the macros (r08).

Release run r08
~~~~~~~~~~~~~~~

A clean clone of 53ae5fd ran ``make signoff SIGNOFF_FLAGS=--release`` and
then ``make handoff handoff-check`` (r08). The release run gave ``SIGNOFF
PASS`` with 30 checks passing and none left out, and its record check found
all 18 figures equal to those that r07 had written. The hand-off views were
rebuilt and checked (``make handoff handoff-check``: PASS, the committed LEF
and Liberty equal to the built ones, the stand-alone constraints equal to
``constraints/`` to 0.00 ps at every corner). ``make check-faults`` refused
17 of 17 bad inputs and ``make handoff-check-fault`` 6 of 6.

One own check missed inside ``make signoff``. The scan shift check's
simulation build ran past its one-hour bound while the sign-off run and a CI
run shared the machine, so ``make signoff`` ended with ``signoff: FAIL:
signoff-parallel``. The same check passed when run alone on the same build
(21 minutes). The bound is two hours from f89db6a on.

Open in release 1.0, as the record lists under "Not checked":

- The rtl check rests partly on random cycles.
- DRC runs on 141 of 704 windows, and the kit has no device-level LVS.
- SRAM timing and power are estimates from typical-only views.
- The Liberty views model the functional mode only.
- Clock skew is 58 ps.
- The branch wake terms are simple, so the sequencer and neighbor stores stay
  open while coefficient beats wait.


Release 1.1: hold-buffer recovery
---------------------------------

Release 1.1 is commit 03c5db7, with its recorded figures in 8e296a8 (runs r09
to r12). It keeps the RTL, the outline, the targets and the testbench of
release 1.0 and changes the layout and the shift constraints.

Release 1.0 carried 13,873 hold buffers, 9.8% of its placed cells, about 70%
of them on scan links (run r09). Release 1.1 orders the chains along the
built clock trees, puts a lock-up latch on each of the 9 links between
branch clock gates, lets hold repair use the kit's hold cells and only where
an end misses its margin, hangs the transform's row gates and the SRAM clocks
higher in the tree, and holds each reset port in shift mode only against the
clock of the register it reaches (run r10). ``make hold-check`` counts the
hold buffers of the routed netlist by class in every ``make signoff``.

.. list-table:: Release 1.1 against release 1.0
   :header-rows: 1

   * - figure
     - release 1.0 (r09, r08)
     - release 1.1 (r11)
   * - hold buffers in all (``make hold-check``)
     - 13,873 (1,105 um2)
     - 110 (7.5 um2)
   * - hold buffers on scan links
     - 9,657
     - 24
   * - hold buffers at flop D pins
     - 3,528
     - 60
   * - lock-up latches
     - 0
     - 9
   * - placed standard cells (sign-off)
     - 141,157
     - 127,881
   * - standard-cell area (sign-off)
     - 21,029 um2
     - 20,031 um2
   * - standard-cell power at idle, 40% and full load (SS)
     - 1.69, 9.26 and 23.07 mW
     - 1.54, 9.02 and 22.59 mW
   * - idle and 40% load against full load
     - 7.3% and 40.1%
     - 6.8% and 39.9%
   * - clock-tree power at idle, 40% and full load
     - 0.39, 1.65 and 3.40 mW
     - 0.39, 1.66 and 3.41 mW
   * - clock insertion and skew at SS (sign-off)
     - 373 ps, 58 ps
     - 374 ps, 103 ps
   * - worst setup, functional and shift (SS)
     - +40.9 ps, +887 ps
     - +37.4 ps, +849 ps
   * - worst hold, functional and shift (FF)
     - +10.9 ps, +10.9 ps
     - +2.0 ps, +1.3 ps
   * - routed wire
     - 1,196,746 um
     - 1,225,026 um
   * - chain lengths
     - 1,039 (clk_prs), 1,385 or 1,386
     - 1,039 (clk_prs), 1,385 or 1,386

The buffers saved were nearly all on flop outputs, so the standard-cell
power falls at every load, by 2% at full load, while the clock tree draws
what it drew before. The clock skew rose from 58 to 103 ps because the
transform's row gates and the SRAM clocks now take their clock earlier on
purpose, which is how their hold is met. No limit binds skew, and the skew
at the port registers stays at 37.8 ps against 62.5 ps. Hold slack is now
small at every corner (+1.3 ps worst), since repair no longer pads the ends
that already meet its 5 ps margin. The sign-off extraction reads slightly
below the layout's own.

.. list-table:: Targets of release 1.1 (r11)
   :header-rows: 1

   * - target
     - limit
     - measured (r11)
   * - ``clk_core``, 800 MHz at SS
     - setup slack >= 0
     - +37.4 ps (sign-off, extracted)
   * - hold, every corner
     - >= 0
     - +2.0 ps (FF, functional mode)
   * - shift mode, 10 ns
     - setup and hold >= 0
     - setup +849 ps, hold +1.3 ps (FF, removal at ``u_rst_core_prs``)
   * - full-load throughput at two lanes
     - >= 1,800 samples per kcycle
     - 1,925 (bench workload)
   * - reconstruction loop
     - <= 12 cycles
     - 11 (bench chain4)
   * - outline
     - 3:2 at 46% starting utilization, die at most 66,871 um2
     - 316.71 x 211.14 um (66,870 um2), 45.9% at the floorplan
   * - SLVT share
     - <= 25% of cells
     - 9.7% of 127,881 routed cells
   * - flops behind clock gates
     - >= 90%
     - 99.8% (21,449 of 21,494 flops and latches)
   * - SRAM enabled on an idle cycle
     - never
     - 0 of 2,936 cycles
   * - idle power, standard cells
     - <= 15% of full load
     - 6.8% (1.54 of 22.59 mW at SS, extracted)
   * - 40% load power, standard cells
     - <= 55% of full load
     - 39.9% (9.02 of 22.59 mW)
   * - static IR drop per rail, at full load
     - <= 2.4% (3% at 1.25 times full load)
     - 0.97% (VDD), 1.07% (VSS)
   * - DRC, LVS, routing
     - clean
     - 0 violations, 0 opens, 0 shorts

Runs r11 and r12
~~~~~~~~~~~~~~~~

The recording run (``make signoff SIGNOFF_FLAGS=--record`` on a clean clone
of 03c5db7 with an empty ``build/``) gave ``SIGNOFF PASS`` with 29 checks,
and the release run on the same build (``signoff run signoff/ipr.toml
--release``) gave ``SIGNOFF PASS`` with 30 checks, release bars on, nothing
pending, the record 18 of 18 within 2% of ``runs/signoff.csv`` (r11). The
own checks inside ``make signoff`` passed: scan shift through all 16 chains
and 9 lock-up latches, four-state outputs, the eight targets, the layout
check and the hold census (110 buffers, 24 on scan links). ``make
handoff-check`` and ``make handoff-check-fault`` (6 of 6) passed on the same
build.

In ``make check-faults`` five bad inputs were refused (floorplan chain and
pin, scan skip, and both lock-up latch faults). The maker of the
inverting-link fault searched chain 5 for a buffer with an inverter twin and
found none, because release 1.1 leaves almost no buffer on a scan link, and
it was stopped. The maker now inserts an inverter (a63fa9e), and that bad
input and the hold census's are refused on the r11 build. The remaining bad
inputs of that ``make check-faults`` (from the clock gate deaf to
``scan_en`` on) were still running when the record was written, so
check-faults has no complete result in r11.

A later rebuild (run r12) from a clean checkout of 38db7e7, which is release
1.1 with the mended maker, with ``build/`` empty and the lock beside it, ran
``make signoff`` once in 127 minutes and every step passed: ``SIGNOFF PASS``
with 30 checks (lock: 28 files unchanged), the record 18 of 18, the scan,
four-state, targets, layout and hold checks, ``make check-faults`` with 20 of
20 bad inputs refused, ``make handoff-check`` and ``make
handoff-check-fault``. Its figures equal those above (setup +37.4 ps, hold
+1.3 ps, skew 103 ps, IR 1.07%, 69.22 mW), so release 1.1 rebuilds as
described and check-faults has a complete result for it. r12 has no record
of its own beyond this paragraph and its row in *Runs*.

Open in release 1.1: hold slack is small (+1.3 ps in shift mode, +2.0 ps in
the functional mode, at FF), because repair no longer pads ends that meet
its margin. The worst is the removal check of the core-side reset
synchronizer from ``rst_prs_n``, whose exception would need a proof. Clock
skew is 103 ps by design. The rest of release 1.0's list still holds.


Release 1.2: spare cells and the wake ECO
-----------------------------------------

Release 1.2 is commit c570d30 (runs r13 to r17). The records of r15 and r16
follow it up to 2c19762, and that of r17 is in e64be81. It lays the release
1.1 RTL out again with 112 clusters of spare cells in the base layers (run
r15), and applies the sequencer and store wake change of ``rtl/`` to that
routed base as a metal-only ECO on eight spare gates (run r16). In release 1.2
the base RTL stood in ``base/rtl`` with its own design file
``base/design.json``, and ``rtl/`` held the changed RTL.

At 40% load the sequencer and neighbor-store branches stayed open through
the body of every coefficient packet, because the FIFO's busy flag woke them
(2,961 and 2,967 idle edges woke by that flag alone, ``make branch-idle`` on
the release 1.1 layout). The wake now drops inside a packet's body and comes
back for its last two beats, so the beat that yields a command keeps its two
edges of lead (*Design review*, finding S1, proved by ``make wake-proof`` in
CI). The change was applied to the signed-off base by connecting eight spare
gates in metal only. Sign-off's frozen check holds the ECO to the rebuilt
base: no cell added, removed, resized or moved, the clock tree, pins and
outline unchanged, M6 to M9 and their vias unchanged, and 22 nets rerouted
(8 of them new) on M1 to M4. M5 loses three shapes of the one net whose pin
moved.

.. list-table:: Release 1.2, base (r15) against the ECO (r16)
   :header-rows: 1

   * - figure
     - base (r15)
     - ECO (r16)
   * - worst setup, functional mode, SS, TT, FF (sign-off)
     - +57.1 ps, +320.7 ps, +392.5 ps
     - +57.1 ps, +320.6 ps, +393.5 ps
   * - worst hold, functional mode, SS, TT, FF
     - +8.2 ps, +9.3 ps, +4.4 ps
     - +8.2 ps, +9.3 ps, +4.4 ps
   * - worst setup, shift mode, SS, TT, FF
     - +869.4 ps, +1,001.0 ps, +1,071.2 ps
     - +869.4 ps, +1,001.0 ps, +1,071.2 ps
   * - worst hold, shift mode, SS, TT, FF
     - +8.2 ps, +9.3 ps, +4.4 ps
     - +8.2 ps, +9.3 ps, +4.4 ps
   * - standard-cell power at idle, 40% and full load (SS, own check)
     - 1.377, 8.875 and 22.403 mW
     - 1.377, 8.808 and 22.403 mW
   * - idle and 40% load against full load (limits 15% and 55%)
     - 6.1% and 39.6%
     - 6.1% and 39.3%
   * - clock-tree power at idle, 40% and full load
     - 0.387, 1.714 and 3.512 mW
     - 0.387, 1.649 and 3.512 mW
   * - SRAM power at 40% load (estimate from the abstract views)
     - 15.29 mW
     - 12.12 mW
   * - edges passed at 40% load, sequencer and store branches
     - 8,181 and 8,187
     - 5,247 and 5,253
   * - idle-edge clock power at 40% load, cells and SRAMs (estimate)
     - 195.2 and 6,856 uW
     - 126.7 and 3,695 uW
   * - edges passed at idle, every branch
     - 0
     - 0
   * - SRAM enabled on an idle cycle (never)
     - 0 of 2,936 cycles
     - 0 of 2,936 cycles
   * - spares used and left
     - 0 and 1,568
     - 8 and 1,560
   * - full-load power with the macros (sign-off, workload)
     - 69.05 mW
     - 68.49 mW
   * - static IR drop, worst rail (limit 2.4%)
     - 1.07%
     - 1.07%
   * - placed cells, standard-cell area (sign-off)
     - 129,314, 20,213 um2
     - 129,314, 20,213 um2
   * - routed wire
     - 1,226,036 um
     - 1,226,428 um
   * - SLVT share, gated flops, loop, throughput
     - 7.8%, 99.8%, 11 cycles, 1,925
     - 7.8%, 99.8%, 11 cycles, 1,925
   * - outline, utilization at the floorplan
     - 66,870 um2, 45.9%
     - 66,870 um2, 45.9%
   * - sign-off verdict
     - SIGNOFF PASS, 29 checks
     - SIGNOFF PASS, 30 checks (frozen included)

The setup figures are sign-off's register setup items. Its output-port
items are a little lower at TT and FF (+311.9 ps and +392.5 ps for the ECO
in r17). Run r17 rebuilt the same ECO layout from a clean checkout (its DEF
byte for byte r16's), and its sign-off figures, own-check figures and
``runs/signoff.csv`` equal r16's. Its release run gave ``SIGNOFF PASS`` with
31 checks, the record 18 of 18 among them.

Runs r15 and r16
~~~~~~~~~~~~~~~~

The base, built on a clean clone of 5756473 with ``make signoff LAYOUT=base
SIGNOFF_FLAGS=--record``, gave ``SIGNOFF PASS`` with 29 checks, and every own
check passed inside the same make. ``make check-faults`` refused 22 of 22
bad inputs, the two new ones included, and ``make handoff-check`` and ``make
handoff-check-fault`` passed (r15).

The ECO layout, built on a clean clone of c570d30 with ``make signoff
SIGNOFF_FLAGS=--record``, gave ``SIGNOFF PASS`` with 30 checks (r16), among
them rebuilt 5 of 5 (the base's fingerprint and the views), frozen 12 of 12
(cells added, removed, resized and moved 0, nets rerouted 22), equiv against
the changed RTL resynthesized and rtl against ``rtl/``. Its first sign-off
run was killed for want of memory and was run again on the same build. Every
own check inside that make passed (scan shift, four-state outputs, the eight
targets, the branch idle count, the layout check, the hold census, the
census with 8 spares used, and ``make check-faults`` refusing 22 of 22 bad
inputs). ``make handoff-check`` passed on the ECO's views and ``make
handoff-check-fault`` refused 6 of 6 bad copies. The make itself ended with
``signoff: FAIL: signoff-parallel``, only because its first sign-off run had
been killed. No release run was made in r16.

Release run r17
~~~~~~~~~~~~~~~

Run r17 closes both items that r16 left open. A clean clone of 2c19762 with
``build/`` empty ran ``make signoff SIGNOFF_FLAGS=--record`` once, alone on
the machine, in 209 minutes, and it ended with ``signoff: every step
passed``. That covers ``SIGNOFF PASS`` with 30 checks, every own check
(``make check-faults`` refusing 22 of 22 bad inputs), ``make handoff-check``
and ``make handoff-check-fault`` (6 of 6). The release run on the same build,
``signoff run signoff/ipr.toml -j 8 --release`` with an output folder of its
own, gave ``SIGNOFF PASS`` with 31 checks, ``release`` true, nothing open or
left out, frozen 12 of 12 and the record 18 of 18. After the release run,
``make handoff handoff-check`` on the same build (656 s) wrote views equal to
the committed ones and passed. Nothing that r16 left open remains. The
weaknesses listed for releases 1.0 and 1.1 still hold, with the hold slack
now +4.4 ps at FF and the clock skew 153 ps at SS (r17), and *sunchales-ipr*,
section Open, lists them as they stand.


Release 1.3: the ECO as a patch
-------------------------------

Release 1.3 changes no RTL function, no layout and no target. The delivered
layout stays release 1.2's metal-only ECO layout, the wake change on the
spare cells of the base. The testbench stays locked and passes unchanged.

``rtl/`` and ``design.json`` hold the frozen RTL of the signed-off base again,
which is the release 1.1 RTL, and ``base/rtl`` and ``base/design.json`` are
removed. The wake change of ``rtl/ipr.v`` and ``rtl/ipr_parse.v`` is one
patch, ``eco/wake.patch``, beside the spare map ``eco/wake_map.tsv``. ``make
eco-rtl`` copies ``rtl/`` to ``build/eco/rtl``, applies the patch there and
writes ``build/eco/design.json``, the project's design file with the paths of
the copy. A patch that no longer applies stops make with a message that names
the file that failed. The ECO's synthesis, ``make eco-equiv``, the wake proof
and its fault task, ``make branch-idle`` on the ECO and the ECO's sign-off
checks of the RTL (rtl, bench, coverage, mutants) read that copy. The base
(``make finish gds LAYOUT=base``, in ``build/flow``) is synthesized from
``rtl/`` and must rebuild equal to ``base/fingerprint.txt``.

``signoff/ipr.toml`` (name ``ipr``) is the ECO's sign-off configuration, with
the same limits, a ``[frozen]`` table against the base and its own
``[[rebuilt]]`` entries. ``signoff/ipr_base.toml`` (name ``ipr_base``) is the
base's. ``make signoff`` signs off what is delivered, the ECO layout
(``LAYOUT=eco``), and ``make signoff LAYOUT=base`` signs off the base.

The hand-off timing views now carry the mode in their names, and the scan
shift mode gets views of its own. Each view is written in a session of its
own for its corner.

.. list-table:: Hand-off views
   :header-rows: 1

   * - view
     - release 1.2
     - release 1.3
   * - functional mode, SS, TT and FF
     - ``views/ipr_SS.lib``, ``ipr_TT.lib``, ``ipr_FF.lib``
     - ``views/ipr_func_SS.lib``, ``ipr_func_TT.lib``, ``ipr_func_FF.lib``
   * - scan shift mode (``scan_en`` and ``test_mode`` held at 1, clocks at the
       shift period), SS, TT and FF
     - none
     - ``views/ipr_shift_SS.lib``, ``ipr_shift_TT.lib``, ``ipr_shift_FF.lib``
   * - abstract
     - ``views/ipr.lef``
     - ``views/ipr.lef``

``make handoff-check`` loads all six Liberty views and compares each with
flat timing of the routed netlist under the stand-alone constraints of the
same mode (``build/handoff/ipr_func_SS.sdc``, ``ipr_shift_SS.sdc`` and so on
for TT and FF). ``make handoff-check-fault`` gets a seventh bad copy, a
functional view in a shift view's place.

The ECO's finish stage sets dont_touch again on every unused spare gate of its
final database, but not on the spare flops or the spare clock gate (*Design
review*, finding S2). The spare census reports the count of unused spare gates
with and without dont_touch, and fails if one lacks it. ``make check-faults``
gets a 23rd bad input for that.

Release 1.3 is commit e0452c4. Run r18 rebuilt both netlists from the new
sources on a working build, byte for byte as before. Run r19 then built
e0452c4 from a clean checkout and ran ``make signoff
SIGNOFF_FLAGS=--record`` with every step passing, the release run on the
same build and ``make handoff handoff-check``. The routed DEF of the ECO is
byte for byte r17's, so the delivered layout is release 1.2's.

.. list-table:: Release 1.2 (r17) against release 1.3 (r19)
   :header-rows: 1

   * - figure
     - release 1.2 (r17)
     - release 1.3 (r19)
   * - release run
     - SIGNOFF PASS, 31 checks
     - SIGNOFF PASS, 31 checks
   * - setup slack, ``clk_core`` at SS
     - +57.1 ps
     - +57.1 ps
   * - hold slack, FF
     - +4.4 ps
     - +4.4 ps
   * - full-load power (sign-off)
     - 68.49 mW
     - 68.49 mW
   * - frozen items against the base
     - 12 of 12
     - 12 of 12
   * - committed views that sign-off rebuilds
     - 5 (LEF, three Liberty views, fingerprint)
     - 8 (LEF, six Liberty views, fingerprint)
   * - unused spare gates with dont_touch in the ECO's database
     - 0 of 1,336 (not checked)
     - 1,336 of 1,336
   * - own bad inputs refused (``make check-faults``)
     - 22 of 22
     - 23 of 23
   * - hand-off bad copies refused
     - 6 of 6
     - 7 of 7
   * - whole ``make signoff``
     - 209 min
     - 140 min, with the scan shift simulation beside the other own checks

The 0 of 1,336 for release 1.2 was read from r17's ECO database by the new
census in r18. Release 1.2 did not check it.


Release 1.4: reset assertion on a clock edge
--------------------------------------------

Release 1.4 changes the RTL, so its layout is new. A parser reset that fell
shortly before a ``clk_core`` edge could reach the packet decoder and the
transform on different edges, because the reset synchronizers cleared both of
their stages at once and the two units read the reset as a data term. The
decoder could then pass a command whose residual the transform had dropped,
or leave a residual for the next coded unit. The RTL changes are these:

- Each reset synchronizer's first stage still clears at once, and its second
  stage, which drives the logic, is a plain flop that follows on the next
  edge. Every synchronized reset therefore changes only on an edge, and the
  logic takes the assertion one edge later than before. The release is
  unchanged.
- The packet decoder takes no beat while it is in reset, so a beat accepted
  at the parser port on the first edges of a reset never reaches its output
  slot.
- ``rtl/`` holds the branch wake change of releases 1.2 and 1.3 itself, and
  ``eco/wake.patch`` no longer applies to it.

The delivered layout is the flow's own layout of ``rtl/`` in
``build/flow``, signed off with ``signoff/ipr.toml``, which now has no
``[frozen]`` table and no base fingerprint. The floorplan places every pin
from ``flow/pins.tsv``, a table written from release 1.3's LEF, so the LEF is
byte for byte release 1.3's and the top level keeps its wiring. The spare
clusters stay in the layout, none used, with dont_touch on every spare gate.
The metal-only ECO of releases 1.2 and 1.3 (``eco/``, ``flow/eco.mk`` and
the scripts that it names, ``base/fingerprint.txt`` and
``signoff/ipr_base.toml``) stays in the tree outside the build and CI, and
runs at commit e0452c4.

``make reset-window`` is a new own check, in CI and in ``make signoff``. It
runs the locked testbench on the synthesized netlist with part of the pins
that a reset port reaches between two edges seeing it one edge late, and
``make check-faults`` runs it on the old synchronizer, which it refuses
(run r20). The specification and the interface give the new reset timing,
keep LANES to 1 or 2, and close seven gaps in the stream, reset and loop
rules.

Run r21 built commit 1150262 from a clean checkout. Its ``make signoff
SIGNOFF_FLAGS=--record`` passed the sign-off run and every step but one bad
input of ``make check-faults``, whose editor did not take the FIXED pins that
the pin table writes. It was mended in ad6995b and ``make check-faults`` ran
again on the same build. The release run gave ``SIGNOFF PASS`` with 30
checks, nothing open or left out.

.. list-table:: Release 1.3 (r19) against release 1.4 (r21)
   :header-rows: 1

   * - figure
     - release 1.3 (r19)
     - release 1.4 (r21)
   * - release run
     - SIGNOFF PASS, 31 checks
     - SIGNOFF PASS, 30 checks (no frozen check)
   * - setup slack, ``clk_core`` at SS
     - +57.1 ps
     - +40.9 ps
   * - hold slack, FF
     - +4.4 ps
     - +4.2 ps
   * - full-load power (sign-off)
     - 68.49 mW
     - 68.84 mW
   * - idle and 40% load, share of full load
     - 6.1%, 39.3%
     - 7.1%, 39.7%
   * - SLVT share
     - 7.8%
     - 11.3%
   * - static IR drop, VDD and VSS
     - 0.97%, 1.07%
     - 0.97%, 1.07%
   * - clock skew at SS
     - 153 ps
     - 180 ps
   * - capture pins that a reset port reaches between two edges
     - 967
     - 4
   * - own bad inputs refused (``make check-faults``)
     - 23 of 23
     - 24 of 24, after ad6995b
   * - whole ``make signoff``
     - 140 min
     - 96 min

The commits after release 1.4 change no RTL and no layout. They add the bench
case ``reset_held``, written by the model, and ``make reset-held`` in CI. In
that case each kind of reset meets a coded command that the packet decoder
holds for its coefficient packet, and that packet comes first after the reset
and must be skipped. ``make reset-held-fault`` runs it on a copy of ``rtl/``
whose decoder keeps its held-command flag through a reset, a one-line fault
that passed every earlier CI step, and the testbench refuses it (run r22).
No release run has included the case.


Cell count against the statement of work
----------------------------------------

The statement of work estimated about 50,000 standard cells. At two lanes,
the fewest that carry the stream, synthesis gives 116,110 cells (r07), and
the specification corrects the planned size to that count with its reason:
the transform's 128 multipliers of 16 by 8 bits, which DST-VII and DCT-VIII
need because they have no butterfly, and the reference builder's staging
array and single-cycle smoothing filters. The cell count is no target of the
specification. The changed RTL of release 1.2 synthesizes to 116,348 cells
(r17), and that of release 1.4 to 116,658 (r21).

.. list-table:: Cells by unit after synthesis (r07)
   :header-rows: 1

   * - unit
     - cells
   * - transform (``u_itx``)
     - 48,698
   * - reference builder (``u_refb``)
     - 27,293
   * - reference array (``u_refa``)
     - 20,611
   * - sequencer (``u_seq``)
     - 4,856
   * - input FIFO (``u_afifo``)
     - 3,566
   * - two lanes (``g_lane``)
     - 6,892
   * - neighbor stores (``u_nbr``)
     - 2,791
   * - the rest (decoder, reconstruction, output, branch gates, resets)
     - 1,414
   * - total
     - 116,121 (sign-off counts 116,110 mapped cells)


RTL freeze
----------

The RTL (``rtl/`` and the cell models in ``models/``) is frozen at commit
c4f19d5, which added the plan's branch clock gates after the first freeze
(ced7ba8) for *Design review*, finding R11, as the record of run r07 explains.
The outline stays the one of that first freeze: a die of 316.71 x 211.14 um
(66,870 um2) with a core of 314.55 x 208.98 um (65,735 um2), which the
floorplan takes as given. A later RTL change needs a reason from a report, a
review or a failing test, named in its commit and in a run record. Release 1.2
changed ``rtl/`` for the wake (162bf0b, runs r13 and r14), and release 1.3
kept that change as a patch in ``eco/`` on the frozen RTL. Release 1.4
changed ``rtl/`` for the reset synchronizers and the packet decoder
(13a1029 and c01c985, run r20), with the wake change in ``rtl/`` again
(bd3e647).


Run times
---------

On 15 cores, r11 (release 1.1) took 12 minutes for the layout, 8 for the
hand-off views and 86 for the sign-off run, with the own checks beside it
running more than three hours, most of it two simulation builds of the
routed netlist. In r17 (release 1.2) the whole make took 209 minutes: layout
and ECO 27, hand-off views 9, the sign-off run 89 and the own checks 170
beside it. Its release run took 82 minutes beside the last own checks, and
r16's first sign-off run was killed when other runs shared the machine.

In r21 (release 1.4) the whole make took 96 minutes: layout 10, hand-off
views 6, the sign-off run 59 and the own checks 77 beside it. Memory in use
peaked at 39 GB of 48 (sampled every 15 s) while the sign-off run and the own
checks ran together. Its release run took 53 minutes beside the last own
checks.

``make ci`` took 861 s on a clean clone of 8b975e6 with an empty home folder
(the two groups 8 and 14 minutes), against 1,488 s with the steps in one row
on c570d30, and 11 minutes on a clean clone of 1150262.
