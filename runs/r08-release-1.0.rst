r08: release 1.0
================

Release 1.0 of the block is commit 53ae5fd. Against r07 (da624b8) it changes
only the hand-off: the stand-alone constraints are written for each corner,
and the hand-off faults gain a netlist with one clock gate deaf to
``scan_en``. RTL, constraints, flow and layout are those of r07; the routed
DEF of this run is byte-identical to r07's.

The run
-------

A clean clone of 53ae5fd, with ``build/`` an empty folder, ran from 20:40 on
23 December::

   make signoff SIGNOFF_FLAGS=--release; make handoff handoff-check

Synthesis to GDS took 14 minutes and the hand-off views 8. The sign-off
command ran as ``signoff run signoff/ipr.toml -j 8 --release`` from about
21:02 to 22:27, beside the own checks, with a CI dry run of the same commit
on the machine during its first 22 minutes (exit 0 in 21 min 38 s).

Verdict of the release run, with nothing open in ``signoff/pending``::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      4 of 4 items passed, 1 s
   PASS  size         2 of 2 items passed, 67 s
   PASS  bench        16 of 16 items passed, 102 s
   PASS  equiv        6 of 6 items passed, 527 s
   PASS  lvs          7 of 7 items passed, 1112 s
   PASS  rtl          7 of 7 items passed, 2268 s
   PASS  electrical   13 of 13 items passed, 2317 s
   PASS  slack        45 of 45 items passed, 2340 s
   PASS  power        4 of 4 items passed, 2538 s
   PASS  ir           2 of 2 items passed, 3635 s
   PASS  gatesim      24 of 24 items passed, 3644 s
   PASS  clocks       16 of 16 items passed, 4480 s
   PASS  routing      6 of 6 items passed, 4719 s
   PASS  drc          3 of 3 items passed, 5021 s
   PASS  mutants      2 of 2 items passed, 5061 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS ipr: 30 passed; not applicable: frozen, antenna, levels, faults

(excerpt; the other twelve checks passed too.) The report marks the run as a
release run with no check left out. ``frozen`` (the configuration freezes
nothing), ``antenna`` (the kit has no antenna rules), ``levels`` (no hardened
block inside) and ``faults`` (no project fault is listed) had nothing to
judge. The record check found all 18 figures within 2% of
``runs/signoff.csv``, which r07 wrote, and in fact equal: setup +40.9 ps at
SS, hold +10.9 ps at FF, shift setup +887 ps at SS, clock arrival 373 ps and
skew 58 ps at SS, port-register skew 36.8 ps, static drop 1.07% (VSS), power
69.68 mW at SS, 116,110 cells at synthesis, 141,157 placed, 21,029 um2 of
cells, die 66,870 um2 (goal at most 66,871), 0 router and 0 DRC violations.
The mutant check caught 28 of 30 and 19 of 20; its three survivors are the
ones that ``make mutant-proofs`` proves unable to reach a port.

Own checks
----------

Every own check of ``make signoff`` passed but one::

   SCAN FAIL   the shift simulation's build timed out at 3,600 s
   XPROP PASS: no unknown prs_ready or dbk_valid after reset on the rtl and netlist, unknown count 0
   TARGETS PASS: all 8 targets met (idle 7.3%, 40% load 40.1%, SLVT 10.9%, gated flops 99.8%,
                 SRAM enables at idle 0 of 2936 cycles, loop 11, utilization 45.9%, aspect 1.500)
   check_floorplan: PASS
   check-faults: PASS: 17 of 17 bad inputs refused (46 min 56 s)
   handoff-check: PASS
   ir_maps: PASS
   handoff-check-fault: PASS, 6 of 6 bad copies refused

so ``make signoff`` ended ``signoff: FAIL: signoff-parallel``. The scan
check never ran its simulation: Verilator's build of the 141,168-instance
netlist ran past its one-hour bound. In r07 the same build had taken 57.5
minutes at 4 threads beside the sign-off run; here a CI dry run shared the
machine as well. The same check (``make scan-check CHECKS_THREADS=8``), run
alone on the same build after the sign-off run, passed in 21 minutes::

   SCAN PASS: 16 chains, 21477 flops, longest 1386, every scan_out delayed by exactly its chain length
   scan: 21493 scan links checked, none inverts

The fault of check-faults that builds the same simulation with one clock gate
deaf to ``scan_en`` finished inside its bound and was refused. The bound of
the build is two hours from f89db6a on, after the release; a hang still
fails.

Hand-off
--------

``make handoff`` wrote the 17 files of the hand-off in 474 s inside ``make
signoff`` and in 517 s after it, and found the committed LEF and Liberty
equal to the ones it built. ``make handoff-check`` passed both times: LEF
(outline, pins, supply straps, M7 closed but for the 26 channels), Liberty
views at SS, TT and FF, the SPEF equal to sign-off's from its name map on,
and the stand-alone constraints, whose port slacks equal those under
``constraints/`` to 0.00 ps in both modes at SS, TT and FF (458 in the
functional mode and 460 in shift at each corner). The scan description
traced all 16 chains and found every scan flop and all 425 clock gates on
``scan_en`` without inversion. The IR maps drawn from this run equal the
committed ones; the overview picture was redrawn from it.

Not checked
-----------

- The rtl check is not a full proof: 924 of 65,792 compare points rest on
  20,000 random cycles, and it compares with ``scan_en`` and ``test_mode`` at
  0 only.
- drc ran the flow's deck on 141 of the die's 704 windows, and 211,975
  markers in 15 rules that stock blocks break too are not judged. The kit has
  no density or antenna rules.
- LVS traced metal and vias to the cells' pins; this kit extracts no device.
- The SRAMs are black boxes with typical-only views: their timing arcs carry
  a 10% derate, and their power (47.35 mW of the 69.68) and their share of the
  IR drop are estimates.
- Power activity comes from simulation without cell delays, so glitch power
  is left out.
- The Liberty views model the functional mode only; the LEF carries no
  antenna data.
- The mutant-proofs rest partly on arguments by hand and do not cover
  ``scan_en`` at 1.
- The four-state check sees only unknowns that outlast reset.
- Skew is 58 ps (no limit binds it); the branch wake terms are simple, so the
  sequencer and neighbor stores stay open while coefficient beats wait.
