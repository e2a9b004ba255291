r16: release 1.2, the wake ECO on the spare-cell base
=====================================================

Release 1.2 was built on a clean clone of c570d30 with an empty ``build/``
and the lock beside it, by ``make signoff SIGNOFF_FLAGS=--record`` from
19:51. The target rebuilt the base from ``base/rtl`` (its fingerprint equal
to ``base/fingerprint.txt``), synthesized the changed RTL, proved the spare
map on the patched netlist (EQUIVALENT), applied the ECO, wrote the hand-off
views of the ECO layout and started the sign-off run beside the own checks
at 20:24. The ECO's DEF is the same file as r14's.

.. code-block:: text

   eco patch: 8 spares used, 8 new nets, 22 changed nets, 348192 instances unchanged, 3 s
   nets rerouted: 22 (8 new, 14 existing)
   spares used: and2 4, nand2 1, nor2 1, oai21 1, or2 1
   new wiring by layer (um): M2 15.4 M3 188.4 M4 291.1
   wire length of the rerouted nets: base 102.9 um, patched 494.9 um, added 392.0 um
   unchanged nets: 143468 of 143468 identical
   components, pins, special nets and rows: identical
     M5: 3 shapes removed, 0 added (net4834)
     M6 to M9: identical
   synth 45 s, eco_spare_patch 3 s, equiv 159 s, eco_spare_route 29 s, eco_spare_finish 50 s, gds_merge 353 s

That first sign-off run was killed by the kernel for want of memory at
about 20:36, 12 minutes in, while the base's own checks (r15) and a CI dry
run shared the machine. The make carried on with the own checks. The same
sign-off command (``make signoff-run SIGNOFF_FLAGS=--record``) was started
again on the same build at 21:27 and ran alone beside the own checks. A watcher was set to hold the check-faults loop before its IR bad inputs,
which read the sign-off run's IR results, until the rerun had finished its
IR check. The rerun finished that check at 22:38, before the loop got there,
so nothing was held.

.. code-block:: text

   signoff 1.6d: ipr (block, asap7)
   PASS  rebuilt      5 of 5 items passed
   PASS  lock         3 of 3 items passed
   PASS  equiv        6 of 6 items passed
   PASS  frozen       12 of 12 items passed
   PASS  lvs          7 of 7 items passed
   PASS  electrical   13 of 13 items passed
   PASS  slack        45 of 45 items passed
   PASS  rtl          7 of 7 items passed
   PASS  clocks       16 of 16 items passed
   PASS  drc          3 of 3 items passed
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   figures: ... power_mw=68.488 ... setup_slack_ns=0.057125 hold_slack_ns=0.004404 ...
   SIGNOFF PASS ipr: 30 passed; not applicable: antenna, levels, faults, record
   frozen: cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=22

The rerun took 92 minutes (21:27 to 22:59). Frozen passed on base_layers,
ports, pins, outline, clock_tree and the layers M6 to M9 with V6 to V8, each
with 0 changes. Rebuilt passed on the committed views (the ECO's, 4931c21)
and on the base's fingerprint. Equiv compared the layout with the changed
RTL resynthesized (``build/eco/synth.v``), and rtl with ``rtl/``, where 921
of 65,806 compare points rest on random cycles as in release 1.1. Timing is
the base's at every corner in both modes (setup +57.1 ps at SS, hold +4.4 ps
at FF), because the eight gates sit on the branch enables, which have over
380 ps of setup and 65 ps of hold at every corner in the ECO's own report.
Sign-off's full-load power fell from 69.05 to 68.49 mW, all of it in the
SRAMs' clock power, which is an estimate from their abstract views.

Own checks inside the make:

.. code-block:: text

   HANDOFF_SCAN PASS
   SCAN PASS: 16 chains, 21477 flops, longest 1386, 9 lock-up latches, 112 spare flops passed over
   XPROP PASS: no unknown prs_ready or dbk_valid after reset on the rtl and netlist, unknown count 0
   targets: power load40: standard cells 8.808 mW, macros 12.124 mW, total 20.932 mW
   targets: idle_power_pct: 6.1 (limit <= 15 of full load) PASS
   targets: load40_power_pct: 39.3 (limit <= 55 of full load) PASS
   targets: idle_sram_enables: 0 (limit 0) PASS - 11 of 11 macros watched over 2936 idle cycles
   TARGETS PASS: all 8 targets met
   BRANCH IDLE DONE
   check_floorplan: PASS
   HOLD PASS: scan links 22 <= 1500, total 262 <= 5500
   SPARES PASS: 112 clusters of 14, 1568 spares, 8 used, 1560 left
   check-faults: PASS: 22 of 22 bad inputs refused
   signoff-own: every step passed
   handoff-check: PASS
   handoff-check-fault: PASS, 6 of 6 bad copies refused

``make check-faults`` ran inside the make from about 22:03 and refused 22 of
22 bad inputs in 58 minutes, ``fault-unchained-flop`` and
``fault-spare-missing`` among them (the census refused the layout with
``SPARES FAIL: 1 spare missing from its cluster``). The own checks ended with
``signoff-own: every step passed`` after 157 minutes. The make's
``signoff-parallel`` step still failed, because its first sign-off run had
been killed.


Branch clock edges at 40% load (``make branch-idle``, the locked power
testbench; SRAM figures are estimates from the abstract views):

.. list-table::
   :header-rows: 1

   * - branch
     - edges passed, r15
     - r16
     - idle edges, r15
     - r16
     - idle-edge SRAM clock power, uW, r15
     - r16
   * - ``u_branch_seq``
     - 8,181
     - 5,247
     - 8,067
     - 5,133
     - none
     - none
   * - ``u_branch_nbr``
     - 8,187
     - 5,253
     - 6,309
     - 3,375
     - 6,798
     - 3,637
   * - all nine branches
     -
     -
     -
     -
     - 6,856
     - 3,695

Idle-edge clock power in the cells of all branches fell from 195.2 to
126.7 uW. The other seven branches pass the same edges as before, and at
idle no branch passes an edge in either layout.

After the own checks, the make ran ``make handoff-check`` (PASS), the IR
maps, the picture and ``make handoff-check-fault`` (6 of 6 bad copies
refused), and ended after 170 minutes of steps with ``signoff: FAIL:
signoff-parallel``, the killed first sign-off run being its only failure.

Not run on this layout: the release run (``signoff run signoff/ipr.toml
--release``), which was not started after the rerun. No release run was
made on the base either. A release run applies the release bars, under
which nothing may be open, and compares the figures with the record.
