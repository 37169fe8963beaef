Release 1.3: clean make signoff at 393792f
==========================================

Release 1.3 is commit 393792f. It adds the read-error status and spare cells
to release 1.2 by ECO on release 1.2's routed layouts, and repairs hold on the
sign-off's parasitics (runs/eco-1.rst). Its design, flow, constraints,
testbench patch and sign-off configurations are those of 5670e38; the commits
between them record the first release run below, the top's figures and the
documents. Later commits add the lanes probe (runs/lanes-seed-1.rst) and
change only documents and records.

A fresh clone of 393792f, with an empty build folder and a copy of the locked
files beside the clone, ran::

   make signoff SIGNOFF_FLAGS="--release -j 10"

which rebuilt both released levels from synthesis to GDS and their views,
checked them against release 1.2's digests, extracted the sign-off's
parasitics of both, ran both ECO stages and their final, GDS and view steps,
made both whole sign-off runs of the ECO'd levels with the release bars, and
then ran every project check on the ECO'd layouts. It started at 00:06 UTC on
2026-12-26 and ended after 7,630 s (2 h 7 min), beside two probes on up to
five cores. Before it, ``signoff lock`` in the clone printed ``LOCK PASS``
(12 locked files equal, no pending row off the locked list).

The make target ended with::

   SIGNOFF PASS afc_slice: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS afc: 32 passed; not applicable: antenna, faults
   === signoff: PASS

Both ECO'd levels are signed off with the release bars and the lock check
applied, and every project check passed. The two ``SIGNOFF PARTIAL`` lines
in the log are the parasitics of the released layouts, which the ECO stages
start from (``--only parasitics``).

Every check's result line and every figure below equals that of the first
release run at 5670e38 and of the top's release-bar run against the new
record, which were made on layouts of the same digests. The ECO'd layouts'
DEF, netlists, parasitics, abstracts and Liberty views have the digests in
the table under Views; the GDS files differ from the first run's only in
their header dates.

The first release run, at 5670e38
---------------------------------

A fresh clone of 5670e38 ran the same command on 2026-12-25 (19:37 UTC,
7,350 s), beside a CI run of the same commit for its first 31 minutes and a
whole sign-off run of the slice with ``--record`` for its first hour. It gave
``SIGNOFF PASS afc_slice`` (30 passed) and::

   SIGNOFF FAIL afc (not signed off): 31 passed; failed: record; not applicable: antenna, faults
   === signoff: FAIL: signoff-eco-top

The top's record miss
~~~~~~~~~~~~~~~~~~~~~

::

   FAIL  record       28 of 31 items passed, 0 s
           fail bench_small_bi_bound_per_kcycle: 765.7, recorded as 749.3 (within 15)
           fail bench_small_bi_subblocks_per_kcycle: 218.6, recorded as 210.9 (within 4.22)
           fail excepted_endpoints: 3684, recorded as 3654 (within 0.02)

``runs/signoff.csv`` still held release 1.2's figures of the top. Two figures
moved with the change:

* ``excepted_endpoints`` counts the endpoints under the constraints' clock
  domain exceptions. The read status adds 30: its ``tck`` stages and the TAP's
  copy, and the TAP's data register bits that now take the fields from
  ``clk``.
* The ``lanes`` run's small bi-predicted rate moves with the units that the
  bench draws from the simulator's seed. The released bench on the released
  RTL gives 210.9, 225.0 and 216.5 subblocks per 1000 cycles with simulator
  seeds 1, 2 and 3. The released bench on the patched RTL gives 218.6 with
  seed 1, as the patched bench does, because in that simulator the patched
  design draws other units from the same seed. An earlier version of this
  record put the move down to the start state of registers without a reset;
  runs/lanes-seed-1.rst shows that the start state changes nothing.

The top's figures were recorded after the release run by a run of the checks
that make them (bench, size, placement, routing, power, slack, constrained,
exceptions) with ``--record`` on the release clone's layouts, and
``runs/signoff.csv`` was committed with them::

   signoff run signoff/eco/afc.toml --only bench,size,placement,routing,power,slack,constrained,exceptions \
     --record -j 11 --out build/signoff/afc.record
   SIGNOFF PARTIAL afc (not signed off): 8 passed; not applicable: record; not run: ...

Then the top's whole sign-off ran again with the release bars on the release
clone's layouts and sign-off runs, against that record, with the lock
applied (22:21 to 23:36 UTC, 4,488 s)::

   signoff run signoff/eco/afc.toml --release -j 9 --out build/signoff/afc.release2
   PASS  record       31 of 31 items passed, 0 s
   SIGNOFF PASS afc: 32 passed; not applicable: antenna, faults

That run of the top passed every check, ``record`` included. The clean
release run above then repeated the whole ``make signoff`` against this
record.

Lines from the reports
----------------------

