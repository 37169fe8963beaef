Mutant probes 1: the top's survivors by hand, and the beat count's bad inputs
============================================================================

``make mutant-probes PROBE_JOBS=3`` ran at d235ffd beside the release 1.1
sign-off run and ended after 2,896 s with ``PROBES PASS``. Each probe copies
the RTL, the model, the bench and ``tests/`` into a folder of its own, applies
one scripted edit from ``tests/cases/mutants/probes.py``, builds the bench
(about 12 minutes on two cores) and runs the named runs of
``tests/run_bench.sh``. The sign-off's mutant check does the same for its draw
inside one model; these probes stand beside it for the survivors that its
proof left undecided, and they do not replace it.

=======================  ==============================================  ===========  ======================================
Probe                    Edit                                            Runs         Result
=======================  ==============================================  ===========  ======================================
clean                    none                                            all 12       12 passed
split_bad                step limit of passes of 8 subblock rows         shapes       failed as expected: 300 beats fetched,
                         lowered from 133 to 71 eighths                               the layouts hold 296
stimulus_two_slices      the pass split unit moved to x = 1036, where    shapes       failed as expected: slice 1 also owns
                         slices 0 and 1 own it                                        the unit
mutant16                 step limit of passes of 6 rows 155, not 187     all 12       12 passed
mutant22                 positive clip of the row box's first column     all 12       12 passed
                         131,055, not 131,071, in every slice
mutant93                 the grant stage's valid not reset               all 12       12 passed
mutant20                 the return quiet count restarts at 2, not 0     all 12       12 passed
gap_clean                a print of each configuration acceptance        all 12       12 passed
gap_mutant20             the same print, with mutant 20                  all 12       12 passed
drain_clean              the bench's slave keeps its bursts through a    reset_core   failed as expected: the RTL's
                         core reset, and a configuration packet follows               assertion on a read beat for an idle ID
=======================  ==============================================  ===========  ======================================

The gap compare found all 397 configuration acceptances of the twelve runs
in the same cycles with mutant 20 as without it. The shortest gap from an R
beat to an acceptance was 23 cycles, across a core reset in ``reset_core``;
in the other runs it was 54 cycles (``shapes``) and more.

What this decided
-----------------

* Top 16, 20, 22 and 93 change nothing at the ports in any run, as the
  specification's verification section argues for each. Top 16 is shown by
  the fallback test's bound (the step is at most 136 eighths without
  fallback), 22 by the pass layout that keeps the row box, 93 by the second
  reset edge, and 20 by the barrier's delivery term. They stay survivors of the
  sign-off's draw, whose proof gave no decision on them in its time.
* The new beat count check of ``shapes`` fails on a wrong pass split and its
  stimulus check on a unit that two slices own.
* A slave that keeps its bursts through a core reset is not supported: the
  interface description now says that the slave drops them at ``rst_n``.

A first run of the two beat count cases used an 8x64 unit under a vertical
zoom of 5, meant to reach the height-6 limit of mutant 16. Its stimulus checks
failed at once: the unit falls back (the model says so), and no unit without
fallback can reach that limit, which led to the argument for 16. The case was
changed to a unit that the planner splits into passes of 8 rows.

The probe script's own check was seen to fail: ``probes.py --selftest`` runs a
probe whose edit matches nowhere and one that expects the clean design to fail
its ``axi`` run, and passes only when both are reported as missed.
