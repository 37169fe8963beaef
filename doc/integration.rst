Becard-AFC integration notes
============================

The block ``afc`` is a strip of 1,180.44 by 167.13 um (197,287 um2, about
7.1:1), as routed in run top-route-18 with the slices of run slice-route-13
(release 1.4). It is placed between the reference cache to the north and the
interpolator array to the south. The command port, the TAP, the resets and the scan ports are on the
west edge. AXI is on the north edge above the top logic, the clock pin is on
the north edge midway along the slices, and each slice's lane is on the south
edge beneath that slice. The east edge has no pins. The top logic takes the
west end, slice 0 starts 71.712 um from the west edge, and the slices stand
138.672 um apart with channels of 10.21 um between them.

The decoder carries two blocks, one per decode pipe.

Pins
----

The hand-off gives the order of the pins along each edge in four files,
``afc.west.pins``, ``afc.east.pins``, ``afc.north.pins`` and
``afc.south.pins``. The flow writes them with the abstract, and they are
committed under ``views/``. Each line gives a pin, its layer and the offset of
its centre in um. Offsets on the west and east edges count from the south end,
and on the north and south edges from the west end. The groups below are read
from the files of top-route-17, which equal those of top-route-16.

.. list-table::
   :header-rows: 1
   :widths: 8 46 7 10 29

   * - edge
     - pins, in order along the edge
     - count
     - layers
     - offset (um)
   * - west
     - ``cmd_data[127]`` to ``cmd_data[0]``, ``cmd_ready``, ``cmd_valid``
     - 130
     - M4, M6
     - 2.796 to 103.116
   * - west
     - ``trst_n``, ``tdo``, ``tdi``, ``tms``, ``tck``
     - 5
     - M4, M6
     - 103.824 to 107.148
   * - west
     - the top's scan chains, ``scan_out[35]`` and ``scan_in[35]`` first, to
       ``scan_in[32]``
     - 8
     - M4, M6
     - 107.916 to 113.292
   * - west
     - ``rst_n``, ``test_mode``, ``scan_en``
     - 3
     - M4, M6
     - 114.000 to 115.884
   * - west
     - the slices' scan chains, ``scan_out[31]`` and ``scan_in[31]`` first, to
       ``scan_in[0]``
     - 64
     - M4, M6
     - 116.560 to 165.612
   * - north
     - AR channel, ``m_axi_araddr[0]`` to ``m_axi_arvalid``
     - 60
     - M5
     - 2.028 to 12.684
   * - north
     - R channel, ``m_axi_rdata[0]`` to ``m_axi_rvalid``, with ``m_axi_rready``
     - 266
     - M5
     - 12.876 to 60.444
   * - north
     - ``clk``
     - 1
     - M5
     - 620.556
   * - south
     - lane N (N = 0 to 7), ``laneN_data[0]`` to ``laneN_data[103]``,
       ``laneN_valid``, ``laneN_credit``
     - 106 each
     - M5
     - 73.452 + 138.672 N to 197.004 + 138.672 N
   * - east
     - none
     - 0
     -
     -

The AXI pins run in name order, each bus from bit 0. Lane 0 spans 73.452 to
197.004 um and lane 7 spans 1,044.156 to 1,167.612 um.

The clock pin stands midway between the clock pins of slice 0 and slice 7,
where the block's clock tree has its root, so that every slice is half the
strip's length from it at most. Bring the chip's clock to it from the north,
across the reference cache's edge.

Second block
~~~~~~~~~~~~

The second block can stand in the same orientation as the first or mirrored
about its vertical axis (``FN`` in DEF). Both keep AXI toward the cache and
every lane toward the interpolators, which no rotation and no mirror about the
horizontal axis does. Place the second block in the same orientation unless
your floorplan needs its command port on the east. The pin order files, the
abstract and the timing views then apply to both blocks unchanged.

