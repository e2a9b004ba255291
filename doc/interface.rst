Ports and interface
===================

The unit has one input stream from the parser on ``clk_prs`` and one output
stream to the deblocking filter on ``clk_core``. Both are valid/ready
handshakes, and each lies wholly in one clock domain. The packet contents,
the arithmetic, the clocks and the effect of each reset inside the unit are
specified in *Intra prediction and reconstruction unit*.


Parameters
----------

.. list-table::
   :header-rows: 1
   :widths: 18 12 70

   * - parameter
     - build
     - meaning
   * - ``LANES``
     - 2
     - samples predicted, transformed and reconstructed per cycle, 1 or 2
       (specification, section Sizing)
   * - ``SCAN_CHAINS``
     - 16
     - width of ``scan_in`` and ``scan_out``


Ports
-----

Every input is driven by a ``BUFx2_ASAP7_75t_R``, and every output drives
4 fF. The budget left inside the block is the period less the outside delay
and the setup uncertainty.

.. list-table:: Clocks and resets
   :header-rows: 1
   :widths: 16 10 8 66

   * - port
     - direction
     - width
     - description
   * - ``clk_core``
     - in
     - 1
     - core clock
   * - ``rst_core_n``
     - in
     - 1
     - core reset, active low, asynchronous
   * - ``clk_prs``
     - in
     - 1
     - parser clock, asynchronous to ``clk_core``
   * - ``rst_prs_n``
     - in
     - 1
     - parser reset, active low, asynchronous

.. list-table:: Parser port (``clk_prs``)
   :header-rows: 1
   :widths: 16 10 8 18 48

   * - port
     - direction
     - width
     - outside delay (max, min)
     - description
   * - ``prs_valid``
     - in
     - 1
     - 700 ps, 0
     - a beat is on ``prs_data``, 1,120 ps left inside
   * - ``prs_data``
     - in
     - 128
     - 700 ps, 0
     - the beat
   * - ``prs_ready``
     - out
     - 1
     - 750 ps, 0
     - the unit takes a beat at this edge, driven by a flop, 1,070 ps left
       inside

.. list-table:: Deblocking port (``clk_core``)
   :header-rows: 1
   :widths: 16 10 8 18 48

   * - port
     - direction
     - width
     - outside delay (max, min)
     - description
   * - ``dbk_valid``
     - out
     - 1
     - 625 ps, 0
     - a beat is on ``dbk_data``, driven by a flop, 588 ps left inside
   * - ``dbk_data``
     - out
     - 64
     - 625 ps, 0
     - the beat, driven by flops
   * - ``dbk_ready``
     - in
     - 1
     - 560 ps, 0
     - the deblocking filter takes a beat at this edge, 653 ps left inside

.. list-table:: Test ports
   :header-rows: 1
   :widths: 16 10 8 66

   * - port
     - direction
     - width
     - description
   * - ``scan_en``
     - in
     - 1
     - shift enable, and test enable of every clock gate
   * - ``test_mode``
     - in
     - 1
     - bypasses the reset synchronizers
   * - ``scan_in``
     - in
     - 16
     - chain inputs, unused in the RTL
   * - ``scan_out``
     - out
     - 16
     - chain outputs, tied to 0 in the RTL and connected when the chains are
       stitched in the layout

The test ports in both modes, and the functional ports in ``shift``, have
half of their clock's period outside the block. The specification gives the
clocks, the test modes and the chains.


Handshake
---------

A beat transfers at a rising edge of the port's clock at which valid and
ready are both 1. The rules are the same on both ports.

- The source must not make valid depend on ready. Once valid is 1, valid and
  the data stay unchanged until the beat transfers. A core reset is one
  exception, on the deblocking port, and a parser reset is the other. While
  ``rst_prs_n`` is asserted the parser can drop ``prs_valid`` or change its
  beat (see `Resets at the ports`_).
- Ready can rise and fall in any cycle, with or without a beat on offer.
- ``prs_ready`` comes from a flop. ``dbk_ready`` feeds only the small logic in
  front of the output flops, and no combinational path runs from it to
  ``dbk_valid`` or ``dbk_data``.
- The parser port takes up to one beat per ``clk_prs`` cycle, and the
  deblocking port gives up to one beat per ``clk_core`` cycle. At two lanes a
  unit yields one beat every second cycle while it is predicted.

The parser stream must begin with a header beat after power-up and after
every parser reset, and every packet must carry the payload count that its
header states.


Beat formats
------------

Parser beat
~~~~~~~~~~~

A header beat has these common fields. The fields of each packet type in bits
127:16 are given in the specification, section Packets.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - bits
     - field
   * - 1:0
     - packet type, listed in the specification, section Packets
   * - 7:2
     - 0
   * - 15:8
     - number of payload beats that follow (0 to 255)

