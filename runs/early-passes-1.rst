Early passes 1: a mend of the lane rate that did not land
=========================================================

Fault 4 (the lane rate lost at unit and pass boundaries) comes from the rule
that a pass's fill starts only once its half is free in every slice, so the
start path, the AXI latency and the return path add to every fill (runs
unit-boundary-1 and unit-boundary-2). This record gives the change that was
built against it, what it reached, and why it was taken out again before
landing. Its RTL, plan, review, protocol models and unit bench are kept in
the history at commit 3557245, and the revert that follows it restores
release 1.4.

The change
----------

A slice opened its next pass as soon as the union of the pass before had
issued its last request. With no half free, the pass took the half being read
and stayed unarmed until the reader released that half: its descriptors
matched no beat and its requests carried a hold bit. An arm pulse on the
``dcr`` lane cleared the hold at the top, where each burst kept a wait mask
of slices, a held request that was trimmed added its lanes to the covering
bursts, and the read channel entered a two-beat buffer whose oldest beat
moved on only while its burst's mask was empty, with ``m_axi_rready``
registered. The descriptor table kept one layout per half and wrote both
halves in one cycle. Early requests, and the start-ready bit for a unit taken
early, waited for the last 64 reads of the pass being read, and a unit's
later pass opened only once the pass before had filled. The one-pel margin
stayed, because the reference model counts its rows.

The plan was reviewed before its RTL, from the requirements and the plan
alone. The review found eight faults, all fixed in the plan:

.. list-table::
   :header-rows: 1
   :widths: 5 45 8 42

   * - ID
     - failing case
     - severity
     - fix
   * - R19
     - three 8x8 units for slice 0: start-ready rises with both halves filling
       and none read, and the third unit's first AR misses 20 cycles
     - high
     - start-ready needs a free half or a half being read with at most 64
       reads left
   * - R20
     - a held request and its slice's arm pulse reach the top in one cycle,
       and a hold set in that cycle outlives the pulse
     - high
     - the pulse overrides every hold of its lane set in its cycle
   * - R21
     - a receiver that consumes two lanes together stops, because a held
       beat waits for a slice whose lane it no longer credits
     - high
     - each lane's receiver consumes its rows alone (an interface rule)
   * - R22
     - the fill budget of 274 beats is held to needed rows, while seven-beat
       128x32 units fetch 273 to 289 beats
     - medium
     - the bound stated with fetched beats
   * - R23
     - a held beat at the head of the read channel stops every other slice
       for most of a read
     - medium
     - early requests wait for the last 64 reads
   * - R24
     - a layout without the margin fetches fewer beats than the reference
       model's pass plan counts (292 for 296 in ``shapes``)
     - medium
     - the margin stays
   * - R25
     - an early pass armed in the release cycle could write the half while
       it is read
     - low
     - entries match from the edge after the release
   * - R26
     - no top row kept per half for a second open pass
     - low
     - none needed: each entry keeps its own word

The two protocol models, extended with an unarmed pass, held requests, wait
masks, the trim's additions, the pre-hold in the trim stage and the two-beat
buffer, passed as specified (29,227,690 states in about 150 s on four
threads, and 357,485 states in about 61 s), and each variant without one of
the new rules failed with its counterexample.

Results
-------

On the RTL at 8c92ac4 and after, with ``+axi_rready_may_fall`` on every run
(runs unit-boundary-3 and hold-probes-1):

==========================================================  ====================  ====================
figure (subblocks per 1000 cycles unless named)             release 1.4           early passes
==========================================================  ====================  ====================
``unit_rate``, 40 random 128x32 units, seed 1               826.9                 881.8
same, 32 seeds                                              805.3 to 833.1        875.2 to 886.7
``unit_rate``, 26 128x128 units, 32 seeds                   887.7                 888.9
list of 40 128x32 units (``units_128x32.txt``)              829.6                 884.0
``fit_rate``                                                888.9                 888.9
``review`` at AXI latencies 24, 40 and 60 cycles            888.2, 846.6, 645.2   888.9, 878.4, 671.0
``lanes``, seed 1                                           218.6                 249.0
largest ``cmd_to_ar_cycles`` of the twelve runs             19                    19
==========================================================  ====================  ====================

The 128x32 streams stayed below 888, bound by the one-pel margin and the 14
cycles from a half's release to its first write in slice 7. A scratch copy
without the margin reached 887.5 to 888.9 over the 32 seeds and failed the
``shapes`` run's pass split check.

Both levels were built from that RTL (``make signoff`` at f242ba4 from a
fresh clone, 40 minutes). The routed slice read setup +10.6 ps and hold
+6.3 ps at the stage's own corners, the routed top +18.6 ps and +6.8 ps,
and the project's own checks passed on them: floorplan and channel widths,
spares, scan shift, four-state reset, and flat timing in every mode and
corner (worst hold +6.3 ps at FF). The sign-off command refused both whole
runs at once, because a release run cannot write the record
(``SIGNOFF ERROR: CI and releases compare figures with the record; write it
in a run of your own``), so no sign-off check ran.

Why it did not land
-------------------

The landing checks failed on the mutant draws, which the changed RTL moves
(CI dry runs at f242ba4 and 3557245):

======  =========================  ==========================================
level   caught of 30 (26 needed)   survivors
======  =========================  ==========================================
slice   25                         6, 20, 25 (release 1.4's, argued), 27, 28
top     25                         7, 20, 26, and 17, 22 (release 1.4's)
======  =========================  ==========================================

Slice 27 inverts one half's completion test, which leaves the slice running
on one half. The patched bench's new ``review`` case (two 16x32 units in
slice 0 must leave lane 0 without an idle cycle) catches it in copies with
either half broken, but the slice's sign-off bench is the locked one. With
the patched ``review`` run added to the slice's configuration as an extra
bench, the slice's draw on that RTL passed (survivors 20, 25 and 28 of 30, in
a scratch run of 2,839 s), but the sign-off notes that at a release only the
design's own bench counts, which catches 83.3%. Slice
28 (``union_busy_q`` held at 1 in the completion test) is redundant with the
union's own flags. Top 28 of the first draw (the column span term of the
pass plan) was caught by a new ``review`` case. Top 7 makes entry 10's wait
mask miss a second burst of a 4 KB split, which matters only while IDs 11 to
31 are all busy; every stream built to reach that load first trips an older
fault (below). Top 26 (slice 2's last-row flag inverted) lets a unit's union
finish early, but the next unit's pass opened only after the last row box in
every stream tried, and top 20 (the second trailing candidate of the
compare) was not reached.

Faults found on the way
-----------------------

Two faults of release 1.4, unrelated to the early passes, showed up in the
streams built for top 7. Both are outside this change and are not mended:

* Units for all eight slices accepted close together, each slice streaming
  16x32 units, leave some first ARs 21 cycles after acceptance, and some
  units have no AR for their beats within 20 cycles (``tests/run_first_ar.sh``,
  six misses on release 1.4's RTL as on the early passes').
* The same streams at an AXI latency of 40 cycles, with every row split at a
  4 KB page, stop on the coalescer's assertion that an ordinary request never
  waits for an ID in the trim stage, on release 1.4's RTL too (a scratch
  bench, not kept).

Not checked
-----------

No sign-off check ran on the early-pass layouts. The unit bench
``tests/unit/afc_hold_tb.sv`` and the extended models exist only in the
history. The rates at AXI latencies of 40 and 60 cycles were not analysed.