Top::

   PASS  slack  setup/func/SS: 0.028856 ns, u_config.stride_upper[3]$_SDFFE_PP0P_/QN
                to u_coalescer.u_compare.product_low_o[13]$_DFFE_PP_/D
   PASS  slack  hold/func/FF: 0.00588 ns, u_coalescer.u_return_router.ret_data[179]$_DFFE_PP_/QN
                to u_stage0.ret_fields[179]$_DFF_P_/D
   PASS  clocks slew/func/TT: 29.299 ps (at most 60), 0 of 9610 pins over
   PASS  ir     drop/VDD: 1.3246 % (at most 1.8), drop/VSS: 1.3444 % (at most 1.8)
   PASS  power  279.6 mW on the run test=workload, each afc_slice with the 32.96 mW of its own run
   PASS  coverage lines 99.736 %, branches 99.695 %
   PASS  mutants all 26 of 30 caught, control 19 of 20 caught
             survivors 16, 20, 22, 29 (all), 93 (control)
   PASS  equiv  9610 of 9610 registers' next states proved equal to the synthesised netlist
   PASS  rtl    61 of 36669 compare points rest on 20000 random cycles
   PASS  frozen 5 of 5 items passed; placement: frozen.except allows 24 changes
   PASS  rebuilt equals build/eco/afc/layout/afc.{east,north,south,west}.pins
   PASS  levels build/signoff/afc_slice/report.json says PASS
   PASS  lock   0 of 12 locked files are missing or changed
   PASS  record 31 of 31 items passed

Slice::

   PASS  slack  setup/func/SS: 0.019722 ns, hold/func/FF: 0.006067 ns
                (u_read.u_align.sram_select[9]$_DFF_P_/QN to the scan input of
                u_read.u_buf.g_macro[3].hold_reg[43])
   PASS  clocks slew/func/TT: 34.053 ps (at most 60)
   PASS  ir     drop/VDD: 0.24514 % (at most 0.6), drop/VSS: 0.229 %
   PASS  coverage lines 99.661 %, branches 99.647 %
   PASS  mutants all 27 of 30 caught, control 19 of 20 caught
             survivors 7, 20, 25 (all), 95 (control)
   PASS  equiv  5825 of 5825 registers' next states proved equal to the synthesised netlist
   PASS  rtl    313 of 19021 compare points rest on 20000 random cycles
   PASS  frozen 6 of 6 items passed; logic: frozen.except allows 54 changes
   PASS  record 30 of 30 items passed

The ``[frozen]`` figures, against release 1.2's routed layouts:

=====  ===========  =============  =============  ===========  =============
level  cells added  cells removed  cells resized  cells moved  nets rerouted
=====  ===========  =============  =============  ===========  =============
slice  362          0              4              0            193
top    744          24             0              0            456
=====  ===========  =============  =============  ===========  =============

The top removes the 24 gates that the sweep took out of the TAP data
register's old cones, which its configuration lists. The ECO stages took 5 s
(slice) and 13 s (top) in the release run at 393792f, after the sign-off's
parasitics of the released layouts (100 s and 452 s), and 6 s and 10 s (after
154 s and 353 s) in the first one.

Project checks
--------------

==================  =============================================================
check               result
==================  =============================================================
base equal to 1.2   DEF, netlist and abstract of both levels equal release 1.2's
                    digests (``eco/base.sha256``): OK
SLVT share          slice 2,879 of 31,932 cells (9.0%), top 4,320 of 50,517
                    (8.6%), limit 32%: PASS
floorplan           slice and top (placed bases, which the ECO keeps): PASSED
spares              slice 27 clusters, 324 cells, worst 19.7 um; top 50 clusters,
                    600 cells, worst 21.9 um (limit 40 um): PASS
patch size          89 gates, 20 registers and 63 taps, 172 cells (limit 400):
                    PASS
scan shift, final   slice: all 4 chains shift; top with slices: all 36 chains
                    shift; 532 spare flops, 324 test clock registers and 6
                    reset flops named off the chains: PASS
four-state reset    PASS on the synthesized and the final ECO'd netlists
flat timing         pass in func, shift and bist at slow, typical and fast;
                    worst hold +6.2 ps (fast), against +5.1 ps in release 1.2
==================  =============================================================

Release 1.3 against release 1.2
-------------------------------

Slack in ps, worst of the level, from the whole runs of each release:

=====  ======  ===========  ===========  ===========  ===========
level  mode    setup 1.2    setup 1.3    hold 1.2     hold 1.3
=====  ======  ===========  ===========  ===========  ===========
top    func    SS +28.8     SS +28.9     SS +16.2     SS +23.4
               TT +168.9    TT +168.8    TT +9.4      TT +13.8
               FF +230.7    FF +230.6    FF +2.4      FF +5.9
top    shift   SS +684.3    SS +631.2    as func      as func
               TT +770.7    TT +736.1
               FF +816.6    FF +795.8
top    bist    as func      as func      as func      as func
slice  func    SS +19.8     SS +19.7     SS +13.2     SS +15.1
               TT +99.4     TT +99.4     TT +7.4      TT +11.3
               FF +123.7    FF +123.7    FF +1.0      FF +6.1
