r19: release 1.3 from a clean checkout, whole, and the release run
==================================================================

A clean clone of e0452c4 (release 1.3), with an empty ``build/`` and the
lock beside it, ran ``make signoff SIGNOFF_FLAGS=--record`` from 05:04 with
an empty home folder. Nothing else heavy shared the machine. The make ended
at 07:24 with ``signoff: every step passed``, no step repeated. The release
run followed on the same build, in a folder of its own, then ``make handoff
handoff-check``.

Release 1.3 changes no RTL function and no layout: the ECO is now a patch on
the frozen RTL in ``rtl/`` (run r18), the ECO's final database keeps
dont_touch on its unused spare gates, and the hand-off gains shift-mode
timing views. This run is the check that the delivered layout did not move.

Base and ECO
------------

The base was synthesized from ``rtl/`` and laid out again, and its
fingerprint equals ``base/fingerprint.txt``. ``make eco-rtl`` patched the
copy, eco-equiv proved the spare map on the patched netlist (EQUIVALENT,
150 s) and the ECO ran. Its routed DEF is byte for byte r17's, which was
built from 2c19762, the files of release 1.2 (c570d30):

.. code-block:: text

   eco-rtl: applied eco/wake.patch to rtl/ipr.v, rtl/ipr_parse.v
   eco finish: dont_touch set on 1336 unused spare gates, not on 224 spare flops and clock gates or 8 used spares
   9d5494483e3af8abb42804403b92740ecdeb684c8ade37634b7f34fc87963acf  build/eco/final.def (r19, e0452c4)
   9d5494483e3af8abb42804403b92740ecdeb684c8ade37634b7f34fc87963acf  build/eco/final.def (r17, 2c19762)

The hand-off (589 s) wrote the six timing views, one session for each mode
and corner, and every view and the LEF equal the committed ones:

.. code-block:: text

   handoff: views/ipr.lef equals the build
   handoff: views/ipr_func_FF.lib equals the build
   handoff: views/ipr_func_SS.lib equals the build
   handoff: views/ipr_func_TT.lib equals the build
   handoff: views/ipr_shift_FF.lib equals the build
   handoff: views/ipr_shift_SS.lib equals the build
   handoff: views/ipr_shift_TT.lib equals the build

Sign-off run with the record (05:35 to 06:56)
---------------------------------------------

.. code-block:: text

   signoff run signoff/ipr.toml -j 8 --record
   PASS  rebuilt      8 of 8 items passed, 4 s
   PASS  frozen       12 of 12 items passed, 1226 s
   PASS  equiv        6 of 6 items passed, 1293 s
   PASS  slack        45 of 45 items passed, 2220 s
   PASS  rtl          7 of 7 items passed, 2941 s
   PASS  mutants      2 of 2 items passed, 4635 s
   PASS  drc          3 of 3 items passed, 4835 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS ipr: 30 passed; not applicable: antenna, levels, faults, record

``rebuilt`` now pairs eight files: the LEF, the six Liberty views and the
base fingerprint. The ``runs/signoff.csv`` that the run wrote equals the
committed file byte for byte. Of its 102 figures in ``report.json`` only
``rtl_simulation_s`` differs from r17's (41.7 s against 42.1 s). The
mutant survivors now name the patched copy, for example
``build/eco/rtl/ipr_parse.v:182``.

Release run
-----------

Started at 07:01, once the recording run had ended, on the same build and
with its own output folder, while the bad inputs of the own checks were
still running. It ended at 08:05::

   signoff run signoff/ipr.toml -j 8 --release --out build/signoff/ipr_release

.. code-block:: text

   PASS  rebuilt      8 of 8 items passed, 3 s
   PASS  frozen       12 of 12 items passed, 962 s
   PASS  equiv        6 of 6 items passed, 1061 s
   PASS  lvs          7 of 7 items passed, 1423 s
   PASS  slack        45 of 45 items passed, 1783 s
   PASS  rtl          7 of 7 items passed, 2414 s
   PASS  ir           2 of 2 items passed, 3328 s
   PASS  drc          3 of 3 items passed, 3854 s
   PASS  record       18 of 18 items passed, 0 s
   figures: ... cell_area_um2=20213 wire_length_um=1.2264e+06 power_mw=68.488 period_ns=1.25
            setup_slack_ns=0.057125 hold_slack_ns=0.004404 timed_endpoints=88908 ...
   SIGNOFF PASS ipr: 31 passed; not applicable: antenna, levels, faults

