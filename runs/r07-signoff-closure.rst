r07: branch clock gates, clean rebuild and whole sign-off
=========================================================

Design review finding R11 fixed the idle power target with a clock gate at
the head of each unit's branch, and the layout of r05 had only leaf gates.
Its idle standard-cell power was 13.8% of full load against the limit of 15%,
and 1.82 of the 3.01 mW at idle was the clock tree above the leaf gates, which
ran on every idle cycle. The RTL was changed after its freeze for that reason
(c4f19d5): nine branch gates (sequencer, transform with its transpose pool,
neighbor stores, reference builder, reference array, each lane,
reconstruction and output stage), each through ``ipr_cg`` with its enable
from one flop that the wake terms of its unit set two edges ahead. The FIFO,
the packet decoder and the reset synchronizers stay on the free clock.

The floorplan now takes the outline frozen with the RTL (316.71 x 211.14 um)
as given (5174894). The clock tree stage places the nine gates at the end of
the core trunk, each with its enable flop one cell beside it, so the trunk
drives the gates and each gate drives its unit's tree. The SRAM clock pins
hang on their own unit's tree below its branch gate.

The run
-------

A clean checkout of da624b8, with ``build/`` an empty folder, ran ``make
signoff SIGNOFF_FLAGS=--record`` from 16:06 on 23 December. Synthesis to GDS
took 14 minutes, the hand-off views 6, and ``signoff run signoff/ipr.toml -j
8 --record`` ran from 16:27 to 17:45 beside the own checks. Verdict: SIGNOFF
PASS, 29 checks pass; frozen, antenna (the kit has none), levels and faults
have nothing to judge, and record wrote ``runs/signoff.csv``. The rebuilt
check found the committed LEF and Liberty equal to the ones just built, and
the die-area goal passed at 66,870 um2 (at most 66,871). The routed DEF was
byte-identical to the one built beforehand from the same commit in another
folder, and to a third build after the router's own commands moved into
``tools/pnr_hooks.tcl`` (b57c118).

::

   PASS  rebuilt      4 of 4 items passed, 2 s
   PASS  size         2 of 2 items passed, 157 s
   PASS  bench        16 of 16 items passed, 227 s
   PASS  equiv        6 of 6 items passed, 911 s
   PASS  electrical   13 of 13 items passed, 2106 s
   PASS  slack        45 of 45 items passed, 2128 s
   PASS  rtl          7 of 7 items passed, 2367 s
   PASS  power        4 of 4 items passed, 2993 s
   PASS  ir           2 of 2 items passed, 3706 s
   PASS  gatesim      24 of 24 items passed, 3894 s
   PASS  routing      6 of 6 items passed, 3985 s
   PASS  clocks       16 of 16 items passed, 4405 s
   PASS  drc          3 of 3 items passed, 4556 s
   PASS  mutants      2 of 2 items passed, 4661 s
   PASS  goals        2 of 2 items passed, 0 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS ipr: 29 passed; not applicable: frozen, antenna, levels, faults, record

Before and after
----------------

Standard-cell power is from the own checks (``make checks-power``: the
routed netlist, the SS extraction and the activity of the bench's idle, load40
and workload runs simulated on that netlist). The other rows are sign-off's.

.. list-table::
   :header-rows: 1

   * - figure
     - r05 (leaf gates)
     - r07 (branch gates)
   * - idle, standard cells, share of full load (at most 15%)
     - 13.8% (3.01 of 21.77 mW)
     - 7.3% (1.69 of 23.07 mW)
   * - 40% load, share of full load (at most 55%)
     - 43.2% (9.42 mW)
     - 40.1% (9.26 mW)
   * - full load, standard cells
     - 21.77 mW
     - 23.07 mW
   * - clock tree at idle / at full load
     - 1.82 / 3.16 mW
     - 0.39 / 3.40 mW
   * - power at SS, sign-off's workload (cells and macros)
     - 68.59 mW
     - 69.68 mW
   * - flops behind a clock gate (at least 90%)
     - 98.9%
     - 99.8%
   * - cells after synthesis / placed
     - 115,798 / 139,314
     - 116,110 / 141,157
   * - setup slack at SS, func
     - +37.3 ps
     - +40.9 ps
   * - hold slack at FF
     - +10.0 ps
     - +10.9 ps
   * - shift setup at SS
     - +899 ps
     - +887 ps
   * - clock arrival at the registers, SS (mean) / skew
     - 312 / 50 ps
     - 373 / 58 ps
   * - port-register skew
     - 24.9 ps
     - 36.8 ps
   * - static drop at full load, VDD / VSS (at most 2.4%)
     - 0.93% / 0.99%
     - 0.97% / 1.07%
   * - mutants caught, all / control
     - 93.3% / 95.0% (r06)
     - 90.0% / 95.0%, then 93.3% / 95.0% with stream16

Branch enables
--------------

