Runs
====

One row per run that reached a stage. Slacks are at the SS corner in ps,
from the flow's own timing reports unless the row says sign-off. Overflow is
the global router's final count, DRC the detailed router's final violations,
area the standard-cell area in um2.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS clk_core
     - TNS clk_core
     - hold (worst)
     - overflow
     - DRC
     - area
     - record
   * - r01 first synthesis
     - dac527a
     - synthesis
     - -296 (no wires)
     - -87,533
     - n/a
     - n/a
     - n/a
     - 17,029
     - `r01-first-synthesis`_
   * - r02 first placement
     - 9a85d70
     - detailed placement
     - -28.3 (ideal clocks)
     - -141.5
     - n/a
     - 0 (trial route)
     - n/a
     - 17,032
     - `r02-first-layout`_
   * - r02 routed layout
     - 95cd03e
     - GDS
     - +20.9
     - 0
     - +8.2 (FF, clk_prs)
     - 0 after detailed route
     - 0
     - 20,956
     - `r02-first-layout`_
   * - r04 first whole sign-off
     - layout of r02
     - sign-off
     - +30.4 (sign-off, extracted)
     - 0 in func; shift fails
     - +7.2 (FF)
     - n/a
     - 0
     - 20,703
     - `r04-first-signoff`_

   * - r05 rebuilt layout, whole sign-off
     - 476e5f2 (sign-off at ae75719)
     - sign-off, SIGNOFF PASS
     - +37.3 (sign-off, extracted)
     - 0 in both modes
     - +10.0 (FF)
     - 0 after detailed route
     - 0
     - 20,817
     - `r05-signoff-pass`_
   * - r06 whole sign-off again, test-mode bench run
     - 8101e87, layout of r05
     - sign-off, SIGNOFF PASS, record compared
     - +37.3 (sign-off, extracted)
     - 0 in both modes
     - +10.0 (FF)
     - 0 after detailed route
     - 0
     - 20,817
     - `r06-signoff-repeat`_
   * - r07 branch clock gates, clean rebuild, whole sign-off
     - da624b8 (RTL c4f19d5)
     - sign-off, SIGNOFF PASS, record written
     - +40.9 (sign-off, extracted)
     - 0 in both modes
     - +10.9 (FF)
     - 0 after detailed route
     - 0
     - 21,029
     - `r07-signoff-closure`_
   * - r08 release 1.0, clean rebuild, release run
     - 53ae5fd (RTL c4f19d5)
     - sign-off --release, SIGNOFF PASS, record compared
     - +40.9 (sign-off, extracted)
     - 0 in both modes
     - +10.9 (FF)
     - 0 after detailed route
     - 0
     - 21,029
     - `r08-release-1.0`_
   * - r09 release 1.0 rebuilt, hold census
     - 874dc1f
     - GDS
     - (= r07)
     - 0
     - (= r07)
     - 0 after detailed route
     - 0
     - 21,029
     - `r09-hold-baseline`_
   * - r10 hold recovery, working build
     - 0e865a7
     - GDS, slack and electrical checks
     - +37.4 (sign-off)
     - 0
     - +1.3 (FF, shift)
     - 0 after detailed route
     - 0
     - 20,031
     - `r10-hold-recovery`_
   * - r11 release 1.1, clean checkout (sign-off)
     - 03c5db7
     - GDS, whole sign-off and release run
     - +37.4
     - 0
     - +1.3 (FF, shift)
     - 0 after detailed route
     - 0
     - 20,031
     - `r11-release-1.1`_
   * - r12 release 1.1 rebuilt, clean checkout (sign-off)
     - 38db7e7
     - GDS, make signoff with every own check
     - +37.4
     - 0
     - +1.3 (FF, shift)
     - 0 after detailed route
     - 0
     - 20,031
     - *Release notes*, release 1.1
   * - r13 base with spare cells, clean checkout
     - c80cb8a (sign-off from d74fbd7)
     - GDS; sign-off not complete
     - +46.2
     - 0
     - +5.1 (FF)
     - 0 after detailed route
     - 0
     - n/a
     - `r13-spare-base`_
   * - r14 wake change as a spare-cell ECO
     - 43ea26b on the base of r13
     - ECO GDS; no sign-off yet
     - +46.2
     - 0
     - +5.1 (FF)
     - n/a
     - 0
     - n/a
     - `r14-spare-eco`_
   * - r15 base sign-off, clean checkout
     - 5756473
     - GDS, make signoff LAYOUT=base with every own check
     - +57.1 (sign-off)
     - 0
     - +4.4 (FF, sign-off)
     - 0 after detailed route
     - 0
     - 20,213
     - `r15-base-signoff`_
   * - r16 release 1.2 (ECO), clean checkout
     - c570d30
     - ECO GDS, make signoff with every own check (sign-off run repeated)
     - +57.1 (sign-off)
     - 0
     - +4.4 (FF, sign-off)
     - 0 after detailed route (base)
     - 0
     - 20,213
     - `r16-release-1.2`_
   * - r17 release 1.2 (ECO), clean checkout, whole, and release run
     - 2c19762
     - ECO GDS, make signoff with every step passing, then the release run
     - +57.1 (sign-off)
     - 0
     - +4.4 (FF, sign-off)
     - 0 after detailed route (base)
     - 0
     - 20,213
     - `r17-release-1.2-rebuild`_
   * - r18 ECO as a patch on the frozen RTL, working build
     - e0452c4
     - base and ECO rebuilt from rtl/ and eco/wake.patch, ECO DEF unchanged
     - n/a (layout of r17)
     - n/a
     - n/a
     - n/a
     - 0 (eco finish)
     - 20,213
     - `r18-eco-patch-form`_
   * - r19 release 1.3, clean checkout, whole, and release run
     - e0452c4
     - ECO GDS, make signoff with every step passing, then the release run
     - +57.1 (sign-off)
     - 0
     - +4.4 (FF, sign-off)
     - 0 after detailed route (base)
     - 0
     - 20,213
     - `r19-release-1.3`_
   * - r20 reset assertion on a clock edge, laid out from rtl/, working build
     - 1150262 (layout r20e)
     - GDS, sign-off slack, crossings and structure
     - +40.9 (sign-off)
     - 0
     - +4.2 (FF, sign-off)
     - 0 after detailed route
     - 0
     - n/a
     - `r20-reset-edge`_
   * - r21 release 1.4, clean checkout, whole, and release run
     - 1150262
     - GDS, make signoff with every step passing but one bad input (made
       again after ad6995b), then the release run
     - +40.9 (sign-off)
     - 0
     - +4.2 (FF, sign-off)
     - 0 after detailed route
     - 0
     - 20,174
     - `r21-release-1.4`_
   * - r22 bench case reset_held
     - 5f20945
     - bench on ``rtl/`` and on a bad input, then CI on a clean clone
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - `r22-held-reset`_

