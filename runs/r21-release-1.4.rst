r21: release 1.4 from a clean checkout, whole, and the release run
==================================================================

A clean clone of 1150262, with an empty ``build/``, an empty home folder and
the lock beside it, ran ``make signoff SIGNOFF_FLAGS=--record`` from 16:23 to
17:59 (96 minutes). The release run followed on the same build in a folder
of its own, from 17:41 to 18:34, beside the last own checks. Sampled every
15 s, the machine's memory in use peaked at 39 GB of 48, at 16:49, while the
sign-off run and the own checks ran together.

Release 1.4 changes the RTL (run r20): every synchronized reset changes only
on a clock edge, and the packet decoder takes no beat while in reset. The
layout is the flow's own layout of ``rtl/``, with the pins of release 1.3.

Layout and hand-off
-------------------

The layout took 10 minutes and its DEF is byte for byte the one of the
working build that r20 signed off in part:

.. code-block:: text

   finish: cells 129799 macros 11 taps 8674 fill 204698
   68f2faa7cea1c9d9bb53d443375ea7b03308de93990df9d981e7dcac25912592  build/flow/final.def (r21, 1150262)
   68f2faa7cea1c9d9bb53d443375ea7b03308de93990df9d981e7dcac25912592  build/flow/final.def (r20e, working build)

The hand-off took 377 s, and the sign-off run's ``rebuilt`` check found the
LEF and the six Liberty views equal to the committed ones. The LEF is also
byte for byte release 1.3's.

Sign-off run with the record (16:40 to 17:38)
---------------------------------------------

.. code-block:: text

   signoff run signoff/ipr.toml -j 8 --record
   PASS  rebuilt      7 of 7 items passed, 2 s
   PASS  crossings    6 of 6 items passed, 333 s
   PASS  equiv        6 of 6 items passed, 654 s
   PASS  slack        45 of 45 items passed, 1376 s
   PASS  rtl          7 of 7 items passed, 1914 s
   PASS  gatesim      24 of 24 items passed, 2168 s
   PASS  mutants      2 of 2 items passed, 3494 s
   PASS  drc          3 of 3 items passed, 3521 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS ipr: 29 passed; not applicable: frozen, antenna, levels, faults, record

``frozen`` has nothing to judge, because the layout is no ECO. The mutant
survivors are the three of r20, each answered by a property proof. The rtl
check rests 923 of 65,806 compare points on 64 random runs of 20,000 cycles.

Own checks (16:40 to 17:56, 77 minutes)
---------------------------------------

.. code-block:: text

   XPROP PASS: no unknown prs_ready or dbk_valid after reset on the rtl and netlist, unknown count 0
   RESET-WINDOW PASS: 6 runs of reset_window with late capture pins, 4 capture pins, on build/flow/synth.v
   TARGETS PASS: all 8 targets met
   check_floorplan: PASS
   HOLD PASS: scan links 28 <= 1500, total 394 <= 5500
   SCAN PASS: 16 chains, 21481 flops, longest 1386, 9 lock-up latches, 112 spare flops passed over, every scan_out delayed by exactly its chain length
   SPARES PASS: 112 clusters of 14, 1568 spares, 0 used, 1568 left, 1344 unused gates with dont_touch
   check-faults: FAIL: 1 of 24 bad inputs not refused: fault-floorplan-pin

``fault-floorplan-pin`` could not make its bad input: its editor looked for
``scan_in[3]`` as a PLACED pin, and the floorplan now places the pins from
its table with ``place_pin``, which writes them FIXED (``error: no DIEAREA or
no placed pin scan_in[3]``). The editor takes both since ad6995b, and ``make
check-faults`` ran again on the same build with that commit, from 18:41:

.. code-block:: text

   check-faults: fault-floorplan-pin: floorplan check on a placement with scan_in[3] off the south edge
   check-faults:   pin scan_in[3] moved from ( 313356 42 ) to ( 0 105570 ) E
   check-faults:   refused: FAIL  234 pins on their sides: scan_in[3] (west on M5)
   check-faults: 24 bad inputs in 20 min 11 s
   check-faults: PASS: 24 of 24 bad inputs refused

The rest of the make passed: ``make handoff-check`` (PASS), the IR maps
(VDD 0.972% at ``u_itx.u_tp0.u_mem``, VSS 1.071% at ``u_itx.u_tp1.u_mem``),
the README picture, and ``make handoff-check-fault`` (7 of 7 bad copies
refused).

.. list-table:: Power targets (own checks, SS, sign-off's extraction)
   :header-rows: 1

   * - run
     - standard cells
     - macros (estimate)
     - share of full load
   * - idle
     - 1.612 mW
     - 1.418 mW
     - 7.1%
   * - 40% load
     - 9.046 mW
     - 12.124 mW
     - 39.7%
   * - full load
     - 22.778 mW
     - 25.120 mW
     - 100%

Release run (17:41 to 18:34)
----------------------------

::

   signoff run signoff/ipr.toml -j 8 --release --out build/signoff/ipr_release

.. code-block:: text

   PASS  rebuilt      7 of 7 items passed
   PASS  lvs          7 of 7 items passed, 783 s
   PASS  slack        45 of 45 items passed, 1512 s
   PASS  ir           2 of 2 items passed, 2330 s
   PASS  drc          3 of 3 items passed, 3187 s
   PASS  record       18 of 18 items passed, 0 s
   figures: ... cell_area_um2=20174 wire_length_um=1.2151e+06 power_mw=68.842 period_ns=1.25
            setup_slack_ns=0.040858 hold_slack_ns=0.004206 timed_endpoints=88908 ...
   SIGNOFF PASS ipr: 30 passed; not applicable: frozen, antenna, levels, faults

Its ``report.json`` has ``release`` true, ``verdict`` PASS and an empty list
of checks not run. The record compared 18 figures with the
``runs/signoff.csv`` that the recording run wrote.

Release 1.3 against release 1.4
-------------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.3 (r19)
     - release 1.4 (r21)
   * - setup slack, ``clk_core`` at SS
     - +57.1 ps
     - +40.9 ps
   * - hold slack, FF
     - +4.4 ps
     - +4.2 ps, ``prs_data[49]`` into its FIFO entry
   * - shift mode setup at SS
     - +869.4 ps
     - +865.4 ps
   * - clock skew at SS, ``clk_core``
     - 153 ps
     - 180 ps
   * - port-register skew at SS, ``clk_core``
     - 32.0 ps
     - 31.5 ps
   * - full-load power (sign-off)
     - 68.49 mW
     - 68.84 mW
   * - standard-cell area
     - 20,213 um2
     - 20,174 um2
   * - synthesized cells
     - 116,348
     - 116,658
   * - hold buffers
     - 262
     - 394
   * - scan flops in chains
     - 21,477
     - 21,481
   * - whole ``make signoff``
     - 140 min
     - 96 min

Not run in r21: ``make handoff handoff-check`` after the release run, which
r19 repeated; the hand-off check inside the make had passed on the same
build. Note that ``make handoff-check-fault`` writes its model slacks into the
same work folder as ``make handoff-check``, so after it the folder's
``model_slacks_shift_TT.tsv`` holds a bad copy's figures, not the check's. Each
part of the hand-off check was run again read-only into a folder of its own
on r21's files and passed. The CI steps ran on a clean clone of 1150262 with an empty home
folder (``ci: all steps passed``, 11 minutes).
