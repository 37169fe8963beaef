Becard-AFC specification
========================

Becard-AFC fetches the reference pixels for the affine subblocks of an 8K VVC
decoder. It takes affine coding-unit commands on a 128-bit stream, derives each
unit's vector gradients, and hands the unit to eight identical slices. Each
slice expands one luma vector per 4x4 subblock of its 16-pixel column stripe,
forms the 9x9 six-tap window of each subblock, unions the windows into row
bursts, fills a ping-pong buffer of four SRAMs over a shared AXI4 read master,
and streams one window row per cycle to the interpolator south of it. The
decoder carries two blocks, one per decode pipe. The block is built in ASAP7 for
a core clock of 1.06 GHz (0.943 ns).

The ports, packet formats, registers and the outcome wherever requests meet are
specified in the interface description. This document gives the function, the
budgets and the physical plan that those rest on.

Data flow
---------

A command is one beat for a four-parameter unit and two beats for a
six-parameter unit. The top logic at the west end contains:

* the command parser and configuration registers. The parser decodes the
  waiting beat from a registered copy and raises ``cmd_ready`` only when
  every slice that the unit covers can start it and an AXI ID can be reserved
  for the unit's first request;
* the gradient unit, the standard's fallback test and the pass plan;
* the dispatcher, which broadcasts each unit east on the dispatch bus. A slice
  takes a unit when it owns at least one subblock column of it;
* the coalescer, which merges the slices' row requests into AXI bursts, and the
  return router, which registers the AXI read channel at its input and
  broadcasts every returned beat east one cycle later with its tag (reference,
  row, beat column);
* the TAP, the BIST sequencer and readout, the reset synchronizer and the clock
  gates.

Each slice contains a unit register, the vector expansion of one subblock row
per cycle, the window former, the union unit, the descriptor table, the buffer
of two halves, the window reader, the lane output register and an MBIST engine.
A pass is read only after all its bursts have landed. The read half and the fill
half swap without a bubble when the next pass is complete.

A slice raises its start-ready bit only when its unit register is empty (the
last pass of its unit has filled), one half is free and all its request credits
are back. A half counts as free from the cycle of its release, so the bit can
rise in the next cycle.

Affine derivation
-----------------

The equations are those of the VVC specification (ITU-T H.266), derivation of
motion vector arrays from affine control point motion vectors, including the
fallback to one vector when the spread is too wide. Vectors are in 1/16 pel,
18 bits signed. For a unit of width ``1 << lw`` and height ``1 << lh``:

* ``dHorX = (mv1x - mv0x) << (7 - lw)`` and ``dVerX = (mv1y - mv0y) << (7 - lw)``;
* six-parameter units take ``dHorY = (mv2x - mv0x) << (7 - lh)`` and
  ``dVerY = (mv2y - mv0y) << (7 - lh)``. Four-parameter units take
  ``dHorY = -dVerX`` and ``dVerY = dHorX``;
* ``mvScaleHor = mv0x << 7`` and ``mvScaleVer = mv0y << 7``.

The fallback test is the standard's, with the bi-prediction flag of the command
selecting the threshold. A bi-predicted unit falls back unless
``bxWX4 * bxHX4 <= 225``. A uni-predicted unit falls back unless both
``bxWXh * bxHXh <= 165`` and ``bxWXv * bxHXv <= 165``. The terms are formed as
in the standard from ``4 * (2048 + dHorX)``, ``4 * dHorY``, ``4 * dVerX`` and
``4 * (2048 + dVerY)``.

Without fallback the dispatched field has its base at the centre of subblock
(0, 0), ``(mvScaleHor + 2*dHorX + 2*dHorY, mvScaleVer + 2*dVerX + 2*dVerY)``, a
column step of ``(4*dHorX, 4*dVerX)`` and a row step of ``(4*dHorY, 4*dVerY)``.
With fallback the base is the unit's centre vector,
``(mvScaleHor + dHorX*(w>>1) + dHorY*(h>>1), mvScaleVer + dVerX*(w>>1) + dVerY*(h>>1))``,
and both steps are zero.

Subblock (i, j) takes ``u = base + i*colstep + j*rowstep`` in 32 bits, which
cannot overflow. Its vector is ``v = (u + 64 - (u >= 0)) >> 7`` with an
arithmetic shift, clipped to -131072..131071. This is the standard's rounding
process for motion vectors at rightShift 7, so a tie (``u mod 128 = 64``)
rounds toward zero for either sign.

Windows and lane order
----------------------

Slice ``s`` owns the subblocks whose pel column ``xs = x + 4i`` satisfies
``((xs mod 128) >> 4) = s``. For subblock (i, j) at ``(xs, ys)`` with vector
``(vx, vy)``, the phase is ``fx = vx & 15``, ``fy = vy & 15`` and the window
origin is ``ox = xs + (vx >>> 4) - 2``, ``oy = ys + (vy >>> 4) - 2``. Window row
``k`` (0 to 8) is picture row ``clamp(oy + k, 0, H-1)``, and its pixel ``c`` is
picture column ``clamp(ox + c, 0, W-1)``, so the picture edge is replicated.

Each slice sends its rows in this order: units in acceptance order; in a unit,
subblock rows top to bottom; in a row, the slice's subblocks left to right; in a
subblock, window rows 0 to 8. A unit that a slice does not own sends nothing on
that slice's lane.

Pass plan
---------

The field is linear, and the window origin, the clamp and the division by 24
are monotone, so a window's extreme columns and rows over any block of subblock
rows lie at its corner subblocks. From the gradients the top bounds the beats
per row of the widest stripe and splits the unit's subblock rows into the
fewest equal passes that fit a half, so that ``nrows * nb <= 256`` words. Every
slice uses the same split, so neighbours fetch the same rows at the same time
and share beats. The last pass may be shorter.

A slice fixes a pass's layout when the pass opens, from its corner subblocks.
The beat range covers ``[min ox - 1, max ox + 9]`` and the row range
``[min oy - 1, max oy + 9]``, both clamped to the picture. The margin of one pel
covers the jitter of the rounded vector across subblocks. The layout gives the
first beat ``b0``, the beats per row ``nb``, the top row ``y_top`` and the row
count ``nrows``. An RTL assertion checks ``nrows * nb <= 256`` and that every
window row read lies inside its pass's layout.

A 128x128 unit with small spread runs as two passes of 16 subblock rows, each
69 rows of two beats (138 words).

Union and descriptors
---------------------

For each subblock row the union unit forms the row box from the row's two end
windows, with the same margin, and requests the rows of the box not yet
requested in the pass, one request per row over the full layout
``[b0, b0 + nb)``. The requested rows stay one contiguous interval, so a gap row
is fetched too. The box and its compare take two cycles, and the next subblock
row waits on them. A pass's first row joins without the compare, because nine
rows always fit.

Each request opens a descriptor entry no later than the request leaves the
slice. The entry snoops the return bus by (reference, row, beat in
``[b0, b0 + nb)``), writes a matching beat into the fill half at word
``(row - y_top) * nb + beat - b0`` (bank 0 takes pixels 0 to 11, bank 1 pixels
12 to 23), keeps a mask of the beats written, ignores a beat already written,
and closes when all ``nb`` beats have landed. A pass is complete when all its
subblock rows have merged and all its entries have closed.

The package parameter ``AFC_DESC_ENTRIES`` sets the entries per slice (8 to 32
accepted) and is set to 8, the setting nearest the plan's 22,000 cells per
slice. The first synthesis of the slice gave 36,849 cells at 16 entries (run
slice-place-5) and 34,344 at 8 (run slice-place-6). Each entry carries a slice
through more AXI latency. The ``review`` bench run measures the rate of 128x128
units with small spread against the slave's latency:

=====================  ==============================
AXI latency (cycles)   subblocks per 1000 cycles
=====================  ==============================
24                     888.2
40                     846.6
60                     645.2
=====================  ==============================

These are from the ``review`` run of the bench at commit adbfd5b. With 8
entries the table covers an AXI latency of about 24 cycles at the full lane
rate.

Coalescing protocol
-------------------

Sharing beats between slices is needed for the rate. A row of windows in one
slice spans 21 pixels plus the spread, which covers two 24-pixel beats in five
cases of six, so eight slices fetching alone would need about 16 beats every 9
cycles. With shared beats a 128-wide unit needs six or seven beats per row for
all slices, about 0.75 beats per cycle.

Requests go west on eight request lanes, one per slice, into lane buffers of
depth 4 at the top (each slice holds 4 request credits). The coalescer then
works in three stages:

1. The grant picks one lane head, takes every head with the same reference and
   row whose beat range overlaps or touches the winner's, joins them into one
   range and registers it.