The RTL was frozen at commit c4f19d5, which added the plan's branch clock
gates after the first freeze (ced7ba8) for design review finding R11. The
layout of r07 was built from it on the outline of the first freeze, which the
floorplan takes as given: die 316.71 x 211.14 um (66,870 um2), core 314.55 x
208.98 um (65,735 um2), 45.9% utilization at the floorplan. A later RTL change
needs a reason from a report, a review or a failing test, named in its commit
and in its run record: the wake change of release 1.2 (r13, r14) and the reset
change of release 1.4 (r20).

The function checks (bench, coverage, mutants) are recorded in
`r03-mutants`_, `r07-mutants`_ and, for the whole runs, in
`r05-signoff-pass`_ and `r07-signoff-closure`_. ``signoff.csv`` holds the
figures of r21 (release 1.4) under ``ipr``, which its release run matched in
all 18. Before that it held r16's (the ECO layout of release 1.2), which r17
and r19 wrote again byte for byte, and earlier r11's and r07's. The rows
under ``ipr_base`` are the spare-cell base's from r15, which release 1.4 no
longer builds.

.. _r01-first-synthesis: r01-first-synthesis.rst
.. _r02-first-layout: r02-first-layout.rst
.. _r03-mutants: r03-mutants.rst
.. _r04-first-signoff: r04-first-signoff.rst
.. _r05-signoff-pass: r05-signoff-pass.rst
.. _r06-signoff-repeat: r06-signoff-repeat.rst
.. _r07-signoff-closure: r07-signoff-closure.rst
.. _r07-mutants: r07-mutants.rst
.. _r08-release-1.0: r08-release-1.0.rst
.. _r09-hold-baseline: r09-hold-baseline.rst
.. _r10-hold-recovery: r10-hold-recovery.rst
.. _r11-release-1.1: r11-release-1.1.rst
.. _r13-spare-base: r13-spare-base.rst
.. _r14-spare-eco: r14-spare-eco.rst
.. _r15-base-signoff: r15-base-signoff.rst
.. _r16-release-1.2: r16-release-1.2.rst
.. _r17-release-1.2-rebuild: r17-release-1.2-rebuild.rst
.. _r18-eco-patch-form: r18-eco-patch-form.rst
.. _r19-release-1.3: r19-release-1.3.rst
.. _r20-reset-edge: r20-reset-edge.rst
.. _r21-release-1.4: r21-release-1.4.rst
.. _r22-held-reset: r22-held-reset.rst
