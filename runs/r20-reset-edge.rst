r20: reset assertion on a clock edge, laid out again from rtl/ (working build)
===============================================================================

A parser reset that fell shortly before a ``clk_core`` edge could reach the
packet decoder and the transform on different edges. The four reset
synchronizers cleared both stages asynchronously, so their output changed
between edges, and the decoder and the transform read it as a data term
(``coef_ready``, ``drop_now``, ``start``, ``claim``) while keeping state that
the parser reset does not clear: the decoder's output slot and the transform's
half claims. Depending on which side saw the assertion first, a unit's command
reached the sequencer without its residual, or a residual was left over for
the next coded unit.

A zero-delay simulation applies the assertion to every flop on one edge, so
the testbench could not show it. This run added a check that can, changed the
RTL, and laid the design out again from ``rtl/``, because no metal-only change
on the spare cells adds the flops that the fix needs. All of it ran on a
working build, at 4 and 8 threads, between 15:16 and 16:23.

The check
---------

``make reset-window`` walks the synthesized netlist from ``rst_core_n`` and
``rst_prs_n`` through logic and through asynchronous set and clear pins, with
``test_mode`` and ``scan_en`` at 0, to the capture pins that an assertion can
reach between two edges. It then runs the locked testbench on a new case,
``reset_window``, with chosen sets of those pins holding their old value until
the next edge of their own clock. The case resets the parser, the core or both
0 to 7 parser cycles after the last beat of a coded 4 x 4 unit at (0,0), across
the cycle in which the decoder offers that beat to the transform, then sends a
new configuration and coded units at (1024,0), (1028,0) and (1032,0).

.. list-table:: Capture pins that a reset port reaches between two edges
   :header-rows: 1

   * - synchronizer
     - capture pins
     - ``clk_core``
     - ``clk_prs``
   * - release 1.3 (both stages cleared asynchronously)
     - 967 (551 register pins, 416 clock-gate enables)
     - 917
     - 50
   * - release 1.4 (first stage cleared, output on the next edge)
     - 4 (the second stage of each synchronizer)
     - 2
     - 2

On the old synchronizer (``make reset-window-fault``) the run with the
decoder's and the FIFO read side's pins late and the run with the transform's
pins late fail with the two outcomes of the fault:

.. code-block:: text

   reset-window: run decoder: FAIL after 1 s: the unit at (0,0) came out in place of the unit at (1024,0), with its samples
   reset-window: run transform: FAIL after 1 s: the unit at (1024,0) came out with the samples of the unit at (0,0)
   reset-window: run random-2: FAIL after 1 s: the unit at (1024,0) came out with samples that are not its own

First fix, and why it changed
-----------------------------

The first fix made each synchronizer two plain flops, so that every reset
asserted on an edge, two edges after its port (5cb83fa). The locked testbench
passed, but the check's random runs failed on the synthesized netlist: when a
first stage of ``clk_prs`` took the assertion one edge late, ``prs_ready`` was
still 1 in parser cycle 4 of the reset, one edge past the three that the
interface gives. ``dbk_valid`` did the same in core cycle 4 with ``u_rst_core``
late, and from an all-unknown start ``dbk_valid`` was unknown in core cycle 4.

The synchronizer now keeps the asynchronous clear on its first stage and makes
the second a plain flop that follows on the next edge (13a1029). The output
still changes only on an edge, the logic takes the assertion on edge 2 (edge 3
when the second stage misses edge 1), and the release is as before. The check
then passed all six runs (none, all, decoder, transform, two random halves),
38 s on ``build/flow/synth.v``, and from an all-unknown start as well.

A beat accepted after the assertion
-----------------------------------

With a later assertion the FIFO's write side accepts beats on the first edges
of a parser reset, and the two sides see the reset through synchronizers of
their own clocks. An RTL simulation outside the project's checks, with the
reset port reaching the ``clk_core`` synchronizer 0.3 to 1.2 ns late, let an
uncoded unit command sent after the assertion reach the sequencer in 279 of
768 runs with the two-flop synchronizer, because the decoder took a header on
an edge of its own reset and its output slot keeps through that reset. The
decoder now takes no beat while in reset (c01c985), and the same simulation
then gave 0 of 768. It was not repeated on the final synchronizer, whose
earlier assertion makes that window shorter still.

Layouts
-------

The flow ran five times. The figures are the flow's own, at the end of its
ECO stage.

.. list-table::
   :header-rows: 1

   * - layout
     - RTL and flow
     - SS setup, ``clk_core``
     - FF hold (``clk_core``, ``clk_prs``)
     - cells
     - note
   * - r20a
     - two-flop synchronizer, pins by ``place_pins``
     - n/a
     - n/a
     - 128,974
     - routed clean; pins moved from release 1.3
   * - r20b
     - decoder takes no beat in reset
     - n/a
     - n/a
     - n/a
     - clock-tree stage stopped: ``dbInst_getName: the object was destroyed``
   * - r20c
     - as r20b, clock-tree stage mended (f784ea7)
     - +28.6 ps
     - +5.4, +2.3 ps
     - 128,565
     - pins moved from release 1.3
   * - r20d
     - pins from ``flow/pins.tsv`` (2da448c)
     - +38.0 ps
     - +6.2, +2.0 ps
     - 128,798
     - LEF equal to release 1.3's
   * - r20e
     - first stage cleared, output on the next edge (13a1029)
     - +29.1 ps
     - +0.4, +0.4 ps
     - 129,799
     - LEF equal to release 1.3's, 0 router violations

The clock-tree stage moved the transform's row gates while looping over the
block's instances and removed a leaf buffer that fed only its row gate; the new
netlist put such a buffer after its gate in the list. The gates are now listed
first. The new placement also moved the pins that ``place_pins`` chose
(``clk_prs`` from y = 122.7 to 39.6 um), so the floorplan now places every pin
from a table written from release 1.3's LEF, and the hand-off LEF is byte for
byte release 1.3's.

Sign-off items on r20e
----------------------

``signoff run signoff/ipr.toml --only slack,crossings,structure -j 8`` on the
r20e build:

.. code-block:: text

   PASS  structure    7 of 7 items passed, 80 s
   PASS  crossings    6 of 6 items passed, 216 s
   PASS  slack        45 of 45 items passed, 1170 s
   figures: period_ns=1.25 setup_slack_ns=0.040858 hold_slack_ns=0.004206

``make function`` (lock, design, bench, coverage, mutants) passed on the final
RTL, with the same three survivors as before at new line numbers
(``rtl/ipr_parse.v:185``, ``rtl/ipr_refb.v:159``, ``rtl/ipr_refa.v:96``), each
answered by a property proof. ``make cases-check`` passed with the new case.
The own checks other than ``reset-window`` and the rest of sign-off were left
to the clean run r21.