In a mirrored copy the west pins lie on the east edge, lane 7 comes first from
the west and lane 0 last, and every bus on the north and south edges runs from
east to west. The pin order files describe the unmirrored block, so for a
mirrored copy you read the north and south offsets from the other end. A pin
listed at offset x lies 1,182.006 um less x from the copy's west edge. The west
edge's offsets still count from the south. The width is a whole number of
placement sites (21,889 of 0.054 um), and the mirrored M5 pins fall on the same
M5 tracks, so a mirrored copy placed on the site grid keeps its pins on your
tracks. The abstract declares no symmetry, so give a mirrored copy its
orientation explicitly.

Clocks and resets
-----------------

``clk`` is the core clock at 0.943 ns, shared with the AXI slave and the
interpolators. In scan shift it runs at 10 ns. ``tck`` runs at 20 ns and is
asynchronous to ``clk``. Both clocks are timed with 28 ps of setup and 8 ps of
hold uncertainty.

Balance the chip's clock tree to the block's insertion delay below. It was
measured flat, with every slice's netlist and parasitics, at every register
and SRAM clock pin of the block (``make measure-eco`` on release 1.4's final
layouts). The mean is
taken midway between the early and the late arrival, and the latest late
arrival is the largest delay from the ``clk`` pin to any clock pin.

======  ================  =====================  =====================
corner  mean arrival      spread of all pins     latest late arrival
======  ================  =====================  =====================
SS      461.3 ps          444.2 to 505.6 ps      543.3 ps
TT      364.6 ps          347.8 to 403.5 ps      432.8 ps
FF      313.5 ps          295.4 to 350.3 ps      375.1 ps
======  ================  =====================  =====================

The latest late arrival is at the dispatch register (``u_dispatch.bus_pass_rows``
at SS and TT, ``u_dispatch.bus_base_x`` at FF). The port budgets count from a
register near the mean (see below). ``tck`` reaches its 324 registers, 6 of
them the read status's, after 104.0 to 107.9 ps at SS.

``rst_n`` is asserted asynchronously and released through a two-flop
synchronizer, so ``clk`` must run during the reset. ``test_mode`` bypasses the
synchronizer. Apply both resets together at power-up. Either can also be
applied alone, with the effects below.

.. list-table::
   :header-rows: 1
   :widths: 10 18 72

   * - reset
     - minimum length
     - applied alone
   * - ``rst_n``
     - 16 ``clk`` cycles
     - ``cmd_ready`` and ``m_axi_rready`` fall in the cycle that ``rst_n``
       falls, so no input transfer is taken. Each lane valid falls at the first
       ``clk`` edge after ``rst_n`` falls, or at the second where ``rst_n``
       falls just before an edge. Lanes 0 and 1 leave reset 1 cycle after the
       top's core, lanes 2 and 3 after 2, lanes 4 and 5 after 3 and lanes 6
       and 7 after 4, each slice holding 8 credits again. A unit in flight is
       lost, and the AXI slave, which shares ``rst_n``, must drop its
       outstanding bursts: a beat of one returned after the reset would be
       taken for a later burst with the same ID. A BIST run is aborted and stays aborted until you write run 0
       and then run 1. The TAP and ``BIST_CTRL`` are not reset, a held record
       is kept, and the readout waits for acknowledge low.
   * - ``trst_n``
     - 4 ``tck`` cycles
     - The TAP and ``BIST_CTRL`` are reset, and the instruction register
       returns to IDCODE. Run falls, so the engines return to idle through the
       synchronizers, and a pending record is dropped. The core is not reset.
       The TAP's copy of the read status is cleared, which arms the status.

With ``rst_n`` alone the read status's flags are cleared and the first
error's ``rid`` and ``rresp`` are kept (see Read errors below).

An interpolator must ignore its lane while its own ``rst_n`` is low and must
not return initial credits. A core reset aborts a BIST run, and BIST must only
be started with the block idle.

Port timing
-----------

Every port budget counts from the clock pin of the register nearest the block's
mean clock arrival, which each mode's constraints in the hand-off name. The
command, AXI and lane budgets are locked in the block's limits. The constraints
set the others. Every minimum delay is 0.

