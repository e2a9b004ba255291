r22: bench case reset_held, resets that meet a held coded command
==================================================================

A one-line fault of the packet decoder passed every CI step: in
``rtl/ipr_parse.v`` the reset branch no longer cleared ``held_valid``, the
flag of a coded unit command that waits for its coefficient packet. A reset
then left the flag set, and a coefficient packet that came first after the
reset went to the transform with that command instead of being skipped, as
the specification's decoder rules ask. No committed case sent a coefficient
packet as the first packet after a reset, so no output could show it. This
run added a case that does, and its bad input. The RTL and the layout did not
change.

The case
--------

``model/gen_cases.py`` writes ``reset_held`` (seed 37, 2,253 beats, 32 units
out, 2,720 output beats). For each of 16 groups it sends a new configuration
and one coded luma unit at (0,0), then:

- for a parser, a core and a both reset, each at 4 x 4, 8 x 8, 16 x 16 and
  32 x 32: the unit's command alone, and the reset 12 parser cycles after it
  transfers, so that the decoder has taken and holds the command;
- for a parser reset at the same four sizes: the command and half of its
  coefficient packet, and the reset at once after the last beat.

After each reset the whole coefficient packet of that unit comes first, and
the model skips it ("coefficients without a coded command", 16 times). A new
configuration, the unit again with its packet and a second coded unit of the
same size to its right follow, and both must come out.

Results
-------

All on commit 5f20945 in the working tree, at 4 simulator threads.

.. list-table::
   :header-rows: 1

   * - run
     - result
   * - ``make reset-held`` (testbench on ``rtl/``)
     - BENCH PASS, 14,549 core cycles
   * - ``make reset-held-fault`` (``rtl/`` with
       ``tests/cases/held_valid_reset.patch``)
     - refused: ``error: beat mismatch`` at expected beat 4, in the first
       group (parser reset, 4 x 4): the unit at (4,0) was expected and the
       unit at (0,0) came out a second time
   * - each group kind alone on the bad input (parser, core, both, cut
       packet; four cases written by the model to a scratch folder, not
       committed)
     - all four refused with a beat mismatch

``make ci`` on a clean clone of 3590214 with an empty HOME, through
``.ci/run``, passed every step in 10 minutes (08:57 to 09:07), with
``reset-held`` and ``reset-held-fault`` in the function group.

What was not run
----------------

No layout, sign-off run or release run was made. The case runs on ``rtl/``
only, not on the synthesized or routed netlist, and the locked bench does not
run it, so ``signoff run`` does not count it among its bench or mutant
results.