2. The compare matches the joined request with the table of 32 bursts, one per
   AXI ID, each holding a pending interval ``[next beat not yet broadcast,
   end)``, and registers the bursts that cover its ends.
3. The trim drops the leading beats that lie in a pending interval, then the
   trailing beats likewise, and drops a request with nothing left. Inner beats
   are fetched again. A burst never crosses a 4 KB boundary, so a request that
   would is issued as two bursts.

A request leaves the trim stage only when the AR queue has room and the IDs for
a possible split are spare, even when the trim has emptied it, so that the
pipeline enables start at registers. One AR leaves per cycle at most, from a
register.

The AXI read channel is registered at the top's input, so a beat enters the
return broadcast register one cycle after its R handshake. Its burst's pending
interval shrinks only at that edge. While the beat waits in the input register
it still counts as pending, and its ID stays busy.

The protocol rests on four rules:

1. A descriptor opens no later than its request leaves the slice.
2. The coalescer counts a beat as covering only while the beat has not entered
   the return broadcast register, and it shrinks the pending interval in the
   same cycle as the beat enters.
3. A request is compared with every burst in the table and with the request in
   the trim stage.
4. The data of one reference, row and beat column cannot change while work is
   outstanding, because configuration waits, so a duplicate beat is harmless.

ID reservation
~~~~~~~~~~~~~~

Each accepted unit reserves one ID for its first request. The coalescer keeps a
spare count, the free IDs less the reserved ones. The parser samples
``id_available`` a cycle before it accepts, so the signal is high only while
the spare count exceeds the IDs that the requests in the grant and compare
registers may still take: one for a request that carries a first request, and
two for an ordinary one, which can split at 4 KB.

A head that carries the first request of a unit not yet issued goes ahead of
every ordinary head, and among such heads the grant takes those of the unit
accepted first. Tags are given in acceptance order and a tag is given again
only after its unit has issued, so the distance of a head's tag from the next
tag to be given ranks the waiting units. Ordinary heads are served round-robin, except that a lane
whose head has waited at least one 8-cycle step longer than every other head is
served next. Each request carries a saturating age for this, so that a slice
that falls behind catches up and its rows join those of its neighbours. A unit
counts as issued once its first request is in the grant register. An ordinary
head is granted only while the spare count covers the IDs above plus two for
itself, and one more in a cycle that accepts a unit. The trim stage therefore
never waits for an ID for an ordinary request, which an RTL assertion checks.

The reservation is consumed when the request that carries it leaves the trim
stage, whether it issues an AR or is dropped because all its beats are already
pending. In that case the earlier AR carries the unit's latency. A joined
request that carries the first requests of several units consumes all their
reservations.

Decisions taken from the models
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The two models described under verification forced the following decisions.
Where the RTL takes another form, the reason that it keeps the decision's
intent is given.

* The trim counts a beat as covering only while the beat has not entered the
  return broadcast register, also when it entered after the compare. The models
  read the pending intervals in the trim cycle. The RTL registers at the compare
  the two lowest IDs whose pending interval holds the request's first beat and
  the two that hold its last beat, with their end and next beats. In the trim
  cycle the lower one is dropped if its next beat was that first (or last) beat
  and entered the broadcast at the edge between. One beat enters the broadcast
  per cycle, so at most one candidate drops, and the trim counts the same beats
  as the models. A request that waits in the trim stage has its candidates
  updated the same way in every cycle.
* The bursts that the request ahead opens at the edge before the trim cycle are
  compared from registered copies of their intervals (the bypass). The trim
  uses one of them only at an end that no table burst covers, where the models
  take the lowest covering ID of both. Either choice is a one-step trim, and
  its duplicates are harmless under rule 4.
* Trimming is one step at each end. A leading beat covered by a second burst
  after the first trim is fetched again. This is harmless under rule 4.
* An ordinary request is checked for an ID at the grant, never in the trim
  stage, and a first request overtakes every ordinary head in the lane
  buffers. The RTL holds back more IDs than the models, because its grant and
  compare are separate stages and an ordinary request can split.
* ``id_available`` counts the requests already granted as holding IDs, and the
  coalescer counts the acceptance in its own cycle. Because the parser accepts
  a cycle after it samples availability, the count covers every request that
  can allocate before the acceptance counts.
* A unit counts as issued, for the grant's priority, from the cycle after its
  first request is granted. In the models, whose grant and compare share a
  cycle, that is the cycle it enters the trim stage.
* A joined request that carries the first requests of several units consumes
  all their reservations.
* A slice raises its start-ready bit only when it also holds all its request
  credits. Otherwise a unit's first request can queue behind the same slice's
  older request, which may wait for an ID without limit.
* A descriptor can close before its own request reaches the coalescer, because
  other slices' bursts brought its beats. The request then fetches beats that
  no open descriptor needs or that the mask ignores. A request carries no entry
  index, so the entry can be reused at once.
