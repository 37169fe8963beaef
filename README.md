# Becard-AFC

Becard-AFC is the affine subblock fetch coalescer of an 8K VVC decoder. It takes
affine coding-unit commands on a 128-bit stream, derives each unit's vector
gradients, and hands the unit to eight identical slices. Each slice expands one
luma vector per 4x4 subblock of its 16-pixel column stripe, forms the 9x9
six-tap windows, unions them into row bursts, fills a ping-pong buffer of four
SRAMs over one shared AXI4 read master, and streams one window row per cycle to
the interpolator south of it. The block is built in ASAP7 for a 1.06 GHz core
clock (0.943 ns): the top level `afc` holds the command, coalescing and test
logic and eight instances of the hardened partition `afc_slice`, each with four
`fakeram_256x128` macros.

![The block of release 1.4 drawn up to M3 (make picture-eco-block)](runs/afc_block.png)

This is release 1.4. It mends four faults of release 1.3 and lays both
levels out again from the RTL:

- **Rounding ties.** A subblock vector whose field lands on a rounding tie
  now rounds toward zero, as the standard's rounding of motion vectors does,
  so its phase and its window are those of the standard. The locked
  reference model rounds the same way.
- **Read status after `trst_n`.** `trst_n` now clears the two `tck` stages
  that carry the read status flags to the TAP, so an error beat that arrives
  just after `tck` starts again is recorded.
