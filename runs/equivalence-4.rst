Equivalence 4: release 1.4's undecided registers, one by one
============================================================

The sign-off's ``rtl`` check of release 1.4 rests register next states on
random cycles, and equivalence-3 proved the listed ones of release 1.3 one by
one. This run does the same for release 1.4, on the synthesized netlists,
register records and ``rtl`` points of the clean release run at 9ee80a0
(runs/release-1.4.rst), with the method of equivalence-3 (``tools/README.rst``,
Register by register).

What was run
------------

From the main tree at 9ee80a0 (slice) and 9f937d8 (top, whose script reads
the top's netlist from ``build/afc/synth``, where release 1.4 synthesizes
it)::

   make eq-points-slice EQ_POINTS_BUILD=<release clone>/build EQ_POINTS_SECONDS=60 EQ_POINTS_JOBS=4
   make eq-points-top EQ_POINTS_BUILD=<release clone>/build
   make eq-points-top EQ_POINTS_BUILD=<release clone>/build EQ_POINTS_SECONDS=300 EQ_POINTS_JOBS=4

beside the release run's top checks. Every register paired through the
synthesis record: 5,825 of 5,825 in the slice, 9,610 of 9,610 in the top.

Results
-------

=====  ===================================  ======  ============  =======  =======
level  listed                               proved  out of time   differs  seconds
=====  ===================================  ======  ============  =======  =======
top    52 undecided, 6 unmatched, 20 s      57      1             0        101
top    the same, 300 s                      58      0             0        118
top    17 named only in the RTL and 17      34      0             0        (same)
       only in the netlist
slice  306 undecided, 26 unmatched          197     134           1        2,397
=====  ===================================  ======  ============  =======  =======

The top's second run ends with::

   judge: 52 undecided registers: proved
   judge: 6 unmatched registers: proved
   judge: 237 of 237 compare points proved
   eq_points: top proved

At 20 s a cone, ``u_coalescer.u_compare.page_offset_o[6]`` ran out of time;
at 300 s it was proved. The 71 names that synthesis removed as unused are not
compared, as in equivalence-3.

The slice's run ends with::

   judge: 135 undecided registers: not proved
   judge: 171 undecided registers: proved
   judge: 26 unmatched registers: proved
   judge: 897 of 1032 compare points proved
   eq_points: slice not proved

The slice's misses are those of equivalence-3. The 134 out of time are upper
bits of the layout's corner fields (``u_layout.field_x_q`` and
``field_y_q``, 15 to 18 bits of each of the eight rows), whose cones this
method does not reach at 60 s. ``u_table.write_q`` differs through the RTL's
read past bit 27 of the 28-bit mask, an x that the proof reads as 0 and that
only a row of more than 28 beats, which the interface does not allow, could
reach. ``left_oy[13]``, the bit that the sign-off configuration lists as
retimed, has no register of that name in the record and is not compared.

So release 1.4's top is proved register by register against its RTL, and the
slice is proved except for those 135 registers, which rest on the sign-off's
random cycles and on ``make eq-slice``'s proof at the outputs.
