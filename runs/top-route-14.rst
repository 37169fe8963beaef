Top routing: run top-route-14, the reset fixes and the chain ends at their budget
===============================================================================

Top-route-14 took ``afc`` from synthesis to GDS and the hand-off views with
``make handoff-top`` at 2d1a44d, in about 13 minutes on eight threads. It is
the first top layout of the RTL changes after the freeze (cfbc561): the reset
synchronizer's bypass is built from two kit cells that synthesis keeps, and
the bus stages' reset chain clears at once. Its constraints (2d1a44d) keep the
functional budget on the top's own scan chain ends in the flow's timing mode,
where top-route-13 had given every ``scan_out`` ten core cycles. The slices
are those of slice-route-10, whose netlist the new RTL leaves byte for byte
the same, so no slice stage ran again.

Synthesis gave 42,813 cells (42,573 at a8292af), with the two bypass cells
kept and the four reset chain flops now ``DFFASRHQNx1``. The synthesis
estimate misses the clock by 50 ps, on the reset synchronizer's output to
``cmd_ready``; the flow closes it.

==============  ========  ========  =========  ========  =====  ======
stage           cells     WNS ps    hold ps    overflow  DRC    SLVT
==============  ========  ========  =========  ========  =====  ======
2_place         45,113    +73.3     -5.4                        12.3%
3_3_repair      53,413    +4.3      +5.0                        11.3%
4_groute        59,869    +28.4     +6.8       0                9.8%
5_1_route       59,869    -16.4     +2.1                        9.8%
5_2_eco         60,933    +22.4     +8.9                 0      9.7%
==============  ========  ========  =========  ========  =====  ======

Cells are the layout's, WNS and hold the flow's own over the slow and fast
corners. The die is unchanged, 1,192.536 by 168.75 um, with channels of
10.10 um; core utilization is 87.29% with the slices. The clock step's groups
end at 755 to 768 ps after three rounds of delay buffers, as in the runs
before. The repair step put two delay buffers behind the reset port and six
more before the synchronizer's pins, the bypass cell's reset input among
them. ``scripts/check_floorplan`` on the placed top passes once the bus
stages' reset chain flops, which reset asynchronously, are left out of its
scan rule (it failed on exactly those four before).

Clean rebuild
-------------

``make handoff-top`` in a fresh clone of 0f77886, with an empty build folder,
rebuilt both levels from synthesis to GDS and the hand-off views in 11 minutes
(eight threads per stage, beside a sign-off run). Against the layouts that
the sign-off runs read, the slice's and the top's DEF, final netlist and slow
Liberty view are the same byte for byte, and both GDS files hold the same
records but for their time stamps. So slice-route-10 and top-route-14 are
what the committed files build.

Checks run alone on this layout
-------------------------------

``signoff run signoff/afc.toml --only
slack,electrical,crossings,gatesim,clocks,sdc,constrained,exceptions,structure``
(six cores) gave, before its one-hour limit stopped it in the constraint
audit::

   PASS  structure    7 of 7 items passed, 61 s
   FAIL  crossings    9 of 10 items passed, 119 s
           fail pending/*: nothing fails under the pending row afc:crossings: remove the row
   PASS  electrical   19 of 19 items passed, 969 s
   FAIL  slack        72 of 73 items passed, 970 s
           fail pending/*: nothing fails under the pending row afc:slack: remove the row
   FAIL  gatesim      24 of 25 items passed, 1351 s
           fail pending/*: nothing fails under the pending row afc:gatesim: remove the row

So the crossing check finds the raw reset only in the synchronizer, every
setup, hold and port check meets in all modes at all corners, and every
gate-level run passes; the three pending rows are gone. The clocks, sdc,
constrained and exceptions checks did not finish in that run; the whole run
(top-signoff-2) gives them.

The project's own checks on top-route-14 with slice-route-10:

- ``make scan-shift-final``: all 36 chains shift.
- ``make reset-xcheck``: passes on the RTL and the netlist.
- ``make flat-timing``: every path between registers meets (setup +15.1 ps
  at the slow corner, hold +8.9 ps at the fast one), and so does every path
  across a slice edge (setup +35.8 ps, hold +13.4 ps). It fails at the fast
  corner in every mode by 0.6 ps of hold on the port path from the top's
  chain end ``u_coalescer.u_compare.trail_first[19]`` to ``scan_out[33]``:
  the flat run counts that port's budget from a mean clock arrival that also
  takes in the slices' registers, where the top's own sign-off counts from
  the top's registers and meets it. The miss stays in ``signoff/pending``.

Not checked
-----------

No run was repeated with another seed. The top is timed in sign-off with the
slices' timing views; only ``make flat-timing`` times it flat. The picture
``runs/afc_route.png`` from the router's database shows only outlines at this
size; ``runs/afc_block.png``, drawn from the GDS up to M3, shows the layout.
