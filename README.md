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

![The routed block drawn up to M3, run top-route-17](runs/afc_block.png)

This is release 1.2. One `make signoff` from a clean checkout of commit
ee1232c, with an empty build folder and the locked files beside it, rebuilt both
levels to GDS and their views, and both whole sign-off runs, made with
`--release`, ended in `SIGNOFF PASS` with the lock check applied at both
levels: the slice `afc_slice` on slice-route-12 and the top `afc` on
top-route-17. Every project check passed in the same run. The run is recorded
in [runs/release-1.2.rst](runs/release-1.2.rst). Release 1.2 keeps the
function, the limits and every margin of release 1.1 (d235ffd,
[runs/release-1.1.rst](runs/release-1.1.rst)) and recovers what its clock
tree, hold repair and ungated registers cost
([runs/release-1.1-costs.rst](runs/release-1.1-costs.rst)): the clock pin is
on the north edge midway along the slices with a balanced tree below it, the
scan chains are stitched again by clock leaf after the tree, hold is repaired
only where the margin is missed, 128 clock gates were added to the top logic
and 3 to each slice, and cells with slack to spare went back from SLVT to
LVT. The figures below come from release 1.2 unless a row names another run.
[signoff/pending](signoff/pending) is empty.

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

## Targets and measured results

Every figure below comes from release 1.2, the clean `make signoff` at ee1232c
(slice-route-12 and top-route-17, rebuilt in that run), unless the row names
another run. Timing that involves the SRAMs rests on their typical-only view
with a 10% derate, and power and IR drop on the SRAM's typical view, so those
figures are estimates.

| requirement, as the specification gives it | measured | run |
|---|---|---|
| core clock 1.06 GHz; setup at SS with OCV, hold at SS and FF | worst setup +28.8 ps in the top and +19.8 ps in the slice (SS), worst hold +2.4 ps and +1.0 ps (FF), in func, shift and bist (estimate) | release 1.2, whole runs |
| TCK 50 MHz, asynchronous | tck timed at 20 ns in every mode, its crossings pass | release 1.2, top |
| scan shift 100 MHz | mode shift timed at 10 ns: setup +684.3 ps, hold +2.4 ps in the top | release 1.2, top |
| BIST at core speed | mode bist timed at 0.943 ns, as func | release 1.2, top |
| uncertainty 28 ps setup, 8 ps hold | in every mode's constraints | constraints |
| command port input delay 500 ps, AXI 375 ps each way, lane output delay 340 ps | every port path meets its budget; worst output setup +183.1 ps, output hold +62.6 ps (FF) | release 1.2, top |
| SLVT at most 32% of cells | 9.1% of the slice's 31,543 cells, 8.7% of the top's 49,747 (`make check-slvt`) | release 1.2 |
| slice utilization 53% | 53.02% of the core in the routed slice, as the sign-off placement check and the flow's final stage read it; `make check-floorplan` holds the placed slice to 53% within 1 point (52.23%) | release 1.2, slice |
| channels between slices at most 12 um | 9.94 um | release 1.2, top |
| static IR drop at most 3% per rail at 1.25 times peak power | VDD 1.96%, VSS 1.97%: the top's 1.325% and 1.343% plus the slice's 0.245% and 0.229% at peak, times 1.25 (estimate) | release 1.2, whole runs |
| command accepted to first AXI request at most 20 cycles | 19 cycles (slice 7) | release 1.2, bench |
| eight subblocks every 9 cycles while unions fit | 888.9 subblocks per 1000 cycles | release 1.2, bench `fit_rate` |
| about 191,000 placed cells and 32 SRAMs | 302,091 placed cells (8 x 31,543 + 49,747) and 32 SRAMs | release 1.2 |
| 22,000 cells per slice plus its 4 SRAMs | 27,487 at synthesis, 31,543 placed | release 1.2, slice |
| 15,000 cells in the top | 37,545 at synthesis, 49,747 placed | release 1.2, top |
| descriptor entries per slice: 16 planned, 8 to 32 accepted | 8 | RTL |
| outline at RTL freeze (locked goal) | slice die 20,299.1 um2 (at most 20,650), block die 198,186.9 um2 (at most 202,000) | release 1.2 |
| exit 1: timing closed in func, shift and bist on the routed top | every slack item of the top's whole run passes in the three modes at SS, TT and FF; `make flat-timing` passes in every mode and corner (hold +5.1 ps at FF) | release 1.2 |
| exit 2: IR drop within the limit at 1.25 times peak, on the grid as routed | 1.96% and 1.97% of 3% (estimate) | release 1.2, whole runs |
| exit 3: BIST runs on every macro and reads out its result in final-netlist simulation | the `bist` and `bist_reset` runs pass in gate-level simulation of both levels' final netlists | release 1.2, gatesim |
| handover: GDS, abstract, timing model, pin order per edge | `make handoff-top`; views checked against the layout (`make check-views`, 792 timing figures within 1.5 ps, 849 items) | release 1.2, [runs/release-1.2.rst](runs/release-1.2.rst) |

