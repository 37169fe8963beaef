Slice sign-off: SRAM clock pins on their own buffers
====================================================

Run slice-route-10 took ``afc_slice`` from its placed database of
slice-route-8 (28,741 cells, RTL b617ddb) through the clock tree to GDS and the
timing views again, with one change in the clock step. The whole sign-off run
on it passed every check, the first ``SIGNOFF PASS`` of the slice, and its
figures are recorded in ``runs/signoff.csv``.

Clock pin slew
--------------

The whole run on slice-route-8 failed the clock pin slew limit of 60 ps at
the typical corner by 4 ps at two pins::

   clocks  slew/func/TT: 64.12 ps (at most 60), u_read.u_reader.setup_col_bits[2]

The clock step takes the SRAM clock pins off the clock net ahead of the tree
and hangs each on the leaf of its nearest register afterwards. ``u_sram2``
landed on ``clknet_leaf_43_clk``, a leaf that already drove 32 registers, so
its large clock pin slowed that whole leaf. Each SRAM clock pin now gets a
buffer of its own, of the same size as that leaf's driver, on the net that
drives the leaf. The SRAM then sits at the same depth of the tree as the
registers around it, and no leaf carries more than its cluster.

========================  ==============  ===============
figure                    slice-route-8   slice-route-10
========================  ==============  ===============
clock pin slew, TT        64.12 ps        33.79 ps
setup slack (sign-off)    +26.0 ps        +23.0 ps
hold slack (sign-off)     +8.6 ps         +9.3 ps
static drop VDD / VSS     0.420 / 0.325%  0.277 / 0.347%
utilization               53.77%          53.64%
SLVT share                13.1%           13.3%
placed cells              34,344          34,575
========================  ==============  ===============

Lines from the sign-off run::

   PASS  clocks  slew/func/TT: 33.789 ps (at most 60), u_unit.fill_q[139]$_DFF_P_/CLK; 0 of 5825 pins over
   PASS  ir      drop/VDD: 0.27743 % (at most 0.6); drop/VSS: 0.34729 % (at most 0.6)
   PASS  coverage  lines 98.984 % (877 of 886), branches 98.616 % (285 of 289)
   PASS  mutants   all 26 of 30 caught, control 18 of 20 caught
   SIGNOFF PASS afc_slice: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Timing through the SRAMs rests on their typical-only view with a 10% derate,
so those paths and the drop, which takes 4 mW per SRAM, are estimates.

Not judged
----------

The run drew the DRC deck on 42 of the die's 208 windows. Four mutants
survived of the 30 drawn over all modules (the top clamp of the layout, bit 7
of the limit beat, scan_en into a clock gate's test enable, the column walk's
left count) and two of the 20 in control logic (the MBIST engine's reset of
its read flag, the unit decoder's valid bit held high), within the bars. The
bench used for this run was that of f304b86, before the strengthened runs.

Second whole run, on the RTL after the reset fixes
--------------------------------------------------

The slice's sign-off inputs take in the whole RTL and the top's bench, so the
RTL changes after the freeze (cfbc561) called for another whole run of the
same layout: ``signoff run signoff/afc_slice.toml -j 4 --record`` at 2d1a44d,
from a clean worktree, took 108 minutes beside the top's flow. The slice's
netlist is the same byte for byte, so the layout, its views and its GDS are
those of slice-route-10. Lines from the run::

   PASS  slack     setup/func/SS: 0.023039 ns (at least 0), u_unit.take_q$_SDFF_PP0_/QN to u_layout.field_y_q[2][20]$_DFF_P_/D
   PASS  slack     hold/func/FF: 0.009262 ns (at least 0), u_unit.next_row_q[1]$_DFFE_PP_/QN to u_unit.next_row_q[3]$_DFFE_PP_/SI
   PASS  clocks    slew/func/TT: 33.789 ps (at most 60), u_unit.fill_q[139]$_DFF_P_/CLK; 0 of 5825 pins over
   PASS  ir        drop/VDD: 0.27743 % (at most 0.6); drop/VSS: 0.34729 % (at most 0.6)
   PASS  coverage  lines 99.661 % (883 of 886), branches 99.654 % (288 of 289)
   PASS  mutants   all 27 of 30 caught, control 18 of 20 caught
   PASS  gatesim   24 of 24 items passed
   SIGNOFF PASS afc_slice: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

The surviving mutants are the layout's top clamp, scan_en into a clock gate's
test enable and the column walk's left count (all), and the MBIST engine's
reset of its read flag and the unit decoder's valid bit (control). The figures
it wrote to ``runs/signoff.csv`` equal those of the first run.
