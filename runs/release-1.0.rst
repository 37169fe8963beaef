Release 1.0: clean make signoff at a103e42
==========================================

Release 1.0 is commit a103e42. A fresh clone of it, with an empty build
folder, ran::

   make signoff SIGNOFF_FLAGS="--release -j 10"

which rebuilt both levels from synthesis to GDS and their views, made both
whole sign-off runs with the release bars (nothing may be open), and then ran
every project check. It started at 22:48 UTC and ended after 9,872 s (2 h 45
min), the slice's whole run taking about 50 minutes and the top's about 100,
beside a CI dry run for half an hour. The make target ended with::

   SIGNOFF PASS afc_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS afc: 31 passed; not applicable: frozen, antenna, faults
   === signoff: PASS

The rebuilt layouts are those of slice-route-10 and top-route-15: the slice's
and the top's DEF, netlist, SPEF, abstract, Liberty views, constraints and pin
files equal the ones those runs made, byte for byte. ``signoff/pending`` is
empty. A stray block of floorplan check lines at the head of the run's log
came from an earlier attempt that was stopped, whose make was still ending; the
earlier attempt failed at once because ``--record`` cannot be given with
``--release``, and no result of it was kept.

Lines from the reports
----------------------

Top::

   PASS  slack  setup/func/SS: 0.005621 ns, scan_in[33] to u_dispatch.u_pass_plan.total_x[7][5]$_DFF_P_/SI
   PASS  slack  hold/func/FF: 0.008561 ns, u_parser.unit_mv1x[0]$_DFFE_PP_/QN to u_parser.unit_mv0x[0]$_DFFE_PP_/SI
   PASS  slack  output_setup/func/SS: 0.16553 ns, u_slice6/lane_data[103] to lane6_data[103]
   PASS  slack  output_hold/func/FF: 0.059505 ns, u_bist.ctrl_q[0]$_DFF_P_/QN to cmd_ready
   PASS  slack  setup/shift/SS: 0.70929 ns, u_bist.u_tap.ack_o$_DFFE_PN0P_/QN to u_bist.u_sync_ack.stage1$_DFF_P_/D
   PASS  clocks slew/func/TT: 28.779 ps (at most 60), 0 of 9590 pins over
   PASS  clocks port_skew/func/SS/clk: 0.017521 ns (at most 0.04715), 0 of 589 port registers over
   PASS  ir     drop/VDD: 1.4289 % (at most 1.8), 10 mV at u_slice0
   PASS  ir     drop/VSS: 1.3826 % (at most 1.8), 9.68 mV at clkbuf_3_1__f_clk_logic_net
   PASS  coverage lines 99.735 %, branches 99.698 %
   PASS  mutants all 27 of 30 caught, control 18 of 20 caught
   PASS  gatesim final/test=bist and final/test=bist_reset pass from seed1, seed2, seed3, ones
   PASS  rebuilt views/afc.{east,north,south,west}.pins equal build/afc/layout
   PASS  goals  888.9 (at least 888), 19 (at most 20), die 201,240 um2 (at most 202,000)
   PASS  levels build/signoff/afc_slice/report.json says PASS

Slice::

   PASS  slack  setup/func/SS: 0.023039 ns, hold/func/FF: 0.009262 ns
   PASS  clocks slew/func/TT: 33.789 ps (at most 60)
   PASS  ir     drop/VDD: 0.27743 %, drop/VSS: 0.34729 % (at most 0.6)
   PASS  coverage lines 99.661 %, branches 99.654 %
   PASS  mutants all 27 of 30 caught, control 18 of 20 caught
   PASS  goals  die 20,549.6 um2 (at most 20,650)

The drop at 1.25 times peak power, as the specification gives the limit, is
the sum of the two levels' drops at peak times 1.25: 2.13% on VDD and 2.16% on
VSS, against 3%. Drop and timing through the SRAMs rest on the SRAM's
typical-only view, so they are estimates.

Project checks
--------------

===================  ======  ==========================================================
check                result  figure
===================  ======  ==========================================================
check-slvt           pass    13.3% of the slice's 34,575 cells, 9.7% of the top's 60,947
check-floorplan      pass    the placed slice against its floorplan and scan targets
check-floorplan-top  pass    the placed top against its floorplan and scan targets
scan-shift-final     pass    every chain of both final netlists shifts
reset-xcheck         pass    no control output unknown after reset, RTL and netlist
flat-timing          pass    every mode and corner; worst hold +6.9 ps at FF (cmd_ready)
===================  ======  ==========================================================

Hand-off views
--------------

``make handoff-top`` in the same run wrote these files to
``build/afc/layout/``. ``make check-views`` on the same files passed
(``runs/handoff-views.rst``). Checksums are the first 16 hex digits of
SHA-256. The GDS carries time stamps, so its checksum differs between builds
of the same layout.

=====================  ===========  ================
file                   bytes        SHA-256
=====================  ===========  ================
afc.gds                196,862,068  6004a767b17e9b3c
afc.lef                  7,165,443  8a42b6bc95a3094f
afc.v                    7,872,989  5b8e60ff112320fc
afc.spef                69,413,260  a74a45bc54694433
afc.def                125,849,802  1e58e0fc0218522a
afc_func.sdc               645,232  46535cf47739527a
afc_shift.sdc              645,577  e084e78ce6951697
afc_bist.sdc               645,232  46535cf47739527a
afc_func_slow.lib        3,268,234  dbc48a68e2b121ed
afc_func_typical.lib     3,188,968  7a894adb01eb4219
afc_func_fast.lib        3,138,871  2afd740b24da3e66
afc_shift_slow.lib       3,416,503  d3c94e96ee71abc3
afc_shift_typical.lib    3,334,908  95c5867f4c93c8a9
afc_shift_fast.lib       3,285,244  71c91f016a1fd497
afc_bist_slow.lib        3,268,234  89852dbbdaae0c7c
afc_bist_typical.lib     3,188,968  a31833f034fd8d60
afc_bist_fast.lib        3,138,871  02acf688bf1dd6c8
afc.west.pins                4,912  1eb73766e0f4335a
afc.east.pins                   93  675a624433334f3c
afc.north.pins               8,656  3ab5c20863973e6d
afc.south.pins              22,175  8e5cac5a15a4a3a5
=====================  ===========  ================

The func and bist constraints are the same file, since the constraints treat
the two modes alike. Their Liberty views differ only in the library's name.

After the release
-----------------

Commits after a103e42 change only documents, records, CI's lanes, the check
of the hand-off views and the project checks' self-tests; none changes an
input of the whole runs, of the project checks or of the layouts. Not judged: the DRC deck ran on 408 of the top's 2,040 windows (the
command's sampling), and no run was repeated with another mutant seed.
