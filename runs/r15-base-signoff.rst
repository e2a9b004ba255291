r15: sign-off of the spare-cell base
====================================

The base of release 1.2 lays out the release 1.1 RTL (``base/rtl``) again
with 112 spare clusters. It was built and signed off on a clean clone of
5756473 with an empty ``build/`` and the lock beside it, by ``make signoff
LAYOUT=base SIGNOFF_FLAGS=--record`` from 18:01. That target runs the layout,
the hand-off views and ``signoff run signoff/ipr_base.toml``, whose design
file ``base/design.json`` is the project's with ``base/rtl`` in place of
``rtl/``, beside the own checks.

The rebuilt base is the base of r13: ``make base-fingerprint`` gave exactly
``base/fingerprint.txt`` (348,192 components, 1,568 spare cells, 143,482
nets, every DEF section's hash equal), and sign-off's rebuilt check passed on
it.

.. code-block:: text

   signoff 1.6d: ipr_base (block, asap7)
   PASS  rebuilt      1 of 1 items passed
   PASS  equiv        6 of 6 items passed
   PASS  electrical   13 of 13 items passed
   PASS  slack        45 of 45 items passed
   PASS  rtl          7 of 7 items passed
   PASS  routing      6 of 6 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS ipr_base: 29 passed; not applicable: frozen, antenna, levels, faults, record

The sign-off run took 86 minutes (18:26 to 19:52). Its figures are the
``ipr_base`` rows of ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - figure (sign-off, extracted)
     - SS
     - TT
     - FF
   * - worst setup, functional mode
     - +57.1 ps
     - +320.7 ps
     - +392.5 ps
   * - worst hold, functional mode
     - +8.2 ps
     - +9.3 ps
     - +4.4 ps
   * - worst setup, shift mode
     - +869 ps
     - +1,001 ps
     - +1,071 ps
   * - worst hold, shift mode
     - +8.2 ps
     - +9.3 ps
     - +4.4 ps

Power at full load (workload, SS) is 69.05 mW with the macros. Sign-off
counts 115,930 cells without buffers and ties, and 20,213 um2 of cell area.
Wire is 1,226,000 um.

Own checks inside the same ``make signoff``:

.. code-block:: text

   HANDOFF_SCAN PASS
   SCAN PASS: 16 chains, 21477 flops, longest 1386, 9 lock-up latches, 112 spare flops passed over
   XPROP PASS: no unknown prs_ready or dbk_valid after reset on the rtl and netlist, unknown count 0
   targets: slvt_share_pct: 7.8 (limit <= 25) PASS - ... 1568 spare cells left out
   targets: gated_flops_pct: 99.8 (limit >= 90) PASS - 21449 of 21494 flops ..., 112 spare flops left out
   targets: idle_power_pct: 6.1 (limit <= 15 of full load) PASS
   targets: load40_power_pct: 39.6 (limit <= 55 of full load) PASS
   targets: idle_sram_enables: 0 (limit 0) PASS - 11 of 11 macros watched over 2936 idle cycles
   TARGETS PASS: all 8 targets met
   check_floorplan: PASS
   HOLD PASS: scan links 22 <= 1500, total 262 <= 5500
   SPARES PASS: 112 clusters of 14, 1568 spares, 0 used, 1568 left

The census found no register farther than 26.0 um (Manhattan) from an
unused spare of any type, and 24.7 um for the clock gate. Every step passed
over the same count of spares that the census counted.

``make check-faults`` refused 22 of 22 bad inputs in 53 minutes, the two
new ones among them (``fault-unchained-flop``: the scan check refused a
netlist with a flop left out of chain 5, which is in no chain and not named as a spare; ``fault-spare-missing``: the
census refused a layout without ``spare_g00_00_nand2``). ``make
handoff-check`` passed and ``make handoff-check-fault`` refused 6 of 6 bad
copies. The make ended with ``signoff: every step passed`` after 184
minutes of steps past the layout, on a machine shared with other runs.

The branch idle measurement was added to the own checks after this clone
(3fea4f4), so it was run on this build afterwards with the script of that
commit (``--rtl base/rtl``). It gives the figures before the ECO in the
release 1.2 table of the README. At 40% load the sequencer branch passed
8,181 edges, 8,067 of them idle, and the store branch 8,187, 6,309 idle,
with 6,856 uW of idle-edge SRAM clock power (estimate) and 195.2 uW in
cells over all branches. At idle no branch passed an edge.

While this run's sign-off was in its last checks, a clean clone for release
1.2 started a sign-off run of its own at 19:44, because its layout finished
sooner than expected. It was stopped after about three minutes, so two
sign-off runs shared the machine for that time. The base's run was not
restarted, since its checks do not depend on the machine's load.