* The configuration barrier must also cover the return bus. A configuration
  packet is held until the return broadcast register has been empty for 5
  cycles (the registers of stages 0 to 3 and the slice's own), so that a beat
  of the old configuration cannot land in a descriptor of a unit accepted after
  the packet. A beat in the AXI input register keeps its ID busy, and the
  barrier also waits for every ID to be free, so the 5 cycles still suffice.
* The return router keeps a beat counter per ID. With one counter for all IDs,
  interleaved returns are written under the wrong tag.

The pipeline model also measured the slack of rule 1. There, a descriptor that
opened 3 cycles after its request left the slice still caught every beat, and 4
cycles lost one, because the shortest loop from a slice's request register
through the coalescer and back to its snoop is 4 cycles long. The design keeps
the rule at zero lag.

Latency
-------

Counted from the cycle in which the last beat of a command is accepted (cycle 0),
for a unit that touches only slice 7:

=============  ====================================================================
cycle          step
=============  ====================================================================
0              fallback test, first half of the pass plan and both candidate
               bases, from the gradients formed while the beat waited
1              second half of the pass plan, base select
2              dispatch register at the top's east edge
3, 4, 5, 6     stages 0, 1, 2 and 3
7              slice 7's input register, and the slice takes the unit
8, 9           first-row and corner vectors, windows, the first pass's layout
10             pass opens, first row joins, descriptor opens
11             request register
12 to 15       back through stages 3, 2, 1 and 0
16             lane buffer head
17             grant register, compare with the burst table, row times stride
18             compare register, trim and 4 KB split
19             ``m_axi_arvalid`` from the AR queue
=============  ====================================================================

The limit is 20 cycles, so one remains. Slice 0 takes its unit in cycle 4, and
a unit in slice 0 alone reaches the AR channel in cycle 13. The bench at adbfd5b measures
19 cycles for slice 7 and no more than 19 in any run. The bound holds for every
command while ``m_axi_arready`` is high, because a command is accepted only
when its slices can start it and an ID is reserved for it, and its first
request goes ahead of ordinary ones and of the first requests of units
accepted after it. The parser accepts a beat at most every third cycle, and
a unit's first request reaches the grant 10 to 16 cycles after its acceptance,
two cycles later for each pair of slices farther east. A unit can therefore
wait at the grant only for the first requests of the units accepted 3 and 6
cycles before it, and only while it lies nearer than they do. Slices 6 and 7
never wait, slices 4 and 5 wait at most one cycle and issue by cycle 18, and
slices 0 to 3 wait at most two cycles and issue by cycle 17. A unit whose
first beats are all pending counts to the AR that carries them.

This argument does not hold for every load. The bench's ``first_ar`` run,
outside the twelve, accepts 16x32 units for all eight slices close together
while every slice streams, and there three units leave their first AR 21
cycles after acceptance and three have no AR for their beats within 20
cycles (``tests/run_first_ar.sh``). The cause is not analysed.

Throughput
----------

The sustained rate is at most the least of three bounds:

================  ============================  ==========================================
bound             limit                         subblocks per 1000 cycles
================  ============================  ==========================================
lane              one row per cycle per slice   888.9 (eight subblocks every 9 cycles)
AXI return        one beat per cycle            1000 / (unique beats per subblock)
AR                one request per cycle         1000 / (requests per subblock)
================  ============================  ==========================================

A 128x128 unit with small spread is bound by the lanes. Each pass is read in 576
cycles and filled, for all slices together, in about 450 beats plus about 40
cycles of round trip, so the ping-pong hides the fill. At an AXI latency of 24
cycles about 22 of the 32 IDs are in use. The goal for this case is 888
subblocks per 1000 cycles. The ``fit_rate`` run of the bench at adbfd5b
measures 888.9, over 24 units at every beat alignment after two warm-up units,
with 954.5 beats fetched per unit against 870.5 needed.

Across unit boundaries the fill of a unit's first pass must fit within the read
of the pass before it. A half takes no fill before it is free in every slice,
because beats are written as they arrive and a half's banks are read in every
cycle of its pass, so the next unit's first AR leaves no earlier than that
cycle, and its first pass is read no earlier than the AXI latency, one cycle a
beat and one cycle later. The read of a 128x128 unit's pass, 576 cycles, covers
that, and the ``unit_rate`` run's stream of 26 such units loses 30 to 40 cycles
a lane over its last 24 units (887.7) where a pass's fill, counted from the
cycle its half is free, outlasts the read of the other half: in lane 7 at pass
boundaries, and in lanes 0 to 6 before a unit's first row, since a unit starts
only when its half is free in all eight slices and slice 7's reads end 47 to 65
cycles after theirs. Those fills are bound by the descriptor entries (run
unit-boundary-2). A one-pass 128x32 unit is read in 288 cycles, and its layout
of 39 rows or more spans six or seven beats a row, 234 to 275 beats in the
run's draw and up to 284 in others, so at an AXI latency of 24 cycles a
seven-beat unit needs up to 300 cycles (309). Streams of
such units are bound by the fill at each unit boundary, below the goal of 888:
the ``unit_rate`` run's 40 random 128x32 units reach 826.9 subblocks per 1000
cycles, and would reach at most 878.3 with every first AR at its free half
(run unit-boundary-1); 32 draws of the stream give 805.3 to 833.1, and at most
872.4 to 881.7 (run unit-rate-seed-1).

Units that follow each other in one slice are bound by that slice's fill. A
slice starts a unit only when no pass of its own is still filling, which keeps
a unit's first request within 20 cycles of acceptance, and the parser accepts
commands in order. A command for a slice that is still filling therefore holds
the command port, and every command behind it, until that fill completes. A
16x16 bi-predicted coding unit arrives as two units for the same slice, so each
pair costs the fill of its first unit.

A slice sends one request per row of the pass's layout, about n = 24 rows for
a 16x16 unit with small spread. Each request holds a descriptor entry from its
issue until its last beat is written, about E = L + 18 cycles at an AXI latency
of L cycles. With 8 entries a pair takes about n (1 + E / 8) + 22 cycles. At
L = 12 that is 136 cycles for 32 subblocks, or 235 subblocks per 1000 cycles,
and at L = 24 it is 186. The ``lanes`` run measures 210.9 at L = 12 (bench at
adbfd5b), a figure that includes its first fill and its last read. The formula
is fitted to that run and to a scratch simulation of the same stream at L = 24
(177.1), within about 3%, and has not been checked on other unit sizes.

The AXI return bound for such units counts the beats that the slices fetch.
Each slice fetches whole layout rows with the one-pel margin, about 49 beats per
16x16 unit, and beats are shared only between bursts pending at the same time.
The ``lanes`` run fetches 2,511 beats for its 768 subblocks, which gives a
bound of 305.9. The figure of 749.3 that the run prints counts only its 1,025
distinct window beats. Neither AXI bound binds these units, because the fill
serialization comes first.

At the widest legal spread, just inside the fallback threshold, passes shrink
and the AXI return channel saturates. That workload is the peak load for power.

Buffers
-------

Each slice has four ``fakeram_256x128`` macros behind ``afc_sram``. Half 0 is
made of macros 0 (bank 0) and 1 (bank 1), half 1 of macros 2 and 3. A word holds
twelve 10-bit pixels in bits 119:0, as each 128-bit half of a beat does. In each
cycle with a credit, the reader reads bank 0 at the word of beat ``b0'`` and
bank 1 at the word of beat ``b1'``, so that the 24 contiguous pixels cover the
nine needed, selects nine with edge replication and registers the lane row.
Read data is valid in the cycle after ``ce_in``. Fill writes and reads never
target the same half in one cycle.

The reader takes each pass when it opens and runs its setup and window stages
while the pass fills. It holds only the pass's first read until the pass has
filled (``pass_filled``). That read issues in the cycle after the pass
completes, about 4 cycles ahead of its first lane row.

Clocks
------

``clk`` drives the core, the SRAMs, the BIST engines and the top's pipeline
stages, at 0.943 ns in modes func and bist and 10 ns in mode shift. ``tck``
(20 ns) drives only the TAP, its instruction register and its data registers,
and is asynchronous to ``clk``. Control from the TAP reaches the core through
``afc_sync`` two-flop synchronizers and is static during a run. Records cross
back under a four-phase handshake. The read status's flags cross to ``tck``
through ``afc_sync_clear``, whose two stages ``trst_n`` clears, and the TAP's
copy of ``error_seen`` comes back through ``afc_sync``, as the interface
description says under AXI use.

Clock gates are ``ICGx1_ASAP7_75t_R`` behind ``afc_clock_gate``, with the test
enable driven by ``scan_en`` or ``test_mode``. Each gate opens exactly when its
bank loads, and a bank with a synchronous reset also while ``rst_n`` is low. The
gated banks are:

* in each bus stage, the dispatch fields (on the incoming dispatch valid), the
  return data (on the return valid) and each request lane's fields (on that
  lane's valid);
* in the top logic, each reference base and the stride and picture size (on a
  configuration write), each slot of the request lane buffers (on a push into
  that slot), each burst table entry's fields (when the entry takes a burst)
  and its beat pointer (also on each of its beats), the gradient stage (on
  ``view_load``), the dispatch register (on ``decided_valid``) and the BIST
  record (while it shifts in);
* in each slice, the dispatch and return input registers, the unit, unit
  decode, open pass, offered pass, corner and layout registers, the row
  vectors, the descriptor entries and the beat register, the reader's setup,
  walk, stage, window and read registers, the SRAM output registers, the row
  attributes, the lane output register, and the BIST engine's issue registers
  (on an issue) and read data (on a read).

The SRAM clock pins and the registers that are clocked one tree level early
hang only on the ungated clock. In a slice each SRAM clock pin has a buffer of
its own two tree levels above the leaf of its nearest register, so that the
SRAM sees the clock before the gated registers that write it and its 50 ps
hold needs no buffers.

Clock distribution
~~~~~~~~~~~~~~~~~~

``clk`` enters on the north edge midway between the clock pins of slice 0 and
slice 7, above the channel of the third bus stage. A root buffer beneath it
drives a tree of placed buffers in the corridor that splits twice: once for
each half of the strip and once for each pair of slices. Every node stands
midway between the slice clock pins below it, so that every slice pin is the
same wire length from the root. The corridor runs carry repeaters at most
105 um apart and are routed on M6 and M7 at twice the width and spacing.

Each pair's node drives the clock pins of its two slices through a buffer
beside each pin. It also drives the root of each register group of the top
that lies in that pair's span: the bus stage west of the pair, and for the
first pair the top logic. A root farther than half a repeater step from its
node is reached through a run of the same kind. The tree builder then builds
the register trees below the roots and below every clock gate.

Delay buffers last even out the groups, timed at the slow corner: the pairs
first, then each group of ungated registers and the registers behind each
clock gate, so that the top's registers see the clock with the slices'
registers, 8 ps ahead of them. After the tree, the top's scan chains are
stitched again so that flops on one clock leaf follow each other.

Resets
------

``rst_n`` is asserted asynchronously and released through the two-flop
synchronizer ``afc_sync_reset``. Its output and the reset chain below are the
only asynchronous-reset flops of the core. Every other core flop has a
synchronous reset, so the clock must run during reset. ``cmd_ready`` and
``m_axi_rready`` are gated by the synchronizer output and fall in the cycle
that ``rst_n`` falls. In ``test_mode`` the synchronizer is bypassed through a
mux built from two kit cells (``INVx1`` and ``AO22x1``), which synthesis keeps,
so that with ``test_mode`` low the raw ``rst_n`` reaches only the two
synchronizer flops.

The reset reaches the slices through the register chain of the bus stages, one
flop per stage, each cleared at once when the reset from its west side falls.
All slices therefore enter reset with the top's core, also from a power-up
state, and leave it one stage at a time: slices 0 and 1 leave reset 1 cycle
after the top's core, slices 2 and 3 after 2, slices 4 and 5 after 3 and slices
6 and 7 after 4. A lane valid falls at the first or, where ``rst_n`` falls close
before an edge, the second ``clk`` edge after ``rst_n`` falls, and a receiver
must ignore its lane while its ``rst_n`` is low. The MBIST engine of each slice enters and
leaves reset one cycle after the rest of its slice, because its reset is
registered at the slice to give the engine's reset tree a full cycle.

==========  ==================================================  ============================
reset       effect                                              minimum length
==========  ==================================================  ============================
``rst_n``   core logic, MBIST engines, the readout's request    16 ``clk`` cycles
            flop. The held record is kept, and after release
            the readout waits for acknowledge low. The read
            status's flags are cleared and its fields kept.
``trst_n``  TAP and ``BIST_CTRL`` (run falls). BIST returns     4 ``tck`` cycles
            to idle through the synchronizers and any pending
            record is dropped. The TAP's copy of the read
            status is cleared, which arms the status.
==========  ==================================================  ============================

The 16 cycles of ``rst_n`` cover the synchronizer (2), the reset chain to
slices 6 and 7 (4), the MBIST engine's own reset register (1), the lane valids
and output registers behind it (2), and the readout's acknowledge synchronizer
(2), with margin for the credit and request pipelines to clear. Both resets
apply together at power-up.

A core reset aborts a BIST run. The synchronized BIST controls follow
``BIST_CTRL`` and are not reset by ``rst_n``, so that a reset cannot look like
a new run to the engines, which wait for run to fall before they start again.

Test
----

Every flop except the TAP's, the read status's ``tck`` stages, the reset
synchronizer's two flops, the reset chain's flop in each bus stage and the spare
flops is a scan flop. Each slice has four chains
(``scan_in[4s+3:4s]``, ``scan_out[4s+3:4s]``) and the top its own four
(``[35:32]``), about 1,400 flops a chain. Chains are inserted by the flow, and
scan shift runs at 100 MHz. In mode func the BIST select registers in the
slices are held at 0 by case analysis, and in mode bist at 1.

Each slice's MBIST runs march C- over its four macros in parallel at core speed:
up w0, up r0 w1, up r1 w0, down r0 w1, down r1 w0, up r0. A failing compare
stops the engine, which holds one fail record per failing macro until the
readout takes it, then resumes. A done record ends the run. A forced-fail
setting inverts the expected data at one chosen slice, macro, element and
address, so that the readout path can be exercised on a good part. While BIST
runs, ``cmd_ready`` is low and the slices ignore dispatch. Work already
accepted is not stopped, so BIST must be started with the block idle.

Floorplan
---------

The die is 1,182.006 by 167.67 um (7.0:1) in run top-route-17. The top logic
takes the west end, up to the channel west of slice 0, which starts 70.848 um
from the west edge. The command port and the TAP are on its west edge and AXI
on its north edge, and the clock pin is on the north edge midway along the
slices. A routing corridor about 6 um tall runs along the north edge east of
the top logic and carries the clock tree, reset, test controls and scan. The eight slices sit in a row below it with channels of 9.94 um (at
most 12 um), and one more channel east of slice 7 holds the tie cells of its
east bus inputs. The slices stand on a grid of 0.432 by 0.192 um, 138.672 um
apart, so that their pins fall on the top's routing tracks. Each slice has its
clock, reset, test and scan pins on the north edge, its lane on the south edge beneath it, and the
east-west buses on its west and east edges at the same heights, so that
neighbours meet straight across a channel. The buses pass through a slice on M4
and M6 without registers. The top owns one pipeline stage for every east-west
bus at its east edge and one in each of the channels 1|2, 3|4 and 5|6.

In each slice the four SRAMs stand upright (84 um tall, pins on their west edge
on M4) in the middle band as two facing pairs, one pair per half. Bank 0 is
mirrored (MY) so that its pins face bank 1's across a channel of about 14 um
that holds the SRAM output registers and the 24-to-9 select. The descriptor
table, snoop and fill logic are placed in the north band beside the bus
feedthroughs, and the lane output registers in the south band.

Partitions route on M1 to M6, the top on M1 to M7. M8 and M9 carry power.

Sizes and margins
~~~~~~~~~~~~~~~~~

The plan sized the slice from an estimate of its cells and macros at 53%
utilization. At about 0.157 um2 per cell, 22,000 cells take about 3,450 um2,
and the four macros 5,618 um2, so the outline needs (3,450 + 5,618) / 0.53,
about 17,100 um2, or 118 by 145 um. The die width was then 45 um of top logic,
eight slices of 118 um and seven channels of 10 um, 1,059 um, plus edge
margins, and its height a slice plus the corridor. The locked cell ceilings are
twice the estimates.

The netlists came out larger, so the flow sizes the slice outline from its
netlist, allowing for scan flops, taps and repair buffers at 53%, and the die
from the slice abstract and the top logic's netlist. The figures below are
those of release 1.4 (slice-route-13 and top-route-18, as routed, before the
spares and hold repair), with the synthesized netlists that they were built
from.

.. list-table::
   :header-rows: 1
   :widths: 11 11 13 11 8 30 16

   * - level
     - planned cells
     - synthesized cells
     - placed cells
     - SRAMs
     - die
     - utilization
   * - slice
     - 22,000
     - 27,227
     - 31,061
     - 4
     - 128.466 by 157.14 um, 20,187.1 um2
     - 53.04%
   * - top logic
     - 15,000
     - 37,764
     - 51,062
     - 0
     -
     -
   * - block
     - 191,000
     - 255,580
     - 299,550
     - 32
     - 1,180.44 by 167.13 um, 197,286.9 um2
     - 87.17% with the slices

The block's counts are eight slices and the top logic. Both dies meet the
locked goals of 20,650 um2 for the slice and 202,000 um2 for the block.

The spares and hold repair stage keeps both dies and adds, counted apart from
the function's cells (the final layouts of release 1.4):

=========  ===========  =========================  ======  ==========================
level      synthesized  placed, no spares          spares  utilization with spares
=========  ===========  =========================  ======  ==========================
slice      27,227       31,095 (+34 hold)          312     53.27%
top logic  37,764       51,599 (+439 hold, +98)    588     87.23% with the slices
block      255,580      300,359                    3,084
=========  ===========  =========================  ======  ==========================

The top's 98 are 97 buffers on nets over their slew limit on the sign-off's
parasitics and one on the pin that the sign-off's slew check found.

The utilization is the share of the core that cells and SRAMs cover, as the
sign-off placement check and the flow's final stage read it on the routed
layout. The specification's 53% for the slice is held by ``make
check-floorplan`` on the placed slice, before the clock tree and repair add
their cells, within one point: it reads 52.35% for slice-route-13, and the
routed slice reads 53.04%.

The planned cells are compared with synthesized cells, as the sign-off size
check does, so each synthesized count stands against the planned figure in its
row. The locked ceilings of 44,000 cells for the slice and 30,000 for the top
logic, twice the plan, apply to the same netlists. The sign-off size check
counts them with buffers and ties aside and allows half as much again. It
counted 26,380 cells in the slice against 66,000 and 37,753 in the top logic
against 45,000 (the whole runs of release 1.4), so the top logic's netlist is
above its ceiling of 30,000 but passes the check. The placed cells add the
layout's buffers, clock tree and ties, which the plan did not count as cells.
It allowed for them in area instead, through the 53% utilization of the slice.

Synthesis keeps the hierarchy only in the names of registers and kept cells. In
the counts by unit below, taken from the synthesized netlists of release 1.2
by ``make count-units``, every other cell is counted with the unit of the
nearest register, SRAM or kept cell that it feeds, a tie going to the unit
with the most of those registers, and a cell that feeds only a slice pin or an
output port with the unit that drives it. On release 1.1's netlists this
method gives every total and register count of that release's tables, and
each unit's cells within 17.

.. list-table::
   :header-rows: 1
   :widths: 22 52 13 13

   * - top logic unit
     - contains
     - cells
     - registers
   * - ``u_coalescer``
     - lane buffers, grant, burst compare, trim, ID pool, AR queue, return
       router
     - 21,917
     - 4,187
   * - ``u_stage0`` to ``u_stage3``
     - bus pipeline stages (2,071, 1,659, 1,469 and 1,280 cells)
     - 6,479
     - 3,028
   * - ``u_dispatch``
     - gradients, fallback test, pass plan, dispatch register
     - 5,835
     - 892
   * - ``u_bist``
     - TAP, BIST sequencer and readout, synchronizers
     - 1,885
     - 693
   * - ``u_config``
     - configuration registers
     - 764
     - 597
   * - ``u_parser``
     - command parser
     - 410
     - 159
   * - ``u_tracker``
     - per-slice start and completion tracker
     - 185
     - 32
   * - ``u_reset_sync``
     - reset synchronizer and its bypass
     - 6
     - 2
   * - no prefix
     - scan gates on the slices' chain inputs and outputs
     - 64
     - 0
   * - total
     -
     - 37,545
     - 9,590

.. list-table::
   :header-rows: 1
   :widths: 22 52 13 13

   * - slice unit
     - contains
     - cells
     - registers
   * - ``u_read``
     - window reader, buffer control, read align, pixel select, lane output
     - 8,480
     - 1,933
   * - ``u_layout``
     - pass layout from the corner subblocks
     - 8,444
     - 616
   * - ``u_table``
     - descriptor table, 8 entries
     - 2,568
     - 650
   * - ``u_mbist``
     - MBIST engine
     - 2,101
     - 800
   * - ``u_unit``
     - unit register and pass sequencing
     - 1,979
     - 869
   * - ``u_rowbox``
     - subblock row windows of the filling pass
     - 1,446
     - 299
   * - ``u_union``
     - union unit
     - 917
     - 100
   * - ``u_req``
     - row request register and request credits
     - 165
     - 39
   * - no prefix
     - the slice's input registers and their logic
     - 543
     - 519
   * - no prefix
     - buffers on the buses that pass through
     - 842
     - 0
   * - ``u_dsp_gate``, ``u_ret_gate``
     - clock gates of the input registers
     - 2
     - 0
   * - total
     -
     - 27,487
     - 5,825

In the final layouts each cell is classed by its master and instance name.
Taps, end caps and fill are not counted as cells.

.. list-table::
   :header-rows: 1
   :widths: 24 34 14 14 14

   * - kind
     - recognized by
     - top logic (top-route-17)
     - slice (slice-route-12)
     - block
   * - logic
     - every other cell
     - 27,966
     - 20,718
     - 193,710
   * - registers
     - ``DFF`` and ``SDF`` masters
     - 9,590
     - 5,825
     - 56,190
   * - clock tree buffers and gates
     - ``clkbuf_*``, ``clk_*``, ``sram_clock_buffer*``, ``ICG`` masters
     - 1,066
     - 315
     - 3,586
   * - hold buffers
     - ``hold*``
     - 2,928
     - 1,135
     - 12,008
   * - repair buffers
     - ``load_slew*``, ``wire*``, ``rebuffer*``, ``max_length*``,
       ``reset_delay*``
     - 6,057
     - 2,008
     - 22,121
   * - port buffers
     - ``port_buffer*``, ``input*``, ``output*``, ``cmd_valid_buffer*``
     - 1,362
     - 1,530
     - 13,602
   * - ties
     - ``TIEHI`` and ``TIELO`` masters
     - 778
     - 12
     - 874
   * - placed cells
     -
     - 49,747
     - 31,543
     - 302,091
   * - taps and end caps
     - ``TAPCELL`` master
     - 11,812
     - 4,362
     - 46,708
   * - fill
     - ``FILLER`` and ``DECAP`` masters
     - 667,534
     - 291,535
     - 2,999,814

The top logic's 37,545 synthesized cells are two and a half times its planned
15,000. The coalescer alone takes 21,917, more than the whole plan. The four bus
stages take 6,479 cells, of which 3,028 are registers, and the dispatcher
5,835. The clock gates of release 1.2 took 1,128 cells out of the
configuration registers, whose load enables they replace. The layout then adds
12,202 cells to the top logic: 2,928 hold buffers, 6,057 repair buffers, 1,362
port buffers, 930 clock tree buffers and delay buffers, 776 ties and 149
logic cells.

The slice's 27,487 synthesized cells stand against its planned 22,000, and its
read side and pass layout take 16,924 of them. Its layout adds 1,135 hold
buffers, 2,008 repair buffers, 1,530 port buffers, 282 clock tree buffers and
11 ties, and has 910 fewer logic cells, which gives 31,543.

The block's 257,441 synthesized cells stand against the planned 191,000 (8 x
22,000 + 15,000), 35% over. The slices give 43,896 of the 66,441 cells over and
the top logic 22,545. Placed, the block holds 302,091 cells, of which 47,731 are
hold, repair and port buffers and 3,586 are clock tree buffers and gates.

