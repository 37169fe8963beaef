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

![The routed block drawn up to M3, run top-route-14](runs/afc_block.png)

Both levels pass their whole sign-off runs: the slice `afc_slice` on
slice-route-10 (`SIGNOFF PASS`, run again on the RTL after the reset fixes at
2d1a44d) and the top `afc` on top-route-14 (`SIGNOFF PASS` at 0f77886,
recorded in [runs/top-signoff-2.rst](runs/top-signoff-2.rst)). One project
check still misses: flat timing across the hierarchy, by 0.6 ps of hold at the
fast corner on one scan output port path. It stands in
[signoff/pending](signoff/pending) with its figure. Both levels rebuild from a
clean checkout to the same layouts byte for byte (`make handoff-top`, 11
minutes; GDS equal but for time stamps).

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

## Targets and measured results

Figures from the bench name the commit that was run; figures from the layout
name the run recorded in [runs/](runs/runs.csv). Timing that involves the SRAMs
rests on their typical-only view with a 10% derate, and power and IR drop on
their stated 4 mW each, so those figures are estimates.

| target | limit | measured | source |
|---|---|---|---|
| slice timing, every mode and corner, routed | 0.943 ns | +23.0 ps setup, +9.3 ps hold (estimate) | slice-route-10, whole sign-off runs |
| top timing, every mode and corner, routed | 0.943 ns | +5.6 ps setup (SS), +8.6 ps hold (FF), every mode (estimate) | top-route-14, whole sign-off run |
| flat timing across the hierarchy | met | +15.1 ps setup and +8.9 ps hold between registers, +35.8 ps and +13.4 ps across slice edges; -0.6 ps hold at FF on one scan output port path (pending) | top-route-14 with slice-route-10, `make flat-timing` |
| command accepted to first AXI request | at most 20 cycles | 19 cycles (slice 7) | bench latency and review, 2d1a44d |
| sustained rate, 128x128 units, small spread | at least 888 subblocks per 1000 cycles | 888.9 | bench fit_rate, 2d1a44d |
| small bi-predicted units | stated in the specification | 210.9, bound by one slice's fill (about 235 derived) | bench lanes, 2d1a44d |
| static IR drop in a slice | 0.6% | 0.277% VDD, 0.347% VSS (estimate) | slice-route-10, whole sign-off runs |
| static IR drop, bumps to slice pins, worst bump offset | 1.8% | 1.43% VDD, 1.38% VSS (estimate) | top-route-14, whole sign-off run |
| BIST on every macro, read out | passes in final-netlist simulation | passes on the RTL and in every gate-level run of both levels | slice-route-10, top-route-14, whole sign-off runs |
| coverage of lines and branches over the bench | 90% each | slice 99.7% and 99.7%, top 99.7% and 99.7% | whole sign-off runs at 2d1a44d and 0f77886 |
| slice utilization | 53% | 53.64% | slice-route-10 |
| SLVT share | at most 32% of cells | 13.3% of the routed slice, 9.7% of the routed top (`make check-slvt`) | slice-route-10, top-route-14 |
| channels between slices | at most 12 um | 10.10 um | top-route-14 |
| clock pin slew at the typical corner | 60 ps | 33.8 ps in the slice, 28.8 ps in the top | slice-route-10, top-route-14 |
| slice cells (estimate 22,000, ceiling 44,000) | sizing parameter within 8 to 32 entries | 28,741 at synthesis with 8 entries | synthesis, 2d1a44d |
| top logic cells (estimate 15,000, ceiling 30,000) | | 42,813 at synthesis | synthesis, 2d1a44d |

Runs are recorded in [runs/runs.csv](runs/runs.csv), with a short record of
each run that decided something beside it. The sign-off command's figures of
each whole run stand in [runs/signoff.csv](runs/signoff.csv).

## Using the repository

The tools that the project needs are the installed sign-off command `signoff`
(the project's sign-off; only `SIGNOFF PASS` is signed off), OpenROAD with the
ASAP7 platform of OpenROAD-flow-scripts, Verilator, and the team's synthesis,
place-and-route, simulation and equivalence tools, which
[tools/README.rst](tools/README.rst) names with their versions and steps.

The test command, which CI runs:

    make ci

It runs the sign-off command's lock, design, bench, coverage and mutant checks
on both levels, synthesizes and places the slice, proves the placed netlist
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
| `make checks-selftest` | the own checks on good inputs and on bad copies of them, as in CI |
| `make floorplan-top-selftest-build` | the top's floorplan check on the placed top and on bad copies of it (outside CI) |
| `make picture-block` | the picture above, from the block's GDS |
| `make signoff` | both levels from a clean checkout to GDS, each through the sign-off command, then the project's own checks |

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
