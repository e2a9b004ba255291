Power results
=============

These are the power figures of the delivered layout, the flow's layout of
``rtl/`` in release 1.4, which includes the clock-branch wake change. Every
figure comes from run r21, which built that layout from a clean clone of
1150262 with ``make signoff`` and then gave SIGNOFF PASS (30 checks) in the
release run on the same build.

The three loads are runs of the same testbench, simulated on the routed
netlist to give their activity (``make activity-runs``). Their power is
computed at the SS corner (0.63 V, 100 C) with the layout's extracted
parasitics and propagated clocks (``make power-runs``). Idle keeps the clocks
running with the stream empty. Full load is a sustained stream of 32 x 32
two-sided coding units with dense residuals, on which the testbench measured
1,925 samples per 1,000 core cycles in r21.

.. list-table:: Power at SS in mW (r21, own checks)
   :header-rows: 1

   * - run
     - flops
     - logic
     - clock tree
     - standard cells
     - SRAM macros
     - total
   * - idle
     - 0.13
     - 1.10
     - 0.38
     - 1.61
     - 1.42
     - 3.03
   * - 40% load
     - 1.77
     - 5.67
     - 1.61
     - 9.05
     - 12.12
     - 21.17
   * - full load
     - 4.67
     - 14.63
     - 3.50
     - 22.78
     - 25.12
     - 47.90

The standard-cell column is the report's total less its macros, which is the
figure that the targets check compares. The power report's total row comes
out slightly below the sum of its group rows, so at full load the three
group columns add up to 0.02 mW more than the standard-cell column.

.. list-table:: Power targets of the statement of work (r21)
   :header-rows: 1

   * - target
     - limit
     - measured (r21)
   * - idle, standard cells
     - at most 15% of full load
     - 7.1%
   * - 40% load, standard cells
     - at most 55% of full load
     - 39.7%
   * - flops behind clock gates
     - at least 90%
     - 99.8% (21,448 of 21,494, the 112 spare flops left out)
   * - SRAM enabled on an idle cycle
     - never
     - 0 of 2,936 idle cycles, all 11 macros watched

The SRAM figures are estimates. The macros have typical-only views, and the
own checks take their power from those views alone. The activity comes from
simulation without cell delays, so glitch power is left out. No run has
measured power at the TT or FF corner.


Clock tree
----------

The clock tree column covers the trunk, the branch and leaf clock gates and
the buffers below them. At idle every branch gate stays closed, and in the
idle run of ``make branch-idle`` no branch passed any of the 2,936 edges of
``clk_core`` (r21). The 0.38 mW that remain are the trunk, the branch gates,
the registers on the free clock (FIFO, packet decoder, reset synchronizers
and branch enable flops) and the leakage of the tree.

At 40% load a branch passes an edge whenever its wake term asks for it. An
edge is idle when the branch passes it but no register below the branch
changes and no SRAM below it is enabled.

.. list-table:: Branch clock edges at 40% load, 13,979 edges of clk_core (r21, make branch-idle)
   :header-rows: 1

   * - branch
     - edges passed
     - idle edges among them
     - clock power of the passed edges in the cells, uW
   * - ``u_branch_seq``
     - 5,247
     - 5,133
     - 33.1
   * - ``u_branch_itx``
     - 8,175
     - 94
     - 1,054.9
   * - ``u_branch_nbr``
     - 5,253
     - 3,375
     - 97.6
   * - ``u_branch_refb``
     - 5,214
     - 505
     - 220.1
   * - ``u_branch_refa``
     - 5,208
     - 583
     - 331.3
   * - ``u_branch_recon``
     - 5,214
     - 559
     - 49.8
   * - ``u_branch_out``
     - 5,087
     - 480
     - 45.3
   * - ``g_lane[0].u_branch``
     - 5,208
     - 511
     - 136.8
   * - ``g_lane[1].u_branch``
     - 5,208
     - 511
     - 127.6

The idle edges of all branches cost 121.7 uW in the cells and an estimated
3.69 mW in the SRAM clocks, 3.64 mW of it below the neighbor-store branch
(r21). The SRAM part rests on the abstract views.


Sign-off's power check
----------------------

Sign-off computes the full-load power again from its own run of the same
workload, with activity on all 567,258 pins, and adds the specification's
fixed SRAM figures for the IR analysis (2.5 mW for each 256 x 128 and 1.2 mW
for each 128 x 64, 22.30 mW in all). Use its total for the supply.

.. list-table:: Full-load power of the sign-off power check at SS in mW (r21)
   :header-rows: 1

   * - clock tree
     - registers
     - logic
     - standard cells
     - SRAM macros
     - total
   * - 3.39
     - 4.52
     - 14.13
     - 22.04
     - 46.80
     - 68.84

The SRAM figure is an estimate. It holds 24.50 mW from the macros' Liberty
views and the 22.30 mW of fixed figures, 68% of the total. The own checks
and sign-off take their activity from separate runs of the workload, and
their standard-cell figures differ by 3% (22.78 and 22.04 mW). Sign-off runs
the full-load workload only, so it gives no idle or 40% figure.


Static IR drop
--------------

Sign-off solves the static drop of each rail at the full-load power of its
power check, at SS and 100 C, with the supplies ideal at the M9 points under
the bump pads (173 points for VDD and 164 for VSS). Static drop is linear in
the load current, so the limit of 3% at 1.25 times full-load power is
checked as 2.4% at full load. The column at 1.25 times is r21's figure
scaled by 1.25 and was not solved on its own.

.. list-table:: Static drop per rail (r21, sign-off)
   :header-rows: 1

   * - rail
     - at full load
     - at 1.25 times full load
     - limit at 1.25 times full load
     - worst point
   * - VDD
     - 0.97% (6.13 mV)
     - 1.22% (7.66 mV)
     - 3% (18.9 mV)
     - TP0 supply pin at (91.821, 11.904)
   * - VSS
     - 1.07% (6.75 mV)
     - 1.34% (8.44 mV)
     - 3% (18.9 mV)
     - TP1 supply pin at (123.541, 11.520)

Both worst points lie at the transpose macros on the south edge. The mean
drop over all supply pins is 0.95 mV on VDD and 0.96 mV on VSS (r21). The
drop rests on the SRAM power above and is therefore an estimate too.

.. figure:: ir_vdd.png
   :alt: static drop of VDD at full load, r21

   Static drop of VDD at full load, from the sign-off run of r21.

.. figure:: ir_vss.png
   :alt: static drop of VSS at full load, r21

   Static drop of VSS at full load, from the sign-off run of r21.

``make ir-maps`` draws both maps from the solver results of the last whole
sign-off run. Each bin of 1.32 um shows the worst drop of the supply pins in
it, and bins without supply pins are grey.