.. list-table::
   :header-rows: 1
   :widths: 12 44 22 22

   * - interface
     - ports
     - input delay
     - output delay
   * - command
     - ``cmd_valid``, ``cmd_data`` in, ``cmd_ready`` out
     - 500 ps
     - 500 ps
   * - AXI
     - ``m_axi_*``
     - 375 ps
     - 375 ps
   * - lanes
     - ``laneN_credit`` in, ``laneN_data`` and ``laneN_valid`` out
     - 340 ps
     - 340 ps
   * - scan
     - ``scan_en``, ``test_mode``, ``scan_in`` in, ``scan_out`` out
     - half the ``clk`` period
     - half the ``clk`` period
   * - TAP
     - ``tms``, ``tdi`` in, ``tdo`` out, to ``tck``
     - 10 ns
     - 5 ns
   * - resets
     - ``rst_n``, ``trst_n``
     - at most 943 ps from the port, no hold check
     -

The tester drives ``tms`` and ``tdi`` on the falling edge of ``tck``, and
``tdo`` changes on the falling edge. In scan shift ``rst_n`` is driven like a
scan input and takes the scan budget. Sign-off models every input as driven by
``BUFx2_ASAP7_75t_R`` and every output as loading 5 fF. The timing views leave
the driving cells out, so your own drivers apply.

Power and bumps
---------------

The block is fed only from the VDD and VSS bumps above it, which alternate on a
50 um pitch and feed its M9 straps. Its power in the workload run of release
1.4 is 280.0 mW, at the typical corner in mode func. That run sends 128x128
units at the widest spread inside the fallback threshold, the peak load that the
specification names. Each slice counts with the 33.01 mW of its own run.

That sign-off figure counts each SRAM at its Liberty power at the workload
(3.0 mW on average) plus the 4 mW that the slice's limits add for every SRAM,
7.0 mW an SRAM and 224.0 mW for the 32. The specification gives 4 mW an SRAM,
128.0 mW for the 32. For the chip's power budget, take the block at 184.1 mW:
its logic, 56.1 mW, with every SRAM at 4 mW. The drop below is judged at the
sign-off figure, the larger current, so it is conservative.

The limit is 3% per rail at 1.25 times the peak power. Static drop is linear in
current, so that is 2.4% at the peak, split as 1.8% from the bumps to the slice
pins and 0.6% inside a slice.

======  ======================  =====================  ===========  ==================
rail    top, bumps to slice     slice, pins to cells   sum at peak  sum at 1.25 times
        pins (limit 1.8%)       (limit 0.6%)                        peak (limit 3%)
======  ======================  =====================  ===========  ==================
VDD     1.32% (9.25 mV)         0.275%                 1.60%        1.99%
VSS     1.33% (9.31 mV)         0.301%                 1.63%        2.04%
======  ======================  =====================  ===========  ==================

The figures are from the whole runs of release 1.4. The sum is an upper bound,
because the worst points of the two levels need not lie behind one another.

The drop is judged at the worst offset of the bump array, with the first VDD
bump at (35.00, 61.75) um from the die's south-west corner. There only two
rows of each net fall on the die, and the farthest cells lie 61.8 um from a
VDD row and 70.6 um from a VSS row. The offset was chosen as the worst by the
distance from any point of the die to its nearest bump of each net, over one
whole period of the array in both directions. You may therefore place the
block at any offset, and a copy mirrored about its vertical axis meets the same
array at another offset. Chip-level drop above the bumps must be budgeted
separately.

Rates
-----

The lanes deliver at most eight subblocks every 9 cycles (888.9 per 1000
cycles). The bench runs of release 1.4 measured these rates, the same as
release 1.3's. The ``unit_rate`` run measures
streams of units whose unions fit across unit boundaries, with 24 cycles from
the AR handshake to the first beat (``tests/run_unit_rate.sh``):

===================================================================  ===========  ===============  ===============================
workload                                                             AXI latency  subblocks per    bound
                                                                     (cycles)     1000 cycles
