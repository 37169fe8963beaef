Top sign-off: whole run on top-route-14
=======================================

``signoff run signoff/afc.toml -j 6 --record`` ran on top-route-14 from a
clean worktree at 0f77886 (RTL of cfbc561, the flow and constraints of
2d1a44d, the slices of slice-route-10 with their passing whole run at
2d1a44d). It took 153 minutes, the constraint audits and the DRC windows
last, and ended::

   SIGNOFF PASS afc: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Every check that the first whole run (top-signoff-1, on top-route-11) failed
or did not reach passes here: structure, crossings, slack, rtl, gatesim, drc,
mutants, clocks, sdc, constrained, exceptions and levels. Lines from the
run's report::

   PASS  slack     setup/func/SS: 0.005636 ns (at least 0), scan_in[33] to u_dispatch.u_pass_plan.total_x[7][5]$_DFF_P_/SI
   PASS  slack     hold/func/FF: 0.008561 ns (at least 0), u_parser.unit_mv1x[0]$_DFFE_PP_/QN to u_parser.unit_mv0x[0]$_DFFE_PP_/SI
   PASS  slack     output_setup/func/SS: 0.1656 ns, u_slice6/lane_data[103] to lane6_data[103]
   PASS  slack     output_hold/func/FF: 0.051881 ns, u_coalescer.u_compare.trail_first[19]$_DFF_P_/QN to scan_out[33]
   PASS  clocks    slew/func/TT: 28.779 ps (at most 60), 0 of 9590 pins over
   PASS  clocks    port_skew/func/SS/clk: 0.017521 ns (at most 0.04715), 0 of 589 port registers over
   PASS  ir        drop/VDD: 1.4289 % (at most 1.8), 10 mV at u_slice0
   PASS  ir        drop/VSS: 1.3826 % (at most 1.8), 9.68 mV at clkbuf_3_1__f_clk_logic_net
   PASS  coverage  lines 99.735 % (1881 of 1886), branches 99.698 % (660 of 662)
   PASS  mutants   all 27 of 30 caught, control 16 of 20 caught
   PASS  drc       the deck ran on 408 of the die's 2040 windows
   PASS  levels    1 of 1 items passed

The project's own checks on the same layouts: ``make check-slvt`` passes
(13.3% of the slice's 34,575 cells, 9.7% of the top's 60,933), and scan shift,
four-state reset, the floorplan check and flat timing ran as top-route-14
records; flat timing misses by 0.6 ps of hold, which stays in
``signoff/pending``.

Not judged
----------

The DRC deck ran on 408 of 2,040 windows; 492,452 markers lie in 19 rules that
stock blocks break too, and the command does not judge them. The drop and the
timing through the SRAMs rest on their typical-only view (4 mW each, 10%
derate), so those figures are estimates. The top is timed here with the
slices' timing views, not flat. Seven mutants survived within the bars: the
pass planner's step limit constant, the coalescer's idle count, the positive
clip constant (all), and a lane buffer's reset, the dispatch valid, an SRAM
read hit and an MBIST chip enable held at one (control). No run was repeated
with another seed.
