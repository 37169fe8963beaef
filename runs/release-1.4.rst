Release 1.4: both levels laid out again with four mends
========================================================

Release 1.4 lays out both levels from the RTL, with release 1.3's read-error
status folded into ``rtl/`` and these mends:

* subblock vectors on a rounding tie round toward zero (``afc_mv_round``,
  ``afc_fill_origin``), as the locked reference model does;
* ``trst_n`` clears the ``tck`` stages of the read status's synchronizer
  (``afc_sync_clear`` in ``u_bist.u_sync_axi``);
* the grant takes the first requests of the earliest accepted unit
  (``afc_coal_grant``);
* the SRAM's setup and hold checks are derated by 10% with its arcs, in the
  slice's constraints and in the flat timing check.

The trst_n crossing's reason in both sign-off configurations and the top's
constraints now names every register that ``trst_n`` clears. The lane rate
lost at unit boundaries is not mended (see the last section).

The layouts are slice-route-13 and top-route-18, each followed by its spares
and hold repair stage (``make handoff-eco-top``). The slice's stage is
release 1.3's. The top's (``flow/eco/afc_top.tcl``) is release 1.3's without
the functional patch, and with three changes that the runs below asked for.

Layouts
-------

``make handoff-eco-top`` on an empty build folder took both levels from
synthesis to their final views in about 13 minutes (13:45 to 13:58 UTC).

==========================  =================  ==================
figure                      slice-route-13     top-route-18
==========================  =================  ==================
synthesized cells           27,227             37,764
die                         128.466 by 157.14  1,180.44 by 167.13
                            um, 20,187.1 um2   um, 197,286.9 um2
worst setup, 2_place        +22.4 ps           +27.9 ps
worst setup, 4_groute       +9.6 ps            +47.0 ps
global route                38 gcell edges     no overflow
                            over capacity,
                            with free tracks
router DRC, 5_1_route       0                  0
setup / hold, 6_final       +12.9 / +4.9 ps    +12.9 / +5.0 ps
spares, stage               312 (26 clusters)  588 (49 clusters)
hold buffers, stage         34                 439
==========================  =================  ==================

The flow sizes the slice's outline from its netlist at 53%, so the slice is
0.27 um narrower and 0.54 um shorter than release 1.3's, and the block with
it. The top's pin order files change on the north, south and west edges and
are committed from this layout.

First sign-off runs
-------------------

