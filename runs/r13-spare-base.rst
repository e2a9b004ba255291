r13: base layout with spare cells
=================================

The base of release 1.2 is the release 1.1 RTL (``base/rtl``) laid out with
112 spare-cell clusters in the base layers. It was built from a clean clone
of c80cb8a with an empty ``build/``, and its sign-off was started from a
clean clone of d74fbd7, whose layout stages have the same content stamps.

A first build (clean clone of 5536004, 100 clusters) failed sign-off's port
buffer item: timing repair had removed the ``rst_prs_n`` port buffer and
hung a rebuffer, a hold cell and the reset bypass gate straight on the port.

.. code-block:: text

   FAIL  electrical   12 of 13 items passed, 2306 s
           fail port_buffers: 1 ports meet logic with no buffer or pad between: rst_prs_n

Every port net but the clocks is now kept from repair after the port buffers
are placed (commit 89a82f0 in the flow's ``place_detail.tcl``). The same
first build's census found 31 to 40 registers in the channel between HE0 and
HE1 up to 78 um from a spare, because the stage treated the channel's soft
blockage as hard; clusters may now stand there (c80cb8a). That run was
stopped after its power check, with every other check that had ended
passing.

Spare cells
-----------

.. code-block:: text

   spares: grid pitch 24.20 by 23.22 um over the core
   spares: 108 grid clusters on a 13 by 9 grid (9 points without rows in reach), 4 control clusters
   spares: by type inv 112 nand2 112 ... flop 112 icg 112 buf 112 hold 112 tielo 112 tiehi 112

1,568 instances (1,456 spares and 112 tie-low cells), 189 um2. The largest
distance from a register to a spare of any type is 26.2 um at global
placement (census on the spare stage's DEF).

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1 (r11)
     - base (r13)
   * - placed cells, without fill and taps
     - 127,881
     - 129,314
   * - SS setup, flow's own extraction after the last fixes
     - +37.4 (sign-off)
     - +46.2
   * - FF hold, flow's own extraction
     - +1.3 (sign-off, shift)
     - +5.1
   * - router violations, antenna violations
     - 0, 0
     - 0, 0
   * - CI flow gate, floorplan and scan check, equivalence of the placed
       netlist
     - pass
     - pass (112 spare flop clock pins and 112 spare flops passed over)

Sign-off of the base (``make signoff SIGNOFF_FLAGS=--record``, from 16:10)
had passed rebuilt, size, placement, design, structure, bench, grid,
coverage, crossings, equiv and lvs, and the scan description, when this
record was written. The run was still going, so the base has no whole
sign-off result yet, and its own checks inside ``make signoff`` had not
ended.

``base/fingerprint.txt`` is the fingerprint of this base's routed DEF,
written by ``make base-fingerprint``.

.. image:: r13-spare-base.png
   :alt: placed cells of the base, with the spare clusters marked in yellow and the macros named

The picture is drawn by ``make doc-picture``'s script from the base's final
DEF, with every ``spare_*`` instance highlighted.
