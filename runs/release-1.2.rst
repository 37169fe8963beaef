Release 1.2: clean make signoff at ee1232c
==========================================

Release 1.2 is commit ee1232c. It recovers what release 1.1's clock tree, hold
repair and ungated registers cost (runs/release-1.1-costs.rst) with the
function, the limits, the uncertainty, the derates, the port budgets and the
flow's margins of release 1.1. The layouts are slice-route-12 and
top-route-17.

A fresh clone of ee1232c, with an empty build folder and a copy of the locked
files beside the clone, ran::

   make signoff SIGNOFF_FLAGS="--release -j 10"

which rebuilt both levels from synthesis to GDS and their views, made both
whole sign-off runs with the release bars, and then ran every project check.
It started at 14:37 UTC and ended after 6,744 s (1 h 52 min), beside a CI run
of the same commit (runs/ci-lanes.rst) for its first 26 minutes. The make
target ended with::

   SIGNOFF PASS afc_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS afc: 31 passed; not applicable: frozen, antenna, faults
   === signoff: PASS

Before the release, ``signoff lock`` in the clone printed ``LOCK PASS`` (12
locked files equal, no pending row off the locked list), and the lock check of
both whole runs passed.

The top's power counts each slice copy with the power of the slice's own run
beside it, 279.546 mW. The record run of top-route-17 had no whole slice run
beside it and counted the slices at their Liberty power only (15.8 mW for the
top), so runs/signoff.csv took that figure from a whole slice run (SIGNOFF
PASS, 28 checks, lock not applicable outside the clone) followed by a run of
the top's power and ir checks with ``--record`` before the release. A first
attempt to record in the release run itself (``--record`` beside
``--release``) was refused by the sign-off command (``CI and releases compare
figures with the record; write it in a run of your own``), and that clone was
discarded. Every figure of both whole runs lies within the record check's 2%,
and every layout file of both levels (DEF, netlist, SPEF, LEF, Liberty views,
constraints, pin files) equals the one that the record runs, ``make
flat-timing``, ``make check-views`` and ``make measure`` read, byte for byte.

Lines from the reports
----------------------

Top::

   PASS  slack  setup/func/SS: 0.028841 ns, u_config.stride_upper[3]$_SDFFE_PP0P_/QN
                to u_coalescer.u_compare.product_low_o[13]$_DFFE_PP_/D
   PASS  slack  hold/func/FF: 0.002365 ns, u_coalescer.g_lane[3].u_buffer.age_read[1]$_SDFFE_PP0P_/QN
                to u_coalescer.g_lane[5].u_buffer.g_slot[1].slot_reg[38]$_DFF_P_/SI
   PASS  slack  output_hold/func/FF: 0.062567 ns, u_slice7/lane_data[101] to lane7_data[101]
   PASS  clocks slew/func/TT: 29.272 ps (at most 60), 0 of 9590 pins over
   PASS  ir     drop/VDD: 1.3246 % (at most 1.8), drop/VSS: 1.3434 % (at most 1.8)
   PASS  power  each afc_slice counts with the 32.96 mW of its own run; power_mw 279.55
   PASS  coverage lines 99.733 %, branches 99.688 %
   PASS  mutants all 26 of 30 caught, control 19 of 20 caught
             survivors 16, 19, 21, 28 (all), 93 (control)
   PASS  rtl    58 of 36579 compare points rest on 20000 random cycles
   PASS  gatesim 24 of 24 items passed
   PASS  record 31 of 31 items passed
   PASS  levels build/signoff/afc_slice/report.json says PASS

Slice::

   PASS  slack  setup/func/SS: 0.019766 ns, hold/func/FF: 0.001031 ns
                (dsp_west_i[1] to bist_ctl_q[1]$_SDFF_PP0_/D)
   PASS  clocks slew/func/TT: 34.05 ps (at most 60)
   PASS  ir     drop/VDD: 0.24514 % (at most 0.6), drop/VSS: 0.229 %
   PASS  coverage lines 99.661 %, branches 99.647 %
   PASS  mutants all 27 of 30 caught, control 19 of 20 caught
             survivors 7, 20, 25 (all), 95 (control)
   PASS  rtl    313 of 19021 compare points rest on 20000 random cycles
   PASS  record 30 of 30 items passed

Project checks
--------------

==================  =============================================================
check               result
==================  =============================================================
SLVT share          slice 2,879 of 31,543 cells (9.1%), top 4,320 of 49,747
                    (8.7%), limit 32%: PASS