The slice's whole run (``signoff run signoff/eco/afc_slice.toml --record -j
5``, 3,300 s) passed 27 checks and failed two::

   FAIL  bench        15 of 16 items passed
           fail pending/*: nothing fails under the pending row afc_slice:bench: remove the row
   FAIL  rtl          5 of 6 items passed
           fail registers: 26 of 5825 registers' next states differ from the RTL: u_union.box_bottom_q[0], ...
           note: 1 registers of the RTL have no partner: left_oy[13]
           note: 1 registers of the final netlist have no partner: u_rowbox.origin_y_q[0][13]

The run had started while ``signoff/pending`` still listed the bench rows,
which the commit that dropped them came after. The rtl check's reading of the
RTL names bit 13 of ``u_rowbox.origin_y_q[0]`` by the slice net that it
drives, and synthesis keeps the register's own name, so the two were not
paired and the union's box registers that read it differed. The bit is now
listed under ``[[retimed]]``; ``make eq-slice`` proves the synthesized slice
equal to the RTL. Run alone on the same layout, both checks passed::

   signoff run signoff/eco/afc_slice.toml --only bench,rtl --record -j 8 --out build/signoff/afc_slice.fix
   PASS  rtl          7 of 7 items passed, 184 s
   PASS  bench        15 of 15 items passed, 537 s

The top's first whole run was stopped after its first checks, which had
failed the design check (the patched copy of the bench had not been made:
``make signoff-eco-top`` now depends on ``make eco-src``) and the electrical
check::

   fail slew/func/SS: 1 pins over; worst u_slice6/req_east_i[102] 0.296 ns (at most 0.2928)

and ``make flat-timing-eco`` failed hold at FF::

   flat: clk mean arrival 313.52 ps over 55918 registers, 323.63 ps over the top's 9286, -10.11 ps
   flat: worst hold -3.19 ps, scan_in[32] -> u_coalescer.u_return_router.beat_data[71]$_DFF_P_/SI

Diagnosis and fixes, all in the top's stage:

* The flat check counts the port budgets from the mean clock arrival over
  every register of the block, which at FF lies 10.1 ps earlier than over
  the top's own registers, so an input's hold there is that much shorter
  than the stage reads it. The failing paths met with 6.9 ps in the top's own
  run. The stage now asks 12 ps more hold of the core clock's inputs.
* The slew miss is on a net that carries a tie through slice 7's
  feedthrough. The stage's timer treats it as a constant (3.9 ps), so
  ``repair_design`` does not see it, while the sign-off times it through the
  slice's arcs. ``make base-slews-top`` now runs the sign-off's slew check on
  the routed top, ``flow/eco/slew_pins.py`` lists its misses (and fails if the
  check did not run in every mode and corner, as seen on a run folder without
  its report and on one without its slew reports), and the stage buffers each
  listed pin next to its load (one BUFx4).
* With the extra hold asked, hold repair shifted six start cells by a site
  or two, which the frozen check refused (``fail placement: 6 changes``).
  Every placed cell is now locked during hold repair, which then adds 439
  buffers in free sites instead of 138.

Run alone after the fixes, the top's design, frozen, electrical and slack
checks passed (``--only electrical,slack,frozen,design``), and so did ``make
flat-timing-eco``, with hold +5.2 ps at FF in every mode.

Whole runs
----------

The top's first whole run on the final layout (``signoff run
signoff/eco/afc.toml --record -j 10``, 15:53 to 17:08 UTC) passed 30 checks
and failed one::

   FAIL  levels       0 of 1 items passed
           fail afc_slice: no run of its own has judged this GDS; see 'signoff help levels'
   SIGNOFF FAIL afc (not signed off): 30 passed; failed: levels; not applicable: antenna, faults, record

The slice's own whole run then on record had failed (above). Without a
passing slice run beside it, the top also counted its slices at their Liberty
power only (15.9 mW for the top), so its power and drop were not the block's.
Its other figures::

   PASS  slack  setup/func/SS: 0.020649 ns, u_config.stride_upper[2]$_SDFFE_PP0P_/QN
                to u_coalescer.u_compare.product_low_o[18]$_DFFE_PP_/D
   PASS  slack  hold/func/FF: 0.006459 ns, u_stage2.g_req[3].fields_reg[0]$_DFF_P_/QN
                to u_stage2.g_req[2].fields_reg[29]$_DFF_P_/SI
   PASS  clocks slew/func/TT: 30.652 ps (at most 60), 0 of 9610 pins over
   PASS  electrical slew/func/SS: worst u_slice6/req_east_i[87] 0.2691 ns (at most 0.3014)
   PASS  equiv  9610 of 9610 registers' next states proved equal to the synthesised netlist
   PASS  rtl    9571 of 9629 registers' next states proved equal to the RTL
   PASS  frozen 6 of 6 items passed, 0 changes in logic, placement, pins, pin order and outline
   PASS  goals  bench_min_fit_subblocks_per_kcycle 888.9, bench_max_cmd_to_ar_cycles 19, die_area_um2 197,287

The slice's second whole run, with the bench rows gone and the row box bit
listed (17:08 to 17:52 UTC, ``--record -j 8``, beside CI's dry run)::

   SIGNOFF PASS afc_slice: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

   PASS  slack  setup/func/SS: 0.024407 ns, u_layout.beat_last_o[1]$_DFF_P_/QN to u_union.down_word_q[6]$_DFFE_PP_/D
   PASS  slack  hold/func/FF: 0.006042 ns, dsp_west_i[204] to dsp_q[204]$_DFF_P_/D
   PASS  clocks slew/func/TT: 33.403 ps (at most 60)
   PASS  ir     drop/VDD: 0.27457 % (at most 0.6), drop/VSS: 0.30129 %
   PASS  power  33.01 mW on the run test=workload
   PASS  coverage lines 99.661 %, branches 99.647 %
   PASS  mutants all 27 of 30 caught, control 19 of 20 caught; survivors 7, 20, 25 (all), 95 (control)
   PASS  rtl    5493 of 5825 registers' next states proved equal to the RTL
   PASS  frozen 0 changes in logic, placement, pins, pin order and outline

The top's second whole run, beside that passing slice run (17:54 to 19:04
UTC, ``--record -j 14``)::

   SIGNOFF PASS afc: 31 passed; not applicable: antenna, faults, record

   PASS  levels       1 of 1 items passed
   PASS  ir     drop/VDD: 1.3209 % (at most 1.8), drop/VSS: 1.3293 %
   PASS  power  280.0 mW on the run test=workload, each afc_slice with the 33.01 mW of its own run
   PASS  coverage lines 99.739 %, branches 99.697 %
   PASS  mutants all 27 of 30 caught, control 19 of 20 caught; survivors 17, 21, 23 (all), 93 (control)
   PASS  bench  16 of 16 items passed, the release 1.4 cases among them

Both runs wrote their figures to ``runs/signoff.csv``. Top survivors 17, 21
and 23 are new with the RTL's draw and are not argued; 23 holds the rounding
term of slice 2's corner origin at 1, which changes only a tie of a
non-negative field there, and no case of the bench puts a tie on that
origin.

Project checks on the final layouts, each run alone: ``make check-floorplan``
(placed slice 52.35%), ``check-floorplan-top`` (widest channel 10.21 um, 4
chains of 2,320 flops), ``check-spares-slice`` (worst 23.8 um),
``check-spares-top`` (worst 21.9 um), ``scan-shift-eco`` (all 36 chains
shift), ``reset-xcheck-eco`` and ``reset-xcheck-eco-final``,
``flat-timing-eco`` (hold +5.2 ps at FF in every mode), ``check-views-eco``
(849 items, 792 timing figures within 1.46 ps) and ``check-slvt`` (11.7% and
8.0%) all passed. ``make eq-slice eq-top`` proved both synthesized netlists
equal to the RTL. ``make measure-eco`` gave the clock arrival and the cell
counts of the README; its power split needs the top's whole run beside a
passing slice run.

The lane rate at unit boundaries
--------------------------------

``tests/run_unit_rate.sh`` (Verilator, seed 1, the RTL of this release with
the patched bench) runs ``+test=unit_rate``: 40 random four-parameter 128x32
units and then the 26 128x128 units of
``tests/cases/unit_rate/units_128x128.txt``, on a slave with 24 cycles from the
AR handshake to the first beat::

   FAIL  128x32 units: 826.9 subblocks per 1000 cycles, goal 888
   FAIL  128x128 units: 887.7 subblocks per 1000 cycles, goal 888

The RTL before the mends (8f880ae) gives 824.7 and 887.7. In the 128x128
stream each lane idles 30 to 40 cycles over units 3 to 26. With the slave
model's latency setting of 24, which the ``fit_rate`` and ``review`` runs use
and which gives 25 cycles from the handshake to the first beat, the stream
gives 888.3.

The cause is the start rule. A slice takes its next unit only once the last
pass of its unit has filled and a half is free, and a unit that covers eight
slices starts only when all eight can, so the next unit's first fill must
finish within the read of one pass: 288 cycles for a one-pass 128x32 unit,
against about 310 from acceptance to its last beat. Starting the next unit
earlier does not close the gap. The 20-cycle bound from acceptance to the
first AR keeps a unit from being accepted before its slices can start it, and
a half cannot take a fill while it is read, so even with the acceptance and
the first AR moved ahead the fill after a free half (about 8 cycles to the AR,
24 of latency, some 250 to 265 beats for all slices and about 5 to the last
write) exceeds the read of 288 cycles for about half the beat alignments. A
mend needs the fills of successive units to overlap, for example several
passes in one half, which changes the buffer plan and needs its own review.
This release does not change it, and the run stays in as a listed miss.
Run unit-boundary-1 (runs/unit-boundary-1.rst) measures the fill phases of
these units and the rate that their fills allow.

Clean release run
-----------------

A clean ``make signoff SIGNOFF_FLAGS="--release -j 10"`` from a fresh clone at
9ee80a0, beside the locked files and with an empty build folder, ran from
20:36 to 23:20 UTC (2 h 44 min), beside a CI dry run and the
register-by-register proofs (runs/equivalence-4.rst). 9ee80a0 carries this
release's RTL, constraints and flow, and the bench patch with the ``review``
run's corner tie case (runs/mutant-probes-3.rst). Both levels were built from
the RTL again, to the same figures as the layouts above, and both final
levels passed with the release bars::

   SIGNOFF PASS afc_slice: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS afc: 32 passed; not applicable: antenna, faults
   === signoff: PASS

=====================  ==================================  ==================================
figure                 afc_slice                           afc
=====================  ==================================  ==================================
worst setup / hold     +24.4 / +6.0 ps                     +20.6 / +6.5 ps
mutants                27 of 30, 19 of 20                  28 of 30, 19 of 20
static IR drop         0.275% VDD, 0.301% VSS              1.321% VDD, 1.329% VSS
power, workload, TT    33.0 mW                             280.0 mW
lock                   0 of 12 locked files changed        0 of 12 locked files changed
rebuilt                n/a                                 the four pin order files equal
                                                           the committed ones
goals                  die 20,187 um2                      888.9, 19 cycles, die 197,287 um2
record                 30 of 30 figures within tolerance   31 of 31 figures within tolerance
=====================  ==================================  ==================================

The top's draw catches mutant 23 with the new case, and leaves 17 and 21
(all) and 93 (control). The project's own checks in the same run passed:
``check-slvt`` (11.7% and 8.0%), ``check-floorplan`` (52.35%, both halves
across 14.01 um), ``check-floorplan-top`` (widest channel 10.21 um), both
spares checks (1.00% and 1.14%, no cell beyond 40 um of a cluster), scan
shift, the four-state reset checks and flat timing (hold +5.2 ps at FF in
func, setup +12.8 ps at SS).