The slice's utilization is the share of its core that cells and SRAMs cover.
The sign-off placement check and the flow's final stage read 53.02% on the
routed slice. `make check-floorplan` reads the placed slice, before the clock
tree and repair add their cells, and holds it to the specification's 53% within
one point; it reads 52.23%. The outline of release 1.2 is that of
slice-route-12, 128.736 by 157.68 um, which the flow sized from the netlist.

Other figures of the release: clock pin slew at TT is 29.3 ps in the top and
34.1 ps in the slice (limit 60 ps). Coverage of lines and branches is 99.7% and 99.6% in the slice and 99.7% and 99.7% in the top.
The mutant checks caught 27 of 30 and 19 of 20 in the slice, and 26 of 30 and 19 of 20 in the top (bars 85% and 70%).

### Release 1.2 against release 1.1

Each figure is measured the same way in both releases: clock arrival flat by
`make measure` at SS in mode func, buffers counted in the final netlists, and
power from the sign-off run's workload power at TT in mode func.

| target | limit | release 1.1 | release 1.2 |
|---|---|---|---|
| block's largest clock insertion delay, flat, SS | at most 600 ps | 929.5 ps | 557.4 ps |
| hold buffers in a slice | at most 1,429 | 2,858 | 1,135 |
| hold buffers in the top logic | at most 4,029 | 8,059 | 2,928 |
| block's placed cells | at most 320,000 | 337,547 | 302,091 |
| block's logic power (top's power less every SRAM's counted power) | at most 63.96 mW (85%) | 75.25 mW | 55.54 mW (73.8%) |

Every target is met. The block's power at the workload is 279.5 mW in the
sign-off figure, which counts each SRAM at its Liberty power (about 3.0 mW)
plus the 4 mW that the slice's limits add, 7.0 mW an SRAM. For the chip's
power budget, with every SRAM at the specification's 4 mW, the block takes
183.5 mW (55.5 mW of logic and 128 mW of SRAMs). The IR drop is judged at the sign-off figure, the larger current.
[runs/release-1.2.rst](runs/release-1.2.rst) sets every slack of each mode and
corner, the IR drop of each rail and the clock slew beside release 1.1's, and
explains those that got worse.

Runs are recorded in [runs/runs.csv](runs/runs.csv), with a short record of
each run that decided something beside it. The sign-off command's figures of
each whole run stand in [runs/signoff.csv](runs/signoff.csv).

## Open items

- Small bi-predicted units (16x16 pairs) reach 210.9 subblocks per 1000
  cycles, bound by the fill of one slice at a time, as the integration notes
  explain.
- The 8-entry descriptor table carries the full rate up to an AXI latency of
  about 24 cycles (888.2, 846.6 and 645.2 subblocks per 1000 cycles at 24, 40
  and 60 cycles). A probe with 16 entries gave 834.2, 847.9 and 795.9, so the
  entries set the rate at 60 cycles but not at 40, where the cause is not
  named ([runs/entries-16-1.rst](runs/entries-16-1.rst)); the slower figure at
  24 cycles with 16 entries was not looked into.
- Timing through the SRAMs, power and IR drop rest on the SRAM's typical-only
  view, so they are estimates.
- The sign-off's mutant draw on the clock-gated RTL leaves four survivors in
  the slice (7, 20, 25 and 95) and five in the top (16, 19, 21, 28 and 93),
  which its proof did not decide. The specification's verification section
  argues for each but top 28 that it changes nothing at the ports (slice 20 in
  func and bist), and says whether the logic serves the function. Top 16, 19,
  21, 93 and slice 25 were also applied by hand and leave every AR handshake of
  the twelve runs in place (`make mutant-probes`,
  [runs/mutant-probes-2.rst](runs/mutant-probes-2.rst)). Top 19's argument
  rests on the barrier's timing, not on a proof.
