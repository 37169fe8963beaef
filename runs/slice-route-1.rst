Slice routing: first runs
=========================

Runs slice-route-1 to slice-route-7 took ``afc_slice`` from its placement
through the clock tree, repair after the tree at the slow and fast corners,
global and detailed routing, the routed ECO, fill, GDS and the timing views
(``make route-slice``, ``gds-slice`` and ``views-slice``). Every run routed on
M2 to M6 with no global routing overflow (at most 94 gcell edges over the
adjusted capacity, all with free tracks) and ended detailed routing and the
ECO with no router violation where it was counted. A whole pass from the
placement to the views takes about ten minutes on four threads.

Runs 1 to 3 used the netlist of 34,344 cells (descriptor table of 8 entries,
placement slice-place-6). Runs 4 and 5 used a later RTL of the working tree
(35,219 cells), and runs 6 and 7 a later one again, which holds commit
e82b2c8 (34,495 cells).

Clock tree
----------

Run slice-route-1 built the tree from LVT buffers, with the SRAM clock pins
taken off before the tree and hung on the nearest register's leaf net after
it. Its latency was 221 to 230 ps at the slow corner, and the 5% derates on the
part of it that launch and capture do not share cost each long path about
20 ps::

   u_unit.unit_rows_q[1] -> u_layout.field_y_q[3][31]   slack -28.5
   logic 789.1  buffer 23.2  wire 41.7  skew -21.4  uncertainty 28.0

Run slice-route-2 built the tree from SLVT buffers, which cut the latency to
168 to 186 ps, and routed at -15.0 ps instead of -28.5 ps.

The SRAM inputs meet hold at the fast corner by 23 ps or more without hold
buffers, because every SRAM input comes through the BIST select logic (three
gates), and the SRAM clock pins, hung on leaf nets, see the clock about 10 ps
after the latest register.

Early registers
---------------

In slice-route-2 the failing paths nearly all started at two bits of the unit's
row count (197 and 161 of the 400 worst paths from ``u_unit.unit_rows_q[1]``
and ``[2]``), and ended in the field sums ``u_layout.field_x_q`` and
``field_y_q``. The inputs of those registers had 74 ps to spare. Run
slice-route-3 clocked ``u_unit.unit_rows_q`` from the net above its leaf
buffer, and the worst paths then started at ``u_unit.next_row_q``, whose inputs
had over 160 ps to spare. From run slice-route-4 on both registers are clocked
early. Slice-route-4 also took the RTL that shortens these paths, and met
setup by 18.7 ps.

Clock slew and port buffers
---------------------------

The sign-off check of slack and electrical rules on slice-route-5 passed in
every mode and corner (setup +41.1 ps, hold +8.1 ps), but 236 ports met logic
directly (``port_buffers``), and leaves of 64 registers on BUFx8 gave 75 ps of
clock pin slew at the typical corner, against a limit of 60 ps. Run
slice-route-6 buffered every port at placement and limited leaves to 32
registers, but the tree then drove leaves of 25 registers from BUFx4 (81 ps),
the early registers hung directly on a BUFx16f net reached 67 ps, and setup
repair had turned 15 port buffers into inverters. Run slice-route-7 keeps
BUFx4 out of the tree, gives each group of early registers a BUFx8 of its own,
and buffers the remaining bare ports in the routed ECO (10 ports).

=============  ========  ========  =========  =============  ======  =========
run            WNS (ps)  TNS (ps)  hold (ps)  clock slew TT  SLVT    stage
=============  ========  ========  =========  =============  ======  =========
slice-route-1  -28.5     -810.9    8.2        not measured   31.0%   5_2_eco
slice-route-2  -14.7     -154.2    7.7        not measured   30.7%   5_2_eco
slice-route-3  -17.1     -526.3    8.4        not measured   30.2%   5_2_eco
slice-route-4  18.7      0         7.9        not measured   19.8%   5_2_eco
slice-route-5  41.1      0         8.1        75.7 ps        19.6%   sign-off
slice-route-6  11.4      0         7.1        81.1 ps        13.7%   5_2_eco
slice-route-7  25.2      0         9.1        under 60 ps    11.6%   sign-off
=============  ========  ========  =========  =============  ======  =========

Figures at the stage 5_2_eco are the flow's own, on extracted wires. Those
marked sign-off are from ``signoff run --only slack,electrical``, whose only
failures were pending rows for slack and electrical that no longer cover a
fault.

Whole sign-off run
------------------

One whole ``signoff run signoff/afc_slice.toml`` on slice-route-7 passed every
check of the layout on its own terms: placement, macros, grid, routing (no
router violation), DRC, LVS by net trace, parasitics, corners, slack, clocks,
electrical, constraints, equivalence and the netlist simulation. Each of those
failed only on its pending row, which no longer covers a fault. What is still
missed::

   ir     drop/VDD: 0.609 % (at most 0.6), 4.26 mV at clkbuf_leaf_1_clk (11.448, 80.73)
   ir     drop/VSS: 0.60286 % (at most 0.6), 4.22 mV at clkbuf_leaf_60_clk (62.154, 75.6)
   rtl    84 of 5806 registers' next states differ from the RTL
   structure  1 unread inputs not listed: test_mode

The static drop exceeds the slice's 0.6% share by 0.01 point at two clock leaf
buffers in the SRAM band. The grid of the slice was not changed in these runs.
The register differences come from RTL that changed in the working tree after
this netlist was synthesized (the MBIST address registers, among others, were
renamed), while the final netlist was proved equal to the synthesized one. The run
reported 41.1 mW at the workload, a die of 21,690 um2 and 39,529 timed
endpoints. Coverage and mutants are open under their own rows.

Not checked
-----------

The clock pin slew was measured with the flow's typical Liberty and extraction,
not by the sign-off clocks check. Hold at the SRAM pins rests on the SRAM's
typical view with a 10% derate, so those figures are estimates. The RTL moved
under runs 4 to 7, so their figures compare the flow's settings only in part.
