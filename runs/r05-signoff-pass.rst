r05: rebuilt layout and whole sign-off
======================================

The layout was rebuilt from the RTL and constraints of commit 476e5f2
(flow of 23 December 06:12 to 06:27, 15 minutes from synthesis to GDS), and
``signoff run signoff/ipr.toml -j 8 --record`` ran on it at commit ae75719,
from 07:03 to 08:22. Verdict: SIGNOFF PASS. It wrote ``runs/signoff.csv``.

Changes since r04
-----------------

.. list-table::
   :header-rows: 1

   * - r04 miss
     - cause
     - fix
   * - rtl: 64 registers of ``u_out`` differ, ``u_seq.top_cols[47]`` unpartnered
     - layout older than the output-stage change; bit 47 is never read
     - layout rebuilt; register narrowed to 47 bits (ced7ba8)
   * - crossings: 3,092 unlisted from the reset ports
     - synthesis merged the test bypass into the logic after it
     - bypass built from instantiated cells (e353ddd)
   * - slack in shift: setup -4.600 ns
     - skew bounds of the FIFO synchronizers also caught reset-port paths
     - bounds start at register clock pins (476e5f2)
   * - electrical: 11 slew misses on the scan-enable tree
     - repair buffers on the shift-mode enable
     - slew repair in the ECO stage (ccd7ff9)
   * - record: no ``runs/signoff.csv``
     - no run of the current layout
     - this run, with ``--record``

Report excerpt
--------------

::

   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 110 s
   PASS  design       14 of 14 items passed, 112 s
   PASS  bench        15 of 15 items passed, 146 s
   PASS  placement    4 of 4 items passed, 192 s
   PASS  structure    6 of 6 items passed, 194 s
   PASS  coverage     3 of 3 items passed, 284 s
   PASS  grid         7 of 7 items passed, 318 s
   PASS  crossings    6 of 6 items passed, 481 s
   PASS  equiv        6 of 6 items passed, 738 s
   PASS  lvs          7 of 7 items passed, 1419 s
   PASS  rtl          7 of 7 items passed, 2188 s
   PASS  electrical   13 of 13 items passed, 2276 s
   PASS  parasitics   3 of 3 items passed, 2286 s
   PASS  slack        45 of 45 items passed, 2295 s
   PASS  corners      11 of 11 items passed, 2296 s
   PASS  macros       11 of 11 items passed, 2454 s
   PASS  gatesim      22 of 22 items passed, 2852 s
   PASS  power        4 of 4 items passed, 2860 s
   PASS  ir           2 of 2 items passed, 3443 s
   PASS  exceptions   3 of 3 items passed, 3966 s
   PASS  constrained  19 of 19 items passed, 3966 s
   PASS  clocks       16 of 16 items passed, 3967 s
   PASS  sdc          23 of 23 items passed, 3967 s
   PASS  routing      6 of 6 items passed, 4020 s
   PASS  mutants      2 of 2 items passed, 4269 s
   PASS  drc          3 of 3 items passed, 4271 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        1 of 1 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS ipr: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Selected items of ``report.json``:

::

   setup/func/SS     0.037313 ns, g_lane[1].u_lane.g_side[1].t_w3[1] to g_lane[1].u_lane.g_side[1].p_hi[17]
   hold/func/FF      0.009979 ns
   setup/shift/SS    0.899427 ns
   recovery/func/SS  0.71627 ns, rst_core_n to u_rst_core.stage[1]/RESETN
   slew/func/SS      0 pins over; worst u_refb.g_entry[41].value[7]/SE 0.2478 ns (at most 0.32)
   port_skew/func/SS/clk_core  0.017825 ns (at most 0.0625)
   drop/VDD          0.9327 % (at most 2.4), 5.88 mV at u_itx.u_tp0.u_mem (91.821, 11.904)
   drop/VSS          0.99317 % (at most 2.4), 6.26 mV at u_itx.u_tp1.u_mem (123.541, 11.52)
   total power       68.59 mW on the run test=workload, mode func, corner SS
   rtl registers     20457 of 21475 registers' next states proved equal to the RTL
   mutants all       90 % (at least 85), 27 of 30 caught
   mutants control   95 % (at least 70), 19 of 20 caught (1 others proved equivalent)

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - r04
     - r05
   * - setup slack, func, SS
     - +30.4 ps
     - +37.3 ps
   * - hold slack, FF
     - +7.2 ps
     - +10.0 ps
   * - setup slack, shift, SS
     - -4,600 ps
     - +899 ps
   * - clock skew, latency, slew (clk_core)
     - 42, 311, 53 ps
     - 50, 312, 36 ps
   * - power at SS, workload (macros)
     - 68.15 mW (47.49)
     - 68.59 mW (47.49)
   * - static drop, VSS and VDD
     - 1.00%, 0.94%
     - 0.99%, 0.93%
   * - cells after synthesis, placed cells
     - 115,811, 137,914
     - 115,798, 139,314
   * - cell area, utilization after routing
     - 20,703 um2, 49.0%
     - 20,817 um2, 49.2%
   * - router violations, DRC violations
     - 0, 0
     - 0, 0