===================================================================  ===========  ===============  ===============================
128x128 units, small spread (``fit_rate``)                           24           888.9            lanes
same (``review``)                                                    24           888.2            lanes
same (``review``)                                                    40           846.6            AXI latency, not analysed
same (``review``)                                                    60           645.2            AXI latency, not analysed
16x16 bi-predicted pairs on neighbouring slices in turn (``lanes``)  12           218.6            fill of one slice at a time
40 random 128x32 units, one pass each (``unit_rate``)                24           826.9            fill at each unit boundary
26 128x128 units, a stream (``unit_rate``)                           24           887.7            fill at some pass boundaries
===================================================================  ===========  ===============  ===============================

Units whose unions fit do not reach the lanes' rate across unit boundaries. A
half takes the next pass's fill only once it is free in every slice, so the
next unit's first fill must finish within the read of one pass. A one-pass
128x32 unit is read in 288 cycles, and its successor needs the AXI latency
plus one cycle a beat plus one from its free half, and 30 cycles or more in
the start and return paths: at seed 1 234 to 275 beats and 30 to 70 cycles,
and over 32 draws up to 284 beats and 82 cycles. The ``unit_rate`` figure
moves with the draw of units: the same stream at 32 simulator seeds gave
805.3 to 833.1 (mean 820.4), against the table's 826.9 at seed 1 (run
unit-rate-seed-1). Take 805 as the figure to plan with for streams of such
units; a draw below it is not ruled out. With the present buffer rules and
pass layouts their fills allow no more than 872.4 to 881.7 on those draws
(runs unit-boundary-1 and unit-rate-seed-1).

The ``lanes`` rate depends on which units the bench draws, not on the
design's start state: the run's 48 units take their motion vectors from the
simulator's seed, and 32 different draws gave 209.2 to 225.6 (mean 216.1) on
release 1.2's and release 1.3's designs (runs/lanes-seed-1.rst). Take 209 as the
figure to plan with for pairs on neighbouring slices in turn.

Keep the AXI slave's latency near 24 cycles, which the 8-entry descriptor
table of each slice carries at about the full rate. A request holds its entry
from its issue until its last beat is written. Two limits grow with the
latency, the 8 entries of each slice and the 32 AXI IDs, of which about 22 are
in use at 24 cycles. Which of them sets the rates at 40 and 60 cycles has not
been analysed.

Units that follow each other into one slice are bound by the fill of that
slice. A slice starts a unit only when no pass of its own is still filling, and
the parser accepts commands in order, so a command for a slice that is still
filling holds the command port and every command behind it. Both units of a
16x16 bi-predicted coding unit go to the same slice, so each pair costs the
fill of its first unit. About 235 subblocks per 1000 cycles are derived for an
AXI latency of 12 cycles and 186 for 24 (Becard-AFC specification, section
Throughput). That estimate is fitted to the ``lanes`` run and one simulation at
24 cycles, and it has not been checked on other unit sizes. Pairs that follow
each other into one slice are bound by that slice alone, because each unit
there starts only when the unit before it has filled and a half of the slice is
free. Every unit then costs a whole fill, not only the first of each pair. Small
uni-predicted units spread over different slices are bound by the AXI return
in the table of bounds (Becard-AFC specification, section Throughput),
counting the beats that their layouts fetch, wherever that bound lies below the
lanes', as it does for 16x16 and 32x32 units with small spread. Size
the interpolators' schedule for these figures rather than for the lane rate
alone.

The command port takes at most one beat every three cycles, and the source must
hold ``cmd_valid`` and the beat until it is taken. A unit's first AR leaves at
most 20 cycles after its command is accepted in every run of the bench that
the sign-off runs, which measured 19 cycles for a unit in slice 7. Under a
load of units for all eight slices accepted close together while every
slice streams, some first ARs leave 21 cycles after acceptance (Becard-AFC
specification, section Latency).

Read errors
-----------

From release 1.3 the block records AXI read errors. A beat with ``rresp[1]``
set (SLVERR or DECERR) is delivered like any other beat, and the block keeps
the first such beat's ``rid`` and ``rresp``, a flag that an error was seen and
a flag that another failing burst followed. You read them through the TAP in
AXI_STATUS at IR ``0101`` (9 bits, read-only): [0] ``error_seen``, [1]
``error_more``, [3:2] ``rresp``, [8:4] ``rid``. The interface description
gives the rules under AXI use and Resets. In short:

