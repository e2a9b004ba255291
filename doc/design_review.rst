Design review
=============

The plan of the unit was checked before design work by working concrete cases
through it and recomputing its budgets. Findings R1 to R12 came from that
check, and cases C1 to C3 from a later reading of the plan. Every fix below is
part of the specification. The runs named in the last column are testbench
runs on the cases in ``tests/cases/``, which ``model/gen_cases.py``
generates. Runs named r01 to r07 are recorded in ``runs/``.

.. list-table::
   :header-rows: 1
   :widths: 5 37 8 27 23

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - A 4 x 4 unit at (4,0) is coded first, then a two-sided unit at (0,0)
       whose right reference is the left column of the first. Read through
       VER with a read-modify-write, its first sample comes 13 to 17 cycles
       after the last one, against a bound of 12, and read early it is stale.
     - high
     - The edge bypass holds the left column, right column and bottom row of
       the last two units. A unit's bank is merged from the edges of the unit
       just before, and its prefetch waits for the write-back of the units
       before that.
     - chain4 (right-first 4 x 4 chains and two-sided units after their
       right neighbor at every size, loop measured), mixed4096
   * - R2
     - In a CTU split vertically into (0,0), (0,32), (32,0), (32,32), unit
       (0,32) writes row 63 into the above-line buffer, and (32,0) then reads
       its above-left sample (31,-1) from its own CTU.
     - high
     - Row 63 stays in HE, double-buffered by CTU parity, and is copied into
       the above-line buffer during the next CTU. Tail flops keep the end of
       the old row.
     - corners (that split, planar and diagonal modes on (32,0), at the
       start and in the middle of a CTU row), mixed4096
   * - R3
     - With the transpose store in two fixed halves, a 32 x 32 luma unit and
       two 16 x 16 chroma units repeat every 1,152 cycles, 1,333 samples per
       kcycle against a goal of 1,800.
     - high
     - The four macros form a pool of half macros. The specification shows
       the 768-cycle schedule.
     - workload (``samples_per_kcycle``)
   * - R4
     - During a long deblocking stall the lane gates are closed. A core reset
       clears their enable flops, the gated flops see no edge, and stale
       valid bits survive the reset, or stay unknown at power-up.
     - high
     - Every gate is held open while its domain's synchronized reset is
       asserted. The minimum reset length counts the enable and gated flops
       of both clocks.
     - reset_core (reset inside a long stall), four-state simulation after
       reset on the RTL and the netlist (``make xprop-check``, r05)
   * - R5
     - A parser reset alone reset the whole core, so ``dbk_valid`` fell in
       mid-unit. A core reset alone discarded accepted beats, and the
       parser's next beat, in mid-packet, was read as a header.
     - high
     - Each reset clears its own domain, and the FIFO and the decoder restart
       on either. After a parser reset the core finishes complete units.
       After a core reset the write side discards the rest of the packet in
       transit, and units are dropped until the next configuration.
     - reset_prs, reset_core, reset_both
   * - R6
     - The cell estimate of 47,300 left out the transform's 128 multipliers
       of 16 by 8 bits, about 8,500 reset gates on storage flops and the bank
       select, and the total is near 72,000.
     - high
     - The estimate is taken from the multiplier count, only control and
       valid flops have a reset, the bank select is counted, and the core is
       sized from the new total.
     - cell count by unit at the first synthesis (r01)
   * - R7
     - If each lane selected among both reference banks, 4,520 wires would
       leave the array toward every lane, more than all the tracks across the
       block with a third of M7 reserved.
     - high
     - The array is a strip about 200 um long along the lanes, with the bank
       select and a coarse window select beside it, so each lane side gets
       about 350 wires.
     - congestion and overflow of the first placement with the M7
       reservation (r02)
   * - R8
     - A configuration for a 3,840-wide picture follows the last unit of a
       1,000-wide picture, and the width changes while that unit waits, so
       its above-right samples are read instead of substituted.
     - medium
     - A configuration waits until every earlier unit has left the pipeline.
     - corners (width and coding-order changes behind a unit on the right
       picture edge), mixed1000
   * - R9
     - The platform's 256 x 128 model ORs each write into the old word and
       starts unknown, so rewritten store words read wrong from the second
       CTU on. Its read data are lost after a cycle without ``ce_in``.
     - medium
     - The project's own models of both macros write the whole word and
       return unknown data after an idle cycle. Every read is captured in a
       register that no stall holds.
     - every run uses these models, stalls (stalls on SRAM read cycles)
   * - R10
     - At four lanes a beat arrives every cycle, and a two-entry output
       buffer loses one beat when ``dbk_ready`` falls, because the gated
       stages still advance one cycle.
     - medium
     - The output stage is a four-entry FIFO whose ready falls while two
       entries are free.
     - stalls (random and worst-case ``dbk_ready`` at two lanes)
   * - R11
     - With leaf gates only, about 1,100 clock sinks stay ungated, and idle
       power is about 20% of full load against a target of 15%.
     - medium
     - Built as nine branch gates at the end of the core clock trunk, one for
       each of the sequencer, transform, neighbor stores, reference builder,
       reference array, each lane, reconstruction and output stage. Each
       takes its enable from one flop beside it, set by the unit's wake
       terms two edges ahead, and is held open during reset and by
       ``scan_en``. SLVT is 10.9% of the cells.
     - idle, load40, workload (activity); power of the routed netlist at SS:
       13.8% at idle with leaf gates only (r05), 7.3% with branch gates (r07)
   * - R12
     - The 2,048 storage flops of the FIFO are written on ``clk_prs``
       handshakes that no sequencer enable can gate, which caps the gated
       share at 84 to 87%.
     - medium
     - The FIFO entries are gated from the parser handshake and the
       write-pointer decode, and the output FIFO from its own handshake,
       with their paths budgeted.
     - gated-flop share of the final netlist (98.9%, r05; 99.8%, r07)
   * - C1
     - At width 3,840 with coding order on and units in flight, a parser
       reset alone cleared the configuration held in the decoder. The units
       in flight finished with the wrong width and coding order, new units
       were accepted, and a waiting configuration was lost.
     - high
     - The active and the pending configuration live in the sequencer, which
       only the core reset clears, and the decoder keeps its picture-active
       flag.
     - reset_prs (a unit on the right picture edge after the reset, without
       a new configuration)
   * - C2
     - At width 64, the CTU below CTU 0 fetched its row above from the
       above-line buffer before row 63 had been copied there, and the bypass
       held only the chroma units. At width 128, unit (32,0) of the second
       CTU row raced the copy for its above-right samples.
     - high
     - When the CTU holding the row above is the one processed just before,
       the row is read from HE at the previous parity.
     - corners (widths 64 and 128)
   * - C3
     - Full load asked for 32 x 32 units with both sides, but the right
       neighbor of unit (32,y) lies in a later CTU. A legal stream has at
       most two two-sided luma units per CTU, which understates the load for
       power and IR drop, and setting both flags left model and RTL without
       a common result.
     - medium
     - A right reference outside the CTU is unavailable and substituted,
       while the unit still predicts from both sides and blends. The
       full-load units set both flags.
     - workload (both flags on every unit), mixed4096