A payload beat of a coefficient packet holds eight coefficients. Coefficient i
of the packet is in beat i / 8, bits 16 (i mod 8) + 15 : 16 (i mod 8), as
16-bit two's complement. Bits that no field uses should be sent as 0, and the
unit does not check them.

Deblocking beat
~~~~~~~~~~~~~~~

Each beat carries four horizontally adjacent samples of one row of one unit.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - bits
     - field
   * - 9:0, 19:10, 29:20, 39:30
     - samples at x, x + 1, x + 2 and x + 3
   * - 41:40
     - component, coded as in the unit command
   * - 47:42
     - CTU column, the x of the beat's first sample divided by 64 for Y and
       by 32 for Cb and Cr
   * - 53:48
     - x of the beat's first sample inside the CTU, in samples of the
       component
   * - 59:54
     - y inside the CTU
   * - 60
     - last beat of the unit
   * - 63:61
     - 0

The beats of a unit come in raster order, row by row and left to right, so a
unit of size N gives N x N / 4 beats. Units come in the order of their
commands in the stream. A dropped unit gives no beats.


Resets at the ports
-------------------

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - event
     - behaviour at the ports
   * - either reset asserted
     - ``prs_ready`` is 0 by the third rising edge of ``clk_prs`` after the
       assertion and stays 0 while the reset is asserted. A beat that
       transfers after the assertion is discarded.
   * - reset released
     - ``prs_ready`` rises once the release has passed the synchronizers of
       ``clk_prs``, on the edge given in `Parser port after a reset`_. You
       can hold a beat valid across the release, and it transfers on the
       first edge at which ``prs_ready`` is 1.
   * - ``rst_core_n`` asserted
     - ``dbk_valid`` is 0 by the third rising edge of ``clk_core`` after the
       assertion and stays 0 while the reset is asserted. A beat on offer is
       withdrawn, and the unit's remaining beats never come. The deblocking
       filter must discard a unit that ends without its last beat.
       ``dbk_ready`` is ignored.
   * - ``rst_prs_n`` alone
     - The deblocking port goes on. Units whose command had reached the
       sequencer come out whole, and the units that come out are a prefix, in
       stream order, of those sent before the reset. The parser starts again
       with a header beat and can send units of the same picture without a
       new configuration packet. A unit or configuration whose last beat was
       followed at the port by at least 17 more beats before the assertion
       has left the FIFO (16 entries and the read side's output register)
       and is kept. A later one can be lost. Before you continue the
       picture, send its configuration again if it can have been lost, and
       let no unit read the row above from a unit that can have been lost.
       A coded unit command whose coefficient packet had not ended at the
       assertion is lost, so a coefficient packet sent first after the
       reset is skipped: send the command again before its coefficients.
   * - ``rst_core_n`` alone
     - The parser is not reset and goes on. The write side of the FIFO
       discards the rest of the packet in transit, counted from its header,
       so the next header is taken. Units are dropped until the next
       configuration packet.
   * - both
     - As at power-up. Units are dropped until the next configuration
       packet.
   * - after reset
     - ``prs_ready`` and ``dbk_valid`` are never unknown once both resets
       have been applied for their minimum length.

The effect of each reset inside the unit, and its minimum length, are given
in the specification, section Resets.

Parser port after a reset
~~~~~~~~~~~~~~~~~~~~~~~~~

Count the rising edges of ``clk_prs`` from the release (rising edge) of the
reset port, edge 1 being the first rising edge after it. Where both ports are
released, count from the later release. ``prs_ready`` comes from a flop that
is cleared while the write side of the FIFO is in reset, and that write side
takes both reset ports through synchronizers of ``clk_prs`` only. Its flop
takes the value 1 on the edge in the third column, so ``prs_ready`` is 1 in
the cycle after it, and a beat held valid across the release transfers on
the edge in the last column.

.. list-table::
   :header-rows: 1
   :widths: 14 30 28 28

   * - ``test_mode``
     - reset released
     - ``prs_ready`` rises on edge
     - first beat transfers on edge
   * - 0
     - ``rst_prs_n`` alone
     - 3
     - 4
   * - 0
     - ``rst_core_n`` alone
     - 3
     - 4
   * - 0
     - both
     - 3
     - 4
   * - 1
     - ``rst_prs_n`` alone
     - 1
     - 2
   * - 1
     - ``rst_core_n`` alone
     - 1
     - 2
   * - 1
     - both
     - 1
     - 2

With ``test_mode`` at 0 the release passes two synchronizer flops. A release
that falls inside the recovery window of edge 1 can be taken at edge 2
instead, so in silicon ``prs_ready`` rises on edge 3 or 4 and the first beat
transfers on edge 4 or 5. With ``test_mode`` at 1 the synchronizers are
bypassed and the port reaches the flops as a synchronous reset, so the
release must meet the setup time of edge 1.

The synchronizers of ``clk_core`` do not delay ``prs_ready``. They release on
the second rising edge of ``clk_core`` after the port, and the read side of
the FIFO and the packet decoder leave reset on the next edge, the third (the
fourth when the release falls inside the recovery window of the first). That
edge comes at most 4 x 1.250 = 5.0 ns after the release, whatever the phase
of the two clocks. Edge 4 of ``clk_prs`` comes at least 3 x 1.876 = 5.63 ns
after the release, so the first beat always finds the read side running. With
``test_mode`` at 1 both sides leave reset on their own edge 1. The beat then
reaches the packet decoder once the write pointer has crossed the two
synchronizer flops of ``clk_core``.


Shared resources and ordering
-----------------------------

.. list-table::
   :header-rows: 1
   :widths: 24 30 46

   * - resource
     - requests that meet
     - outcome
   * - input FIFO, 16 entries
     - a beat on offer when the FIFO is full
     - ``prs_ready`` is 0 and the beat waits. No beat is overwritten.
   * - input FIFO
     - a write and a read near full or empty
     - Each side sees the other's pointer only through its synchronizers, so
       the FIFO can report full with an entry free or empty with a beat
       written, never the reverse. An entry is never read and written in one
       cycle.
   * - input FIFO crossing
     - either reset in any cycle of a pointer transfer between the clocks
     - Both sides restart from empty, and neither reads a stale or
       invalid entry after the reset.
   * - packet decoder
     - a coded command and its coefficient packet
     - The command passes to the sequencer only once its last coefficient
       beat has been accepted by the transform.
   * - sequencer
     - a configuration packet and units still in the pipeline
     - The configuration takes effect once the last group of every earlier
       unit has passed reconstruction. Later units wait for it. One
       configuration can be pending, and a further one waits in the decoder.
   * - neighbor SRAM (one port)
     - a read and a write of one macro in one cycle
     - The arbiter grants one access per macro per cycle. A write cycle
       returns the old word on the read data in the project's models, and no
       logic uses it.
   * - neighbor SRAM word
     - write-backs of two units to one word
     - Write-backs run in unit order. A read-modify-write reads the word after
       the previous write to it, so the word holds the samples of both.
   * - neighbor SRAM word
     - prefetch of unit B and write-back of A, the unit just before
     - The order is free. B takes A's samples from the edge bypass, and the
       other samples of the word are the same before and after A's write.
   * - neighbor SRAM word
     - prefetch of B and write-back of the units before A
     - The prefetch waits until that write-back is done.
   * - edge bypass and stores
     - the same reference sample of A in both
     - The bypass wins for A, the unit just before.
   * - above-line buffer
     - the copy of the finished CTU's last row and the reads of the new CTU
     - The tail flops take the old samples first, and the new CTU reads the
       finished CTU's columns only from the tail flops or HE. The copy ends
       before the next CTU change, and the sequencer waits for it if needed.
   * - reference array
     - a bank write and a lane read
     - They go to different banks. B's bank is written only after A's last
       group, so a bank is never written while the lanes read it.
   * - transpose macro
     - a column-pass write and a row-pass read in one cycle
     - They always go to different halves, and their order is free. Each
       needs one access every second cycle at two lanes, so arbitration slows
       neither. A half is released after its last read, and its next owner
       writes it later.
   * - residual FIFO
     - a residual pop when it is empty
     - Reconstruction holds the pipeline and never pops an empty FIFO.
   * - output FIFO, 4 entries
     - a push and a pop in one cycle, or a push when full
     - Both the push and the pop happen. Reconstruction stops pushing while
       two entries are still free, so the FIFO never overflows at any LANES.
   * - every SRAM macro
     - a configuration packet with no unit command after it
     - No macro is enabled (``ce_in`` high) from the end of a reset until the
       first unit command reaches the sequencer, because a configuration
       packet alone starts no store access. This holds whether the macro's
       clock branch is running or not.


Clock branches
--------------

Nothing of the branch clock gates shows at the ports. A unit behind a branch
takes and gives the same transfers, in the same cycles, as it would with its
clock running. Count the rising edges of ``clk_core``, cycle n lying between
edges n and n + 1. A branch passes edge n + 2 exactly when its wake or its
synchronized reset is 1 in cycle n, or when ``scan_en`` is 1. The FIFO, the
packet decoder, the reset synchronizers and the branch flops run on the free
clock.

.. list-table::
   :header-rows: 1
   :widths: 17 17 28 23 15

   * - branch
     - units
     - wake terms
     - edge 0
     - first edge passed
   * - ``u_branch_seq``
     - sequencer
     - busy of the sequencer, ``cmd_valid`` of the packet decoder, busy of
       the FIFO read side outside the body of a coefficient packet
     - the packet decoder takes a beat that yields a command
     - 0, and the command transfers on edge 1 at the earliest
   * - ``u_branch_itx``
     - transform, TP0 to TP3, residual FIFO
     - busy of the transform, the packet decoder inside a coefficient packet,
       busy of the FIFO read side
     - the packet decoder takes the header of a coefficient packet
     - 0, and the first coefficient beat transfers on edge 1 at the earliest
   * - ``u_branch_nbr``
     - neighbor stores, AL0 to AL2, HE0, HE1, VEL, VER
     - busy of the neighbor stores, and the wake terms of the sequencer
     - the sequencer takes a unit command
     - 0, and the tail read of a new CTU can start on edge 1
   * - ``u_branch_refb``
     - reference builder
     - busy of the builder, the sequencer and the neighbor stores
     - the sequencer takes a unit command
     - 2
   * - ``u_branch_refa``
     - reference array
     - busy of the array and the sequencer
     - the sequencer takes a unit command
     - 2
   * - ``g_lane[i].u_branch``
     - lane i
     - busy of the lane, the array and the sequencer
     - the sequencer takes a unit command
     - 2
   * - ``u_branch_recon``
     - reconstruction
     - busy of reconstruction, the sequencer and the output stage
     - the sequencer takes a unit command
     - 2
   * - ``u_branch_out``
     - output stage
     - busy of the output stage and reconstruction
     - reconstruction takes a unit's information from the sequencer
     - 2

The first edge passed is a bound, and a branch that is open for other work
passes earlier edges too. Every branch passes at least one edge before the
first edge on which one of its registers must change. Each unit's busy flag
is 1 in these cases:

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - busy flag
     - is 1 while
   * - FIFO read side
     - its output register holds a beat, or the synchronized write pointer
       differs from the read pointer
   * - packet decoder, coefficients
     - the decoder is inside a coefficient packet for the transform and
       payload beats remain
   * - packet decoder, coefficient body
     - the decoder is inside a coefficient packet for the transform and more
       than two payload beats remain
   * - sequencer
     - a unit waits in its slot, a unit is in flight from its start to its
       last reconstructed group, or a configuration is pending
   * - transform
     - a column waits or is issued, a group is in either pass, a unit is
       queued or read for the row pass, or the residual FIFO is not empty
   * - neighbor stores
     - a write-back, the above-line copy, the tail read or its data, or a
       prefetch from its start to the unit's start is under way
   * - reference builder
     - a build is under way (any state but fill), or an edge-bypass write
       is due
   * - reference array
     - it walks the groups of a unit
   * - lane
     - any stage of the lane holds a valid group
   * - reconstruction
     - it holds a unit's information, a reconstructed group leaves, or the
       hold flag is set
   * - output stage
     - it holds a beat, or its almost-full flag is set

The busy flag of the FIFO read side wakes the sequencer, and through it the
neighbor stores, only outside the body of a coefficient packet. No beat of
the body can yield a command. The sequencer's branch therefore closes there
while the sequencer is idle and no command waits, the stores' branch closes
while the stores are idle as well, and the transform takes the body alone.
The body ends while two payload beats remain, because the sequencer needs
two edges of lead. Let the decoder take the last beat of a coded unit on
edge 0, so that the command transfers on edge 1 at the earliest. One payload
beat remains in cycle -1, and one or two remain in cycle -2, since the count
falls by at most one on each edge. The busy flag of the FIFO read side is 1
in both cycles, because the last beat waits in its output register in
cycle -1, and in cycle -2 it waits there or in an entry that the read side
already sees. The wake is therefore 1 in cycles -2 and -1, and the branch
passes edges 0 and 1. A body that ended with one beat remaining would leave
out edge 0, the edge before the first on which a register of the sequencer
must change. A body that covered every payload beat would also leave out
edge 1, on which a closed sequencer shows its idle ``cmd_ready`` of 1 to the
decoder, and the command would be lost. The stores keep their own lead,
because the sequencer takes the command on edge 1 at the earliest and the
tail read can start one edge later.

Every branch's synchronized reset is the core reset in ``clk_core``, except
that of ``u_branch_itx``, which is either reset in ``clk_core`` because the
parser reset drops the transform's unit in transit. The synchronized reset
follows the port's assertion on the first rising edge of ``clk_core`` and
its release on the second, so a branch passes every edge from the third
rising edge of ``clk_core`` after the port is asserted to the third after it
is released.
While ``scan_en`` is 1 every branch passes every edge.