Its ``report.json`` has ``release`` true, ``verdict`` PASS and an empty list
of checks not run. The frozen check against the rebuilt base found cells
added, removed, resized and moved all 0, and 22 nets rerouted, as in r17.
The record compared 18 figures with ``runs/signoff.csv``, all within
bounds.

The hand-off check inside the make had ended before the release run, so
``make handoff handoff-check`` ran once more on the same build after it
(08:09 to 08:18, 547 s):

.. code-block:: text

   handoff: views/ipr.lef equals the build
   handoff: views/ipr_func_FF.lib equals the build
   handoff: views/ipr_func_SS.lib equals the build
   handoff: views/ipr_func_TT.lib equals the build
   handoff: views/ipr_shift_FF.lib equals the build
   handoff: views/ipr_shift_SS.lib equals the build
   handoff: views/ipr_shift_TT.lib equals the build
   handoff: done in 453 s
   check_lef: PASS
   handoff_lib_check: PASS
   handoff_sdc_check: PASS
   handoff-check: PASS

Own checks inside the make (05:35 to 07:19, 104 minutes)
--------------------------------------------------------

The scan shift simulation ran beside the other own checks, and the spare
census and the bad inputs after both:

.. code-block:: text

   signoff-own-scan: took 62 min
   SCAN PASS: 16 chains, 21477 flops, longest 1386, 9 lock-up latches, 112 spare flops passed over
   XPROP PASS: no unknown prs_ready or dbk_valid after reset on the rtl and netlist, unknown count 0
   targets: idle_power_pct: 6.1 (limit <= 15 of full load) PASS
   targets: load40_power_pct: 39.3 (limit <= 55 of full load) PASS
   targets: idle_sram_enables: 0 (limit 0) PASS - 11 of 11 macros watched over 2936 idle cycles
   TARGETS PASS: all 8 targets met
   HOLD PASS: scan links 22 <= 1500, total 262 <= 5500
   signoff-own-rest: took 53 min
   SPARES PASS: 112 clusters of 14, 1568 spares, 8 used, 1560 left, 1336 unused gates with dont_touch
   check-faults: PASS: 23 of 23 bad inputs refused
   signoff-own: took 104 min
   handoff-check: PASS
   handoff-check-fault: PASS, 7 of 7 bad copies refused
   signoff: took 118 min
   signoff: every step passed

The power reports, the targets, the hold-buffer report and the arrivals of
the hand-off are byte-identical to r17's. The branch-idle report and the
spare census differ only in their paths and, for the census, in its new
dont_touch table (1,336 unused gates with dont_touch, none without). The IR
solver's results are byte-identical too, so the IR maps were drawn to the
same bytes, and the layout picture to the same pixels.

``make handoff-check`` compared all six views with flat timing of the routed
netlist under their own mode's constraints. Inputs agree within 0.01 ps.
Outputs read lower in the model by at most 12.0 ps in the functional views
and 25.7 ps in the shift views at SS, against a bound of the reference pin's
clock spread (53.6 ps on ``clk_core`` at SS).

The whole make took 140 minutes: the layout and the ECO about 22, the
hand-off 10, the sign-off run 81 and the own checks 104 beside it, then the
hand-off checks, the maps and the picture. Run beside each other, the
own checks and the sign-off run brought the machine's memory in use to a
peak of 44 GB of 48 (05:53, sampled every 15 s), against 209 minutes for
r17's make with the own checks in a row.

Not checked
-----------

- The release run reads the layout built by the make. The layout was not
  built a second time.
- The GDS files differ from r17's in their header dates, and were not
  compared in any other way than by sign-off's checks.
- Every figure of the documents that r19 did not measure again still names
  its older run.
