Top routing: a clock trunk for the strip
========================================

Runs top-route-1 to top-route-9 took ``afc`` from placement to GDS and the
hand-off views for the first time. All use the netlist of ``make synth-top`` at
1cb9338 (42,732 cells) and the slice's final views in ``build/afc_slice/layout``
as the slice flow wrote them with the SRAM clock buffers of f304b86: the LEF,
and Liberty at the slow, typical and fast corners. The floorplan and placement
scripts are those of top-place-12. On the new abstract the placed top had
+54.3 ps of setup with ideal clocks (+53.5 ps from top-route-7 on), channels of
10.10 um, and ``scripts/check_floorplan`` passes. Each stage ran on eight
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
synchronizer's pins alone.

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
=============  ===========  ========  ========  =========  ========  =====  ======

Cells are the layout's, WNS and hold the flow's own over both corners (slack at
the cluster step of top-route-1 counts port budgets against ideal clocks).

Top-route-9 is the layout in ``build/afc/layout``: die 1,192.70 by 168.75 um,
core utilization 87.17% with the slices, channels of 10.10 um, 57,993 cells of
which 8.5% SLVT, no global routing overflow and no router violation after the
routed ECO.

Sign-off checks
---------------

``signoff run signoff/afc.toml --only slack,electrical`` on top-route-9 (14
minutes) passes electrical but for its pending row, which no longer covers a
fault. In slack, every path meets setup and hold in all three modes at all
three corners except those between the scan ports and the slices' scan pins
in modes func and bist::

   fail setup/func/SS: -1.4595 ns (at least 0), scan_in[31] to u_slice7/scan_in[3]; 28 of 23103 endpoints miss, by 20.9 ns in all
   fail output_setup/func/SS: -1.2553 ns (at least 0), u_slice7/scan_out[2] to scan_out[30]; 29 of 933 endpoints miss, by 16.52 ns in all

In those modes ``scan_en`` is held at 0, which keeps the top's own scan inputs
out of timing, but a slice's timing view cannot see it, so it times its scan
pins at the core period, half of which the constraints give the port. A scan
port on the west edge lies up to 1,100 um from slice 7's pins. The paths run
only at the shift period, as the flow's mode already states with its
multicycle of ten, so the constraints must say the same in modes func and
bist. The layout cannot close them.

=================  ==========  ==========  ==========
sign-off figure    SS          TT          FF
=================  ==========  ==========  ==========
setup, func        +36.5 ps    +156.2 ps   +216.3 ps
hold, func         +22.5 ps    +13.2 ps    +7.6 ps
setup, shift       +709.9 ps   +789.8 ps   +826.2 ps
hold, shift        +22.5 ps    +13.2 ps    +7.6 ps
removal, shift     +72.1 ps                +21.3 ps
=================  ==========  ==========  ==========

The setup figures leave out the scan port paths above. Mode bist gives the
figures of mode func. The drop analysis ran on top-route-8, whose grid
top-route-9 keeps.

Not checked
-----------

No whole sign-off run was made, so DRC, LVS, antennas, the grid and routing
checks, clock slew and port skew, and the record are unchecked on this
layout. The drop figures of 1.43% and 1.32% count each slice at 34.7 mW, the
figure of the slice's own whole run on slice-route-8, in a copy of the
configuration, and rest on the SRAM's typical view and its 4 mW each, so they
are estimates. The configuration itself counts no slice power until the slice
has a passing whole run. The top is timed with the slices' timing views, not
flat. The deck's rules on the denser M7, M8 and M9 straps are unchecked. No
run was repeated with another seed.
