Lanes seed 1: what moves the small bi-predicted rate
====================================================

The ``lanes`` run of the top's bench measures the rate of small bi-predicted
units (16x16 pairs). Release 1.2 recorded 210.9 subblocks per 1000 cycles.
The clean release run of 1.3 read 218.6 on the patched top and failed the
record check on it (runs/release-1.3.rst). That record blamed the start state
of the registers without a reset. This probe shows that the start state has
no effect, and that the figure moves with the bench's own random stimulus.

What was run
------------

The probe ran at 393792f, from registers started at 0 and from random
two-state starts of the whole design, SRAM contents included, with only
``+test=lanes`` selected, on two cores:

* in the team's simulator, ``tools/lanes_sweep.sh``: stimulus seeds 1 to 8
  from a zero start, and eight random starts at each of seeds 1, 2 and 3, on
  release 1.2's RTL and on the patched RTL;
* in a Verilator build of the bench kept outside the repository: seeds 1 to 8
  from a zero start and from a random start drawn from the same seed, then
  the start and the stimulus drawn apart by reseeding the bench's random
  stream at time 0 (a bound module in the scratch build).

Results
-------

In the team's simulator the start state changes nothing. Every random start
gives the figure of its seed. The patched RTL, with the patched bench and
with the released one, gives release 1.2's figures at seeds 1 to 3, and three
random starts at seed 1 give 211.4 there too:

====  ==========  ===============  ==================
seed  zero start  8 random starts  patched RTL, zero
====  ==========  ===============  ==================
1     211.4       211.4 (all 8)    211.4
2     222.7       222.7 (all 8)    222.7
3     213.0       213.0 (all 8)    213.0
4     220.2       not run          not run
5     216.3       not run          not run
6     223.0       not run          not run
7     219.9       not run          not run
8     212.3       not run          not run
====  ==========  ===============  ==================

The Verilator build from a zero start gives 210.9, 225.0 and 216.5 at seeds
1, 2 and 3, the figures recorded before, and 749.3 as the bound at seed 1.
Its random starts give the same figure as the zero start of each seed 1 to 8.
With the stimulus pinned at time 0, eight different start states all give
209.4. With the start at 0, eight stimulus draws give 209.4 to 220.5. The
released bench on the patched RTL gives 218.6 at seed 1 from either start.

The seed picks the motion vectors of the run's 48 units, and with them the
bench's beat and AR bounds (1,025 and 186 at seed 1, 965 and 175 at seed 2),
so each seed measures a different workload. In Verilator the patched design
draws other units from the same seed than release 1.2 does, because the
stream is shared by every process of the bench and the patched design changes
how their draws interleave. In the team's simulator both draw the same units.
Which draws move was not traced.

The ports were compared as well. Over all 12 runs, with eight random starts in
the team's simulator and four random starts and an all-ones start in
Verilator, every cycle's valid and ready, and the payload while valid, equal
the zero start's from the end of ``rst_n`` on. Only unqualified payload
differs: the AR fields while ``arvalid`` is low, lane data while its valid is
low, and ``tdo`` until the first falling ``tck``, since ``trst_n`` is low from
time 0 and the simulators see no edge on it.

Answer
------

The spread of the ``lanes`` rate, 209.2 to 225.6 over 32 stimulus draws (mean
216.1), is a property of the bench's stimulus, not of the design, and no
register without a reset changes the rate or the ports. The recorded figure
is the draw of seed 1. A change that adds processes to the bench or the design
can move it by more than the record check's tolerance of 4.22 while the
design's behaviour on a given workload is unchanged.

Open
----

* The evidence is the runs above, not a proof that no start state matters.
* Netlists were not run.
* Which of the bench's draws change order in the patched Verilator build was
  not traced. Drawing the run's vectors from a stream of their own, which a
  scratch copy of the bench showed to give one figure for every simulator seed
  (214.6), is a change to the released bench and was not made.
