Own checks: self-test on bad inputs
===================================

Each of the project's own checks was run on a good input and on bad copies of
it, and was seen to fail on every bad copy. ``make checks-selftest`` ran at
998662d on the placed slice (31,410 cells) and the synthesized top that
``make place-slice`` and ``make synth-top`` had built from the same sources,
which are the inputs CI builds too, and on the small top in
``tests/cases/checks``.
It took 65 seconds on two cores and ended with every check's self-test
passing (20 cases). The bad copies are made by the script
``tests/cases/checks/run_selftest.sh`` in the build folder, each from the good
input by one scripted edit, and a case whose edit changes nothing counts as a
failure.

=============  ================  ================================================  =======
Check          Case              Input                                             Verdict
=============  ================  ================================================  =======
SLVT share     good              placed slice, 3,866 SLVT of 31,410 cells          pass
SLVT share     at_limit          6,185 RVT cells made SLVT, 10,051 of 31,410       pass
SLVT share     over_limit        one cell more, 10,052 of 31,410                   fail
SLVT share     all_slvt          every cell made SLVT                              fail
SLVT share     one_bad           the good netlist and all_slvt in one call         fail
SLVT share     missing           a netlist that does not exist                     fail
scan shift     good              placed slice, four chains                         pass
scan shift     open_link         SI of chain 0's last flop left open               fail
scan shift     crossed_links     SI of the last flops of chains 0 and 1 swapped    fail
scan shift     enable_low        SE of chain 2's last flop tied to 0               fail
reset          good              copy of the RTL, synthesized netlists             pass
reset          no_reset          read address queue ``count`` without reset        fail
reset          netlist_no_reset  count flops of the top's netlist fed from own QN  fail
floorplan      good              placed slice                                      pass
floorplan      pin_inside        ``lane_data[0]`` moved to the die's middle        fail
floorplan      wide_channel      ``u_sram1`` moved 4 um east                       fail
floorplan top  good              small top, eight slices                           pass
floorplan top  slice_lifted      slice 3 lifted by 1.08 um                         fail
floorplan top  pin_east          ``cmd_valid`` mirrored to the east edge           fail
floorplan top  lane_shifted      ``lane3_valid`` moved beneath slice 4             fail
=============  ================  ================================================  =======

SLVT share
----------

The share is held at its limit of 32% from both sides, so the edit turns RVT
cells into SLVT one by one up to the last cell that passes and one past it::

   check_slvt: PASS build/checks/selftest/slvt/at_limit.v SLVT 10051 of 31410 cells, 32.0% (limit 32%)
   check_slvt: FAIL build/checks/selftest/slvt/over_limit.v SLVT 10052 of 31410 cells, 32.0% (limit 32%)
   check_slvt: FAIL build/checks/selftest/slvt/all_slvt.v SLVT 31410 of 31410 cells, 100.0% (limit 32%)

Note that the check prints the share to one decimal, so both cases read
32.0%, while it compares the unrounded share (32.0025% in the failing case).

Scan shift
----------

The trace finds an opened or crossed link, and the shift finds a flop that
does not take its scan input, which the trace does not look at::

   scan_shift: FAIL chain 0 is cut at an unconnected pin (after 1 flops from scan_out[0])
   scan_shift: FAIL 1455 scan flops are on no chain, first bist_ctl_q\[0\]$_SDFF_PP0_
   scan_shift: FAIL chain 0 reaches port scan_in[1] (after 1456 flops from scan_out[0])
   scan_shift: FAIL chain 1 reaches port scan_in[0] (after 1456 flops from scan_out[1])
   scan_shift_tb: chain 2 length 1456 parity 0 compared 2947 mismatches 2247 FAIL

Four-state reset
----------------

With the reset of the read address queue's ``count`` deleted from a copy of
the RTL, ``m_axi_arvalid`` stays unknown after reset. The netlist case feeds
the two flops of that count in a copy of the synthesized top from their own
QN, so that no reset value reaches them, and the netlist run fails the same
way while the RTL run passes::

   reset_xcheck_tb: m_axi_arvalid is x in the first cycle after reset, at 16.560 ns
   reset_xcheck: rtl FAIL (simulator status 1)
   reset_xcheck: netlist FAIL (simulator status 1)

Floorplan
---------

On the placed slice::

   check_floorplan: FAIL port lane_data[0] is on the inside side, not south
   check_floorplan: FAIL 1541 cells inside the 1.08 um keep-out of a macro
   check_floorplan: FAIL half 0 has a pin channel of 18.01 um, not about 14

CI does not build the placed top, so in CI the top's cases run on a small top
(``tests/cases/checks/afc_small.def``, 140 by 16 um, with a 10 um slice
abstract). The same cases, run by the script on the placed top of
top-route-14 as ``make floorplan-top-selftest-build`` runs them on a built
top, passed on the placed top and failed on each copy::

   check_floorplan: FAIL slice 3 is out of the row or turned
   check_floorplan: FAIL port cmd_valid is on the east side, not west
   check_floorplan: FAIL lane3_valid is not beneath slice 3

Release 1.3
-----------

The checks added or changed for release 1.3 were run on their good inputs and
on bad copies of them, at 5670e38 on the release 1.2 and 1.3 layouts of the
working tree::

   make spares-selftest
   make scan-shift-selftest
   tests/cases/checks/run_selftest.sh eco-size build/checks/selftest/eco_size \
     build/eco/afc/patch.tcl build/eco/afc/layout/afc.def build/afc/layout/afc.def
   make flat-timing-selftest

=====================  ==============================================  ===================================================
check                  good input                                      bad inputs, each failing as it must
=====================  ==============================================  ===================================================
``check_spares``       release 1.2's routed slice with 9 clusters      the released slice (no spares), one cluster
                       added by ``tests/cases/spares/add_spares``      removed, one XOR2 removed, one output used, a
                                                                       missing DEF
``check_eco_size``     the ECO'd top, 172 of 400 cells                 the same under a limit of 100, the released
                                                                       top, which lacks the patch's cells
scan shift             the placed slice; with a spare flop added       an extra plain flop and an extra scan flop off
                                                                       the chains
flat timing            the two-level test design; with a spare flop    a plain flop with a tied clock
                       with a tied clock added
=====================  ==============================================  ===================================================

``check_spares`` fails on the released layouts as they are::

   check_spares: FAIL the layout holds no spare cells

The spare and ECO size cases need routed layouts, which CI does not build, so
they run by hand. The scan shift and flat timing cases run in CI.

Clock slew
----------

Neither ``constraints/afc.sdc`` nor ``constraints/afc_slice.sdc`` sets a
``set_max_transition``, with ``-clock_path`` or otherwise, so the constraints
set no clock slew limit of their own and no own check of clock slew is needed.

Not covered
-----------

The scan shift cases ran on the slice alone, not on the top's chains through
its slices. The flat timing
check has its own self-test (``make flat-timing-selftest``, 22 cases).
