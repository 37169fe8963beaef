Equivalence 2: the rtl check's undecided points on release 1.3
==============================================================

This repeats equivalence 1 (runs/equivalence-1.rst) on release 1.3's ECO'd
netlists: whether the project's proof of the synthesized netlists against the
RTL and the sign-off's ``equiv`` check of the final netlists against the
synthesized ones prove, between them, the points that the ``rtl`` check rests
on random cycles.

What was run
------------

The release run at 5670e38 (runs/release-1.3.rst) made the sign-off's
``equiv`` and ``rtl`` checks of both ECO'd levels. The project's proof ran in
the working build, whose synthesized netlists equal the release clone's::

   taskset -c 13,14 make eq-slice eq-eco-top

=================================  =============================  ==========  =========
run                                compares                       result      seconds
=================================  =============================  ==========  =========
``make eq-slice``                  synthesized slice with RTL     proved      39 in all
``make eq-eco-top``                patched top with patched RTL   proved
sign-off ``equiv``, slice          ECO'd final with synthesized   PASS        release run
sign-off ``equiv``, top            ECO'd final with synthesized   PASS        release run
=================================  =============================  ==========  =========

The slice's synthesized netlist is release 1.2's (its synthesis inputs are
unchanged), and the ECO adds to the slice only spares and hold buffers.

Results
-------

The ``rtl`` check leaves 313 of 19,021 compare points in the slice, the same
313 registers as in release 1.2, and 61 of 36,669 in the top to the random
runs::

   not a full proof: 313 of 19021 compare points rest on 20000 random cycles
   not a full proof: 61 of 36669 compare points rest on 20000 random cycles
     (u_coalescer.u_compare.page_offset_o[3], u_coalescer.u_compare.page_offset_o[4], ...)

The top's 61 differ from release 1.2's 58 only in the pass planner's
``total_x``, ``total_y`` and ``step_over`` bits, which the patched synthesis
names by other rows; none is a register of the read status.

The ``equiv`` check proves every register of both ECO'd levels equal to the
synthesized netlist, and leaves its ``points.txt`` empty::

   5825 of 5825 registers' next states proved equal to the synthesised netlist
   9610 of 9610 registers' next states proved equal to the synthesised netlist

The project's proofs pass::

   equiv: afc_slice proved
   equiv: proving build/eco/afc/synth/afc.v equal to the RTL of afc
   equiv: afc proved

Answer
------

As in release 1.2, the chain RTL = synthesized = final is proved at every
output and macro input of both ECO'd levels, from every power-up of the final
netlist, with ``scan_en`` and ``test_mode`` low, and no step of it rests on
random cycles. The final = synthesized step proves the 374 registers one by
one; the synthesized = RTL step proves them only through the outputs and macro
inputs.

Open
----

* No run proves the 313 and 61 next states equal to the RTL's one by one. A
  difference that reaches only the scan chain, which every proof leaves out,
  would not be seen. runs/equivalence-3.rst later proves 61 of the top and 178
  of the slice one by one.
* The spare flops are registers of neither the RTL nor the synthesized
  netlist. Their outputs are open, and the ``equiv`` and ``rtl`` checks pass
  with them in the final netlists.
* The project's proof lets an x of the RTL take any value, and in the top it
  does not look for glitches on clocks or resets.
