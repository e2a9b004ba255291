r14: the wake change as a spare-cell ECO on the base
====================================================

The wake change of ``rtl/`` (commit 162bf0b) was applied to the routed base of
r13 by ``make spare-eco`` with the map ``eco/wake_map.tsv`` (commit 43ea26b),
from the working tree against the base build of c80cb8a.

Before the change, ``make branch-idle`` on the locked power testbench and the
release 1.1 layout found that at 40% load the FIFO's busy flag alone held the
sequencer branch open on 2,961 of its 8,067 idle edges and the store branch
on 2,967 of 6,309. That is the reason for the change.

.. list-table::
   :header-rows: 1

   * - branch at 40% load
     - edges passed, before
     - after
     - idle-edge clock power, cells, uW
     - SRAM clock pins, uW (estimate)
   * - ``u_branch_seq``
     - 8,181
     - 5,247
     - 44.85 -> 28.53
     - none
   * - ``u_branch_nbr``
     - 8,187
     - 5,253
     - 97.05 -> 51.92
     - 6,798 -> 3,637

At idle no branch passes any edge, before or after. The other branches are
unchanged.

.. code-block:: text

   eco patch: 8 spares used, 8 new nets, 22 changed nets, 348192 instances unchanged, 8 s
   eco route: 143468 nets held as special wiring, 3148481 shapes, 6 s
   eco route: up to M4, 0 violations, 0 nets without wires, 30 s
   eco finish: 0 router violations
   eco finish: 0 antenna violations
   spares used: and2 4, nand2 1, nor2 1, oai21 1, or2 1
   new wiring by layer (um): M2 15.4 M3 188.4 M4 291.1
   unchanged nets: 143468 of 143468 identical
   components, pins, special nets and rows: identical
     M5: 3 shapes removed, 0 added (net4834)
     M6 to M9: identical

M5 loses only the old wire of the FIFO busy net, whose pin on the OR4 moved to
the new AND2. The flow's own timing after the ECO equals the base's (SS setup
+46.2 ps, FF hold +5.1 ps).

Not run yet: the ECO's own sign-off configuration (``[frozen]`` against the
base, equiv with the resynthesized changed RTL, the fingerprint's rebuilt
entry), its sign-off run, the power figures of the routed ECO from the
locked power bench, and the release steps. The mapping is checked by the
equivalence checker on the patched netlist against the changed RTL (``make
eco-equiv``) and was seen to fail on a wrong map.
