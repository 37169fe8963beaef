Becard-AFC integration notes
============================

The block is a strip of 7:1, 1,216.6 by 171.5 um in run top-place-12, placed
between the reference cache to the north and the interpolator array to the
south. Its command port and TAP are on the west edge, AXI on the north edge
above the top logic, and each slice's lane on the south edge beneath that
slice. The decoder carries two blocks, one per decode pipe.

Power and bumps
---------------

The block is fed only from the VDD and VSS bumps above it, which alternate on a
50 um pitch. Its IR drop is signed off at the worst offset on the bump grid,
where only two bump rows fall on the die and the farthest cells lie about 60 um
from a row. You may place the block at any offset. At a better offset the drop
is lower. The block takes 1.8% of its 2.4% at peak power from bumps to slice
pins and 0.6% inside a slice, so chip-level drop above the bumps must be
budgeted separately.

Pin order
---------

The flow writes the order of the slice's pins along each edge, one file per
edge, as ``afc_slice.west.pins``, ``afc_slice.east.pins``,
``afc_slice.north.pins`` and ``afc_slice.south.pins`` in the slice's layout
folder. Each line gives the pin, its layer and its offset in um, west and east
edges from south to north, north and south edges from west to east. The block's
own edges follow this order:

* west, from north to south: the slices' scan chains and test controls, the top's
  scan chains, ``tck``, ``tms``, ``tdi``, ``tdo``, ``trst_n``, ``cmd_valid``,
  ``cmd_ready`` and ``cmd_data`` in bit order;
* north, over the top logic: the AXI ports;
* south, beneath each slice: that slice's lane, spread over its width in bit
  order.

The block's own per-edge files are not yet written by the flow.

Clocks and resets
-----------------

``clk`` is the core clock at 0.943 ns, shared with the AXI slave and the
interpolators. ``tck`` runs at 20 ns and is asynchronous to ``clk``. In scan
shift ``clk`` runs at 10 ns.

``rst_n`` must be held low for at least 16 ``clk`` cycles with the clock
running, and ``trst_n`` for at least 4 ``tck`` cycles. Apply both at power-up.
A core reset aborts a BIST run, and BIST must only be started with the block
idle.
``cmd_ready`` and ``m_axi_rready`` fall in the cycle that ``rst_n`` falls.
The lanes enter reset with the top's core and leave it 1 to 4 cycles after it
(lanes 0 and 1 first, 6 and 7 last). A lane valid can stay high up to 2 cycles
into reset, so an interpolator must ignore its lane while its own ``rst_n`` is
low and must not return initial credits.

Port timing
-----------

================  =================================================
interface         budget
================  =================================================
command           500 ps in and out
AXI               375 ps in and out
lanes             340 ps out, 340 ps on the credit input
================  =================================================

Inputs are modeled as driven by ``BUFx2_ASAP7_75t_R`` and outputs as loading
5 fF.

Rates
-----

The lanes deliver at most eight subblocks every 9 cycles (888.9 per 1000
cycles). The bench at commit adbfd5b measures these rates:

==========================================  ===============  ==========================
workload                                    AXI latency      subblocks per 1000 cycles
==========================================  ===============  ==========================
128x128 units, small spread (``fit_rate``)  24 cycles        888.9
128x128 units, small spread (``review``)    24 cycles        888.2
same (``review``)                           40 cycles        846.6
same (``review``)                           60 cycles        645.2
16x16 bi-predicted pairs (``lanes``)        12 cycles        210.9
==========================================  ===============  ==========================

Keep the AXI slave's latency near 24 cycles, which is what the 8-entry
descriptor table covers at the full rate. Small or bi-predicted units are bound
by the fill of one slice at a time, because both units of a bi-predicted
coding unit go to the same slice and the command port waits for its fill, as
the specification's throughput section derives. Size the interpolators' schedule for these
figures rather than for the lane rate alone.

The command port takes at most one beat every three cycles, and the source must
hold ``cmd_valid`` until its beat is taken. The command parser must lead the
block by 20 cycles, the bound from command acceptance to the first AR.

Hand-off views
--------------

The hand-off is the block's GDS, its abstract (LEF), its timing model
(Liberty), the netlist, its parasitics (SPEF) and the constraints (SDC) for
modes func, shift and bist, with the pin order of each edge. The SRAM
has only a typical timing view, so timing that rests on it is an estimate with
a 10% derate.
