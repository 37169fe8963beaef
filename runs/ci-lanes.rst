CI in three lanes
=================

CI used to run its steps one after another and took about 41 minutes. ``make
ci`` now runs them in three lanes side by side (``scripts/ci_lanes``), each
sign-off run pinned at 5 cores, and keeps every check. Each level's bench run
is split into ``--only lock,design,bench,coverage`` and ``--only mutants``, so
that each gets its own cores.

A clean-clone dry run of ``.ci/run`` at b776a2f, with an unset HOME, passed in
1,898 s (31.6 minutes). It ran beside the top's release sign-off run at ten
cores, at a lower priority, so the machine was loaded at about 12 to 15 of its
15 cores throughout, and the figure is longer than on an idle machine::

   step                     lane status      seconds
   mutants-top                 1 passed         1696
   early-top                   1 passed          201
   bench-top                   2 passed          790
   bench-slice                 2 passed          808
   synth-slice                 3 passed           17
   synth-top                   3 passed           34
   place-slice                 3 passed           74
   eq-slice-placed             3 passed           56
   early-slice                 3 passed          361
   check-floorplan             3 passed            7
   scan-shift-slice            3 passed            6
   reset-xcheck                3 passed            5
   flat-timing-selftest        3 passed           14
   checks-selftest             3 passed           65
   mutants-slice               3 passed         1161
   === ci: PASS

A second dry run at d5f66c0, on the idle machine, passed in 1,682 s (28.0
minutes)::

   mutants-top                 1 passed         1477
   early-top                   1 passed          203
   bench-top                   2 passed          630
   bench-slice                 2 passed          705
   early-slice                 3 passed          204
   checks-selftest             3 passed           58
   mutants-slice               3 passed         1077
   === ci: PASS

The top's mutant run sets the critical path at 25 minutes. Most of each
sign-off bench or mutant run is building the bench's simulation model, which
each of the six runs does for itself. The aim of 20 minutes is not met.

A third dry run at fd38086, with the bench's two beat count cases added to
``shapes``, passed in 1,886 s (31.4 minutes) on the machine alone::

   mutants-top                 1 passed         1686
   early-top                   1 passed          199
   bench-top                   2 passed          896
   bench-slice                 2 passed          845
   early-slice                 3 passed          325
   checks-selftest             3 passed           59
   mutants-slice               3 passed         1211
   === ci: PASS

The top's mutant run grew by 209 s. Each of its mutants repeats the runs, and
``shapes`` now takes about 1.5 s longer. The aim of 20 minutes is not met.

Release 1.3
-----------

From release 1.3 CI checks the patched top in place of the base top
(R16): lane 1 runs the mutants and the early run of ``signoff/eco/afc.toml``,
lane 2 its bench and coverage, and lane 3, the shortest, ends with the
released bench on the patched RTL (``bench-eco-locked``, R17). The patched copy
is made once before the lanes start.

The first dry run, at 3e98c67, failed ``bench-top``: the sign-off's bench check
found a stimulus miss in run axi, whose interleaved error case rested on the
slave's random pick (fixed in the bench patch at 5670e38). A dry run at
5670e38 with an empty HOME on a fresh clone, beside the clean release run and a
whole sign-off run of the slice, passed in 1,861 s::

   mutants-top                 1 passed         1749
   early-top                   1 passed          111
   bench-top                   2 passed         1019
   bench-slice                 2 passed          633
   early-slice                 3 passed          175
   checks-selftest             3 passed           36
   mutants-slice               3 passed          774
   bench-eco-locked            3 passed          574
   === ci: PASS

The top's mutant run is still the critical path. It took 1,749 s against
1,347 to 1,411 s beside release 1.2's run, with about twice the load on the
machine, so the patch's cost was not measured apart. The aim of 20 minutes is
not met.

A dry run at 8b613bf, which adds to 5670e38 the release's documents and
records, two make targets (``picture-eco-block``, ``check-views-eco``) and the
start state of ``make sim``, with an empty HOME on a fresh clone, beside a
whole sign-off run of the top, passed in 1,729 s::

   mutants-top                 1 passed         1625
   early-top                   1 passed          103
   bench-top                   2 passed          980
   bench-slice                 2 passed          505
   mutants-slice               3 passed          771
   bench-eco-locked            3 passed          442
   === ci: PASS

