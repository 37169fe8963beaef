Unit rate seed 1: the 128x32 stream's rate over 32 draws
========================================================

The ``unit_rate`` run draws its 40 random 128x32 units from the simulator's
seed, and the project records the figure of seed 1 (826.9 subblocks per 1000
cycles). This run measures how far the figure and the floor of the units'
fills move with the draw, so that the integration notes can give a figure to
plan with.

What was run
------------

At 5c436e8 (release 1.4's RTL and patched bench), ``tests/run_unit_rate.sh``
built the bench (Verilator 5.046, without optimization) and ran seed 1, then
``tests/unit_rate/seed_sweep.sh 1 32 12`` ran the same bench at simulator
seeds 1 to 32, twelve runs at a time, each on one thread. The sweep script
ran as 9803256 commits it, unchanged. Each run is the whole ``unit_rate``
test: the 40 random 128x32 units (picture 8192 by 1024, 24
cycles from the AR handshake to the first beat's handshake, one beat per
cycle, ``m_axi_arready`` always high, every receiver taking each row at once),
then the unit list's 26 128x128 units, with the rates taken per lane over units
5 to 40 and 3 to 26 as the bench measures them. For each seed the sweep also
runs ``tests/unit_rate/unit_boundary.py`` on the run's unit boundary events,
which gives the floor of the 128x32 units' fills: the rate they would reach
with every first AR in the cycle its half is free, every read in the cycle
after its last beat and fills free to overlap. The sweep script was seen to
fail on a seed that is not a number and on a missing bench. Every run ended
``BENCH PASS``; the script's own judgement of the figures against the goal is
not part of the sweep.

Results
-------

Seed 1 gives the recorded figures (826.9, 887.7, floor 878.3)::

   seed   128x32     128x128    floor
   1      826.9      887.7      878.3
   2      825.2      887.7      877.5
   3      817.1      887.7      877.2
   4      813.9      887.7      874.7
   5      832.6      887.7      878.4
   ...
   12     810.3      887.7      875.8
   19     830.9      887.7      881.7
   31     833.1      887.7      878.7
   32     805.3      887.7      872.4
   128x32   least 805.3, mean 820.4, greatest 833.1 over 32 seeds
   128x128  least 887.7, mean 887.7, greatest 887.7 over 32 seeds
   floor    least 872.4, mean 876.8, greatest 881.7 over 32 seeds

The 128x32 figure moves with the draw over 27.8 around a mean of 820.4, and
only 5 of the 32 draws give more than the recorded seed's 826.9. The 128x128 stream does not move, since
its units come from the unit list and the slave's latency is fixed. In every
draw 13 to 25 of the 36 measured units need more than the 288 cycles of a
pass's read from their free half to their first possible read, and units of
up to 284 beats occur (seed 32), beyond the 275 of run unit-boundary-1; which
layouts give them was not traced.

Answer
------

No draw's floor reaches the goal of 888: with the present buffer rules and
pass layouts the 128x32 streams allow at most 872.4 to 881.7, so the start
rule is not what keeps them below it. The figure to plan with for streams of
such units is the least of the 32 draws, 805. A draw below it is not ruled
out: the runs above are samples, not a bound.

Open
----

* Only the bench's own draws were run; streams drawn by another generator of
  the same kind were not.
* Netlists were not run; the figures are the RTL's.