A feedthrough gets 26% of the period less uncertainty, with 37% on each side of
it. With 943 ps less 28 ps of uncertainty, that is 238 ps through a slice and
339 ps from a stage register to the slice's pins, or from the pins to the next
register. The split of 35/30/35 left the second slice of a pair 5 ps short.

Each SRAM has 138 input pins (8 address, 128 data, write enable and chip
enable). The plan left room for about five hold buffers on each, 2,760 a
slice. Since each SRAM clock pin sees the clock two tree levels above the
registers that write it, slice-route-12 needs none there.

Power grid
----------

VDD and VSS bumps alternate on a 50 um pitch and are the only feed points. Each
bump is modeled as source points on the M9 straps of its net inside a 20 um
footprint. The block's offset on the bump grid is set at chip integration, so
the drop is signed off at the worst offset, where only two rows fall on the die
and the farthest cells are about 60 um from a row. With three rows the same
grid would show about two thirds of that drop.

The top builds M9 (vertical) and M8 (horizontal) meshes of both nets, M7 straps
down to each slice's M6 pins and to the top logic's own grid, and M1 and M2
rails with M5 and M6 straps in the top logic and channels. Each slice has M1 and
M2 rails, M5 and M6 straps, and M5 straps over the SRAMs' M4 supply pins.