The worst enable slacks at the nine branch gates, from the flow's reports
after the ECO stage (``reports/eco_branches.txt``), are 512.9 ps of setup at
a gate's enable pin and 355.5 ps at an enable flop's D pin at SS, and 161.3 ps
and 73.3 ps of hold at FF. The gates' clock arrives 112 to 217 ps after the
root at SS, against 384 to 442 ps at the registers, so the early gate clock
falls only on the one-cell wire from each flop to its gate. Sign-off's slack
check times the gates' enables among its gating checks, and passed.

Skew rose from 50 to 58 ps, because the transform's branch comes out early
and one leaf-gated group of the neighbor stores late. The tree builder's
retune made it worse with branch gates (67 to 80 ps in the trials), so the
stage keeps the tree as built. Port-register skew stays at 36.8 ps against
its bound of 62.5 ps.

Own checks
----------

``make signoff`` ran the own checks beside the sign-off run, on the routed
netlist and the hand-off's SS extraction, which ``make handoff-check`` then
found equal to sign-off's from its name map on.

::

   SCAN PASS: 16 chains, 21477 flops, longest 1386, every scan_out delayed by exactly its chain length
   scan: 21493 scan links checked, none inverts
   XPROP PASS: no unknown prs_ready or dbk_valid after reset on the rtl and netlist, unknown count 0
   targets: power idle: standard cells 1.685 mW, macros 1.418 mW, total 3.103 mW
   targets: power load40: standard cells 9.255 mW, macros 15.286 mW, total 24.540 mW
   targets: power workload: standard cells 23.067 mW, macros 25.120 mW, total 48.187 mW
   targets: idle_power_pct: 7.3 (limit <= 15 of full load) PASS
   targets: load40_power_pct: 40.1 (limit <= 55 of full load) PASS
   targets: idle_sram_enables: 0 (limit 0) PASS - 11 of 11 macros watched over 2936 idle cycles
   TARGETS PASS: all 8 targets met

SLVT is 10.9% of the routed cells (6.3% at synthesis), gated flops 99.8%,
the loop 11 cycles, utilization at the floorplan 45.9% and the aspect 1.500.
At idle the SRAMs draw only leakage, because their clocks stop with their
branches. ``make check-faults``
then fed each own check a bad input of this layout, and each refused it::

   check-faults: 17 bad inputs in 53 min 26 s
   check-faults: PASS: 17 of 17 bad inputs refused

The own checks took 162 minutes in all, most of it the two builds of the
scan shift simulation of the routed netlist (the check's own and that of the
fault with a clock gate deaf to ``scan_en``).

Hand-off checks
---------------

``make handoff-check`` passed on the LEF (outline, 234 pins on their sides
and layers, supply straps under every bump point, M7 closed but for the 26
channels, none of the 41,633 routed M7 shapes inside one), on the Liberty
views and on the SPEF, which equals sign-off's from its name map on at every
corner. It failed on the stand-alone constraints::

   FAIL  func SS: 458 port slacks within 1 ps of the source constraints' (largest difference 30.93 ps);
         ['scan_out[11] hold: 195.55 against 226.48 ps', 'scan_out[11] setup: 248.05 against 278.87 ps', ...]
   FAIL  func FF: ... (largest difference 3.58 ps)

The generated SDC counts every port budget of a clock from one reference
register's clock pin, while the source constraints count each from the
arrival at the port's own registers. With the branch gates the clock
arrivals at the registers spread over 58 ps, so the scan outputs' budgets
drift by up to 31 ps at SS. On the layout of r05 the two agreed within
0.74 ps. This is a fault of the hand-off view, not of the block's timing,
which sign-off judges from ``constraints/``. ``make handoff-check-fault``
refused 5 of 5 bad copies. Hence ``make signoff`` ended with
``signoff: FAIL: handoff-check`` after every other step had passed.

Correction, found after this run (commit 53ae5fd): the cause given above is
not the one. The source constraints also count from one register's clock
pin, the one nearest the mean arrival, but sign-off and the check load one
corner a session, and at SS alone that is another register than the one the
hand-off file named for all corners. The timer removes the clock path that
the reference register shares with each port's register as common path
pessimism, and that shared path differs between the two registers. The
hand-off now writes one file a corner; see the release record.

Mutants
-------

The mutant check of this run (the bench of da624b8) left four survivors.
`r07-mutants`_ gives each: one (the transform pool's free-half search) is now
caught by the new case ``stream16`` with its throughput floor (bb3ffa7;
``--only lock,design,bench,coverage,mutants``: 28 of 30 and 19 of 20 caught),
and three are proved unable to reach a port by ``make mutant-proofs``, where
the equivalence checker was inconclusive.

Not checked
-----------

The rtl check rests partly on random cycles, as before; drc ran its deck on
141 of the 704 windows; LVS traced metal to the cells' pins, with no device
extraction in this kit; SRAM timing and power rest on typical-only views and
the specification's fixed figures, so those figures are estimates. Activity
comes from simulation without cell delays, so glitch power is left out. The
bench's runs took 45 s in all on the loaded machine in the stream16 run,
against a guide of 40 s.

.. _r07-mutants: r07-mutants.rst
