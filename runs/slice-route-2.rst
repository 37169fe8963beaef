Slice routing: the grid at row ends
===================================

Runs slice-route-8 and slice-route-9 took ``afc_slice`` from synthesis of the
current RTL (clock gates on the wide register banks, the start-ready rule after
a half is released, the pass handoff at open, the MBIST reset) to GDS and the
timing views. The netlist has 28,741 cells, down from 34,495 in runs 6 and 7,
so the floorplan sized a smaller core (19,931.7 um2 against 21,055.1 um2).
Both runs used the same netlist and settings apart from the slice's M5 strap
pitch: 2.7 um in slice-route-8 and 5.4 um, as before, in slice-route-9. A pass
from the floorplan to the views takes about three minutes on four threads.

Static drop
-----------

The whole sign-off run on slice-route-7 missed the slice's 0.6% share of the
static drop by a hundredth of a point::

   ir     drop/VDD: 0.609 % (at most 0.6), 4.26 mV at clkbuf_leaf_1_clk (11.448, 80.73)
   ir     drop/VSS: 0.60286 % (at most 0.6), 4.22 mV at clkbuf_leaf_60_clk (62.154, 75.6)

Both cells stand at the end of a row that an SRAM cuts short, in the band
between the macros. The segment currents of that run show where the drop lies.
The leaf buffer at x = 11.45 um draws about 30 uA through the single via stack
from M2 to M5 at x = 6.97 um, and the current runs 4.5 um east along the rails
to it::

   M2,6.9300,80.7300,M3,6.9720,80.7300,3.050e-05
   M4,6.9720,80.7300,M5,6.9720,80.7300,3.050e-05
   M2,8.0100,80.7300,M2,8.2260,80.7300,1.557e-05

The next core strap, at 12.18 um, lies over the SRAM's keep-out where no rail
reaches it. The M1 and M2 rails are 18 nm wide and give about 28 ohm/um
together, so the rail run accounts for about 3 of the 4.26 mV and the via stack
(three, two and two cuts) for about 0.6 mV. The worst cells outside the band
were of the same kind, large buffers midway between two stacks 5.4 um apart.

The M5 straps of the core grid now have a pitch of 2.7 um, half that of the M6
straps, which stay the block's supply pins. A cell in a full row is then within
1.35 um of a stack, and one at a row end within 2.7 um. The SRAM grid is
unchanged.

=============  ========  ============  ========  =============  =============
run            M5 pitch  netlist       power     VDD drop       VSS drop
=============  ========  ============  ========  =============  =============
slice-route-7  5.4 um    34,495 cells  41.1 mW   0.609% (4.26)  0.603% (4.22)
slice-route-9  5.4 um    28,741 cells  34.4 mW   0.525% (3.67)  0.493% (3.45)
slice-route-8  2.7 um    28,741 cells  34.7 mW   0.420% (2.94)  0.325% (2.27)
=============  ========  ============  ========  =============  =============

Drops are in percent of 0.7 V with millivolts in parentheses, from
``signoff run --only power,ir`` (``--only slack,electrical,ir`` for
slice-route-8). The current RTL alone took the drop to 0.525%, since the
workload's power fell from 41.1 to 34.4 mW, and the denser straps took it to
0.420%. The average drop halved, from 0.111 mV to 0.056 mV. The worst cells of
slice-route-8 are an output buffer in the gap between the SRAM pairs and a clock
buffer in the channel of half 0::

   drop/VDD pass 0.41986 % (at most 0.6), 2.94 mV at output1360 (68.229, 105.57)
   drop/VSS pass 0.325 % (at most 0.6), 2.27 mV at clkbuf_3_6__f_clk (40.824, 106.92)

Each via stack also puts M3 and M4 landing pads on every rail it crosses, so
the denser grid costs horizontal tracks. Global routing of slice-route-8 found
818 gcell edges over the adjusted capacity, against 85 for slice-route-9, all
with free tracks, and detailed routing and the routed ECO ended with no router
violation.

The north and south pins on M5 keep clear of the straps, so seven of the 15
north pins and 11 of the 106 south pins moved by one to four tracks. The west
and east bus pins are unchanged. The top must be placed again with the new
abstract and pin lists.

Clock tree
----------

The unit's row count (``u_unit.unit_rows_q``) now sits behind the unit
register's clock gate, and the tree step stopped on it, since an early clock
for a gated register would skip the gate. Only ``u_unit.next_row_q`` is now
clocked one level early. The field sums into ``u_layout`` remain among the
worst paths but meet setup.

=============  ========  ========  =========  ======  ================
run            WNS (ps)  TNS (ps)  hold (ps)  SLVT    stage
=============  ========  ========  =========  ======  ================
slice-route-9  23.9      0         10.4       14.8%   5_2_eco
slice-route-8  7.9       0         8.7        13.1%   5_2_eco
slice-route-8  26.0      0         8.6        13.1%   sign-off
=============  ========  ========  =========  ======  ================

In the flow's own timing of slice-route-8 the worst path is the return bus
feedthrough to ``ret_east_o[268]`` (+7.9 ps). Sign-off reads +26.0 ps at the
slow corner in modes func and bist, from ``dsp_west_i[244]`` to
``u_unit.decode_col_right_q[1]``, and +8.6 ps of hold at the fast corner, from
``u_mbist.record_kind[1]`` to ``u_mbist.record_expect[2]``. Setup in mode shift
has 2.40 ns to spare.

Whole sign-off run
------------------

One whole ``signoff run signoff/afc_slice.toml`` on slice-route-8 passed the
lock, design, size and bench checks, and every other check that finished
failed only on its pending row, which no longer covers a fault, except one::

   clocks  slew/func/TT: 64.12 ps (at most 60), u_read.u_reader.setup_col_bits[2]$_DFF_P_/CLK; 2 of 5825 pins over

The run was stopped before its mutant and record checks ended, so it gave no
verdict line; the slice's mutants pass in the bench check of CI. The same two
pins fail in modes shift and bist. Their leaf net
``clknet_leaf_43_clk`` drives 32 registers, and the clock step then hung the
clock pin of ``u_sram2`` on it as well. The SRAM pins need a leaf with room
for them, or a buffer of their own as the early registers have. The run
reported 34.7 mW at the workload, the drops above, and an RTL comparison in
which 309 of 19,021 compare points rest on 20,000 random cycles rather than a
proof.

Not checked
-----------

Power and drop rest on the SRAM's typical view and the 4 mW counted for each
SRAM, so they are estimates. The top has not been placed with the new abstract.