The limit is 3% per rail at 1.25 times the peak power. Static drop is linear in
current, so that is 2.4% at the peak workload's power, shared as 1.8% at the top
(bumps to slice pins) and 0.6% in a slice (pins to cells). Each SRAM counts
4 mW, because all four are accessed every cycle at peak, 128 mW for the block.

Verification
------------

The reference model is an untimed SystemVerilog package that the testbench uses
as its scoreboard. The self-checking testbench has twelve runs, selected with
``+test=NAME``: ``workload``, ``fit_rate``, ``latency``, ``shapes``,
``config``, ``axi``, ``lanes``, ``reset_core``, ``reset_both``, ``bist``,
``bist_reset`` and ``review``. Every run that holds ``m_axi_arready`` high
prints ``FIGURE cmd_to_ar_cycles``, and ``fit_rate`` prints
``FIGURE fit_subblocks_per_kcycle``. Besides comparing every lane row with the
model, every run checks that each beat of each AR burst lies inside the
request area of a unit accepted since the last reset or configuration packet.

Two directed cases of ``shapes`` count the beats that one unit fetches alone
in an idle block against the pass plan above, computed by the model from the
pass layouts (``split_words``): an 8x64 unit whose subblock rows lie 9 picture
rows apart runs as two passes of 8 subblock rows (296 beats; passes of 6 would
fetch 300), and an 8x8 unit whose vertical vector saturates at the top of a
picture 8,192 rows high fetches its 4-row layout (8 beats). Each case first
checks that its height is that of the fewest equal passes that fit a half, so
that the top's bound and the exact layouts agree. The count check failed as it
should on a copy of the RTL whose height-8 step limit was lowered to 71
(300 beats fetched against 296).

The bench's SRAM model also watches the memories. Once every expected row has
been delivered and no burst has been open for two cycles, any enable is an
error, since no pass is left to fill or read. While a BIST run is on, a word
read in three cycles in a row with no write between is an error, since a
March C- run never does that.

The testbench and the reference model are locked. Two patches, which make
applies to a copy, add cases at the end of runs, after their locked
stimulus. The first adds the read status's cases, and a model of the status
that the bench compares every AXI_STATUS read with. The slave model can
answer SLVERR or DECERR on chosen bursts, and draws no extra random numbers
while it answers OKAY, so the locked stimulus is unchanged. The second adds
a case for each fault that release 1.4 mends, each placed so that no
existing run's random draws move.

==============  =====================================================================
run             cases
==============  =====================================================================
``axi``         a read with no error; the register's length and its read-only
                update; DECERR on every beat of a 13-beat burst (``error_more``
                stays 0) and then SLVERR on another burst (``error_more`` 1); a
                read after ``rst_n``; two failing bursts sent together, one beat
                of each in turn, so that error beats come on consecutive cycles
                with the ID alternating
``reset_core``  a read with no error; SLVERR on the first beat taken after
                ``rst_n``; a read with ``rst_n`` held over it and after it; an
                error beat inside the re-arm window with ``tck`` held, which is
                not recorded, and one after re-arm, which is; ``trst_n`` with
                ``tck`` held, which arms the status
``reset_both``  ``trst_n`` alone after an error; ``rst_n`` and ``trst_n`` each at
                six points of a read (Capture-DR, 1 ns before and after its
                capture edge, Shift-DR, Exit1-DR, Update-DR), each followed by a
                settled read
==============  =====================================================================

==============  =====================================================================
run             cases of release 1.4
==============  =====================================================================
``review``      an 8x8 four-parameter unit at (828, 240) with mv0 (-684, 225) and
                mv1 (-689, 218), whose subblock (0, 0) lands on a rounding tie
                (-683.5 pel times 128) and must round to -683; a six-parameter
                32x8 unit at (464, 80) whose tie straddles a whole pel, so that
                its window starts at column 456; both checked row by row
                against the model
