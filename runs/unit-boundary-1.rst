Unit boundary 1: what bounds a stream of 128x32 units
=====================================================

Release 1.4 reaches 826.9 subblocks per 1000 cycles on the ``unit_rate`` run's
stream of 40 random 128x32 units, against the goal of 888 for units whose
unions fit. This record measures where the cycles at each unit boundary go,
and bounds the rate that any design can reach that fills a half only once the
half is free, as the block's buffer and return rules make it do.

What was run
------------

``tests/run_unit_rate.sh`` at 96f7009 (release 1.4's RTL, the patched bench,
Verilator 5.046, seed 1, one core), with ``tests/unit_rate/unit_events.sv``
bound into the bench and ``tests/unit_rate/unit_boundary.py`` reading its
events. The slave gives 24 cycles from the AR handshake to the first beat's
handshake, one beat per cycle, and every receiver takes each row at once. The
figures are for units 5 to 40, as the bench measures its rate. The script was
seen to fail on an unread line, on a missing file and on events without the R
handshakes.

Results
-------

The run's own figures are release 1.4's: 826.9 for the 128x32 units and 887.7
for the 128x128 stream. Each of the 128x32 units is one pass in every slice,
and each pass is read in 288 cycles (32 subblocks a lane, 9 rows each)::

   unit  beats  free->AR  AR->beat  beat->read  idle   floor
      5    236        28        24          11     9     261
      6    275        28        24          11    39     300
      7    274        58        24          11    40     299
     ...
   units 5 to 40 (36):
     beats per unit 6 to 275, mean 226.1
     free half to first AR 19 to 59, mean 40.7 cycles
     first AR to first beat 24 to 24, mean 24.0 cycles
     last beat to the read of the last slice 11 to 240, mean 38.0 cycles
     lane idle before the unit's first row, worst slice, 0 to 40, mean 21.6 cycles
     floor (first AR to the first possible read) 31 to 300, mean 251.1 cycles; 17 of 36 units above the read of 288
     with each read at its floor, units 5 to 40 take 10493 cycles
   FIGURE unit_boundary_128x32_floor_subblocks_per_kcycle 878.3

A full unit fetches the 39 rows of its pass's layout (its windows' 37 rows and
the layout's margin of one pel above and below) over the six or seven beats
that the layout's 135 columns span, as the beat alignment falls, and up to two
beats of a 40th row: 234 to 236 beats, or 273 to 275. The five units with fewer
beats lie where the picture's edge clamps their windows. Of the 36 units, 17
span seven beats a row, and each of them needs 298 to 300 cycles from its
first AR to the first cycle in which it could be read, against the 288 in
which the other half is read.

The floor
---------

Four rules of the design set the floor:

* ``m_axi_rready`` is high outside reset (the interface description, Ports),
  and a descriptor entry writes a matching beat into the fill half as it
  arrives (the specification, Union and descriptors), so no beat can wait;
* a half's two banks are read in every cycle of a pass's read, one row a cycle
  for each lane, and each macro has one port, so fill writes and reads never
  target the same half in one cycle (the specification, Buffers);
* a pass is read only once all its bursts have landed (the specification,
  Buffers);
* every slice uses the same pass split and fetches the same rows at the same
  time, so that neighbours share beats (the specification, Pass plan), and the
  unit's beats come in on the one R channel, one a cycle.

An AXI slave may return a beat in the cycle after the AR, so a unit's first AR
can't leave before the half that it fills is free in every slice: a beat
would then meet a half that is still read. From that cycle the unit's read
can start no earlier than the slave's latency, plus one cycle for each beat,
plus one: its floor. Each unit's read starts when the read before it ends, or
a floor after its half is free, whichever is later. With every unit at its
floor, no cycle lost to the acceptance, the dispatch or the return path, and
fills free to overlap, units 5 to 40 take 10,493 cycles, which is 878.3
subblocks per 1000 cycles. A seven-beat unit alone needs 24 + 275 + 1 = 300
cycles against 288.

With the design's pass layouts, then, no start rule reaches the goal of 888:
moving the first AR to the cycle the half is free, the mend that the fault's
cause suggests, can give at most 878.3 on this stream. Reaching 888 needs a
change to one of the rules above or to the layout as well:

* more than two halves of buffer, which the requirements' four SRAMs per slice
  in two ping-pong halves exclude;
* a minimum AXI latency that the block may rely on, backpressure on the R
  channel, or reads of a pass before it has landed, each a change to the
  block's return or buffer rules;
* the layout without its margin of one pel (37 rows, 259 to 261 beats for a
  seven-beat unit, a floor of 284 to 286 cycles), together with a start and
  return path of at most 2 to 4 cycles from the free half to the first AR and
  from the last beat to the read. These take 19 to 59 and 11 cycles now, the
  20-cycle bound from acceptance to the first AR lets an acceptance lead the
  free half by one cycle only, and the margin covers the jitter of the rounded
  vectors across subblocks.

Each is a change of the buffer plan, the return rules or the layout rule,
beyond a mend of the start rule, and this record makes none of them.

Within the design the measured rate is 826.9, not 878.3, because of the
cycles from the free half to the first AR (19 to 59: the ready bit, the
acceptance, the dispatch, the take, the layout and the request) and from the
last beat to the read (11: the return bus, the last write and the table's
close).

The 128x128 stream
------------------

The bench gives each lane 30 to 40 idle cycles over units 3 to 26 of the
stream (38/38/38/38/34/30/40/37). Lanes 0 to 6 lose 1.2 to 1.7 cycles a unit
before a unit's first row, most of their idle cycles, and lane 7 loses none
there and its 37 within units. The script does not analyse this
stream, and this record does not bound it: its passes are read in 576 cycles,
and the specification's Throughput section puts their fill at about 450 beats
plus about 40 cycles of round trip. It is not mended.
