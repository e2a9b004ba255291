r06: whole sign-off with the test-mode bench run
================================================

``signoff run signoff/ipr.toml -j 8 --out build/signoff/r06`` ran on the
layout of r05 at commit 8101e87, which adds the bench run in test mode, from
08:53 to 10:05. The RTL and the layout are those of r05. Verdict: SIGNOFF
PASS, and the record check compares every figure of ``runs/signoff.csv``.

::

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 84 s
   PASS  design       14 of 14 items passed, 108 s
   PASS  bench        16 of 16 items passed, 112 s
   PASS  placement    4 of 4 items passed, 139 s
   PASS  structure    6 of 6 items passed, 154 s
   PASS  grid         7 of 7 items passed, 232 s
   PASS  coverage     3 of 3 items passed, 234 s
   PASS  crossings    6 of 6 items passed, 440 s
   PASS  equiv        6 of 6 items passed, 541 s
   PASS  lvs          7 of 7 items passed, 1153 s
   PASS  electrical   13 of 13 items passed, 1761 s
   PASS  parasitics   3 of 3 items passed, 1770 s
   PASS  slack        45 of 45 items passed, 1782 s
   PASS  corners      11 of 11 items passed, 1783 s
   PASS  macros       11 of 11 items passed, 1992 s
   PASS  rtl          7 of 7 items passed, 2371 s
   PASS  power        4 of 4 items passed, 2828 s
   PASS  exceptions   3 of 3 items passed, 3412 s
   PASS  constrained  19 of 19 items passed, 3413 s
   PASS  clocks       16 of 16 items passed, 3413 s
   PASS  sdc          23 of 23 items passed, 3414 s
   PASS  gatesim      24 of 24 items passed, 3486 s
   PASS  routing      6 of 6 items passed, 3719 s
   PASS  ir           2 of 2 items passed, 3816 s
   PASS  mutants      2 of 2 items passed, 4164 s
   PASS  drc          3 of 3 items passed, 4274 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        1 of 1 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS ipr: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every recorded figure equals that of r05 (setup +37.3 ps at SS, hold
+10.0 ps at FF, 68.59 mW, 115,798 cells after synthesis). What the bench
change moved:

.. list-table::
   :header-rows: 1

   * - figure
     - r05
     - r06
   * - bench runs, simulation time
     - 11, 30.9 s
     - 12, 29.5 s
   * - mutants caught, all and control
     - 90.0% (27 of 30), 95.0%
     - 93.3% (28 of 30), 95.0%
   * - lines, branches
     - 99.72%, 99.31%
     - 99.72%, 99.31%

The three survivors are those that no port can show (see r03 and r05).
The limits of the checks listed in r05 hold here too.