floorplan, slice    PASSED (utilization 52.23%, four chains of 1,456 and 1,457)
floorplan, top      PASSED (widest channel 9.94 um, four chains of 2,316 and
                    2,317)
scan shift, final   slice: all 4 chains shift; top with slices: all 36 chains
                    shift: PASS
four-state reset    PASS on the synthesized and the final netlists (903 core
                    cycles checked after reset)
flat timing         pass in func, shift and bist at slow, typical and fast;
                    worst hold +5.1 ps (fast), against +6.9 ps in release 1.1
==================  =============================================================

The flat timing's worst hold at FF is a scan link inside slice 0, from
``u_unit.pass_o[247]`` to the scan input of ``u_rowbox.mv_pos_q[4]``, 1.8 ps
below release 1.1's worst. The slice alone reads +1.0 ps at its worst port
path, whose launch flat timing replaces with the bus stage's register.

Release 1.2 against release 1.1
-------------------------------

Release 1.1's figures per mode and corner come from slack-only sign-off runs
on its layouts, rebuilt from d235ffd in a clean build folder (their worst
setup and hold equal the release 1.1 run's to the last digit). Release 1.2's
come from the whole runs above. Slack in ps, worst of the level:

=====  ======  ===========  ===========  ===========  ===========
level  mode,   setup 1.1    setup 1.2    hold 1.1     hold 1.2
       corner
=====  ======  ===========  ===========  ===========  ===========
top    func    SS +5.6      SS +28.8     SS +24.9     SS +16.2
               TT +145.1    TT +168.9    TT +15.4     TT +9.4
               FF +208.1    FF +230.7    FF +8.6      FF +2.4
top    shift   SS +709.3    SS +684.3    as func      as func
               TT +790.7    TT +770.7
               FF +832.3    FF +816.6
top    bist    as func      as func      as func      as func
slice  func    SS +23.0     SS +19.8     SS +23.1     SS +13.2
               TT +97.6     TT +99.4     TT +14.0     TT +7.4
               FF +132.2    FF +123.7    FF +9.3      FF +1.0
slice  shift   SS +2392.6   SS +2396.5   as func      as func
               TT +2452.4   TT +2454.2
               FF +2487.0   FF +2478.5
slice  bist    as func      as func      as func      as func
=====  ======  ===========  ===========  ===========  ===========

Hold got worse at every corner at both levels, and so did the slice's setup
at SS and FF and the top's shift setup. Release 1.1 padded hold wherever the
flow found less than its margin at any endpoint, with 30,923 hold buffers.
Release 1.2 repairs hold only at the ends that miss the flow's 5 ps margin,
so many paths now sit just above that margin, and the sign-off extraction
reads a few ps less than the flow's. The top's worst hold path at FF (+2.4 ps)
runs from ``u_coalescer.g_lane[3].u_buffer.age_read[1]`` to a lane buffer
slot register of lane 5. The slice's (+1.0 ps) is a port path, from
``dsp_west_i[1]`` to ``bist_ctl_q[1]``, whose budget counts from
``u_mbist.data_q[320]``, which sits behind the BIST engine's new data clock
gate. Flat timing, which launches that port from the bus stage's register,
reads at least +5.1 ps at FF at the endpoints inside the slices. The slice's
setup fell by 3.2 ps at SS and 8.5 ps at FF, and the top's setup in mode
shift by 15 to 25 ps. Their causes were not analysed, and each keeps its
margin to the bar.

IR drop at peak, and clock slew at TT:

==========================  ===========  ===========
figure                      release 1.1  release 1.2
==========================  ===========  ===========
top drop VDD (limit 1.8%)   1.429%       1.325%
top drop VSS (limit 1.8%)   1.383%       1.343%
slice drop VDD (0.6%)       0.277%       0.245%
slice drop VSS (0.6%)       0.347%       0.229%
clock slew, top (60 ps)     28.8 ps      29.3 ps
clock slew, slice (60 ps)   33.8 ps      34.1 ps
==========================  ===========  ===========

The drop fell at both levels with the power, although the top's is now judged
at the worst offset for the die of top-route-16 and later, (35.00, 61.75) um.
The clock slew rose by 0.5 ps at the top and 0.3 ps in the slice, and was not
looked into further.

The targets of the release, each measured as for release 1.1
(runs/release-1.1-costs.rst) by ``make measure`` at 3476081 on this run's
layouts and sign-off folder::

   make measure BUILD=CLONE/build MEASURE_SIGNOFF=CLONE/build/signoff MEASURE_THREADS=8

where ``CLONE`` is the release run's clone. It ended with ``measure: done in
392 s`` and no failure. On the record runs' folder, where the top's run had
counted the slices at their Liberty power only, the same target stopped with
``measure: FAIL the top's sign-off run counts its slices at 0.0000 mW, not 8
times the slice run's power (263.7140 mW)``.

======================================  ==============  ===========  ===========
target                                  limit           release 1.1  release 1.2
======================================  ==============  ===========  ===========
largest clock insertion delay, flat,    at most 600 ps  929.5 ps     557.4 ps
SS (latest late arrival)
hold buffers in a slice                 at most 1,429   2,858        1,135
hold buffers in the top logic           at most 4,029   8,059        2,928
block's placed cells                    at most         337,547      302,091
                                        320,000
block's logic power at the workload,    at most         75.25 mW     55.54 mW
TT, func (the top's power less every    63.96 mW
SRAM's counted power)
======================================  ==============  ===========  ===========

Every target is met. The other figures of ``make measure``:

=====================================  ===========  ===========
figure                                 release 1.1  release 1.2
=====================================  ===========  ===========
mean clock arrival, SS, midway         726.2 ps     459.1 ps
latest late arrival, TT                698.3 ps     445.7 ps
latest late arrival, FF                572.2 ps     387.0 ps
spread of the slices' pins, SS         23.0 ps      43.7 ps
spread of the top logic's pins, SS     8.0 ps       66.9 ps
hold buffers on SRAM inputs, block     2,960        0
hold buffers on scan links, block      12,305       6,046
hold buffers on port paths, block      8,870        4,934
clock network power, block             48.75 mW     32.52 mW
registers behind a clock gate, slice   74.1%        86.1%
registers behind a clock gate, top     21.7%        64.0%
=====================================  ===========  ===========

The spread within a slice and within the top logic grew. At the top the
latest pins are the BIST record's registers (519.1 ps at SS), behind a clock
gate that the balancing leaves later than its target, rather than padding every
other group up to it; the cause of the slices' spread was not analysed. Flat
timing and the sign-off hold checks include every such path. The block's power at the
workload is 279.5 mW in the sign-off figure (release 1.1: 299.4 mW), and
183.5 mW with every SRAM at the specification's 4 mW (release 1.1:
203.3 mW).



Hand-off views
--------------

The hand-off of ``make handoff-top`` in the release's clone, in
``build/afc/layout``, with the first 16 digits of each file's SHA-256:

=================  ================  =====================  ================
file               SHA-256           file                   SHA-256
=================  ================  =====================  ================
afc.gds            60e0a88bc1f990ad  afc_func_slow.lib      12d2300da9c6f5fb
afc.lef            44db10b908fc9f5d  afc_func_typical.lib   c88442be2a025be3
afc.v              5bd5ac544144cd21  afc_func_fast.lib      ada840a135869371
afc.spef           3e5d769ff5ab8f90  afc_shift_slow.lib     b80f22cef0145dd3
afc_func.sdc       77d334a364c9e4c8  afc_shift_typical.lib  05ddf033c0b451b2
afc_shift.sdc      9a833ad03f2ad393  afc_shift_fast.lib     89a63c74c90cdc64
afc_bist.sdc       77d334a364c9e4c8  afc_bist_slow.lib      5e176e2c91e0bcef
afc.west.pins      4ce2a1de1bea71e6  afc_bist_typical.lib   3ec036c5d81438c8
afc.north.pins     9f1ed38e57d574bd  afc_bist_fast.lib      9ab2959bde55a970
afc.south.pins     0a96dbeae900e824
afc.east.pins      675a624433334f3c
=================  ================  =====================  ================

``make check-views`` ran on the build of top-route-17 whose files these equal
byte for byte, and passed: the abstract against the DEF, the pin order files
against the abstract (1,385 of 1,385 signal pins), and 792 timing figures of
the nine Liberty views within 2 ps of the routed block (largest difference
1.50 ps), 849 items in all. On top-route-16 it had failed 10 items: the views
asked 12.2 ps more hold of ``tms`` at SS than the block needs, because the
router's timer times two inputs of one gate on the same net as switching
together, and ``rst_n`` to ``cmd_ready`` in mode shift read 2.09 ps less in
the view than in the block. The views are now written with that timer
setting off (tools/README.rst); the second item came within 1.5 ps with the
layout of top-route-17. The pin order files equal those committed under
``views/``. ``afc_func.sdc`` and ``afc_bist.sdc`` are the same
text, since the two modes constrain the block alike.
