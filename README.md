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

![Placed top level with the slices as abstracts, run top-place-12](runs/afc_place.png)

The design is **not signed off**. Every open item stands in
[signoff/pending](signoff/pending) with its figure.

## Targets and measured results

Figures from the bench name the commit that was run; figures from the layout
name the run recorded in [runs/](runs/runs.csv). Timing that involves the SRAMs
rests on their typical-only view with a 10% derate and is an estimate.

| target | limit | measured | source |
|---|---|---|---|
| slice setup, SS 0.63 V 100 C with OCV, routed | 0.943 ns | +26.0 ps setup, +8.6 ps hold, every mode and corner (estimate) | slice-route-8, whole sign-off run |
| top setup after placement, slices as abstracts | 0.943 ns | +35.6 ps | top-place-12 |
| timing in modes func, shift and bist on the routed top | met | not run: the top is not routed yet | |
| command accepted to first AXI request | at most 20 cycles | 19 cycles (slice 7) | bench latency and review, adbfd5b |
| sustained rate, 128x128 units, small spread | at least 888 subblocks per 1000 cycles | 888.9 | bench fit_rate, adbfd5b |
| small bi-predicted units, rate against the stated bound | reported | 210.9 against 749.3 | bench lanes, adbfd5b |
| static IR drop in a slice (0.6% of the 3% at 1.25 times peak) | 0.6% | 0.420% VDD, 0.325% VSS (estimate) | slice-route-8, whole sign-off run |
| static IR drop, bumps to slice pins | 1.8% | not run | |
| BIST on every macro, read out | passes in final-netlist simulation | passes on the RTL (bench bist) and on the slice's routed netlist in the sign-off's netlist simulation; the top's final netlist is not built yet | bench, slice-route-8 |
| slice utilization | 53% | 53.8% | slice-route-8 |
| SLVT share | at most 32% of cells | 13.1% of the routed slice | slice-route-8 |
| channels between slices | at most 12 um | 9.99 um | top-place-12 |
| clock pin slew at the typical corner | 60 ps | 64.12 ps at 2 of 5,825 slice pins | slice-route-8, whole sign-off run |
| slice cells (estimate 22,000, ceiling 44,000) | sizing parameter within 8 to 32 entries | 34,344 at the first synthesis with 8 entries; 28,512 after clock gating | synthesis, 44d0cec and 3678ed9 |
| top logic cells (estimate 15,000, ceiling 30,000) | | 40,421 at synthesis | top-place-12 |

Runs are recorded in [runs/runs.csv](runs/runs.csv), with a short record of
each run that decided something beside it.

## Using the repository

The tools that the project needs are the installed sign-off command `signoff`
(the project's sign-off; only `SIGNOFF PASS` is signed off), OpenROAD with the
ASAP7 platform of OpenROAD-flow-scripts, Verilator, and the team's synthesis,
place-and-route, simulation and equivalence tools, which
[tools/README.rst](tools/README.rst) names with their versions and steps.

The test command, which CI runs:

    make ci

It runs the sign-off command's lock, design and bench checks on both levels,
synthesizes and places the slice, proves the placed netlist equal to the RTL,
runs the early constraint checks on both levels, and holds the placed slice to
its floorplan and scan targets with the project's own checks (floorplan, scan
shift through every chain, four-state reset).

Other targets:

| target | what it does |
|---|---|
| `make model` | runs the two protocol models (outside CI, needs the `rumur` package) |
| `make synth-slice`, `make synth-top` | synthesis of each level |
| `make place-slice`, `make route-slice`, `make gds-slice`, `make views-slice` | the slice's flow, one database per stage under `build/afc_slice/` |
| `make place-top` | the top through placement, slices as placed abstracts |
| `make signoff` | every level to the sign-off command, then the project's own checks |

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