The following budgets were recomputed and hold: the store word counts, the
226-entry bank, the mean sample rate of half a 4K120 stream, the coefficient
rate of the parser port, the 24-bit position tag, the port budgets of both
clocks, the pin counts per edge, the macro band against the 3:2 outline, and
the conversion of the IR limit to full-load power. A chain of dependent
4 x 4 units in Z order closes its loop within the bound.

Hold-buffer recovery
--------------------

The plan for release 1.1, which orders the scan chains along the clock trees
and repairs hold with the kit's hold cells, was read against the routed
netlist of release 1.0 and its reports before the work. Findings H1 to H4
came from that reading, and each fix below is part of the specification's
scan order and of the flow settings.

.. list-table::
   :header-rows: 1
   :widths: 5 37 8 27 23

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - H1
     - A chain group of the free clock ends on
       ``u_afifo.u_sync_wr.stage1[*]`` and a lock-up latch follows. The
       latch's D input is a real load in the functional mode, so the first
       synchronizer stage feeds something other than the second stage and
       the crossings check fails.
     - high
     - No lock-up latch, branch end or chain end follows a synchronizer
       stage other than the last. The scan check refuses such an order.
     - ``fault-scan-lockup-sync`` in ``make check-faults``, and the
       crossings check of the release run
   * - H2
     - The don't-use list holds ``*xp*_ASAP7*`` and ``DLL*``, so neither
       the hold cells nor the low-phase latches are available, and hold
       repair would rebuild the strings of ``BUFx2``. Freeing ``*xp*`` as a
       whole would free every weak cell for sizing.
     - high
     - Only ``HB1xp67`` to ``HB4xp67`` are freed, and only around hold
       repair. The lock-up latches are put in by the scan order stage.
     - hold buffers by cell and by class in run r10
   * - H3
     - Functional hold was put down to skew between branch trees, but the
       branches' earliest arrivals lie within 22 ps of one another. About
       3,130 of the 3,393 buffers at D pins join flops under one branch
       gate, 2,730 of them in the transform's branch.
     - high
     - Functional hold is analysed inside each branch: skew between leaves
       and OCV below the common point, direct flop-to-flop paths, and
       placement.
     - hold buffers by class and by branch before and after, run r10
   * - H4
     - An aim of 4,150 hold buffers in all cannot be met by the scan order
       alone, because the classes that it cannot touch hold 4,633. With
       21,477 scan flops on 1,088 leaf nets, about 1,070 links must still
       join two leaves.
     - medium
     - Two aims: at most 1,500 hold buffers on scan links and at most 5,500
       in all.
     - ``make hold-check`` in ``make signoff``, run r10 and the release run

The plan for release 1.2, which adds spare cells to the base layers and
applies the branch wake change to the routed base as a metal-only ECO, was
read against the release 1.1 files before the work. Findings S1 to S5 came
from that reading.

