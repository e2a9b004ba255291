r18: the ECO as a patch on the frozen RTL, on a working build
=============================================================

Release 1.3 puts the ECO into the form that the statement of work asks for.
``rtl/`` and ``design.json`` hold the frozen RTL of the signed-off base again
(the release 1.1 RTL, until then kept as ``base/rtl``), and the wake change
of ``rtl/ipr.v`` and ``rtl/ipr_parse.v`` is the one patch ``eco/wake.patch``.
``make eco-rtl`` copies ``rtl/`` to ``build/eco/rtl``, applies the patch
there without fuzz and writes ``build/eco/design.json``, which the ECO's
configuration ``signoff/ipr.toml`` names. The ECO's synthesis, eco-equiv,
the proofs, ``branch-idle`` and the RTL own checks read the copy. The same
release restores dont_touch on the unused spare gates of the ECO's final
database and adds the shift-mode timing views.

The layout must not move. This run checked that on a working build, a copy
of r17's clean build of 2c19762, before the clean run r19.

Base and ECO rebuilt from the new sources
-----------------------------------------

Both synthesis stages ran again, because their content stamps name the
source paths, and each wrote a netlist byte-identical to r17's. No later
stage of the base saw new content, and the fingerprint that make wrote
equals ``base/fingerprint.txt``. eco-equiv proved the patched netlist
against the patched copy again (EQUIVALENT, 155 s). The ECO's finish stage
ran again, because its stamp now includes the spare table, and its DEF is
byte for byte r17's:

.. code-block:: text

   eco-rtl: applied eco/wake.patch to rtl/ipr.v, rtl/ipr_parse.v
   eco-rtl: wrote build/eco/design.json, 22 files, 2 patched
   eco finish: dont_touch set on 1336 unused spare gates, not on 224 spare flops and clock gates or 8 used spares
   eco compare: pass
   9d5494483e3af8abb42804403b92740ecdeb684c8ade37634b7f34fc87963acf  build/eco/final.def (r18)
   9d5494483e3af8abb42804403b92740ecdeb684c8ade37634b7f34fc87963acf  build/eco/final.def (r17, 2c19762)

The GDS files were merged again and differ from r17's in their header dates
only, as before.

A patch that no longer applies
------------------------------

``make eco-rtl-fault`` changes one context line of the ``ipr_parse.v`` hunk
and must see the copy refused with the file named. Patch's default fuzz
accepted the changed context on the first try, so ``scripts/eco_rtl.py``
now applies patches with no fuzz:

.. code-block:: text

   eco-rtl-fault: refused: eco-rtl: FAIL: build/eco/patch_fault/wake.patch does not apply to rtl/ipr_parse.v (hunk 2 failed)
   eco-rtl-fault: PASS

Checks on the patched copy
--------------------------

.. list-table::
   :header-rows: 1

   * - check
     - result on the working build
   * - ``make ci-function``
     - every step passed in 9 min: lock, design, bench, coverage, mutants
       (2 of 2, 536 s) on ``build/eco/design.json``; wake proof PASS and its
       fault task FAIL as expected, through ``build/formal/tree``
   * - ``xprop-check``, ``loop-run``
     - XPROP PASS; chain4 BENCH PASS with ``loop_cycles 11``, RTL from
       ``build/eco/rtl/``
   * - ``branch-idle``
     - BRANCH IDLE DONE, RTL from ``build/eco/rtl/``, 2,936 idle edges
   * - ``spare-check``
     - SPARES PASS, 8 used, 1,560 left, 1,336 unused gates with dont_touch
       and none without
   * - ``fault-spare-dont-touch``, ``fault-spare-missing``,
       ``fault-xprop-rtl``, ``fault-bench-clip``
     - each refused
   * - ``make ci`` on a clean clone of e0452c4, empty home folder
     - exit 0, ``ci: all steps passed`` in 16 min, while other checks shared
       the machine

Before its fix, the census read r17's ECO database as ``1336 unused spare
gates without dont_touch``, which is the loss that the finish stage now
mends. The base's own database keeps dont_touch on all 1,344 of its spare
gates through the base flow.

The shift-mode views were written and checked in a separate copy of r17's
build: ``make handoff`` 542 s, ``handoff-check`` PASS, and
``handoff-check-fault`` refused 7 of 7.

Not run here
------------

The whole ``check-faults``, the sign-off run and the hand-off of the main
build were not run on this build. The clean run r19 runs them.
