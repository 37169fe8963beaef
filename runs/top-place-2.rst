Top placement: fences and blockages
===================================

Runs top-place-2 and top-place-3 placed ``afc`` (41,612 cells) with the slices
of the 8-entry descriptor table (133.4 by 163.6 um, placed at -15.8 ps). The
corridor east of the top logic and the channels 0|1, 2|3, 4|5 and 6|7 carry
soft placement blockages, so that only repair buffers and tie cells stand
there. The top logic is fenced into the west end, stage 0 into a strip over the
channel west of slice 0, and stages 1 to 3 into their channels.

Cause of the spread in top-place-1
----------------------------------

Synthesis names only a stage's flops after the stage. Its input muxes, reset
gates and output inverters (about 1,600 gates a stage) had top level names, so
the old fences left them to the placer, which put them at the west end and
strung 300 to 1,000 um wires between each stage's flops and its slice pins. The
floorplan now gives each gate that touches one stage's flops or the slice pins
facing that stage, and no top logic flop or port, to that stage (6,079 gates).
The first try followed chains of gates and took 12,516 cells into stage 0, so
only direct neighbours count. The placer treats soft blockages as closed and the
legalizer can place a cell of no group only outside the fences, so the placer's
own buffering is turned off and every repair buffer joins the fence that it
stands in before legalization. Global placement then reached 279,000 um of wire,
against 1,415,000 in top-place-1 and 5,481,000 with the stage gates unfenced.

Top-place-2 showed 211% routing demand beside slice 7's east edge, where 280 tied
bus inputs meet the core edge. Top-place-3 adds one channel east of slice 7 for
their tie cells, and gives the inverter behind each stage's reset flop to the
stage that drives it (it had been left west, which sent the reset of slices 4
and 5 through 14 buffers).

==============  ==========  ============  ==========  ===========  ========  ==============
run             WNS (ps)    TNS (ps)      hold (ps)   utilization  SLVT      routing demand
==============  ==========  ============  ==========  ===========  ========  ==============
top-place-1     -989.3      -1,851,764    12.2        89.53%       21.4%     3491% peak
top-place-2     -630.7      -503,370      14.9        88.83%       11.2%     211% peak
top-place-3     -668.2      -558,859      15.1        87.98%       6.5%      91% peak
==============  ==========  ============  ==========  ===========  ========  ==============

Worst paths of top-place-3
--------------------------

Of the 50 worst of 66 failing registers, 46 are test ports. Their port budget (half the
period) and the slice's own scan budget (60% of the period at its pins) leave
about 95 ps for the wire from the west edge, and the far slices are 1.2 mm away::

   scan_en              u_slice7/scan_en                   -668.2  16 buffers, 1,184 um, setup 300 ps in the slice
   u_slice7/clk         scan_out[31]                       -545.7  13 buffers, 1,243 um
   scan_in[29]          u_slice7/scan_in[1]                -471.8  10 buffers, 1,156 um
   scan_en              u_stage3.req_fields[0][14]/SE      -462.0  16 buffers, 993 um

Even at the best buffered wire (335 ps/mm) these miss by 150 to 400 ps, so no
placement meets them at 943 ps. The constraints time them at the core clock in
the flow mode and again in mode func, while the scan ports are used only in
mode shift at 10 ns.

Four paths are register to register inside the top logic, and all four are set
by their logic depth, not by wire::

   u_dispatch.u_pass_plan.step_y[1]     u_dispatch.bus_pass_rows[0]           -383.3  23 gates, 1,067 ps logic
   u_coalescer.u_grant.start_o[1]       u_coalescer.u_compare.uncovered_o[12] -276.2  23 gates, 895 ps logic
   u_coalescer.g_lane[6].u_buffer.entry[0][11]  entry[3][2]                   -196.4  19 gates, 582 ps logic, 376 ps wire
   u_coalescer.g_lane[2].u_buffer.entry[0][2]   g_lane[0].entry[1][10]        -98.8   17 gates, 611 ps logic

No stage-to-stage or reset chain path fails any more. In top-place-2 the worst
functional path was above -99 ps.

Checks
------

``scripts/check_floorplan`` passes on top-place-3 (channels 10.04 um, every port
on its side, routing on M2 to M7, four chains of 2,003 or 2,004 flops). The
early sign-off run fails before it reads the layout, because the configuration
names the slice's hand-off views, which are not written yet, and the ports-only
view that it makes in their place has no supply pins. With the placed slice's
LEF and timing model named instead (a scratch copy of the configuration),
placement, constrained and exceptions pass. The sdc check then failed only on
the scratch copy's typical view, which was the slow model under another name.

Not checked
-----------

The top's own chains are stitched in equal groups by x, so the last chain zigzags
between the stage channels in 5 um bands (about 70 hops of 290 um along the
corridor). The result of top-place-3 was not repeated with other seeds, and the
drop of SLVT share from 11.2% to 6.5% against top-place-2 was not looked into.
