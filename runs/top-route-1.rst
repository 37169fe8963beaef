Top routing: a clock trunk for the strip
========================================

Runs top-route-1 to top-route-13 took ``afc`` from placement to GDS and the
hand-off views for the first time. Runs 1 to 9 use the netlist of ``make
synth-top`` at 1cb9338 (42,732 cells), runs 10 to 13 that of a8292af, which
gates the slices' scan pins with ``scan_en`` (42,573 cells). All use the
slice's final views in ``build/afc_slice/layout`` as the slice flow wrote them
with the SRAM clock buffers of f304b86: the LEF, and Liberty at the slow,
typical and fast corners. The floorplan and placement scripts are those of
top-place-12. On the new abstract the placed top had +54.3 ps of setup with
ideal clocks (+53.5 ps from top-route-7 on, +37.3 ps in top-route-12),
channels of 10.10 um, and ``scripts/check_floorplan`` passes. Each stage ran on eight
threads, and a pass from the floorplan to the timing views takes about seven
minutes.

==============  ===============================================================
run             change against the run before
==============  ===============================================================
top-route-1     the tree builder alone, on the whole clock net
top-route-2     own trunk, clusters and delay buffers (RVT), fences kept
top-route-3     fences opened after placement, SLVT delay buffers
top-route-4     M9 straps at 12.5 um, lane nets kept free of repair
top-route-5     slices clocked 8 ps after the top, credit inputs repairable
top-route-6     ports buffered before repair
top-route-7     lane buffer rows under the slices, reset delayed, setup margin
top-route-8     M8 and M9 straps every 6.4 um, M7 over the slices every 5.4 um
top-route-9     the whole reset delayed by two buffers more
top-route-10    netlist of a8292af, reset pins found behind the reset's buffers
top-route-11    scan path stitched from stage 3 westward
top-route-12    chains begin and end in the top logic, lane outputs take hold buffers
top-route-13    constraints read on extracted wires in the ECO and final step
==============  ===============================================================

Clock tree
----------

The slices carry their own tree, 207 ps at the slow corner (midway between the
``min_clock_tree_path`` and ``max_clock_tree_path`` of their slow view), so the
top must clock each slice pin that much before its own registers. The tree
builder, given the whole clock net with the slices' insertion delay, built 17
levels and spread the registers over 341 ps (top-route-1): latency 481.2 to
821.9 ps, 15,631 um of clock wire, 48.0 ps of slew at the worst register.
Its trunk to the east end was slow, and it delayed the slice pins to make up
for it: slice 1's pin at 450 ps, stage 1's registers at 863 ps, about 190 ps
after slice 1's own registers. Without the insertion delays the spread was
480 ps (top logic at 370 ps, stage 3 at 777 ps), and a shorter buffer distance
gave 459 ps.

