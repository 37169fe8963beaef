Slice placement: first runs
===========================

The first placement of ``afc_slice`` (runs slice-place-1 to slice-place-4) took
the synthesized slice through the floorplan, scan swap, chain stitching and
timing-driven global placement at the slow corner with the parasitic estimates
of the platform. The outline is sized from the netlist, and the scan flops,
taps and repair buffers are allowed for, so that the placed utilization lands at
53%. At 36,859 to 37,586 cells the core came out at 132.6 by 165.2 um and the die
at 136.0 by 166.9 um, larger than the plan's 118 by 145 um first cut.

Setup after placement
---------------------

Run slice-place-1 stopped after legalization, with no setup repair. The worst
paths were the scan enable tree, the reset and deep register-to-register logic::

   scan_en        u_mbist.data_q[242]/SE                 -175.0  7 buffers, 372 ps
   rst_n          u_mbist.record_address[6]/D            -170.2  6 gates, 5 buffers
   u_unit.pass_o  u_read.u_reader.setup_field_y[31]/D    -145.2  34 gates, 907 ps logic
   slice_id[2]    u_layout.field_y_q[2][24]/D            -143.5  30 gates, 816 ps logic
   ret_west_i[282] ret_q[222]/D                          -133.0  8 buffers, 480 ps

The scan enable and reset paths start late by their port budgets (566 ps and
338 ps) and then cross the whole slice through a buffer tree of 6,325 loads.
Setup repair on the legal placement was added to the stage (slice-place-2,
experiment on the same database), and it brought the worst slack to -5.5 ps for
3.7% more cell area. The flow sizes the core for that growth.

=============  ==========  ==========  ==========  ===========  ========
run            WNS (ps)    TNS (ps)    hold (ps)   utilization  SLVT
=============  ==========  ==========  ==========  ===========  ========
slice-place-1  -175.0      -144,512    -9.4        52.58%       17.4%
slice-place-2  -5.5        -9.7        -9.4        53.56%       29.3%
slice-place-3  -11.7       -50.6       -3.8        52.98%       29.9%
slice-place-4  -22.6       -628.8      -4.9        52.98%       30.2%
=============  ==========  ==========  ==========  ===========  ========

Run slice-place-3 is the first run of ``make place-slice``. Run slice-place-4
took a later RTL (36,859 cells), and its worst paths all start at the static
``slice_id`` input and end in ``u_layout.field_*_q`` after 27 to 30 gates::

   slice_id[0]    u_layout.field_x_q[1][27]/D            -22.6  27 gates, 708 ps logic
   u_read.u_reader.setup_step[0]  setup_scaled_x[25]/D   -16.6  28 gates, 783 ps logic

Both runs meet the stage's target of -47 ps. The ``slice_id`` paths can be
removed in the RTL by registering the stripe offset that the slice derives from
its index, since the index never changes after reset.

Checks
------

``scripts/check_floorplan`` passes on slice-place-3 and slice-place-4. It was
seen to fail on a missing DEF (inputs could not be read) and on a copy of the
placed DEF with ``u_sram0`` turned from MY to R0 (``half 0 is R0 and R0, not MY
and R0``). A trial global route of slice-place-4 finds the design routable, with
3% of the die above 100% of easy capacity and the tightest spot (125%) in the
gap between the two SRAM pairs, beside the west edge of ``u_sram2``.

Not checked
-----------

Hold is only estimated here and is left for the clock tree stage. The SLVT share
reached 30.2% of cells against a limit of 32%, so the repairs after the clock
tree must be watched. The scan enable tree was built by the generic repair and
is seven levels deep.
