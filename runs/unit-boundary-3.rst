Unit boundary 3: early passes and held beats
============================================

The RTL of these runs did not land: it is kept in the history at 3557245,
and the revert after it restores release 1.4 (run early-passes-1).

Runs unit-boundary-1 and unit-boundary-2 showed why the lanes idle at unit and
pass boundaries: a pass's fill started only once its half was free in every
slice, so the start path, the AXI latency and the return path added to each
fill. The early-pass RTL lets a slice open its next pass while its halves are busy.
The pass takes the half being read, issues its requests from 64 reads before
the release, and its beats wait at the slave, behind a two-beat input buffer
and a registered ``m_axi_rready``, until the reader releases the half
(Becard-AFC specification, sections Early passes and Throughput). This record
gives the rates before and after, the draws, and what still bounds the 128x32
streams.

What was run
------------

``tests/run_unit_rate.sh`` (the patched bench, Verilator 5.046, seed 1, one
core) and ``tests/unit_rate/seed_sweep.sh 1 32 8`` on the RTL of 8c92ac4, with
``+axi_rready_may_fall`` on every run; the ``lanes`` run alone at seeds 1 to 32
from the same build; and all twelve bench runs from that build. The slave
gives 24 cycles from the AR handshake to the first beat's handshake, one beat
per cycle, ``m_axi_arready`` always high, and every receiver takes each row at
once. A probe outside the design then ran the same two scripts on a scratch
copy of that RTL whose layouts drop the one-pel margin (``afc_fill_layout``
and ``afc_union`` only), and its ``shapes`` run.

Two intermediate versions of the RTL were run on the way and are not kept:
with early passes at every pass boundary the 128x128 stream fell to 874.0 and
``fit_rate`` to 883.0, because a unit's second pass trimmed against its
first's bursts and held beats stopped the channel, and the ``shapes`` run's
pass split fetched 292 beats against the 296 of the reference model. A
unit's later pass now opens only once the pass before has filled, held and
ordinary requests neither join nor trim against each other, and early
requests wait for the last 64 reads.

Results
-------

==========================================================  ====================  ====================
figure (subblocks per 1000 cycles unless named)             release 1.4           early passes
==========================================================  ====================  ====================
``unit_rate``, 40 random 128x32 units, seed 1               826.9                 881.8
same, 32 seeds                                              805.3 to 833.1        875.2 to 886.7
same, fill floor of the script, 32 seeds                    872.4 to 881.7        882.0 to 886.2
``unit_rate``, 26 128x128 units, seed 1                     887.7                 888.9
same, 32 seeds                                              887.7                 888.9 (every seed)
``fit_rate``                                                888.9                 888.9
``review`` at AXI latencies 24, 40 and 60 cycles            888.2, 846.6, 645.2   888.9, 878.4, 671.0
``lanes``, seed 1                                           218.6                 249.0
``lanes``, 32 seeds                                         209.2 to 225.6        234.7 to 256.7
largest ``cmd_to_ar_cycles`` of the twelve runs             19                    19
==========================================================  ====================  ====================

The 128x128 stream's lanes no longer idle (0 cycles at unit starts and at
pass boundaries in every slice, against 30 to 40 a lane before), and every
first pass fills within 357 to 548 cycles of its free half, against the 576
of the other half's read. From the run's table::

  units 3 to 26 (24):
    lane idle at unit starts 0/0/0/0/0/0/0/0, at pass boundaries 0/0/0/0/0/0/0/0
    first pass's fill from its free half 357 to 548, mean 495.2 cycles; 0 of 192 above 576
  PASS  128x128 units: 888.9 subblocks per 1000 cycles, goal 888

The 128x32 units still miss the goal. Every fill now starts before its half is
free (first AR 1 to 44 cycles before it), but 12 of the 36 measured units
fetch 275 to 288 beats. From the release of the half in slice 7 a fill takes
about 14 cycles (the arm pulse's way west, the move into the return
broadcast, the way east, the last write and the completion) plus one a beat,
against 288 cycles of read, so each of those units idles the lanes for the
beats above about 274. Replaying the run's beat counts with that budget gives
883.9, and with a budget of 10 cycles still only 886.2::

  floor (first AR to the first possible read) 10 to 300, mean 239.4 cycles; 8 of 36 units above the read of 288
  FAIL  128x32 units: 881.8 subblocks per 1000 cycles, goal 888

The margin-free probe fetches 14 beats fewer for a seven-beat unit, and then
the 128x32 stream reaches 888.9 at seed 1 and 887.5 to 888.9 (mean 888.6) over
the 32 seeds, with the 128x128 stream at 888.9. Its ``shapes`` run fails,
because the reference model's pass plan counts the margin rows::

  MISS: pass split: 288 beats fetched for  six 8x64 at (1024,256) ... the pass plan's layouts hold 296
  MISS: saturating vector: 6 beats fetched for four 8x8 at (1024,0) ... the pass plan's layouts hold 8

So the design keeps the margin, and the 128x32 streams stay bound by the
margin and the 14-cycle round trip, not by the requirements alone: the read
channel would allow fills of up to 288 beats.

Not checked
-----------

The issue's own inputs A and B (fixed lists of units) were not run; the bench's
``unit_rate`` stream draws its 128x32 units at random and its 128x128 list is
its own. The probe's bench passes were not checked beyond ``unit_rate`` and
``shapes``. The rates at AXI latencies of 40 and 60 cycles are not analysed.