A dry run at 0becd4a, which records release 1.3's second release run and
adds the lanes probe in tools/, with an empty HOME on a fresh clone, beside a
probe on three cores, passed in 1,830 s::

   mutants-top                 1 passed         1684
   early-top                   1 passed          145
   bench-top                   2 passed         1000
   bench-slice                 2 passed          628
   early-slice                 3 passed          155
   checks-selftest             3 passed           53
   mutants-slice               3 passed          809
   bench-eco-locked            3 passed          560
   === ci: PASS

The aim of 20 minutes is not met.

A dry run at fb737cb, which adds the register-by-register proof's scripts and
make targets and their records, with an empty HOME on a fresh clone, on the
machine alone, passed in 1,854 s (mutants-top 1,722 s, bench-top 1,028 s,
mutants-slice 837 s, bench-eco-locked 543 s).

A dry run at edbf2b9, release 1.4's RTL, layout flow and bench patches, with
an empty HOME on a fresh clone, beside the slice's whole sign-off run at eight
cores, passed in 2,064 s (mutants-top 2,063 s, bench-top 1,408 s, early-top
212 s, mutants-slice 819 s, bench-eco-locked 563 s). Lane 3 now runs the top's
early check after its own synthesis of the top. The aim of 20 minutes is not
met.

A dry run at 9ee80a0, which adds the ``review`` run's corner tie case to the
bench patch, with an empty HOME on a fresh clone, beside the clean release run
at ten cores, passed in 2,421 s (mutants-top 2,277 s, bench-top 1,618 s,
early-top 169 s, mutants-slice 938 s, bench-eco-locked 703 s, bench-slice
802 s). The top's mutant draw caught 28 of 30 and 19 of 20 there. The aim of
20 minutes is not met.

A dry run at c5e2aae, which adds only records, documents and the
register-by-register script's netlist path to 9ee80a0, with an empty HOME on
a fresh clone, on the machine alone, passed in 2,382 s (mutants-top 2,145 s,
bench-top 1,618 s, early-top 148 s, mutants-slice 940 s, bench-eco-locked
672 s, bench-slice 762 s). The top's draw caught 28 of 30 and 19 of 20. The
aim of 20 minutes is not met.

A dry run at b6037a7, which changes only the specification's and the
integration notes' words and adds the ``unit_rate`` seed sweep, with an empty
HOME on a fresh clone, beside ``unit_rate`` builds and runs and proof trials
at four to twelve threads, passed in 2,454 s (mutants-top 2,212 s, bench-top
1,681 s, early-top 171 s, mutants-slice 958 s, bench-eco-locked 718 s,
bench-slice 772 s). A dry run at 0f13a55, which adds the ``unit_rate`` pass
phases and records, on the machine alone, passed in 2,411 s (mutants-top
2,175 s, bench-top 1,738 s, early-top 170 s, mutants-slice 993 s,
bench-eco-locked 606 s, bench-slice 672 s). The top's draw caught 28 of 30
and 19 of 20 in both. The aim of 20 minutes is not met.

Dry runs at f242ba4 and 3557245, on the early-pass RTL that was reverted
afterwards (run early-passes-1), failed in 2,791 s and 2,910 s: the mutant
draws, which that RTL moves, caught 25 of 30 in the slice (26 needed) and 24
and then 25 of 30 in the top; every other step passed (bench-top 1,951 s and
2,064 s). A dry run at fde2c61, release 1.4's RTL with the bench patch's new
``review`` and ``first_ar`` cases and the records, with an empty HOME on a
fresh clone, passed in 2,787 s (mutants-top 2,451 s, bench-top 2,042 s,
early-top 184 s, mutants-slice 937 s, bench-eco-locked 601 s, bench-slice
744 s), beside a scratch mutant run at four cores. 109cd00 after it changes
only the README. The aim of 20 minutes is not met.
