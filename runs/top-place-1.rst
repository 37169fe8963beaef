Top placement: first run
========================

Run top-place-1 placed ``afc`` (40,261 cells) with the eight slices of run
slice-place-5 as placed abstracts (LEF and slow-corner timing model). The top
logic was sized at 60% of its own area and came out 56.3 um wide, so the die is
1,223.6 by 174.7 um (7.0 to 1) with channels of 10.04 um. The floorplan and scan
check passes on it: pins on their sides, no cell in a slice keep-out, four
chains of 2,003 or 2,004 flops, and 320 flops of the test clock and the reset
synchronizer left out of scan.

Timing is far from closed::

   stage       WNS (ps)   TNS (ps)      cell area (um2)
   2_2_global  -3,998.8   -10,308,578   7,385.2
   2_3_legal   -2,714.4   -9,198,458    8,255.2
   2_place     -989.3     -1,851,764    7,875.8

   u_stage1.req_fields[1][10]  u_stage0.req_fields[3][10]/D   -989.3  41 buffers, 983 ps
   u_stage2.req_valid[3]       u_stage1.req_fields[5][2]/D    -922.6  19 buffers, 795 ps wire
   scan_en                     u_slice7/scan_en               -869.6  28 buffers, 1,259 um
   u_coalescer.u_grant.first_o u_coalescer.g_lane[7].u_buffer -703.5  18 gates, 18 buffers

Cause
-----

Repair added 34% to the top's cell area, and paths inside the coalescer carry up
to 18 buffers, which points at spread logic rather than long logic. Counting the
placed cells confirms it: of 54,952 top cells outside the stage fences, 31,071
lie east of the top logic, 19,334 of them in the corridor above the slices. The
placer spread the top logic along the 6 um corridor and into the free channels
to meet its density target, and the stage-to-stage paths pass through that
crowd. The slice feedthrough itself is not the cause: its arc in the timing model
is about 107 ps.

Next
----

Keep the corridor and the channels without a stage free of logic with placement
blockages (repeaters only), fence the top logic into its west region, and size
that region for the density the placer is given. The scan enable and the slice
scan ports cross the die in one net each and need a buffered trunk along the
corridor. None of this was run yet.

Not checked
-----------

The top was not checked by the early sign-off run, and its hold, routability and
power grid connection to the slices' M6 pins were not looked at.
