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

![The routed block drawn up to M3, run top-route-11](runs/afc_block.png)

The design is **not signed off**. The slice `afc_slice` passed its whole
sign-off run (`SIGNOFF PASS`, run slice-route-10). The top `afc` is routed to
GDS, and its first whole sign-off run left items open. Every open item stands
in [signoff/pending](signoff/pending) with its figure. The top's whole run was
made on top-route-11, built by the flow at 384120e; the flow at 4092bf3 and
later begins and ends every top scan chain in the top logic, and its layout
has not been through a whole run yet.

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
| slice timing, every mode and corner, routed | 0.943 ns | +23.0 ps setup, +9.3 ps hold (estimate) | slice-route-10, whole sign-off run |
| top timing, every mode and corner, routed | 0.943 ns | every path meets but one scan input in func and bist (-837.7 ps at SS, the chain start that the flow has since moved) | top-route-11, first whole sign-off run |
| flat timing across the hierarchy | met | +15.1 ps setup and +8.3 ps hold between registers, +23.9 ps and +3.7 ps on the buses; -4.5 ps on one scan output port path at SS | top-route-11 with slice-route-10, `make flat-timing` |
| command accepted to first AXI request | at most 20 cycles | 19 cycles (slice 7) | bench latency and review, adbfd5b |
| sustained rate, 128x128 units, small spread | at least 888 subblocks per 1000 cycles | 888.9 | bench fit_rate, adbfd5b |
| small bi-predicted units | stated in the specification | 210.9, bound by one slice's fill (about 235 derived) | bench lanes, adbfd5b |
| static IR drop in a slice | 0.6% | 0.277% VDD, 0.347% VSS (estimate) | slice-route-10, whole sign-off run |
| static IR drop, bumps to slice pins, worst bump offset | 1.8% | 1.43% VDD, 1.33% VSS (estimate) | top-route-11, first whole sign-off run |
| BIST on every macro, read out | passes in final-netlist simulation | passes on the RTL and on the slice's routed netlist; fails on the top's synthesized netlist (pending) | slice-route-10, top-route-11 |
| coverage of lines and branches over the bench | 90% each | slice 99.7% and 99.7%, top 99.7% and 99.5% | bench at c506525 |
| slice utilization | 53% | 53.64% | slice-route-10 |
| SLVT share | at most 32% of cells | 13.3% of the routed slice, 10.2% of the routed top, 12.7% of the block | slice-route-10, top-route-11 |
| channels between slices | at most 12 um | 10.10 um | top-route-11 |
| clock pin slew at the typical corner | 60 ps | 33.8 ps in the slice; the top's check had not finished | slice-route-10, top-route-11 |
| slice cells (estimate 22,000, ceiling 44,000) | sizing parameter within 8 to 32 entries | 28,741 at synthesis with 8 entries | synthesis, b617ddb |
| top logic cells (estimate 15,000, ceiling 30,000) | | 42,573 at synthesis | synthesis, a8292af |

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
runs the flat timing check's self-test, which shows the check failing on bad
inputs.

Other targets:

| target | what it does |
|---|---|
| `make model` | runs the two protocol models (outside CI, needs the `rumur` package) |
| `make synth-slice`, `make synth-top` | synthesis of each level |
| `make place-slice`, `make route-slice`, `make gds-slice`, `make views-slice` | the slice's flow, one database per stage under `build/afc_slice/` |
| `make place-top`, `make route-top`, `make gds-top`, `make views-top` | the top's flow, one database per stage under `build/afc/` |
| `make handoff-top` | the hand-off views: GDS, LEF, Liberty per corner, netlist, SPEF, SDC and a pin-order file per edge, in `build/afc/layout/` |
| `make flat-timing` | the top with every slice's netlist and parasitics, each mode and corner |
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