The die is 316.71 x 211.14 um (66,870 um2), with a core of 314.55 x
208.98 um (65,735 um2) at 45.8% at the floorplan. With this run the RTL is
frozen at commit ced7ba8.

The IR maps of both rails (``doc/ir_vdd.png``, ``doc/ir_vss.png``) were
drawn by ``make ir-maps`` from this run's solver results. The worst points
of both rails are single supply-pin points of the transpose macros on the
south edge.

Own checks
----------

``make checks`` ran on the routed netlist (``build/flow/final.v``) with a
copy of this run's SS extraction, at 4 threads, from 07:08 to 08:22:

::

   SCAN PASS: 16 chains, 21467 flops, longest 1385, every scan_out delayed by exactly its chain length
   XPROP PASS: no unknown prs_ready or dbk_valid after reset on the rtl and netlist, unknown count 0
   power idle: standard cells 3.013 mW, macros 25.090 mW, parasitics on 99.79% of the nets
   power load40: standard cells 9.417 mW, macros 25.100 mW
   power workload: standard cells 21.774 mW, macros 25.120 mW
   slvt_share_pct: 7.7 (limit <= 25) PASS
   gated_flops_pct: 98.9 (limit >= 90) PASS - 21229 of 21475 flops behind a clock gate
   idle_power_pct: 13.8 (limit <= 15 of full load) PASS
   load40_power_pct: 43.2 (limit <= 55 of full load) PASS
   idle_sram_enables: 0 (limit 0) PASS - 11 of 11 macros watched over 2936 idle cycles
   loop_cycles: 11 (limit <= 12) PASS
   floorplan_utilization_pct: 45.8 (limit 46 +- 1) PASS
   die_aspect: 1.500 (limit 1.5 +- 1%) PASS
   checks: PASS

The power ratios are of standard-cell power, as the statement of work
defines them. The idle ratio has 1.2 points of margin. Most of the idle
power is the clock tree above the leaf gates (about 1.8 mW on the layout of
ccd7ff9), which the plan's branch gates would remove. They are not built.

Mutants
-------

The draw of this run left four survivors. Three are those of r03, which
no port can show (``ipr_sram_128x64.v:12`` chip enable of TP1 stuck at 1,
``ipr_refb.v:158`` bypass data bit 5 stuck at 0, ``ipr_refa.v:95`` hold
inverted). The fourth was new:

::

   survivor 17 (all): rtl/ipr_rst_sync.v:30: u_rst_core.test_mode stuck at 0
   at pin A of u_rst_prs_core.u_bypass_inv

No run had set ``test_mode``, so the bypass of the reset synchronizers was
never exercised. Commit 8101e87 adds a run that plays ``reset_prs`` and then
``reset_core`` with ``test_mode`` at 1 (``+test=reset_prs +then=reset_core
+test_mode=1``), so that each of the four bypasses is needed by some reset.
Copies of the RTL with the inverter input tied low, in all four
synchronizers or in any single one, fail that run and pass the other
eleven. The function checks on 8101e87 (``--only
design,bench,coverage,mutants``) then gave 12 runs in 28.6 s, lines 99.72%,
branches 99.31%, and mutants 93.3% (28 of 30, survivor 17 caught) and 95.0%.

Tying a synchronizer's ``test_mode`` input low in ``ipr.v`` is not caught,
and cannot be: the reset then still asserts at once and releases two cycles
later, and the specification sets no bound on how soon ``prs_ready`` rises
after a release.

What the checks leave out
-------------------------

- rtl is not a full proof: 1,018 of 65,760 compare points (lane predictor
  registers) rest on 20,000 random cycles.
- drc ran its deck on 141 of the die's 704 windows; 208,038 markers in 14
  rules that stock blocks also break are not judged.
- lvs: the kit has no LVS deck, so the GDS's metal and vias were traced to
  the cells' pins and no device was extracted. The SRAMs are black boxes.
- The SRAM timing views are typical only, so paths through them are
  estimates, and their power is what Liberty and the fixed figures of the
  statement of work give.
- antenna is not applicable (the kit has no antenna rules).
- Power activity comes from a run without cell delays, so glitch power is
  left out.