``review``      an 8x8 four-parameter unit at (1312, 1600) in slice 2 with mv0
                (0, 16) and mv1 (1, 15), whose subblock (1, 0) lies on a
                vertical tie that straddles a whole pel (15.5/16 pel) and alone
                gives the pass layout's top row; the unit must fetch the
                layout's 32 beats, its margin row too
``review``      at power-up, both resets with ``tck`` held low, ``trst_n``
                released after 80 ns, then ``tck`` started and an error beat
                taken 11.3 ns after its first edge, which AXI_STATUS must show;
                the run starts from all ones, which puts 1 in the read status's
                ``tck`` synchronizer stages
``reset_core``  an error beat read, ``tck`` stopped, ``rst_n`` for 16 cycles,
                ``trst_n`` for 80 ns with ``tck`` stopped, ``tck`` restarted and
                an error beat 11 ns after its first rising edge, which
                AXI_STATUS must show
``latency``     three four-parameter 16x8 units for slices 6, 4 and 0 on a
                1024x512 picture, accepted 3 cycles apart at an AXI latency of
                8, each held to 20 cycles from its own acceptance to its first
                AR
==============  =====================================================================

Each of the first four fails on the RTL before the mend (``fx`` 4 for 5,
AXI_STATUS read as 0 twice, 21 cycles) and passes after it. The corner tie
case was added for the sign-off's mutant draw (see Mutants that survive) and
was not run on the RTL before the mend. The ``review`` run then sends two
16x32 units for slice 0, between whose rows lane 0 must not idle, two units
whose pass split the top's term for the columns of a stripe decides, checked
against the fewest passes that fit, and a vertically squeezed 16x128 unit for
slice 2 with another unit right behind it. The ``unit_rate`` run,
outside the twelve and outside the sign-off, measures the lane rate of 40
random 128x32 units and of a stream of 26 128x128 units
(``tests/run_unit_rate.sh``), or of a list given with ``+unit_list``. It
misses the goal of 888 and is kept as a listed miss, as is the ``first_ar``
run (see Latency).

A read that straddles an event may return the old or the new value and
nothing else, and a read made 4 ``tck`` periods and 4 ``clk`` cycles after an
event must return the settled value. ``make bench-eco-locked`` runs the
released bench, unpatched, on the patched RTL, and all twelve runs pass there
too. With a copy of the patched RTL that sets ``error_more`` on every error
beat, one whose ``rst_n`` clears the fields, one that is always armed, or one
that captures the fields without the copy's gate, the patched bench fails.
The interleaved case reaches IDs 0 to 7 only, so no AXI_STATUS read of the
bench shows ``rid[4]`` set.

Mutants that survive
~~~~~~~~~~~~~~~~~~~~

The sign-off's mutant draw on the clock-gated RTL leaves the mutants below
alive. Each was worked through by hand, and most were also run in a copy of
the RTL with the mutation applied (runs mutant-probes-1 and mutant-probes-2).
Where the table says "none", the mutant changes nothing at any port in modes
func and bist, and the argument is given. Top 28 is not equivalent, and the
table says why the bench misses it.

.. list-table::
   :header-rows: 1
   :widths: 8 24 10 58

   * - level, number
     - mutation
     - effect at the ports
     - argument
   * - slice 7
     - bit 7 of the clamped top row of a pass inverted
     - none
     - The clamped top row is only the pass's reference row. Buffer addresses
       use the difference between a row and it, modulo 256, at fill and at
       read alike, so the data does not move. In the union the box top is the
       larger of the near row and the reference, and the first row of a pass
       is its top. Only the RTL's assertions on the pass layout see the
       change (every run stops on ``pass_fits_half`` with the mutation, and
       passes with assertions off). The logic serves the function.
   * - slice 20
     - ``scan_en`` removed from the read buffer's clock gate test enables
     - none in func and bist
     - The term matters only with ``scan_en`` high, which is scan shift. The
       RTL has no chains, and the stitched netlists' chains are checked by the
       scan shift simulation. With ``scan_en`` high in func the clean design
       is itself not defined.
   * - slice 25
     - bit 2 of the column counter's decremented value stuck at 0
     - none
     - The column count is 1 to 4 for every legal unit in every slice (every
       ``x[6:2]`` and width checked). The counter steps down only from 2, 3
       or 4, so the decremented value is 1 to 3 and its bit 2 is always 0.
       The mutant is equivalent to the clean design. The logic serves the
       function, with one bit more than the counts need.
   * - slice 95
     - MBIST ``op_read`` not cleared by reset
     - none
     - In modes func and bist each slice sees at least three reset edges, and
       the engine is in FINISHED after the first, so the register clears at
       the second. A one-edge reset needs ``test_mode``, and then the stray
       read reaches only the compare path and the fail count, which is
       cleared before any record is sent.
   * - top 16
     - the pass planner's step limit for passes of 6 subblock rows is 155,
       not 187
     - none
     - The limit is read only for a unit without fallback; a unit with
       fallback takes the fallback candidates, which don't read it. Without
       fallback the standard's test bounds the vertical term: every factor of
       its products is at least 9, so a uni-predicted unit has
       ``|4 * (2048 + dVerY)| < 10 * 2048`` and a bi-predicted one
       ``|4 * (2048 + dVerY)| < 17 * 2048``. The step is
       ``|2048 + dVerY| / 64`` rounded up, so at most 136 eighths, under both
       155 and 187, and the two limits agree on every unit that reads them.
       The constant serves the function for taller passes, whose limits
       (133 and below) a unit can reach.
   * - top 19
     - the return path's quiet count restarts at 2, not 0, after each beat
     - none
     - The count lets a configuration packet in only 3 cycles, not 5, after
       the last beat left the return broadcast register. The packet also waits
       until every unit has been delivered. Every beat belongs to a burst of a
       pass of an undelivered unit, and that unit's last row leaves its lane
       at least nine cycles after the beat reaches the slice, since a pass is
       read only once filled and a window has nine rows. So the delivery term
       binds first, with or without the mutation. With the mutation applied
       by hand, every configuration packet of the twelve runs was accepted
       in the same cycle as without it; the shortest gap from an R beat to an
       acceptance was 54 cycles, and 23 where a reset lay between (runs
       mutant-probes-1 and mutant-probes-2). The count could bind only for beats that arrive with no
       unit waiting, from a slave that keeps its bursts through a core reset;
       the interface description asks the slave to drop them, and the RTL
       asserts on such a beat. Every AR handshake of the twelve runs came in
       the same cycle with the mutation as without it (run mutant-probes-2).
   * - top 21
     - the positive vertical clip of slice 0's row box, first column, is
       131,055, not 131,071
     - none
     - The clip differs only where the vertical vector saturates, and there
       the box edge from that column lies one row higher. A saturated window
       starts at ``oy = ys + 8189``, so in every subblock row with
       ``ys >= 4`` both edges clamp to the last picture row (a picture has at
       most 8,192 rows). That leaves the first subblock row of a unit at
       ``y = 0``. Saturation there needs ``dVerY >= 32``, since ``mv0y`` and
       ``mv1y`` are at most 131,071, so later rows lie lower and the pass
       layout's top is that row's higher end window less one row. The
       mutated edge lies at or above it and is kept inside the layout, which
       comes from the window instances and is not mutated. The box's lower
       edge clamps to the picture. The saturating case of ``shapes``, run
       with the mutation applied by hand to every slice, fetched the same 8
       beats.
   * - top 28
     - the rounding term of slice 4's bottom right window origin, x,
       inverted (63 added to a field of 0 or more, 64 to a negative one)
     - AR bursts, for a vector on a rounding tie
     - Not equivalent. The sum differs only where ``field mod 2048`` is
       1984, a rounding tie 15.5/16 of a pel past a whole pel, and there the
       corner's window edges move by one pel. Where that corner holds the
       pass's outermost edge and the edge crosses a beat boundary, every row
       request of the pass covers one beat more or fewer. An 8x8 unit at
       (324, 512) with mv0 (14, 8) and mv1 (14, 6), added to ``shapes`` in a
       copy of the bench, fetched 15 beats with the mutation and 30 without,
       with its lane data right both times. None of the 212 fields that reach
       this origin in the twelve runs is a tie, so the locked bench does not
       see the change. This is a weakness of the bench, listed among the open
       items.
   * - top 93
     - the joined request's valid in the grant stage not reset
     - none for a reset of two cycles or more
     - At the first reset edge the compare stage and the lane buffers clear.
       At the second the compare stage is empty, so the grant stage loads,
       and with every lane empty it loads 0. The interface description asks
       for ``rst_n`` low for 16 cycles, and in ``test_mode`` the bypass passes
       ``rst_n`` straight through, so the core sees at least 16 edges in every
       mode. Only a reset of one edge would pass a held request on. All
       twelve runs pass with the mutation applied by hand. The reset is
       redundant for any reset that the interface allows.

