Release 1.1: clean make signoff at d235ffd
==========================================

Release 1.1 is commit d235ffd. It adds to release 1.0 (a103e42) the bench's
beat count of one unit against the pass plan, the arguments for the top's
surviving mutants in the specification, the interface description's rule that
the AXI slave drops its bursts at ``rst_n``, and ``make mutant-probes``. The
RTL, constraints and flow are those of release 1.0.

A fresh clone of d235ffd, with an empty build folder, ran::

   make signoff SIGNOFF_FLAGS="--release -j 10"

which rebuilt both levels from synthesis to GDS and their views, made both
whole sign-off runs with the release bars, and then ran every project check.
It started at 03:22 UTC and ended after 9,785 s (2 h 43 min), beside the
mutant probes (runs/mutant-probes-1.rst) on six further cores. The make
target ended with::

   SIGNOFF PASS afc_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS afc: 31 passed; not applicable: frozen, antenna, faults
   === signoff: PASS

The slice's lock check was not applicable in that run: the clone had no
locked limits beside it when the slice's run began, and they were put in place
before the top's run, whose lock check passed. The slice's lock check then ran
alone on the same clone (``signoff run signoff/afc_slice.toml --only lock``)
and passed, 2 of 2 items.

The rebuilt layouts equal release 1.0's: every file of both levels' layout
folders (DEF, netlist, SPEF, LEF, ODB, Liberty views, constraints, pin files)
is the same byte for byte, and the GDS files differ only in the dates of
their library and structure headers (with those dates blanked, both levels'
streams give the same digest as release 1.0's).
Every sign-off figure equals release 1.0's, apart from the simulation time,
and the record check against runs/signoff.csv passed at both levels.
``signoff/pending`` is empty.

Lines from the reports
----------------------

Top::

   PASS  slack  setup/func/SS: 0.005621 ns, hold/func/FF: 0.008561 ns
   PASS  coverage lines 99.735 %, branches 99.698 %
   PASS  mutants all 27 of 30 caught, control 18 of 20 caught
             survivors 16, 20, 22 (all), 93, 101 (control)
   PASS  gatesim 24 of 24 items passed
   PASS  record 31 of 31 items passed
   PASS  levels build/signoff/afc_slice/report.json says PASS

Slice::

   PASS  slack  setup/func/SS: 0.023039 ns, hold/func/FF: 0.009262 ns
   PASS  coverage lines 99.661 %, branches 99.654 %
   PASS  mutants all 27 of 30 caught, control 18 of 20 caught
             survivors 7, 20, 24 (all), 95, 103 (control)

Project checks
--------------

==================  =============================================================
check               result
==================  =============================================================
SLVT share          slice 4,587 of 34,575 cells (13.3%), top 5,887 of 60,947
                    (9.7%), limit 32%: PASS
floorplan, slice    PASSED (utilization 52.20%, four chains of 1,456 and 1,457)
floorplan, top      PASSED (widest channel 10.10 um, four chains of 2,316 and
                    2,317)
scan shift, final   slice: all 4 chains shift; top with slices: all 36 chains
                    shift: PASS
four-state reset    PASS (903 core cycles checked after reset)
flat timing         pass in func, shift and bist at slow, typical and fast;
                    worst hold +6.9 ps (fast), as in release 1.0
==================  =============================================================

The hand-off views of release 1.0 (runs/handoff-views.rst) stand for 1.1,
since the files are the same.
