Unit boundary 2: where the 128x128 stream's lanes idle
======================================================

The ``unit_rate`` run's stream of 26 128x128 units reaches 887.7 subblocks per
1000 cycles over units 3 to 26, against the goal of 888, and each lane idles 30
to 40 cycles. Run unit-boundary-1 measured the 128x32 units' boundaries and
left this stream unanalysed. This record measures where its idle cycles fall
and what sets them.

What was run
------------

``tests/run_unit_rate.sh`` at b6037a7, and again with the request events
added to the events module (release 1.4's RTL, the patched bench, Verilator
5.046, seed 1, one core), which now also runs
``tests/unit_rate/pass_boundary.py`` on the run's events. The slave gives 24
cycles from the AR handshake to the first beat's handshake, one beat per
cycle, ``m_axi_arready`` always high, and every receiver takes each row at
once. Each of the stream's units takes two passes in every slice, each read in
576 cycles (64 subblocks a lane, 9 rows each). The script was seen to fail on
a missing file, on an unread line, on events without the half releases or
the request issues, and on a wrong count of units before the stream.

Results
-------

The run's own figures are release 1.4's (826.9, 887.7). For each slice the
script gives how long the slice's previous read still ran after the unit's
acceptance, each pass's fill from the cycle its half was free in that slice,
and the lane's idle cycles before each pass's read::

   unit  s0:off/fill1/idle1/fill2/idle2 ... s6:off/fill1/idle1/fill2/idle2  s7:off/fill1/idle1/fill2/idle2
      6         523/571/ 0/548/ 0       ...        553/566/ 0/569/ 0              570/561/ 0/588/13
     10         510/584/ 9/521/ 0       ...        540/588/13/578/ 0              570/559/ 0/560/ 0
     21         520/574/ 0/541/ 0       ...        552/564/ 0/551/ 0              570/564/ 0/590/15
     22         505/588/13/507/ 0       ...        537/590/15/552/ 0              570/573/ 0/539/ 0
   units 3 to 26 (24):
     lane idle at unit starts 38/38/38/38/33/30/40/0, at pass boundaries 0/0/0/0/1/0/0/37
     read offset across slices at the acceptance 47 to 65, mean 52.7 cycles
     first pass's fill from its free half 403 to 592, mean 536.0 cycles; 33 of 192 above 576
     second pass's fill from its free half 350 to 590, mean 499.8 cycles; 4 of 192 above 576
     R handshakes from one acceptance to the next 584 to 1070, mean 945.3

The idle cycles add up to the bench's own (38/38/38/38/34/30/40/37).

Reading
-------

* **Lane 7 sets every start.** At every acceptance, slice 7's read of the unit
  before ends 570 cycles later, last of the eight: the unit is accepted about six
  cycles after slice 7's first half is free, and a unit that covers eight
  slices starts only when all eight are ready. The other slices' reads end 47
  to 65 cycles earlier.
* **Lanes 0 to 6 idle at unit starts.** Their first pass waits for slice 7's
  half, so counted from their own free half it fills in up to 592 cycles, and
  33 of their 168 first passes take more than the 576 of the other half's
  read. Slice 7's own first passes fill in 403 to 573 cycles and never make
  lane 7 idle there.
* **Lane 7 idles at pass boundaries.** A slice opens its second pass when its
  own half is free. Slice 7's second passes of units 6, 15, 18 and 21 fill in
  576 to 590 cycles from that cycle, and lane 7 idles 13, 8, 1 and 15 cycles
  before reading them.
* **The offset holds.** Each lane reads its passes back to back, so an idle
  cycle moves its schedule. Lanes 0 to 6 lose at starts and come back toward
  lane 7, which loses at pass boundaries and falls back; over 24 units every
  lane loses 30 to 40 cycles and the offset stays at 47 to 65.

The R channel carries 584 to 1,070 handshakes between one acceptance and the
next, duplicates included, so on average over a unit's two passes a pass's
beats and the 24-cycle latency take at most about 24 + 535 + 1 = 560 of the
576 cycles. Unlike the 128x32 units' fills (run unit-boundary-1), this
stream's are not shown to lie above the read by their beats alone; what takes
the remaining cycles of the longest fills (the start path, beats fetched twice
when slices fetch the same rows at different times, the R channel shared with
the other slices' fills, or the return path) was not traced, per pass or per
slice.

Requests while a pass fills
---------------------------

The events now also mark each cycle in which a slice issues a row request or
holds one back for want of a descriptor entry or a request credit. Means over
units 3 to 26, from each pass's open to its fill::

   slice  pass  open->filled  requests  held for an entry  held for a credit  last request->filled
       0     1         471.3      71.1              342.7                9.0                  49.6
       0     2         480.2      71.0              345.6               10.1                  54.5
       ...
       7     1         506.8      71.0              382.9               12.1                  41.8
       7     2         511.4      71.0              355.2               43.9                  42.3

Every pass issues its 71 row requests one by one, and for 343 to 383 of its
471 to 511 cycles a request waits for a free entry: the fills are bound by
the 8 descriptor entries. A request holds its entry from its issue until its
last beat is written. With the 8 entries busy throughout, 71 requests in
about 420 to 470 cycles before the last one mean a hold of about 48 to 53
cycles, against about 42 at this latency with an idle R channel (the
specification, Throughput). The hold itself was not measured. The R channel
carries the fills of all eight slices, 945 handshakes between acceptances on
average, about 82% of the 1,150 cycles from one acceptance to the next.

A probe with 16 descriptor entries
----------------------------------

A copy of the RTL with ``AFC_DESC_ENTRIES`` set to 16 in place of 8, and
nothing else changed, ran the same bench and seed (a scratch build outside
the repository, no layout). It gives 835.7 for the 128x32 units and 880.0 for
the 128x128 stream, below the 887.7 of 8 entries::

   lane idle at unit starts 125/281/202/193/103/78/31/48, at pass boundaries 173/17/84/93/165/190/237/221
   read offset across slices at the acceptance 44 to 202, mean 68.5 cycles
   first pass's fill from its free half 335 to 683, mean 543.1 cycles; 46 of 192 above 576
   second pass's fill from its free half 296 to 731, mean 519.9 cycles; 40 of 192 above 576
   R handshakes from one acceptance to the next 588 to 1147, mean 1003.5

With more entries the slices fetch more beats per unit (1,003.5 handshakes
between acceptances against 945.3), and the longest fills grow. So more
entries do not shorten this stream's fills at 24 cycles; why the extra beats
come was not traced.

Answer
------

The 128x128 stream loses its cycles where a pass's fill, counted from the
cycle its half is free, outlasts the 576-cycle read of the other half: in
lane 7 at pass boundaries, and in lanes 0 to 6 at unit starts, where the fill
also waits for slice 7's half. The fills are bound by the descriptor
entries, held longer than on an idle R channel. More entries fetch more beats
and lose more. No bound on this stream's rate below the goal follows from
these figures, and no mend was made.

Open
----

* The cycles of the longest fills are not split into their causes, and the
  entries' hold times were not measured.
* Only this stream and seed 1 were run; the 128x128 unit list does not move
  with the seed (run unit-rate-seed-1).