- Top mutant 28 is not equivalent: on a vector that lands on a rounding tie it
  moves slice 4's window edge by one pel, and the pass then fetches one beat a
  row more or fewer. A unit added to a copy of the bench shows it (15 beats
  fetched against 30), but the locked bench's twelve runs never put a tie on
  that origin and do not check the beat count of their random units, so the
  mutant survives. This is a weakness of the locked bench, which is left as
  it is.
- The worst hold slack at FF is +2.4 ps in the top and +1.0 ps in the slice
  (release 1.1: +8.6 and +9.3 ps). Hold is now repaired only where the flow's
  margin of 5 ps is missed, so many paths sit just above that margin, and the
  sign-off extraction reads a few ps less than the flow's. The slice's worst
  path is a port path whose budget counts from a register behind the BIST
  engine's new data clock gate. Flat timing, which times the real launch from
  the bus stages, reads +5.1 ps at FF.
- The sign-off's RTL check rests 313 register next states of the slice and
  58 of the top on random cycles. The project's equivalence proof (`make
  eq-slice eq-top`, run on release 1.2's netlists) and the sign-off's equiv
  check together prove both final netlists equal to the RTL at every output
  and macro input, but no run proves those registers one by one against the
  RTL (the specification's verification section,
  [runs/equivalence-1.rst](runs/equivalence-1.rst), which was made on release
  1.1's netlists and not repeated one by one for release 1.2).
- CI passes in about 25 minutes against the aim of 20 (1,471 s at ad52dc5
  beside a whole sign-off run of the slice, 1,543 s at ee1232c beside the
  release run; [runs/ci-lanes.rst](runs/ci-lanes.rst)). The top's mutant run
  (1,347 and 1,411 s) is the critical path.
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
on the slice and on the top as release 1.3 patches it, runs the released bench
on the patched top, synthesizes and places the slice, proves the placed netlist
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
| `make checks-selftest` | each own check on a good input and on bad copies of it, which must fail |
| `make floorplan-top-selftest-build` | the top's floorplan check on the placed top and on bad copies of it (outside CI) |
| `make reset-xcheck-final` | the four-state reset check on the final netlists of both levels, which `make signoff` runs (about 5 s) |
| `make reset-xcheck-final-selftest` | that check on the final netlists and on copies with one register's reset cut (outside CI) |
| `make measure` | clock arrival at every clock pin, flat, at SS, TT and FF; hold and repair buffers by class; the power split of both levels' sign-off runs (`MEASURE_SIGNOFF` names a folder with both levels' runs, a passing whole slice run among them) |
| `make count-units` | the synthesized cells and registers of each level by unit, as the specification's sizes section gives them |
| `make mutant-probes` | the surviving mutants applied by hand to a copy of the RTL, each with the bench's runs and a trace of the AR channel (outside CI, about 50 minutes) |
| `make picture-block` | the picture above, from the block's GDS |
| `make eco-src`, `make synth-eco-top`, `make eq-eco-top` | the release 1.3 patch applied to a copy in `build/eco/src`, the patched top synthesized and proved equal to the patched RTL |
| `make eco-slice`, `make eco-top`, `make handoff-eco-top` | the ECO stages on the released layouts and the ECO'd hand-off views, in `build/eco/afc_slice/` and `build/eco/afc/` |
| `make check-base` | the rebuilt released layouts, netlists and abstracts against release 1.2's digests (`eco/base.sha256`) |
| `make check-spares-slice`, `make check-spares-top`, `make check-eco-size` | the spare clusters' coverage and the size of the top's functional patch |
| `make bench-eco-locked` | the released bench, as locked, on the patched RTL |
| `make measure-eco`, `make picture-eco-block` | `make measure` and the picture above for the ECO'd layouts |
| `make signoff` | both released levels rebuilt from a clean checkout and checked against release 1.2, both ECO'd levels built and run through the sign-off command, then the project's own checks on them; `SIGNOFF_FLAGS="--release -j 10"` gives the release bars |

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