* Read AXI_STATUS after a run, or poll it. A read returns no error or the
  fields of one real error beat, never a mix.
* ``rst_n`` clears the flags and keeps the fields. After an error has been
  seen, the status re-arms only when the TAP side has read the cleared flag
  and echoed it back, within about three ``tck`` periods and two ``clk``
  cycles, and error beats before that go unrecorded.
* Keep ``tck`` running, or assert ``trst_n``, across a core reset if you need
  errors recorded right after it: with ``tck`` stopped while the TAP's copy
  reads 1, the status stays disarmed until ``tck`` runs or ``trst_n`` is
  asserted.
* ``trst_n`` clears only the TAP side.

No port, pin or timing budget changes with the read status.

Spare cells
-----------

Both levels carry spare clusters for metal-only fixes, 1% of their placed
cells, each within 40 um of every register and logic gate of its level. A
cluster holds two INVx2, NAND2x1, NOR2x1, AOI22x1, OAI22x1, XOR2x1, BUFx4,
two SDFHx1, TIEHIx1 and TIELOx1, named ``spare_NN_KIND``. Every input is tied
low by the cluster's TIELO and every other output is open. The spare flops
hang on no clock tree and no scan chain: a fix that uses one connects its
clock to the nearest leaf net and stitches it into a chain between two chain
flops. The specification's section on read errors, spares and hold repair
gives the grid.

Hand-off views
--------------

The views come from the final layouts, after each level's spares and hold
repair: ``make handoff-eco-top`` writes them into ``build/eco/afc/layout``,
with the final slices' views in ``build/eco/afc_slice/layout``. Release 1.4's
slice is smaller than release 1.3's, so the pin order files of the north,
south and west edges differ from release 1.3's and the abstract with them.
The sign-off's ``rebuilt`` check compares the built pin order files with
those committed under ``views/`` and passes, and ``make check-views-eco``
checks the nine Liberty views, the abstract and the pin order files against
the final layout (849 items pass, and 792 timing figures agree within 1.46 ps).

``make handoff-top`` writes the same views from the routed top before the
spares and hold repair. They are:

.. list-table::
   :header-rows: 1
   :widths: 14 24 62

   * - view
     - file
     - how it is made
   * - layout
     - ``afc.gds``
     - Streamed from the final DEF with the slices' GDS merged in. The SRAMs
       (``fakeram_256x128``) are empty cells, because the kit gives them only
       an abstract. The pin shapes are copied to the drawn layers and labelled.
   * - abstract
     - ``afc.lef``
     - Written from the final layout. It obstructs M1 to M9 over the whole die,
       and its VDD and VSS pins include the M9 straps.
   * - timing
     - ``afc_MODE_CORNER.lib``
     - One Liberty view for each sign-off mode (func, shift, bist) at each
       corner (slow, typical, fast), nine in all. Each is written in a session
       of its own with that corner alone loaded, from the parasitics and the
       mode's constraints without the port driving cells.
   * - netlist
     - ``afc.v``
     - The final netlist without fill and tap cells.
   * - parasitics
     - ``afc.spef``
     - One extraction, because the kit has one set of wire rules for every
       corner.
   * - constraints
     - ``afc_MODE.sdc``
     - The constraints of each mode as read on the extracted wires, with the
       register that the port budgets count from named. The source finds that
       register with a helper script that you do not have.
   * - pin order
     - ``afc.west.pins``, ``afc.east.pins``, ``afc.north.pins``,
       ``afc.south.pins``
     - Written with the abstract, one file per edge, and committed under
       ``views/``.

The SRAM has only a typical timing view. The slices time their paths through
the SRAMs from it with a 10% derate at every corner, which lengthens the late
arcs and shortens the early ones, and raises the setup and hold checks at the
SRAM inputs by 10%. Their power and drop
count 4 mW per SRAM. The slices' timing through the SRAMs, the power and the
drop above are therefore estimates. No port path of the block passes through an
SRAM, because every input is registered at the port or behind a synchronizer
and the slices register the SRAM outputs.
