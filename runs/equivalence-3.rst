Equivalence 3: the rtl check's undecided registers, one by one
==============================================================

The sign-off's ``rtl`` check of release 1.3 rests 313 register next states of
the slice and 61 of the patched top on random cycles (runs/equivalence-2.rst).
The sign-off's ``equiv`` check proves every register of the final netlists
equal to the synthesized netlist one by one, and the project's own proof
ties the synthesized netlist to the RTL only at outputs and macro inputs.
This run closes the missing link where it can: each listed register of the
synthesized netlist against the RTL, with every other register, clock gate and
macro cut into ports.

What was run
------------

At 990ef01, on the synthesized netlists, register records and ``rtl`` points
of the clean release run at 393792f (runs/release-1.3.rst), whose synthesis
inputs 990ef01 leaves unchanged::

   make eq-points-top EQ_POINTS_BUILD=<release clone>/build
   make eq-points-slice EQ_POINTS_BUILD=<release clone>/build EQ_POINTS_SECONDS=60 EQ_POINTS_JOBS=12

The top ran on three cores and the slice on twelve, on the machine alone.
``tools/README.rst`` describes the method under equivalence: every register
is paired through the synthesis record (5,825 of 5,825 in the slice, 9,610 of
9,610 in the top), both sides must clock it from the same gate or port on the
same edge, ``scan_en`` and ``test_mode`` are held at 0, and an x of the RTL is
read as 0. A register counts as proved only where its data, asynchronous set
and clear, and the pins of its clock gate are all proved.

Results
-------

=====  ================================  ======  ============  =======  =======
level  listed                            proved  out of time   differs  seconds
=====  ================================  ======  ============  =======  =======
top    55 undecided, 6 unmatched         61      0             0        89
top    18 named only on one side,        18      0             0        (same)
       kept by synthesis
slice  313 undecided                     178     134           1        852
=====  ================================  ======  ============  =======  =======

The top's run ends with::

   judge: 71 only in the RTL: removed by synthesis, unused
   judge: 55 undecided registers: proved
   judge: 6 unmatched registers: proved
   judge: 216 of 216 compare points proved
   eq_points: top proved

The 71 names found only in the RTL are pass plan bits that synthesis removed
as unused, so there is no register to compare; they are not compare points of
the ``rtl`` check either. The six ``bus_pass_rows`` bits pair under their own
names. The ``u_id_pool.spare`` bits are proved with the RTL's x read as 0;
with the x taken as any value an earlier trial did not prove them.

The slice's run ends with::

   judge: u_table.write_q (undecided registers): not proved: cut_data[300] differs
   judge: 135 undecided registers: not proved
   judge: 178 undecided registers: proved
   judge: 837 of 972 compare points proved
   eq_points: slice not proved

* The 134 out of time are the upper bits of the layout's corner fields, the
  sum of a base and two products: bits 16 to 31 of each of the four rows of
  ``field_x_q`` and ``field_y_q``, and bit 14 or 15 of five of those eight
  rows (both in one). Bits 10 to 13 are proved in every row. With 5 s a cone, 125 registers
  were proved; single cones of ``field_x_q[0][16]`` and ``[17]`` took 458 s
  and 864 s, about twice as long a bit, so the top bits are out of reach of
  this method.
* ``u_table.write_q`` takes ``mask_q[entry][offset[4:0]]``, which the RTL reads
  past bit 27 of the 28-bit mask when the offset is 28 or more
  (``afc_desc_table.sv``). The cut proof reads that x as 0, where synthesis
  fills it otherwise, and takes the pass's beat count as free. The difference
  needs an entry hit at an offset of 28 or more, which needs a row of more
  than 28 beats. The interface allows 1 to 28 beats a burst, but the cut proof
  does not know that bound, so this register stays undecided here.

Seen to fail
------------

A copy of the top's synthesized netlist with the D input of
``u_coalescer.u_compare.page_offset_o[3]`` tied to 0 gave, in 80 s::

   judge: u_coalescer.u_compare.page_offset_o[3] (undecided registers): not proved: cut_data[0] differs
   judge: 215 of 216 compare points proved
   eq_points: top not proved

and exit 1. A copy of the slice's netlist with the D input of
``u_read.u_reader.beat_beat[0]`` inverted was reported as differing at that
register, with 5 s a cone. An earlier version of the method, which read the
reference's word cells as unknown modules, proved every register, the bad
copy too; the script now refuses unknown modules and undriven nets.

Answer
------

=============================  ==================  =============================
step                           run                 the listed registers
=============================  ==================  =============================
final = synthesized            sign-off ``equiv``  proved one by one (both)
synthesized = RTL              this run            top 61 of 61 one by one;
                                                   slice 178 of 313
synthesized = RTL              ``make eq-slice``,  through outputs and macro
                               ``eq-eco-top``      inputs only
=============================  ==================  =============================

The patched top's 61 registers are now proved equal to the RTL one by one,
through the chain RTL = synthesized = final, with the RTL's x read as 0. In
the slice 178 are; the other 135 rest, as before, on the output proof and the
``rtl`` check's random cycles.

Open
----

* 134 corner field bits and ``u_table.write_q`` of the slice are not proved
  one by one. A proof that uses the lower bits' equalities, or the beat bound
  as a constraint, was not tried.
* Reading an x as 0 proves the netlist equal to one refinement of the RTL;
  where the proof fails it may fail on that choice alone.
* The method compares the listed registers only. ``--compare all`` in
  ``scripts/cut_registers`` exists and was not run.