.. list-table::
   :header-rows: 1
   :widths: 5 37 8 27 23

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - The wake ``seq_busy | cmd_valid | (fifo_busy & ~coef_busy)`` closes
       the sequencer while the last coefficient beat of a packet is read.
       The next beat can yield a command, and the sequencer branch then
       opens one edge too late, so the command transfer has no lead.
     - high
     - The branches close only inside the body of a coefficient packet.
       The wake stays up for the packet's last beats, taken from the packet
       decoder's remaining-beat count, so the beat that yields a command
       keeps its two edges of lead.
     - ``make wake-proof-fault``, whose fault task holds this formula and
       ends in a counterexample, in CI
   * - S2
     - Spare flops kept from change stop the clock tree builder, and spare
       flops or clock gates counted as design registers break the scan
       stitch, the scan check, the gated share and the hold census.
     - high
     - Spare gates, ties and hold cells are kept from change, the spare
       flop and clock gate are not, and all their inputs are tied. Every
       step that counts flops passes over ``spare_*`` and prints how many,
       and a spare census compares those counts with its own.
     - the clock tree, scan and flow-gate stages of run r13, the spare
       census (``make spare-check``) and ``fault-unchained-flop`` and
       ``fault-spare-missing`` in ``make check-faults``
   * - S3
     - An incremental route of the changed nets on the routed database
       moves neighbouring wires and clock trunks, so the ECO would change
       layers and nets far beyond the fix.
     - high
     - The changed nets are routed in a separate session in which every
       other net, clock trunks included, is special with its shapes as
       special wires, and only their wiring is spliced into the patched
       layout.
     - the comparison inside ``make spare-eco`` (every other net, the cells
       and M6 to M9 unchanged, runs r14 and r16) and sign-off's frozen check
       of the ECO against the rebuilt base (base_layers, ports, pins,
       outline, clock tree, M6 to M9 and their vias; run r16)
   * - S4
     - Once ``rtl/`` holds the change, the flow rebuilds a different base,
       so the frozen check would compare the ECO with a layout that was
       never signed off.
     - high
     - The base is synthesized from ``base/rtl``, a copy of the release 1.1
       RTL, and a committed fingerprint of the signed-off base is compared
       with each rebuild.
     - ``make base-fingerprint`` against ``base/fingerprint.txt``, and the
       rebuilt entry of both sign-off configurations, which passed on the
       base rebuilt from clean clones (runs r15 and r16)
   * - S5
     - No proof covers the wakes of the sequencer and store branches, and
       the existing proofs cut out the FIFO and the packet decoder, which
       drive those wakes.
     - medium
     - A proof keeps the FIFO and the packet decoder and asserts the two
       edges of lead before every command transfer and every tail start.
     - ``make wake-proof`` in CI

Reset assertion on a clock edge
-------------------------------

The change for release 1.4, which makes every synchronized reset change only
on a clock edge so that the packet decoder and the transform see a parser
reset on the same edge, was read against the RTL, the specification and the
testbench by working reset cases cycle by cycle, with the reset ports' paths
delayed by up to 1.2 ns in an RTL simulation. The reading covered the first
form of the change, two plain flops in each synchronizer. Findings T1 to T6
came from it, and the form that was built answers them.

.. list-table::
   :header-rows: 1
   :widths: 5 37 8 27 23

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - T1
     - A parser reset falls while an uncoded command is on offer, and its
       port reaches the ``clk_core`` synchronizer later than the write
       pointer reaches its own. The read side presents the beat, accepted
       after the assertion, one edge before it resets, and the decoder takes
       it into its output slot, which the parser reset keeps.
     - medium
     - The decoder takes no beat while in reset.
     - the delayed-port simulation of the review (0 of 768 against 279 of
       768), and ``make reset-window``, run r20
   * - T2
     - When the assertion misses the first edge at a two-flop synchronizer,
       ``prs_ready`` and ``dbk_valid`` are still 1 on the fourth edge of
       the reset, where the interface allows three.
     - medium
     - The first stage keeps its asynchronous clear, and the second, a
       plain flop, follows on the next edge, so the logic takes the
       assertion on edge 2, or edge 3 after a miss.
     - the all-late and random runs of ``make reset-window``, run r20
   * - T3
     - The scan stitch and scan order took a first stage only by a bracketed
       name, and the new scalar stages (``u_rst_core.stage1$_DFF_P_``) did
       not match, so a chain could end on one.
     - medium
     - Both stages match ``.stage1`` followed by a bracket, a dollar sign or
       the end of the name. The first stages, with their clear, stay out of
       the chains.
     - the floorplan check in CI, and the scan check in ``make signoff``
   * - T4
     - The bad input of the unknown-output check tied the clear pins of
       stages that no longer existed, so ``make check-faults`` failed.
     - medium
     - It ties the clear of the core synchronizer's first stage.
     - ``fault-xprop-reset`` in ``make check-faults``
   * - T5
     - The specification, the interface and the integration notes still
       described an asynchronous assertion.
     - low
     - The documents describe the synchronizer as built.
     - reading, run r21
   * - T6
     - The second stage shifts with its chain, so when ``test_mode`` falls
       with the reset port low it can release the reset for an edge.
     - low
     - The specification asks for both resets at their minimum length after
       test mode.
     - none
