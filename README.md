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

![The ECO'd block of release 1.3 drawn up to M3 (make picture-eco-block)](runs/afc_block.png)

This is release 1.3. It adds one late change to the function and spare cells
for later metal-only fixes, both made by ECO on release 1.2's routed layouts:

- **Read errors.** A beat with `m_axi_rresp[1]` set (SLVERR or DECERR) is
  delivered as before, and the block now records the first one (its `rid`
  and `rresp`) and whether another failing burst followed. The TAP reads the
  record in AXI_STATUS at IR `0101`. No port, pin or timing budget changes.
- **Spare cells.** 27 clusters of twelve cells in each slice and 50 in the
  top, 1% of the placed cells, within 40 um of every register and logic gate.
- **Hold margin.** Hold at FF is repaired on the sign-off's own parasitics to
  +6.1 ps in the slice and +5.9 ps in the top (release 1.2: +1.0 and +2.4 ps).

The RTL, scripts, testbench and reference model of release 1.2 are unchanged,
so `make` rebuilds release 1.2's layouts exactly; `make check-base` compares
them with release 1.2's digests. The change lives in [eco/](eco) as patches to
the RTL and to the testbench and reference model, which make applies to a copy
and synthesizes. A scripted ECO stage per level ([flow/eco/](flow/eco)) then
starts from the released routed database and the sign-off's parasitics of it,
copies in the cones of the changed registers, places the new cells and the
spares in free space with no released cell moved, joins the new `clk`
registers to the scan chains, repairs hold, and reroutes only the touched
nets. Each ECO'd level has its own sign-off configuration in
[signoff/eco/](signoff/eco), with the locked limits and a `[frozen]` table
against the released layout.

One `make signoff` from a clean clone of commit 393792f, with an empty build
folder and a copy of the locked files beside the clone, rebuilt both released
levels equal to release 1.2's, built both ECOs, and ran the whole sign-off of
both ECO'd levels with `--release` and the lock check applied at both, then
every project check, in 7,630 s ([runs/release-1.3.rst](runs/release-1.3.rst)):

```
SIGNOFF PASS afc_slice: 30 passed; not applicable: antenna, rebuilt, levels, faults
SIGNOFF PASS afc: 32 passed; not applicable: antenna, faults
=== signoff: PASS
```

**Release 1.3 is signed off at both levels.** Every project check passed.
A first clean run at 5670e38, which carries the same design and flow, had
failed the top's `record` check on three figures that the change moved (the
excepted endpoints, by the 30 that the read status adds, and the `lanes`
run's small bi-predicted rate and its bound, which move with the units that
the bench draws from the simulator's seed). Those figures were recorded from
its layouts before the second run. [signoff/pending](signoff/pending) is
empty.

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
- Release 1.3's read-error status is a late change to the function, made as
  the patch `eco/read_errors_rtl.patch` to a copy of the RTL, so `rtl/` stays
  as frozen. Reason: the plan's section on release 1.3, reviewed as findings
  R14 to R18.

## Targets and measured results

Every figure below comes from release 1.3's clean `make signoff` at 393792f,
unless the row names another run; the first run at 5670e38 gave the same.
Timing that involves the SRAMs rests on their typical-only view with a 10%
derate, and power and IR drop on the SRAM's typical view, so those figures
are estimates.

| requirement, as the specification gives it | measured | run |
|---|---|---|
| core clock 1.06 GHz; setup at SS with OCV, hold at SS and FF | worst setup +28.9 ps in the top and +19.7 ps in the slice (SS), worst hold +5.9 ps and +6.1 ps (FF), in func, shift and bist (estimate) | release 1.3, whole runs |
| TCK 50 MHz, asynchronous | tck timed at 20 ns in every mode, its crossings pass, the read status's among them | release 1.3, top |
| scan shift 100 MHz | mode shift timed at 10 ns: setup +631.2 ps, hold +5.9 ps in the top | release 1.3, top |
| BIST at core speed | mode bist timed at 0.943 ns, as func | release 1.3, top |
| uncertainty 28 ps setup, 8 ps hold | in every mode's constraints | constraints |
| command port input delay 500 ps, AXI 375 ps each way, lane output delay 340 ps | every port path meets its budget in every mode and corner | release 1.3, top |
| SLVT at most 32% of cells | 9.0% of the slice's 31,932 cells, 8.6% of the top's 50,517, spares included (`make check-slvt`) | release 1.3 |
| slice utilization 53% | 53.27% of the core in the ECO'd slice, spares and hold buffers included; the placed slice, which the ECO keeps, holds 53% within 1 point (`make check-floorplan`, 52.23%) | release 1.3, slice |
| channels between slices at most 12 um | 9.94 um | release 1.3, top |
| static IR drop at most 3% per rail at 1.25 times peak power | VDD 1.96%, VSS 1.97%: the top's 1.325% and 1.344% plus the slice's 0.245% and 0.229% at peak, times 1.25 (estimate) | release 1.3, whole runs |
| command accepted to first AXI request at most 20 cycles | 19 cycles (slice 7) | release 1.3, bench |
| eight subblocks every 9 cycles while unions fit | 888.9 subblocks per 1000 cycles | release 1.3, bench `fit_rate` |
| about 191,000 placed cells and 32 SRAMs | 302,781 placed cells (8 x 31,608 + 49,917) and 3,192 spares (8 x 324 + 600), 32 SRAMs | release 1.3, `make measure-eco` |
| 22,000 cells per slice plus its 4 SRAMs | 27,487 at synthesis, 31,608 placed without its 324 spares | release 1.3, slice |
| 15,000 cells in the top | 37,320 at synthesis, 49,917 placed without its 600 spares | release 1.3, top |
| descriptor entries per slice: 16 planned, 8 to 32 accepted | 8 | RTL |
| outline at RTL freeze (locked goal) | slice die 20,299.1 um2 (at most 20,650), block die 198,186.9 um2 (at most 202,000), unchanged by the ECO | release 1.3 |
| exit 1: timing closed in func, shift and bist on the routed top | every slack item of the top's whole run passes in the three modes at SS, TT and FF; `make flat-timing-eco` passes in every mode and corner (hold +6.2 ps at FF) | release 1.3 |
| exit 2: IR drop within the limit at 1.25 times peak, on the grid as routed | 1.96% and 1.97% of 3% (estimate) | release 1.3, whole runs |
| exit 3: BIST runs on every macro and reads out its result in final-netlist simulation | the `bist` and `bist_reset` runs pass in gate-level simulation of both levels' final netlists | release 1.3, gatesim |
| handover: GDS, abstract, timing model, pin order per edge | `make handoff-eco-top`; both abstracts and the four pin order files equal release 1.2's; views checked against the layout (`make check-views-eco`, 792 timing figures within 1.5 ps, 849 items) | release 1.3, [runs/release-1.3.rst](runs/release-1.3.rst) |

Other figures of the release: clock pin slew at TT is 29.3 ps in the top and
34.1 ps in the slice (limit 60 ps). Coverage of lines and branches is 99.7% and
99.6% in the slice and 99.7% and 99.7% in the top. The mutant checks caught 27
of 30 and 19 of 20 in the slice, and 26 of 30 and 19 of 20 in the patched top
(bars 85% and 70%).

### Release 1.3 against release 1.2

| target | limit | release 1.2 | release 1.3 |
|---|---|---|---|
| worst hold at FF, slice | at least +3 ps | +1.0 ps | +6.1 ps |
| worst hold at FF, top | at least +3 ps | +2.4 ps | +5.9 ps |
| functional patch, top | at most 400 cells | none | 172 (89 gates, 20 registers, 63 taps) |
| spares within 40 um of every register and gate | 1% of placed cells | none | slice 324 (1.03%, worst 19.7 um), top 600 (1.20%, worst 21.9 um) |
| block's largest clock insertion delay, flat, SS | at most 600 ps | 557.4 ps | 557.5 ps |
| hold buffers in a slice | at most 1,429 | 1,135 | 1,200 |
| hold buffers in the top logic | at most 4,029 | 2,928 | 2,950 |
| block's placed cells without the spares | at most 320,000 | 302,091 | 302,781 |
| block's logic power (top's power less every SRAM's counted power) | at most 63.96 mW | 55.54 mW | 55.57 mW |

Every target is met. The block's power at the workload is 279.6 mW in the
sign-off figure, which counts each SRAM at its Liberty power plus the 4 mW that
the slice's limits add. For the chip's power budget, with every SRAM at the
specification's 4 mW, the block takes 183.6 mW. The `[frozen]` figures, every
slack of each mode and corner, the IR drop of each rail and the clock slew
stand beside release 1.2's in [runs/release-1.3.rst](runs/release-1.3.rst),
which explains those that got worse. The ECO's first builds are recorded in
[runs/eco-1.rst](runs/eco-1.rst).

Runs are recorded in [runs/runs.csv](runs/runs.csv), with a short record of
each run that decided something beside it. The sign-off command's figures of
each whole run stand in [runs/signoff.csv](runs/signoff.csv).

## Open items

- **The `lanes` rate moves with the bench's draw.** The small bi-predicted
  rate of the `lanes` run reads 210.9, 225.0 and 216.5 subblocks per 1000
  cycles with simulator seeds 1, 2 and 3 on release 1.2, and 218.6 on the
  patched top at seed 1. The seed picks the run's units; the design's start
  state changes nothing, and 32 draws give 209.2 to 225.6
  ([runs/lanes-seed-1.rst](runs/lanes-seed-1.rst)). A change that alters the
  order of the bench's draws can therefore move the recorded figure beyond
  the record check's tolerance with the design's behaviour unchanged. The
  released bench keeps its shared random stream.
- Small bi-predicted units (16x16 pairs) are bound by the fill of one slice at
  a time, as the integration notes explain.
- The 8-entry descriptor table carries the full rate up to an AXI latency of
  about 24 cycles (888.2, 846.6 and 645.2 subblocks per 1000 cycles at 24, 40
  and 60 cycles). A probe with 16 entries gave 834.2, 847.9 and 795.9, so the
  entries set the rate at 60 cycles but not at 40, where the cause is not
  named ([runs/entries-16-1.rst](runs/entries-16-1.rst)); the slower figure at
  24 cycles with 16 entries was not looked into.
- Timing through the SRAMs, power and IR drop rest on the SRAM's typical-only
  view, so they are estimates.
- The sign-off's mutant draw leaves four survivors in the slice (7, 20, 25 and
  95) and five in the patched top (16, 20, 22, 29 and 93, which are release
  1.2's 16, 19, 21, 28 and 93). The specification's verification section
  argues for each but top 29 that it changes nothing at the ports (slice 20 in
  func and bist). Top 20's argument rests on the barrier's timing, not on a
  proof.
- Top mutant 29 (release 1.2's 28) is not equivalent: on a vector that lands
  on a rounding tie it moves slice 4's window edge by one pel, and the pass
  then fetches one beat a row more or fewer. The released bench never puts a
  tie on that origin and does not count the beats of its random units, so the
  mutant survives. Release 1.3's patch to the bench adds only the read
  status's cases, so this weakness of the bench stays.
- The bench's read status cases reach AXI IDs 0 to 7 only, so no AXI_STATUS
  read shows `rid[4]` set. The re-arm window is tested with `tck` held, and a
  read cut by `trst_n` in Capture-DR or Shift-DR is not checked itself, only
  the reads after it.
- The sign-off's RTL check rests 313 register next states of the slice and 61
  of the patched top on random cycles. The project's equivalence proof (`make
  eq-slice eq-eco-top`) and the sign-off's equiv check together prove both
  ECO'd final netlists equal to the RTL at every output and macro input
  ([runs/equivalence-2.rst](runs/equivalence-2.rst)). A register-by-register
  proof of the synthesized netlists (`make eq-points-top eq-points-slice`,
  [runs/equivalence-3.rst](runs/equivalence-3.rst)) proves all 61 of the top
  and 178 of the slice's 313, with the RTL's x read as 0. The slice's other
  135 stay open: 134 upper bits of the corner fields ran out of time, and
  `u_table.write_q` differs only on rows of more than 28 beats, which the
  proof does not exclude.
- CI passed in 1,830 s at 0becd4a, beside a probe on three cores, against
  the aim of 20 minutes; the top's mutant run (1,684 s) is the critical path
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
| `make check-views-eco` | the same for the ECO'd top of release 1.3 (849 items pass, 792 timing figures within 1.5 ps) |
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