The clock now runs on a trunk that the clock step places itself: a root buffer
at the clock port and twelve BUFx24 along the corridor, 105 um apart, up to
slice 7's clock pin. Each stage forms a cluster with the two slices it feeds,
and the top logic joins the cluster of stage 0. A cluster branches off the
trunk once, above its west slice. Below the branch hang a buffer at each slice
clock pin and the roots of the register trees (top logic, each stage's free
registers, each stage's two clock gates), and the tree builder builds only
those register trees. Delay buffers then even out the clusters ahead of their
branch buffers, and the groups inside each cluster ahead of their own drivers,
in three rounds that measure again each time. The groups end within 15 ps of
each other at 757 to 770 ps (``reports/3_1_cts.groups.rpt``). Slice 7's pin
sets that latency: the trunk reaches it at about 570 ps.

The delay buffers of top-route-2 were BUFx2 in RVT. Balanced at the slow
corner, the clusters then drifted apart at the fast one, since the tree is
SLVT. They are SLVT now. The root was a BUFx24 at first, whose input took the
port's driver 65 ps and itself 96 ps; a BUFx8 there cut the latency from 880 to
770 ps.

Fences
------

In top-route-2 setup repair ended at -167.5 ps on the request lanes into stage
0, and the path showed why::

   u_slice0/req_west_o[143] (afc_slice)            145.2  1233.0
   load_slew16854/Y (BUFx3_ASAP7_75t_SL)           124.8  1357.8   placed at (207.8, 4.6)
   ... 14 further buffers up the channel, along the corridor and down ...
   _070921_/Y (INVx8_ASAP7_75t_SL)                 148.5  1874.8

The pin sits at (77.1, 23.3) beside stage 0's fence, but a region holds only
its group's cells, so the slew buffer went to the nearest free rows, the
channel east of slice 0, and the net came back over the corridor. The clock
step now removes the five fences, which have served their purpose once the
cells are placed. The same run with the fences open met setup (+17.9 ps) and
hold (+5.1 ps) after repair.

Lanes
-----

Global routing of top-route-3 failed on horizontal congestion along the die's
south edge beneath slices 2 to 4: 1,257 gcells, each with 38 tracks asked for
and 25 free, all of them crossed by lane nets such as ``lane2_data[54]``.
Hold repair had put 202 buffers on lane outputs, and with no rows beneath the
slices they stood in the channels, so each lane wire ran sideways under its
slice. In top-route-4 the lane nets were kept from repair. The lane data then
missed hold by up to 4.4 ps at the slow corner, and the lane credits, which
had no buffer either, by up to 31.8 ps at the fast corner::

   lane5_data[24] (output)                 802.50  798.08   -4.42 (VIOLATED)
   u_slice7/lane_credit (afc_slice)        474.74  442.93  -31.81 (VIOLATED)

The slices' registers are now clocked 8 ps after the top's, and the credit
inputs may take hold buffers again (eight nets). The first sign-off check of
top-route-6 also failed the lane outputs for having no buffer at the port::

   fail port_buffers: 840 ports meet logic with no buffer or pad between: lane0_data[0], ...

Top-route-7 therefore leaves two rows below each slice, clear of its 1.08 um
halo (1.62 um, so the die grows from 167.13 to 168.75 um). Every port now gets
a buffer before repair, the lane buffers stand in those rows right under
their pins, and only then are the lane nets kept from repair.

Ports
-----

In top-route-5 the routed ECO ended at -15.8 ps on command inputs into the
parser. The port buffers were added after setup repair, and hold repair had
already padded these paths::

   cmd_data[41] (in)                                 2.2  1289.3
   port_buffer29005/Y (BUFx2_ASAP7_75t_R)           48.0  1337.3
   _077656_/Y (AO32x1_ASAP7_75t_R)                  61.8  1399.1
   hold21799/Y ... hold28871/Y (7 buffers)         214.6  1612.8

Port paths carry the derates of the whole tree with no common path: the input
delay starts at the reference register's late arrival (787 ps) and the capture
register counts its early one (697 ps). At 770 ps of latency that costs about
75 ps of setup and as much of hold on every port path, so these paths keep a
narrow window. The ports are now buffered (BUFx4 in SLVT) before any repair.

Reset
-----

The sign-off check of top-route-6 found removal misses at the reset
synchronizer in mode shift, where the tester drives ``rst_n`` as a scan input
with no minimum delay::

   fail removal/shift/SS: -0.11892 ns (at least 0), rst_n to u_reset_sync.stage1$_DFF_PN0_/RESETN

The flow's constraints drop every hold check from ``rst_n``, so no repair saw
it. Top-route-7 put eight BUFx2 (about 200 ps at the slow corner, 80 at the
fast one) ahead of the synchronizer's two reset pins, which left removal at
+67.9 ps (SS) and +20.1 ps (FF). Top-route-8 then missed hold by 2 ps from
``rst_n`` through the bypassed synchronizer into the core's reset logic::

   fail hold/shift/FF: -0.001985 ns (at least 0), rst_n to u_coalescer.u_id_pool.spare[2]$_SDFF_PP0_/D

Top-route-9 puts two of the buffers on the whole reset and six on the
synchronizer's pins alone. On the netlist of top-route-10 placement buffers
the reset for slew, so the step now finds the synchronizer's pins by walking
the reset's buffers.

Scan
----

With the slices' scan pins gated at the top, top-route-10 missed the output
budget of modes func and bist on one path only::

   fail output_setup/func/SS: -0.5489 ns (at least 0), u_stage3.rst_n_o$_DFF_P_/QN to scan_out[35]; 1 of 901 endpoints miss

The scan path walked the top logic first and the stages after it, so the last
chain ended on stage 3's reset output flop, which also drives logic, 900 um
from its port on the west edge. Top-route-11 walked the stages from east to
west and then the top logic, which moved the miss to the chain's start, since
the scan flops' data inputs are timed in these modes too::

   fail setup/func/SS: -0.83768 ns (at least 0), scan_in[32] to u_stage3.dsp_bist[16]$_DFF_P_/SI; 3 of 23071 endpoints miss

Top-route-12 begins and ends every chain in the top logic. The first chain
leaves it for stages 0 and 1 and comes back, the second does the same for
stages 2 and 3, and the other two stay in the top logic. Each long way back is
a hop between two flops, which has the whole period. The chains hold 2,317 or
2,318 flops over 3,556 to 5,343 um of hops, and ``scripts/check_floorplan``
passes.

The new placement moved the register that the port budgets count from, and
the lane outputs, kept from repair since top-route-4, missed hold by up to
34 ps at the fast corner::

   lane1_data[102] (output)              556.73  522.44  -34.28 (VIOLATED)

The lane port buffers stand in the rows beneath the slices since top-route-7,
so hold repair may now add buffers there on the port side. Only the short nets
between the slices' pins and their port buffers stay out of repair. The layout
has 3,446 cells more than top-route-11, most of them hold buffers.

Reference register
------------------

The sign-off check of top-route-12 still missed hold on AXI read data inputs
by up to 34 ps, where the flow's ECO had found +7.2 ps::

   fail hold/func/TT: -0.033586 ns (at least 0), m_axi_rdata[202] to u_coalescer.u_return_router.beat_data[202]$_DFF_P_/D; 17 of 23044 endpoints miss

The port budgets count from the register nearest the mean clock arrival at
the time the constraints are read. The ECO read them before it extracted the
wires, so it chose that register on a design without parasitics, while
sign-off extracts first. In top-route-13 the ECO and the final step extract
first. The ECO then saw the same miss (-34.0 ps before repair) and repaired it
to +5.0 ps, and the final step's report agrees with the ECO's.

Power grid
----------

The sign-off drop analysis feeds each net only at the bump points that
``scripts/bump_sources.py`` writes into ``signoff/afc.toml``. The bumps form a
staggered array with a pitch of 50 um: each bump's nearest neighbours, on the
diagonals, are of the other net, so each row along the strip holds one net,
rows of VDD and VSS alternate 35.36 um apart, and each net's bumps lie on a
square grid of 70.71 um. The die, 168.75 um tall, then holds two or three rows
of each net. The generator lays the array over the die at every offset of one
period (1 um steps in y, 2.5 in x, then a finer search around the worst) and
keeps the offset that leaves a point of the die farthest from a bump of its
net. At that offset, (35.00, 35.25) um, each net has two rows on the die, and
the cells along one die edge lie 62.8 um (VDD) and 70.6 um (VSS) from their
nearest row, and up to 99.7 um from a bump at the die's east corners, where the
last VSS bump misses the last strap. Each bump feeds its net's M9 straps under
its 20 um footprint, at points 4 um apart.

On the grid of 25 um the generator stopped::

   bump_sources: a VDD bump at x 70.71 um covers no M9 strap of its net; the straps must stand closer than the 20 um footprint

A footprint could fall between two straps of its net, so M9 went to 12.5 um
(top-route-4). With those bumps, the analysis of top-route-7 read 1.66% on VDD
and 2.20% on VSS, the worst at a clock buffer in the top logic's south-west
corner. That run counted no power in the slices: ``signoff/afc.toml`` names
none, and the slice has no whole sign-off run whose figure would serve. With
34.7 mW a slice (the slice's whole run on slice-route-8), in a copy of the
configuration, the drop was 3.58% on VDD, at slice 1. A model of the floorplan
in the same solver, with the same sources and slice power, read 3.56% and
served to try grids in three minutes each:

=====================================================  ==========
grid                                                   VDD drop
=====================================================  ==========
M8 every 21.6 um, M9 every 12.5, M7 every 10.8         3.56%
M8 and M9 every 6.4 um                                 1.72%
M8 and M9 every 6.4 um, M7 over the slices every 5.4   1.41%
=====================================================  ==========

The last is the grid from top-route-8 on: half of M8 and M9 is supply strap.
The sign-off analysis of top-route-8, with the slices' power counted the same
way, passes::

   drop/VDD: 1.4329 % (at most 1.8), 10 mV at u_slice0 (140.751, 80.457)
   drop/VSS: 1.3231 % (at most 1.8), 9.26 mV at clkbuf_leaf_2_clk_logic_net (15.984, 4.86)

Results
-------

=============  ===========  ========  ========  =========  ========  =====  ======
run            stage        cells     WNS (ps)  hold (ps)  overflow  DRC    SLVT
=============  ===========  ========  ========  =========  ========  =====  ======
top-route-1    3_1_cts      45,465    -578.3    -794.9                      10.2%
top-route-2    3_3_repair   51,478    -167.5    1.1                         5.8%
top-route-3    3_3_repair   51,721    17.9      5.1                         9.2%
top-route-3    4_1_groute                                  1,257            
top-route-4    5_1_route    57,179    8.2       -31.8      0         0      9.2%
top-route-5    5_2_eco      58,201    -15.8     7.6        0         0      7.7%
top-route-6    5_2_eco      58,750    4.7       7.2        0         0      11.3%
top-route-7    3_3_repair   51,659    8.1       5.3                         12.7%
top-route-7    4_groute     57,333    44.7      7.1        0                10.1%
top-route-7    5_2_eco      57,463    37.3      5.8        0         0      10.0%
top-route-8    5_2_eco      57,612    28.0      9.1        0         0      9.2%
top-route-9    3_3_repair   51,827    6.6       5.5                         9.8%
top-route-9    4_groute     57,866    45.0      7.5        0                8.5%
top-route-9    5_1_route    57,866    33.2      4.7                  0      8.5%
top-route-9    5_2_eco      57,993    33.2      5.0        0         0      8.5%
top-route-10   5_2_eco      58,159    22.1      4.9        0         0      11.0%
top-route-11   5_2_eco      59,961    17.1      8.3        0         0      10.2%
top-route-12   5_2_eco      63,407    20.3      7.2        0         0      13.3%
top-route-13   4_groute     63,162    22.5      7.1        0                13.3%
top-route-13   5_2_eco      63,685    24.9      5.0        0         0      13.0%
=============  ===========  ========  ========  =========  ========  =====  ======

Cells are the layout's, WNS and hold the flow's own over both corners (slack at
the cluster step of top-route-1 counts port budgets against ideal clocks).

Top-route-13 is the layout in ``build/afc/layout``: die 1,192.536 by 168.75 um,
core utilization 87.41% with the slices, channels of 10.10 um, 63,685 cells of
which 13.0% SLVT, no global routing overflow and no router violation after the
routed ECO.

Sign-off checks
---------------

``signoff run signoff/afc.toml --only slack,electrical`` on top-route-13 (11
minutes) passes electrical. In slack, every check passes in all three modes at
all three corners but one output of modes func and bist at the slow corner::

   fail output_setup/func/SS: -0.004112 ns (at least 0), u_coalescer.u_compare.base_o[32]$_DFFE_PP_/QN to scan_out[32]; 2 of 901 endpoints miss, by 0.007537 ns in all

The flow's own mode gives the scan ports ten core cycles, so no repair in the
flow sees the half-period budget that modes func and bist keep on the chain
outputs. The two paths are the ends of chains 32 and 33, flops in the top
logic that also drive logic.

=================  ==========  ==========  ==========
sign-off figure    SS          TT          FF
=================  ==========  ==========  ==========
setup, func        +15.6 ps    +152.7 ps   +203.2 ps
output, func       -4.1 ps     +142.3 ps   +242.4 ps
hold, func         +21.4 ps    +13.4 ps    +7.1 ps
setup, shift       +696.8 ps   +780.8 ps   +826.3 ps
hold, shift        +21.4 ps    +13.4 ps    +7.1 ps
removal, shift     +138.4 ps   +77.5 ps    +65.2 ps
=================  ==========  ==========  ==========

Mode bist gives the figures of mode func. ``--only slack,electrical,ir`` on
top-route-10, whose grid the later runs keep, with the slices' power from the
slice's own passing run (299 mW in all), passes the drop but for the pending
row, which no longer covers a fault::

   drop/VDD: 1.4287 % (at most 1.8), 10 mV at u_slice0 (140.751, 80.457)
   drop/VSS: 1.273 % (at most 1.8), 8.91 mV at clkbuf_leaf_2_clk_logic_net (11.178, 4.86)

Not checked
-----------

No whole sign-off run was made, so DRC, LVS, antennas, the grid and routing
checks, clock slew and port skew, and the record are unchecked on this
layout, and the drop was not run again on top-route-13. The drop figures rest
on the SRAM's typical view and its 4 mW each, so they are estimates. The top is timed with the slices' timing views, not
flat. The deck's rules on the denser M7, M8 and M9 straps are unchecked. No
run was repeated with another seed.