- **First requests.** The first requests of waiting units are granted in
  acceptance order, so in every run of the sign-off's bench each unit's first
  AR leaves within 20 cycles of its acceptance while `m_axi_arready` is high.
  A heavier load found later still misses the limit (see
  [Open items](#open-items)).
- **SRAM checks.** The 10% derate of the SRAM's typical-only view now also
  raises its setup and hold checks, at every corner, in the slice's
  constraints and in the flat timing check.

The reason of the `trst_n` crossing's waiver now holds for every register
that `trst_n` clears. A further fault reported with these, the lane rate lost
at unit boundaries of units whose unions fit, is not mended (see
[Open items](#open-items)).

Release 1.3's read-error status is now part of the RTL, and its spare cells
are placed by the flow. Both levels are synthesized, placed and routed from
the RTL. A scripted stage then places the spares and repairs hold on each
routed layout, with the sign-off's own parasitics, and moves no placed cell
([flow/eco/](flow/eco)). Each final level has its own sign-off configuration
in [signoff/eco/](signoff/eco), with the locked limits and a `[frozen]` table
against the routed layout. The testbench is the locked one with two patches
that add cases ([eco/read_errors_bench.patch](eco/read_errors_bench.patch)
and [eco/release_1_4_bench.patch](eco/release_1_4_bench.patch)), applied by
make to a copy. Release 1.3's ECO of the routed release 1.2 layouts
(`eco/read_errors_rtl.patch`, `eco/read_errors.registers`,
`eco/base.sha256`, `flow/eco/afc.tcl`, `flow/eco/eco_cones.tcl`,
`flow/eco/eco_patch.py`, `flow/eco/netlist_dump.tcl` and
`scripts/check_eco_size`) is kept in the tree outside the build and CI. It
runs at commit b6ce659 (`make signoff` there rebuilds release 1.3).

A clean `make signoff SIGNOFF_FLAGS="--release -j 10"` from a fresh clone
at 9ee80a0, which rebuilt both levels from the RTL, ran both final levels
through the sign-off command with the release bars and then the project's
own checks, gave ([runs/release-1.4.rst](runs/release-1.4.rst)):

```
SIGNOFF PASS afc_slice: 30 passed; not applicable: antenna, rebuilt, levels, faults
SIGNOFF PASS afc: 32 passed; not applicable: antenna, faults
=== signoff: PASS
```



What stays open is listed under [Open items](#open-items).

## RTL freeze

The RTL is frozen at commit a8292af. A later RTL change needs a reason from a
report, a review or a failing test, named in its commit message. Changes since
the freeze:

- The reset synchronizer's test bypass is built from two kit cells that
  synthesis keeps. Reason: the top's first whole sign-off run failed its
  crossing check, because synthesis had merged the bypass mux into OA222 cells
  that took the raw `rst_n` into about 1,900 registers' reset logic.
- The reset chain of the bus stages clears at once when the reset from the west
  falls. Reason: the same run's gate-level simulation failed in every run, since
  the slices came up out of reset from a power-up state for up to four cycles
  while the core was held, and their assertions fired.
- Clock gates on register banks that hold their value for many cycles: 128
  more in the top logic (the lane buffer slots, the burst table entries, the
  configuration registers, the bus stages' request fields, the gradient stage,
  the dispatch register and the BIST record) and 3 more in each slice (the
  BIST engine's issue registers and read data, and the unit decode), as the
  specification's clocks section lists them. Reason: the power report of release 1.1, in which the top
  logic's 9,590 registers took 11.94 mW and only those of 8 gates were gated.
  The locked testbench, the equivalence runs and the mutant draw judged the
  change, and the function is unchanged.
- Release 1.3's read-error status, a late change to the function that
  release 1.3 made as a patch to a copy of the RTL, is in `rtl/` from
  release 1.4 on. Reason: the plan's section on release 1.3, reviewed as
  findings R14 to R18, and the mends below, which change both levels, so
  both are laid out again.
- Subblock vectors round ties toward zero (`afc_mv_round`,
  `afc_fill_origin`). Reason: the standard rounds them so, and the locked
  reference model does too, so the locked testbench failed at both levels
  wherever a vector landed on a tie.
- The `tck` stages of the read status's synchronizer clear with `trst_n`
  (`afc_sync_clear`). Reason: after `trst_n` with `tck` stopped, the stages
  kept the flags from before a core reset, and the TAP's copy took the stale
  value when `tck` ran again, which lost an error beat.
- The grant takes the first requests of the earliest accepted unit among
  those waiting (`afc_coal_grant`). Reason: three units sent without a gap
  to slices 6, 4 and 0 left their first ARs 21 cycles after the first
  unit's acceptance.

## Targets and measured results

Every figure below comes from release 1.4's whole sign-off runs of the final
layouts (slice-route-13 and top-route-18 with their spares and hold repair),
with the partial reruns that [runs/release-1.4.rst](runs/release-1.4.rst)
lists, unless the row names another run. Timing that involves the SRAMs
rests on their typical-only view with a 10% derate of arcs and checks, and
power and IR drop on the SRAM's typical view, so those figures are
estimates.

| requirement, as the specification gives it | measured | run |
|---|---|---|
| core clock 1.06 GHz; setup at SS with OCV, hold at SS and FF | worst setup +20.6 ps in the top and +24.4 ps in the slice (SS), worst hold +6.5 ps and +6.0 ps (FF), in func, shift and bist (estimate) | release 1.4, whole runs |
| TCK 50 MHz, asynchronous | tck timed at 20 ns in every mode, its crossings pass, the read status's among them | release 1.4, top |
| scan shift 100 MHz | mode shift timed at 10 ns: setup +638.0 ps, hold +6.5 ps in the top | release 1.4, top |
| BIST at core speed | mode bist timed at 0.943 ns, as func | release 1.4, top |
| uncertainty 28 ps setup, 8 ps hold | in every mode's constraints | constraints |
| command port input delay 500 ps, AXI 375 ps each way, lane output delay 340 ps | every port path meets its budget in every mode and corner | release 1.4, top |
| SLVT at most 32% of cells | 11.7% of the slice's 31,407 cells, 8.0% of the top's 52,187, spares included (`make check-slvt`) | release 1.4 |
| slice utilization 53% | 53.27% of the core in the final slice, spares and hold buffers included; the placed slice, which the spares stage keeps, holds 53% within 1 point (`make check-floorplan`, 52.35%) | release 1.4, slice |
| channels between slices at most 12 um | 10.21 um (`make check-floorplan-top`) | release 1.4, top |
| static IR drop at most 3% per rail at 1.25 times peak power | VDD 1.99%, VSS 2.04%: the top's 1.321% and 1.329% plus the slice's 0.275% and 0.301% at peak, times 1.25 (estimate) | release 1.4, whole runs |
| command accepted to first AXI request at most 20 cycles | 19 cycles (slice 7), and 19, 17 and 15 cycles for three units sent without a gap to slices 6, 4 and 0; **missed** by 1 cycle for three units of the `first_ar` run (`tests/run_first_ar.sh`) | release 1.4, bench; first_ar |
| eight subblocks every 9 cycles while unions fit | 888.9 subblocks per 1000 cycles for 128x128 units with small spread (`fit_rate`); **missed** at unit boundaries: 826.9 for 128x32 units, 829.6 for the list of 40 128x32 units and 887.7 for a stream of 128x128 units, against the goal of 888 (`tests/run_unit_rate.sh`) | release 1.4, bench, unit rate run |
| about 191,000 placed cells and 32 SRAMs | 300,359 placed cells (8 x 31,095 + 51,599) and 3,084 spares (8 x 312 + 588), 32 SRAMs | release 1.4, `make measure-eco` |
| 22,000 cells per slice plus its 4 SRAMs | 27,227 at synthesis, 31,095 placed without its 312 spares | release 1.4, slice |
| 15,000 cells in the top | 37,764 at synthesis, 51,599 placed without its 588 spares | release 1.4, top |
| descriptor entries per slice: 16 planned, 8 to 32 accepted | 8 | RTL |
| outline at RTL freeze (locked goal) | slice die 20,187.1 um2 (at most 20,650), block die 197,286.9 um2 (at most 202,000) | release 1.4 |
| exit 1: timing closed in func, shift and bist on the routed top | every slack item of the top's whole run passes in the three modes at SS, TT and FF; `make flat-timing-eco` passes in every mode and corner (hold +5.2 ps at FF) | release 1.4 |
| exit 2: IR drop within the limit at 1.25 times peak, on the grid as routed | 1.99% and 2.04% of 3% (estimate) | release 1.4, whole runs |
| exit 3: BIST runs on every macro and reads out its result in final-netlist simulation | the `bist` and `bist_reset` runs pass in gate-level simulation of both levels' final netlists | release 1.4, gatesim |
| handover: GDS, abstract, timing model, pin order per edge | `make handoff-eco-top`; the pin order files of the north, south and west edges change with the smaller slice and are committed under `views/`; views checked against the layout (`make check-views-eco`, 849 items pass, 792 timing figures within 1.46 ps) | release 1.4 |

Other figures of the release: clock pin slew at TT is 30.7 ps in the top and
33.4 ps in the slice (limit 60 ps). Coverage of lines and branches is
99.7% and 99.6% in the slice and 99.7% and 99.7% in the top. The mutant checks
caught 27 of 30 and 19 of 20 in the slice, and 28 of 30 and 19 of 20 in the top (bars 85% and 70%), in the release run.

### Release 1.4 against release 1.3

| target | limit | release 1.3 | release 1.4 |
|---|---|---|---|
| worst hold at FF, slice | at least +3 ps | +6.1 ps | +6.0 ps |
| worst hold at FF, top | at least +3 ps | +5.9 ps | +6.5 ps |
| spares within 40 um of every register and gate | 1% of placed cells | slice 324 (1.03%, worst 19.7 um), top 600 (1.20%, worst 21.9 um) | slice 312 (1.00%, worst 23.8 um), top 588 (1.14%, worst 21.9 um) |
| block's largest clock insertion delay, flat, SS | at most 600 ps | 557.5 ps | 543.3 ps |
| hold buffers in a slice | at most 1,429 | 1,200 | 1,010 |
| hold buffers in the top logic | at most 4,029 | 2,950 | 3,566 |
| block's placed cells without the spares | at most 320,000 | 302,781 | 300,359 |
| block's logic power (top's power less every SRAM's counted power) | at most 63.96 mW | 55.57 mW | 56.11 mW |

Every target of this table is met. The block's power at the workload is 280.0 mW in the
sign-off figure, which counts each SRAM at its Liberty power plus the 4 mW that
the slice's limits add. For the chip's power budget, with every SRAM at the
specification's 4 mW, the block takes 184.1 mW.

Runs are recorded in [runs/runs.csv](runs/runs.csv), with a short record of
each run that decided something beside it. The sign-off command's figures of
each whole run stand in [runs/signoff.csv](runs/signoff.csv).

## Open items

- **The lane rate at unit boundaries misses the goal.** Units whose unions
  fit do not reach 888 subblocks per 1000 cycles across unit boundaries at an
  AXI latency of 24 cycles: 40 random 128x32 units give 826.9 (805.3 to 833.1
  over 32 simulator seeds, [runs/unit-rate-seed-1.rst](runs/unit-rate-seed-1.rst)),
  the list `tests/cases/unit_rate/units_128x32.txt` 829.6, and a stream of 26
  128x128 units 887.7 (`tests/run_unit_rate.sh`, which fails and stays in as
  a listed miss). A half takes the next pass's fill only once it is free in
  every slice, so the start path, the AXI latency and the return path add to
  every fill ([runs/unit-boundary-1.rst](runs/unit-boundary-1.rst),
  [runs/unit-boundary-2.rst](runs/unit-boundary-2.rst)). A mend was built and
  then taken out again before landing
  ([runs/early-passes-1.rst](runs/early-passes-1.rst); its RTL, plan, review
  and models are at commit 3557245). It let a slice open its next pass while
  its halves were busy and held that pass's beats on the read channel, with
  `m_axi_rready` low, until the half was released. It reached 888.9 for the
  128x128 stream and `fit_rate`, and 881.8 for the 128x32 units (875.2 to
  886.7 over 32 seeds), which stay bound by the layout's one-pel margin,
  which the reference model counts, and by the 14 cycles from a half's
  release to its first write in slice 7. It failed the landing checks: the
  mutant draws that its RTL moves catch 25 of 30 in the slice and in the top,
  against 26. The item is open.
- **First ARs under load miss the 20-cycle limit.** With 16x32 units for all
  eight slices accepted close together while every slice streams, three
  units leave their first AR 21 cycles after acceptance and three have no AR
  for their beats within 20 cycles (`tests/run_first_ar.sh`, a listed miss,
  outside CI and the sign-off). The same streams at an AXI latency of 40
  cycles, with every row split at a 4 KB page, stop on the coalescer's
  assertion that an ordinary request never waits for an ID in the trim stage
  (a scratch bench, run early-passes-1). Both were found while building
  stimulus for the mend above, and neither is analysed or mended.
- **The `lanes` rate moves with the bench's draw.** The small bi-predicted
  rate of the `lanes` run reads 210.9, 225.0 and 216.5 subblocks per 1000
  cycles with simulator seeds 1, 2 and 3 on release 1.2, and 218.6 at seed 1
  on release 1.3 and 1.4. The seed picks the run's units; the design's start
  state changes nothing, and 32 draws give 209.2 to 225.6
  ([runs/lanes-seed-1.rst](runs/lanes-seed-1.rst)). A change that alters the
  order of the bench's draws can therefore move the recorded figure beyond
  the record check's tolerance with the design's behaviour unchanged. The
  bench keeps its shared random stream, and release 1.4's cases are placed
  so that no existing run's draws move.
- Small bi-predicted units (16x16 pairs) are bound by the fill of one slice at
  a time, as the integration notes explain.
- The 8-entry descriptor table carries the full rate up to an AXI latency of
  about 24 cycles (888.2, 846.6 and 645.2 subblocks per 1000 cycles at 24, 40
  and 60 cycles). A probe with 16 entries gave 834.2, 847.9 and 795.9, so the
  entries set the rate at 60 cycles but not at 40, where the cause is not
  named ([runs/entries-16-1.rst](runs/entries-16-1.rst)); the slower figure at
  24 cycles with 16 entries was not looked into.
- The early unit testbenches `tests/unit/run_coalescer.sh`,
  `run_slice_fill.sh`, `run_slice_read.sh` and `run_bist.sh` fail: they
  predate the clock-gate wrapper and later port changes, and they run outside
  CI. `run_top_units.sh` passes.
- Timing through the SRAMs, power and IR drop rest on the SRAM's typical-only
  view, so they are estimates.
- The sign-off's mutant draw leaves four survivors in the slice (7, 20, 25 and
  95, as in release 1.3, which the specification's verification section
  argues) and three in the top (17 and 21 of the whole draw, 93 of the
  control draw), which are release 1.2's top 16, 19 and 93 and keep their
  arguments ([runs/mutant-probes-3.rst](runs/mutant-probes-3.rst)). Top 23
  of the first whole run, the rounding's extra one for a non-negative field
  at slice 2's top right layout corner, is not equivalent: it drops a pass's
  margin row on a tie there. The `review` run's corner tie case, added after
  that run, catches it, and the draw then caught 28 of 30 (CI at 9ee80a0 and
  the release run).
- The bench's read status cases reach AXI IDs 0 to 7 only, so no AXI_STATUS
  read shows `rid[4]` set. A read cut by `trst_n` in Capture-DR or Shift-DR
  is not checked itself, only the reads after it. The power-up case of the
  read status starts the `review` run from all ones in Verilator, which puts
  1 in the read status's synchronizer stages; the sign-off's gate-level runs
  start it from three random states and all ones too.
- The sign-off's RTL check rests 332 register next states of the slice
  and 58 of the top on random cycles. `make eq-slice eq-top` proves both
  synthesized netlists equal to the RTL, and the sign-off's equiv check
  proves each final netlist equal to its synthesized one. The
  register-by-register proof on release 1.4's netlists
  ([runs/equivalence-4.rst](runs/equivalence-4.rst)) proves all 58 listed
  registers of the top and 197 of the slice's 332. The slice's other 135, as
  in release 1.3, are 134 upper bits of the layout's corner fields, out of
  time, and `u_table.write_q`, which differs only through an x of the RTL on
  rows longer than the interface allows.
- CI passed in 2,382 s at c5e2aae on the machine alone, against the aim of
  20 minutes; the top's mutant run (2,145 s there) is the critical path
  ([runs/ci-lanes.rst](runs/ci-lanes.rst)).
- The top logic and the slices are larger than their estimates, as the
  specification's sizes section explains.

## Using the repository

The tools that the project needs are the installed sign-off command `signoff`
(the project's sign-off; only `SIGNOFF PASS` is signed off), OpenROAD with the
ASAP7 platform of OpenROAD-flow-scripts, Verilator, and the team's synthesis,
place-and-route, simulation and equivalence tools, which
[tools/README.rst](tools/README.rst) names with their versions and steps.

The test command, which CI runs:

    make ci

It runs the sign-off command's lock, design, bench, coverage and mutant checks
on the slice and on the top with the patched bench, runs the locked bench,
unpatched, on the top, synthesizes and places the slice, proves the placed netlist
equal to the RTL, runs the early constraint checks on both levels, and holds
the placed slice to its floorplan and scan targets with the project's own
checks (floorplan, scan shift through every chain, four-state reset). It also
runs the self-tests of the own checks and of the flat timing check, which show
each check failing on bad copies of a good input
([runs/checks-selftest.rst](runs/checks-selftest.rst)).

The steps run in three lanes side by side, sized for 15 cores, and each
step's log is printed whole when it ends and kept in `build/ci/`. A summary
at the end lists each step's lane, verdict and time. Any failed, missing or
unfinished step fails the target.

Other targets:

| target | what it does |
|---|---|
| `make model` | runs the two protocol models (outside CI, needs the `rumur` package) |
| `make synth-slice`, `make synth-top` | synthesis of each level |
| `make place-slice`, `make route-slice`, `make gds-slice`, `make views-slice` | the slice's flow, one database per stage under `build/afc_slice/` |
| `make place-top`, `make route-top`, `make gds-top`, `make views-top` | the top's flow, one database per stage under `build/afc/` |
| `make handoff-top` | the hand-off views: GDS, LEF, Liberty per sign-off mode and corner, netlist, SPEF, SDC per mode and a pin-order file per edge, in `build/afc/layout/` |
| `make flat-timing` | the top with every slice's netlist and parasitics, each mode and corner |
| `make check-views` | the hand-off views against the layout they come from: Liberty arcs against the routed block's timing, the abstract against the DEF, the pin order files against the abstract |
| `make check-views-eco` | the same for the final top, after its spares and hold repair |
| `make checks-selftest` | each own check on a good input and on bad copies of it, which must fail |
| `make floorplan-top-selftest-build` | the top's floorplan check on the placed top and on bad copies of it (outside CI) |
| `make reset-xcheck-final` | the four-state reset check on the final netlists of both levels, which `make signoff` runs (about 5 s) |
| `make reset-xcheck-final-selftest` | that check on the final netlists and on copies with one register's reset cut (outside CI) |
| `make measure` | clock arrival at every clock pin, flat, at SS, TT and FF; hold and repair buffers by class; the power split of both levels' sign-off runs (`MEASURE_SIGNOFF` names a folder with both levels' runs, a passing whole slice run among them) |
| `make count-units` | the synthesized cells and registers of each level by unit, as the specification's sizes section gives them |
| `make mutant-probes` | the surviving mutants applied by hand to a copy of the RTL, each with the bench's runs and a trace of the AR channel (outside CI, about 50 minutes) |
| `make picture-block` | the picture above, from the block's GDS |
| `make eco-src` | the bench patches applied to a copy of the locked testbench and reference model in `build/eco/src` |
| `make eco-slice`, `make eco-top`, `make handoff-eco-top` | the spares and hold repair stage on each routed layout, and the final hand-off views, in `build/eco/afc_slice/` and `build/eco/afc/` |
| `make check-spares-slice`, `make check-spares-top` | the spare clusters' coverage |
| `make bench-eco-locked` | the locked testbench, unpatched, on the RTL |
| `tests/run_first_ar.sh` | the `first_ar` run of units for all eight slices under load, on the bench that `tests/run_unit_rate.sh` built (outside CI and the sign-off; it fails, see the open items) |
| `tests/run_unit_rate.sh` | the lane rate of 128x32 and 128x128 units at unit boundaries, against the goal of 888, the fill phases of the 128x32 units with the rate that their fills allow, and the phases of the 128x128 stream's passes (outside CI and the sign-off, about 3 minutes; it fails, see the open items) |
| `tests/unit_rate/seed_sweep.sh FIRST LAST [JOBS]` | the `unit_rate` run's figures and the 128x32 units' floor at simulator seeds FIRST to LAST, on the bench that `tests/run_unit_rate.sh` built (outside CI and the sign-off; seeds 1 to 32 at 12 jobs take about 4 minutes) |
| `make measure-eco`, `make picture-eco-block` | `make measure` and the picture above for the final layouts |
| `make signoff` | both levels built from a clean checkout, their spares and hold repair, both final levels run through the sign-off command, then the project's own checks on them; `SIGNOFF_FLAGS="--release -j 10"` gives the release bars |

The project's own checks stand in only where the sign-off command does not
look: scan shift through every chain, four-state reset, SLVT share over both
levels, the floorplan's utilization and channel widths, and flat timing.

`build/` holds every generated file; make it a link to a folder with room (a
few GB) before the first run.

## Documents

- [doc/spec.rst](doc/spec.rst): the specification, with the floorplan, clocking
  and the derived sizes and margins
- [doc/interface.rst](doc/interface.rst): ports, formats, registers, resets and
  the outcome wherever requests meet
- [doc/integration.rst](doc/integration.rst): integration notes
- [doc/design_review.rst](doc/design_review.rst): the review findings and the
  tests that cover them