slice  shift   SS +2396.5   SS +2396.5   as func      as func
               TT +2454.2   TT +2454.2
               FF +2478.5   FF +2478.5
slice  bist    as func      as func      as func      as func
=====  ======  ===========  ===========  ===========  ===========

Hold rose at every corner at both levels. The top's setup in mode shift fell
by 53 ps: its worst path there is now the new crossing from
``u_axi_status.error_resp[0]`` to the TAP's data register (``dr_shift[2]``),
which the constraints bound between ``clk`` and ``tck``, at +631.2 ps. The
slice's setup at SS fell by 0.04 ps, within the reading of a rerouted
neighbour.

=========================================  ==========  ==========  ==========
figure                                     limit       1.2         1.3
=========================================  ==========  ==========  ==========
IR drop VDD, top (bumps to slice pins)     1.8%        1.3246%     1.3246%
IR drop VSS, top                           1.8%        1.3434%     1.3444%
IR drop VDD, slice                         0.6%        0.2451%     0.2451%
IR drop VSS, slice                         0.6%        0.2290%     0.2290%
clock slew at TT, top                      60 ps       29.27 ps    29.30 ps
clock slew at TT, slice                    60 ps       34.05 ps    34.05 ps
power at the workload, TT                  none        279.55 mW   279.58 mW
=========================================  ==========  ==========  ==========

The top's VSS drop rose by 0.001 points and its clock slew by 0.03 ps, with
the patch's registers and the spares in the top logic, whose cells draw their
leakage from the same straps and whose flops load three clock leaves.

Recovered figures, by ``make measure-eco`` on the release clone's layouts and
sign-off runs (``make measure`` on the ECO'd layouts):

=========================================  ============  ==========  ==========
target                                     limit         1.2         1.3
=========================================  ============  ==========  ==========
clock insertion, flat, latest at SS        600 ps        557.4 ps    557.5 ps
hold buffers in a slice                    1,429         1,135       1,200
hold buffers in the top                    4,029         2,928       2,950
placed cells without the spares            320,000       302,091     302,781
logic power                                63.96 mW      55.54 mW    55.57 mW
=========================================  ============  ==========  ==========

Every target is met. The spares add 3,192 cells (8 x 324 + 600).

Workload, R17
-------------

The released bench and the patched one print the same workload figures on
the ECO'd top: ``bench_cycles`` 25,275, ``fit_subblocks_per_kcycle`` 888.9,
``cmd_to_ar_cycles`` 13, ``fit_beats_per_unit`` 954.5, as in release 1.2.
The released bench passes all twelve runs on the patched RTL (``make
bench-eco-locked`` in CI at 5670e38, PASS in 574 s).

Views
-----

============================================  ==================
file                                          sha256 (first 16)
============================================  ==================
``build/eco/afc/layout/afc.def``              4ccee2f72284cb49
``build/eco/afc/layout/afc.v``                3013bf433285b423
``build/eco/afc/layout/afc.spef``             b1ff15ea9fff2df2
``build/eco/afc/layout/afc.lef``              44db10b908fc9f5d
``build/eco/afc/layout/afc.gds``              91ceba46fb5236ab
``build/eco/afc/layout/afc_func_slow.lib``    9b4e8ba0c522cd44
``build/eco/afc_slice/layout/afc_slice.def``  5a2d6f6c078e4ae1
``build/eco/afc_slice/layout/afc_slice.v``    40fc6bdcad5a09bb
``build/eco/afc_slice/layout/afc_slice.lef``  4401de9c19c83dd4
``build/eco/afc_slice/layout/afc_slice.gds``  bd36b5ad858b500e
============================================  ==================

These are the files of the release run at 393792f. The first run's GDS
digests were d6a742a66a3548f1 (top) and cbfd56571b621220 (slice); every other
digest is the same in both runs. Both abstracts equal release 1.2's
(``eco/base.sha256``). The top's four pin
order files equal those committed under ``views/``, as the ``rebuilt`` check
shows. The ECO'd layouts of the release clone equal those of the working
build, from which ``make flat-timing-eco`` and the partial runs of
runs/eco-1.rst were made, by their DEF digests.

After the release run, the hand-off views of the ECO'd top in the release
clone were checked against its layout with ``make check-views-eco`` (5 min
27 s, beside a probe on three cores)::

   views: timing views against the block, within 2.0 ps
   views: PASS

All 849 items passed. The 792 timing figures of the nine Liberty views lie
within 1.5 ps of the routed block, the largest difference being 1.49 ps
(mode shift, slow, ``m_axi_rready`` from ``rst_n``). The first run's clone
gave the same count and the same largest difference, on ``cmd_ready``.

Not run
-------

* ``make bench-eco-locked`` was not run in the release clone; its result
  above comes from CI at 5670e38, whose RTL patch and bench are those of
  393792f.