The draw on release 1.4's top caught 27 of 30 and 19 of 20 (the whole run of
release 1.4, runs/release-1.4.rst). Its survivors 17 and 21 (all) and 93
(control) are the mutations of release 1.2's top 16, 19 and 93 above: 17 turns
the constant 187 of the pass planner's limit for passes of 6 subblock rows
into 155, 21 restarts the return path's quiet count at 2, and 93 drops the
grant stage's reset of the joined request's valid. The arguments above hold
for them as written. Survivor 23 (all) adds the rounding's extra one for a
non-negative field at the origin of the top right corner of slice 2's pass
layout, in y: a vertical tie that straddles a whole pel there moves that
corner's window one row down. Where that window alone gives the layout's top
row, the pass fetches one row fewer, the margin row, and the lane data stay
right. It is not equivalent. The ``review`` run's corner tie case now checks
that unit's fetch against its layout. Built against the mutated netlist of
that whole run, the patched bench fails ``review`` with mutant 23 selected (30
beats fetched for 32) and passes with none (run mutant-probes-3), and the
sign-off's own draw with it caught 28 of 30, leaving 17 and 21 (CI at
9ee80a0). The slice's draw is release 1.2's, with the same survivors.

Protocol models
~~~~~~~~~~~~~~~

Two Murphi models check the coalescing protocol. You run them with
``make model``, which needs the ``rumur`` package. Each run prints its progress
and the covers it reached, and fails if a cover is not reached.

``murphi/afc_messages.m`` is the message model: two slices of one descriptor
entry and two requests each, two AXI IDs, one row of three beats, request lanes
of depth 2 with credits, an AXI slave that returns the bursts out of order and
interleaved, a return bus that reaches each slice after its own delay, snoop,
and one configuration change. It checks that every beat is written once per
descriptor and under its right tag, that a descriptor takes only data of its own
configuration, that no beat counts as covering after it entered the broadcast,
that a beat never passes a descriptor that relies on it before it opens, and
that nothing deadlocks. It explores 8,049,894 states in about 75 s on two
threads.

``murphi/afc_coalescer_pipe.m`` is the pipeline model, cycle by cycle: two slices
with request paths of 1 and 2 cycles and return paths of 1 and 2 cycles, lane
buffers of depth 2, the grant with first-request priority and join, the trim
stage with the bypass, the table of two IDs, the return broadcast register
shrinking the pending interval in the same cycle, one AR register, and two
units with ID reservation. Besides the checks above it checks that a first
request never waits for an ID or behind an ordinary request unless the AR
channel holds the pipeline, and that an end beat still pending is never fetched
again. It explores 333,158 states in about 36 s.

Both passed in the run of ``make -C murphi all`` made for this document. The
models leave out:

* more than one row or reference, so the reference and row compare always
  matches and only its timing is checked;
* the 4 KB split, and bursts longer than three beats;
* the slices' union, pass layout, buffer and reader;
* more than one descriptor entry per slice in the message model, and more than
  one request per unit and slice in the pipeline model;
* lane buffers deeper than 2 and AXI latency beyond the choice of any cycle;
* resets and BIST.

Each variant below removes one rule, and ``make model`` checks that it fails
with the named counterexample. Each counterexample is also a bench test case.

.. list-table::
   :header-rows: 1
   :widths: 12 24 36 28

   * - model
     - rule removed
     - counterexample
     - bench case
   * - message 1
     - descriptor opens after its request left
     - a beat of the slice's own burst passes the slice before the descriptor opens
     - ``review``: slice 0 requests one beat alone, and its descriptor must hold it
   * - message 8
     - as 1, with the open check off
     - both slices lose beat 0 and wait forever
     - same
   * - message 2
     - interval shrinks after the broadcast
     - a request is trimmed on a beat already broadcast
     - ``review``: slice 1 requests beat 0 just after slice 0's burst returned it, and an AR must follow
   * - message 7
     - as 2, with the order check off
     - slice 1 drops its request on a stale interval and never gets beat 0
     - same
   * - message 3
     - configuration taken with work outstanding
     - a descriptor takes a beat read at the new base
     - ``config``: a base change behind a unit in flight
   * - message 6
     - barrier ignores the return bus
     - a beat of the old base, still on the bus, lands in a unit accepted after the change
     - ``config``: a base change right after the last AXI beat, then a unit on the same row
   * - message 4
     - duplicate beats written
     - an inner beat fetched again is written twice
     - ``review``: a request that spans a pending beat
   * - message 5
     - one beat counter for all IDs
     - interleaved returns are tagged with the other burst's count
     - ``axi``: interleaved returns of two bursts
   * - pipeline 1
     - no bypass
     - two slices ask for beat 0 one cycle apart at the grant, and the second fetches it again
     - ``review``: one row from two slices in consecutive cycles gives one AR
   * - pipeline 2
     - trim uses the compare's sample
     - beat 0 enters the broadcast between compare and trim and still counts as covering
     - ``axi``: a return between compare and trim of a matching request
   * - pipeline 3
     - interval kept whole until the last beat
     - slice 1's beat 0 counts as covering after it was broadcast
     - same
   * - pipeline 4
     - descriptor opens 4 cycles late
     - slice 0's beat passes before its descriptor opens
     - ``review``: slice 0 alone with a prompt AXI slave
   * - pipeline 5
     - no ID reserved
     - an ordinary request takes the last ID and unit 1's first request waits
     - ``latency``: two units accepted close together
   * - pipeline 6
     - ID check in the trim stage
     - an ordinary request stalls the trim stage and unit 1's first request waits behind it
     - ``latency``: the same with all but one ID busy
   * - pipeline 7
     - slice starts with its lane not empty
     - unit 1's first request queues behind the same slice's ordinary request
     - ``latency``: a slice whose unit filled before its request was served

Pipeline variant 4 with a lag of 3 cycles passes, which gives the slack quoted
under the coalescing protocol.

Equivalence
~~~~~~~~~~~

Three proofs tie the final netlists to the RTL. You run the first with
``make eq-slice eq-top`` (about 75 s on two cores), and the sign-off command
makes the other two.

.. list-table::
   :header-rows: 1
   :widths: 24 26 50

   * - proof
     - compares
     - points
   * - ``make eq-slice``, ``make eq-top``
     - synthesized netlist with the RTL
     - every output, macro input and clock gate pin, from every power-up of
       the netlist. Registers are not paired with the RTL's.
   * - sign-off ``equiv`` check
     - final netlist with the synthesized one
     - every output and macro input, and each register's next state, clock
       and reset, register by register
   * - sign-off ``rtl`` check
     - final netlist with the RTL
     - the same, register by register, and 64 random runs of 20,000 cycles
       for the points that the proof leaves undecided

In release 1.4 the ``rtl`` check leaves 332 register next states of the
slice's 5,825 and 58 of the top's 9,629 to the random runs (the whole runs of
release 1.4). In release 1.2 it left 313 of 19,021 compare points in the
slice and 58 of 36,579 in the top. Every one is a register's next state. In
release 1.1 they were 310 and 60, in these registers:

=====  ==============================================================  ======
level  registers                                                       points
=====  ==============================================================  ======
slice  ``u_layout``: ``field_x_q``, ``field_y_q`` and the beat fields     260
slice  ``u_table``: the entry words and ``write_q``                        23
slice  ``u_read.u_reader``, ``u_rowbox``, ``u_union``, ``u_unit``          27
top    ``u_coalescer.u_compare``: products and page offset                 33
top    ``u_dispatch``: decided corner and fallback, pass plan totals       17
top    ``u_coalescer.u_id_pool.spare``                                      6
top    ``u_dispatch.bus_pass_rows[3:0]``, which it could not match          4
=====  ==============================================================  ======

That check proves the outputs on the assumption that paired registers agree,
so its output proofs lean on these points as well.

