Mutant probes 3: release 1.4's top survivors, and a case for mutant 23
======================================================================

The top's whole sign-off run of release 1.4 (runs/release-1.4.rst) caught 27
of 30 mutants and 19 of 20 control mutants. It left top 17, 21 and 23 (all)
and 93 (control) alive. This record names what each one changes, and shows a
new case of the ``review`` run catching 23, the one that is not equivalent.

Survivors 17, 21 and 93
-----------------------

The run's mutated netlist shows each change as a gate on the draw's select:

* 17 compares the pass planner's vertical step for passes of 6 subblock rows
  against ``{2'b10, x, 5'b11011}``, with x the select inverted: 187 becomes 155.
  This is release 1.2's top 16;
* 21 inverts bit 1 of the value that the return path's quiet count takes
  after each beat, so the count restarts at 2. This is release 1.2's top 19;
* 93 holds the reset of the grant stage's joined request valid at 1, release
  1.2's top 93.

The specification's arguments for those three (Verification, Mutants that
survive) hold as written.

Survivor 23
-----------

Mutant 23 sets the extra one of the rounding for every field at the y origin
of corner 1 (the top right subblock of the pass's first row) in slice 2's pass
layout: ``{field[31], field} + 63 + (field[31] | on[23])``. For a
non-negative field whose value modulo 2048 is 1984, a tie 15.5/16 pel past a
whole pel, that corner's window origin moves one row down. The union opens a
pass's first row with the first row's window rows from the layout, so where
that corner alone holds the top row, the margin row above it is never
requested: the pass fetches one row of beats fewer, and the lane data stay
right, since no window reads the margin row. The bench checked the data, not
the fetch, of every unit that reached such a tie, so the mutant lived.

The ``review`` run now sends an 8x8 four-parameter unit at (1312, 1600) in
slice 2 with mv0 (0, 16) and mv1 (1, 15). Its subblock (1, 0) has
``u_y = 1984`` and a window from row 1598, one row above every other window
of the unit, and the bench checks the unit's fetch against the pass plan's
layout (``expect_fetch``, 32 beats), besides its lane rows.

What was run
------------

At e35adc9's bench patch (Verilator 5.046, seed 1, ``+verilator+rand+reset+1``
as the sign-off's ``review`` run), ``+test=review`` alone:

==========================================  ===============================================  ======================
build                                       design                                           result
==========================================  ===============================================  ======================
release 1.4's RTL                           as released                                      BENCH PASS, 32 beats
the mutated netlist of the top's whole run  ``+signoff_mutant=23``                           BENCH FAIL, 30 beats
the same                                    no mutant selected                               BENCH PASS, 32 beats
a copy of the RTL                           the extra one forced at corner 1's y origin,     BENCH FAIL, 30 beats,
                                            in every slice                                   the only miss
a copy of the bench                         the unit with mv1 (1, 16), no tie                BENCH FAIL: the
                                                                                             stimulus check's two
                                                                                             misses
==========================================  ===============================================  ======================

The netlist build used the options of the sign-off's own mutant bench, in a
folder of its own. The copies of the RTL and of the bench were made outside
the repository. Mutants 17, 21 and 93 were not run again.
