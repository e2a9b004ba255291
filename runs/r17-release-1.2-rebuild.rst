r17: release 1.2 from a clean checkout, whole, and the release run
===================================================================

A clean clone of 2c19762 (release 1.2, c570d30, with its run records), with
an empty ``build/`` and the lock beside it, ran ``make signoff
SIGNOFF_FLAGS=--record`` from 23:48 with an empty home folder. Nothing else
heavy shared the machine. The make ended at 03:17 with ``signoff: every step
passed``, no step repeated. The release run followed on the same build, in
a folder of its own, while the own checks were still running.

Layout and ECO
--------------

The target rebuilt the base from ``base/rtl``, and its fingerprint equals
``base/fingerprint.txt``. It then synthesized the changed RTL, proved the
spare map on the patched netlist (EQUIVALENT) and applied the ECO. The ECO's
``final.def`` is byte for byte the file of r16 (and so of r14). The GDS
differs from r16's only in its header dates. The hand-off views (510 s)
equal the committed ones:

.. code-block:: text

   handoff: views/ipr.lef equals the build
   handoff: views/ipr_FF.lib equals the build
   handoff: views/ipr_SS.lib equals the build
   handoff: views/ipr_TT.lib equals the build
   handoff: done in 510 s

Sign-off run with the record (00:23 to 01:52)
---------------------------------------------

.. code-block:: text

   signoff run signoff/ipr.toml -j 8 --record
   PASS  rebuilt      5 of 5 items passed
   PASS  frozen       12 of 12 items passed
   PASS  equiv        6 of 6 items passed
   PASS  lvs          7 of 7 items passed
   PASS  slack        45 of 45 items passed
   PASS  rtl          7 of 7 items passed
   PASS  power        4 of 4 items passed
   PASS  drc          3 of 3 items passed, 5309 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS ipr: 30 passed; not applicable: antenna, levels, faults, record

The ``runs/signoff.csv`` that it wrote equals the committed file, byte for
byte.

Release run (01:54 to 03:16)
----------------------------

Started once the recording run had ended, on the same build, with its own
output folder, so that the own checks could still read the recording run's
parasitics and IR results::

   signoff run signoff/ipr.toml -j 8 --release --out build/signoff/ipr_release

.. code-block:: text

   PASS  rebuilt      5 of 5 items passed, 2 s
   PASS  lock         3 of 3 items passed, 2 s
   N/A   antenna      the kit has no antenna rules
   PASS  crossings    6 of 6 items passed, 587 s
   PASS  frozen       12 of 12 items passed, 1137 s
   PASS  equiv        6 of 6 items passed, 1370 s
   PASS  lvs          7 of 7 items passed, 1709 s
   PASS  electrical   13 of 13 items passed, 1875 s
   PASS  slack        45 of 45 items passed, 1898 s
   PASS  corners      11 of 11 items passed, 1900 s
   PASS  rtl          7 of 7 items passed, 2839 s
   PASS  power        4 of 4 items passed, 2943 s
   PASS  ir           2 of 2 items passed, 3647 s
   PASS  gatesim      24 of 24 items passed, 4020 s
   PASS  sdc          23 of 23 items passed, 4077 s
   PASS  mutants      2 of 2 items passed, 4320 s
   PASS  routing      6 of 6 items passed, 4852 s
   PASS  drc          3 of 3 items passed, 4919 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       18 of 18 items passed, 0 s
   figures: ... cell_area_um2=20213 wire_length_um=1.2264e+06 power_mw=68.488 period_ns=1.25
            setup_slack_ns=0.057125 hold_slack_ns=0.004404 timed_endpoints=88908 ...
   SIGNOFF PASS ipr: 31 passed; not applicable: antenna, levels, faults

Its ``report.json`` has ``release`` true, ``verdict`` PASS and an empty list
of checks not run. The frozen items (base_layers, ports, pins, outline,
clock_tree, M6 to M9, V6 to V8) each have 0 changes, with cells added,
removed, resized and moved 0 and nets rerouted 22. The record compared 18
figures with the committed ``runs/signoff.csv`` and all were within bounds.
Antenna (the kit has no antenna rules), levels (no hardened block) and
faults (none listed) do not apply.

Own checks inside the make (00:23 to 03:13, 170 minutes)
--------------------------------------------------------

.. code-block:: text

   HANDOFF_SCAN PASS
   SCAN PASS: 16 chains, 21477 flops, longest 1386, 9 lock-up latches, 112 spare flops passed over
   XPROP PASS: no unknown prs_ready or dbk_valid after reset on the rtl and netlist, unknown count 0
   targets: power load40: standard cells 8.808 mW, macros 12.124 mW, total 20.932 mW
   targets: idle_power_pct: 6.1 (limit <= 15 of full load) PASS
   targets: load40_power_pct: 39.3 (limit <= 55 of full load) PASS
   targets: idle_sram_enables: 0 (limit 0) PASS - 11 of 11 macros watched over 2936 idle cycles
   TARGETS PASS: all 8 targets met
   BRANCH IDLE DONE: report in build/checks/branch_idle/branch_idle.txt
   check_floorplan: PASS
   HOLD PASS: scan links 22 <= 1500, total 262 <= 5500
   SPARES PASS: 112 clusters of 14, 1568 spares, 8 used, 1560 left
   check-faults: PASS: 22 of 22 bad inputs refused
   signoff-own: took 170 min
   signoff-own: every step passed
   handoff-check: PASS
   handoff-check-fault: PASS, 6 of 6 bad copies refused
   signoff: took 182 min
   signoff: every step passed

The power, target and branch figures equal r16's, as the layout is the same
file. After the own checks the make ran ``make handoff-check`` (PASS), the
IR maps, the picture (pixels equal to the committed ``doc/layout.png``; only
the PNG's date fields differ, so it was not committed again) and ``make
handoff-check-fault`` (6 of 6 refused).

The hand-off check inside the make ended at about 03:13, before the release
run had ended. So ``make handoff handoff-check`` was run once more on the
same build after the release run (03:23 to 03:34, 656 s):

.. code-block:: text

   handoff: views/ipr.lef equals the build
   handoff: views/ipr_FF.lib equals the build
   handoff: views/ipr_SS.lib equals the build
   handoff: views/ipr_TT.lib equals the build
   handoff: done in 549 s
   handoff-check: PASS

The whole make took 209 minutes (23:48 to 03:17): the layout and the ECO
about 27, the hand-off views 9, the sign-off run 89 and the own checks 170
beside it, then the hand-off checks, the maps and the picture. The release
run took 82 minutes beside the last own checks.

The hand-off views are written one corner a session (``make handoff``
starts a session for each of SS, TT and FF), so the fast view holds the fast
clock-to-output: ``prs_ready`` rises 180 to 306 ps after ``clk_prs`` in
``views/ipr_FF.lib`` against 349 to 649 ps in ``views/ipr_SS.lib``.