The other two proofs together cover them. Each of these registers is in both
the synthesized and the final netlist, and the ``equiv`` check proves every
register of both levels equal between the two, with no point left open, in
releases 1.1, 1.2 and 1.4 (5,825 in the slice and 9,610 in release 1.4's
top). ``make eq-slice eq-top``
proves release 1.4's synthesized netlists equal to the RTL as well. The project's proof then takes the synthesized netlist to
the RTL at every output and macro input without pairing registers, so it does
not rest on these points. A next state of one of them that differs from the
RTL's fails it as soon as the difference can reach an output or a macro input.
With the D input of ``u_layout.beat_first_o[0]`` tied to 0 in a copy of the
synthesized slice it failed at ``req_west_o[0]``, and with that of
``u_coalescer.u_compare.page_offset_o[3]`` in a copy of the top at
``m_axi_arlen[2]``. The chain RTL = synthesized = final therefore holds at
every output and macro input of both levels, from every power-up of the final
netlist, with ``scan_en`` and ``test_mode`` low.

These points stay open:

* A proof that pairs every register with the RTL's gives no answer on the
  slice, because 138 of the reference's registers have no partner after
  synthesis. On release 1.4's netlists, a proof with every other register cut
  into ports (``make eq-points-top eq-points-slice``, runs/equivalence-4.rst)
  proves all 58 listed registers of the top and 197 of the slice's 332 one by
  one, with the RTL's x read as 0. The slice's other 135 (134 upper bits of
  the corner fields, which run out of time, and ``u_table.write_q``, which
  differs only on rows of more than 28 beats) are not proved one by one, so a
  difference in them that reaches no output or macro input, only the scan
  chain for instance, is not seen.
* The project's proof lets an x of the RTL take any value, because the RTL
  holds x values. In the top, which has two clocks, it does not look for
  glitches on clocks or resets, and neither sign-off proof judges glitches.
* The ``rtl`` check also lists 79 register bits of ``u_dispatch.u_pass_plan``
  that it finds only in the RTL and 6 that it finds only in the final netlist,
  which are not its compare points. The 6 are in both netlists and the
  ``equiv`` check proves them. All of them are covered through the outputs as
  above.

Read errors, spares and hold repair
-----------------------------------

The block records AXI read errors, and both levels carry spare cells for
metal-only fixes and a hold repair on the sign-off's parasitics. Release 1.3
added them by ECO on release 1.2's routed layouts. From release 1.4 the read
status is part of the RTL and both levels are laid out from it, and a scripted
stage on each routed layout places the spares and repairs hold.

The read status
~~~~~~~~~~~~~~~

An R beat with ``rresp[1]`` set is an error beat, and the top records the
first one and whether more followed, as the interface description gives it
under AXI use. The logic lives in ``afc_axi_status`` in ``clk`` and in the TAP
in ``tck``:

======================================  ======  =====  ==========================================
register                                clock   bits   reset
======================================  ======  =====  ==========================================
``u_coalescer.u_return_router``         clk     2      none; ``rresp`` of the registered beat
``.beat_resp``
``u_axi_status.error_seen``,            clk     3      ``rst_n``
``error_more``, ``first_open``
``u_axi_status.error_id``,              clk     7      none; loaded only with ``error_seen``
``error_resp``
``u_bist.u_sync_axi_echo``              clk     2      none; the TAP's copy back in ``clk``
``u_bist.u_sync_axi``                   tck     4      ``trst_n``; both flags into ``tck``
``u_bist.u_tap.axi_copy``               tck     2      ``trst_n``
======================================  ======  =====  ==========================================

``first_open`` marks the first failing burst as open until its ``rlast``, so
that its later beats do not set ``error_more``.

``error_seen`` and ``error_more`` cross to ``tck`` through ``u_sync_axi``, and
the TAP copies them into ``axi_copy``, which ``trst_n`` clears. The copy of
``error_seen`` returns to ``clk`` through ``u_sync_axi_echo``, and the status is
armed while it reads 0. The fields load only while the status is armed, with
``error_seen``, and the TAP captures them only while its copy of ``error_seen``
is 1, at least three ``tck`` edges after they loaded. They cannot load again
until that copy has fallen and its echo has reached ``clk``, so they are
stable whenever the TAP reads them, and need no synchronizer of their own.

``rst_n`` clears the flags and ``first_open`` and keeps the fields. During
``rst_n`` and for up to three ``tck`` periods after it falls, a read returns
the TAP's copy of the old flags with the old error's fields, or 0, never the
flag with cleared fields. If an error had been seen, the status re-arms two
``clk`` cycles after the copy reads 0, and error beats before that are not
recorded; if none had, it stays armed, and an error in the first cycle after
``rst_n`` is recorded. With ``tck`` stopped while the copy reads 1, a core
reset leaves the status disarmed until ``tck`` runs or ``trst_n`` is asserted.
``trst_n`` clears only the ``tck`` side: the copy, which arms the status, and the
synchronizer's two stages. The 14 ``clk`` registers are scan flops on the
chains, and the 6 ``tck`` registers stay off them, as the TAP's do.

The spares and hold repair stage
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each level's stage (``flow/eco/afc_slice.tcl``, ``flow/eco/afc_top.tcl``)
starts from the level's routed database and writes into ``build/eco/LEVEL``:

#. It reads the routed database and the sign-off's own parasitics of it,
   which ``signoff run ... --only parasitics`` extracts from the routed
   layout, and times it with the level's constraints.
#. It places the spare clusters, with every routed cell held in place.
#. In the top, it buffers the nets over their slew limit on these
   parasitics, and buffers next to its load each pin that the sign-off's slew
   check of the routed top finds over its limit (``make base-slews-top``,
   ``flow/eco/slew_pins.py``). The slices' feedthroughs of tied inputs carry
   constants that the stage's timer does not time, while the sign-off times
   them through the slices' arcs.
#. It repairs hold where the margin of 6 ps is missed, and legalizes the new
   cells alone. In the top every routed cell is locked during the repair, and
   the core clock's inputs are asked 12 ps more hold, because the flat
   timing check counts port budgets from the mean clock arrival over every
   register of the block, which at FF lies about 10 ps earlier than over the
   top's own.
#. It routes the touched nets again, keeps every other wire, and fills the
   rows.

The level's final, GDS and view steps then run on the new database as they
do on the routed one. ``signoff/eco/`` holds each final level's sign-off
configuration, with the locked limits and a ``[frozen]`` table against the
routed layout. Release 1.3's ECO scripts and patches
(``eco/read_errors_rtl.patch``, ``eco/read_errors.registers``,
``flow/eco/afc.tcl``, ``flow/eco/eco_cones.tcl``, ``flow/eco/eco_patch.py``)
stay in the tree and run at commit b6ce659.

Spare cells
~~~~~~~~~~~

Each cluster holds twelve cells: two INVx2, NAND2x1, NOR2x1, AOI22x1,
OAI22x1, XOR2x1, BUFx4, two SDFHx1 (the scan flop that the design's registers
use), TIEHIx1 and TIELOx1, all RVT. The cluster's TIELO drives every input of
the cluster, and every other output is open. The instances are named
``spare_NN_KIND``, with NN the cluster.

The clusters sit on a grid of square tiles, one in each tile that holds a
register or logic gate, at the tile's centre moved to within those cells. The
tile is the largest, up to 40 um, that gives at least 1% of the level's placed
cells as spares. ``make check-spares-slice check-spares-top`` measures the
distance from every register and logic gate to the nearest cluster's centre
(buffers, inverters, clock tree cells, ties and fill are left out).

=====  ========  =======  ===========  =================  ===============
level  clusters  tile     spare cells  of placed cells    worst distance
=====  ========  =======  ===========  =================  ===============
slice  26        30 um    312          1.00%              23.8 um
top    49        31 um    588          1.14%              21.9 um
=====  ========  =======  ===========  =================  ===============

These are the figures of release 1.4's layouts (runs/release-1.4.rst). Free
space allowed a cluster in every tile, so no region is left uncovered.

The spare flops hang on no clock tree and no scan chain. Their clock, data,
scan input and scan enable are tied low like every other spare input. On the
tree they would load its leaves, and on a chain they would rewire the
routed chains, which the frozen logic does not allow. A metal-only
fix that uses one connects its clock pin to the nearest leaf net, its scan
enable to that of a neighbouring chain flop, and its scan input and output
into the chain between two chain flops, so the fix keeps full scan. The scan
shift check names the spare flops and fails on any other register off a
chain, apart from those of the test clock and the reset flops kept out of
scan. The flat timing check leaves the spare flops' tied clocks and open
outputs out by name as well.

Spares count in the utilization, the SLVT share and the power that the
sign-off command reports. The size tables give them apart from the function's
cells.

Margin
~~~~~~

Each level's worst hold at FF must be at least 3 ps on the sign-off's own
parasitics. The stage reads those parasitics of the routed layout, on which
its own timer gives the worst hold at FF to within about a picosecond, and
repairs hold where 6 ps is missed: 34 buffers in the slice and 439 in the
top (release 1.4).
