Top placement: scan path, stage clusters and slice grid
=======================================================

Runs top-place-4 to top-place-12 placed ``afc`` with the scan ports given ten
core cycles in the flow's timing mode, so that the scan ports no longer lead the
worst paths. The slices are the placed abstracts of run slice-route-6
(133.0 by 163.1 um). Each run that changed only the layout scripts kept the
netlist of the run before it. The RTL changed five times during these runs, and
the synthesized netlists are listed below.

==============  ===========  ==============================================
run             RTL commit   change against the run before
==============  ===========  ==============================================
top-place-4     e7f4821      scan ports multicycled in the flow mode
top-place-5     e7f4821      scan chains along one path through the stages
top-place-6     f00efc5      new coalescer trim
top-place-7     e1ebde3      clock gates in the bus stages, stage clusters
top-place-8     55b1b94      new coalescer lanes, command valid buffered
top-place-9     55b1b94      slices on the top's track grid
top-place-10    55b1b94      setup repair sizes before it buffers
top-place-11    bb6eac1      new pass plan and coalescer compare
top-place-12    2aa593d      command transfer taken as cmd_ready
==============  ===========  ==============================================

Scan chains
-----------

The top's chains had been cut from the flops sorted by x, so the last chain
zigzagged between the stage channels. The flops are now walked along one path,
the top logic first and then stages 0 to 3 from west to east, each group down
its west half and up its east half, and the path is cut into four equal chains.
Chains 32 and 33 stay in the top logic, chain 34 takes the rest of it, stage 0
and the first flops of stage 1, and chain 35 runs on to stage 3. A chain must not
end on a synchronizer's first stage, which the stitch and the floorplan check
both find by ``stage1`` in the name. That also matches every flop of
``u_stage1``, so chain 34 ends on the last flop of stage 0 after its stage 1
flops, at no cost in wire since its output port is at the west edge. The slice's own chain order is unchanged (the stitch of
slice-route-6 was repeated with the new script and gave the same file).

Hop lengths between flop centres, measured on each placed top::

   chain   top-place-4 (old stitch)     top-place-10 (new stitch)
   32      4,620 um,  8 hops > 50 um    4,836 um, 5 hops > 50 um
   33      3,750 um,  0 hops            3,437 um, 0 hops
   34      13,993 um, 50 hops           3,805 um, 4 hops
   35      23,331 um, 85 hops           3,210 um, 2 hops

On the same netlist, top-place-5 differs from top-place-4 only in the stitch,
and its worst slack went from -72.0 to -8.3 ps. The worst path of both runs is
the same command path (below), so that gain comes from the placement that the
shorter chains allowed, and shows how much the command paths move between
placements.

Stage clusters
--------------

In top-place-6 the dispatch valid from slice 3 reached stage 2 through an
inverter and a buffer, and the buffer touched no stage flop or slice pin. The
floorplan left it to the top logic, so the valid went to the west end and back
through 11 repeaters::

   u_stage1.dsp_valid  u_stage2.dsp_fields[170]/D  -355.9  logic 347 ps, buffers 470 ps, wire 383 ps, 1,544 um

Each cluster of unsorted gates now joins a stage when every cell around it
belongs to that stage. A floorplan of the top-place-6 netlist with that rule
puts the buffer (``_073396_``) in stage 2's fence. No stage path failed in the
later runs.

Slice grid
----------

Top-place-7 reported 4,413 slice pins with no access point. The slices had been
placed on the site grid alone, so their M5 pins missed the top's M5 tracks where
a slice's origin was no multiple of 48 nm, and their M6 bus pins missed the M6
tracks at every slice, whose origin at 1.104 um is no multiple of 64 nm. The
slices now stand on a 0.432 by 0.192 um grid (top-place-9 and later), and
routability in top-place-9 and top-place-10 reports 0% of the die over 100%.

Repair
------

In top-place-9 the setup repair reached -166 ps by its own count, then timed
the design in full, found -900 ps and took itself back whole::

   [INFO RSZ-9930] The repair is taken back (WNS -900.298, TNS -138410.0, area +2.9%): timed in full, it ended worse than it began.

It left -325.3 ps. The repair now runs twice, first with sizing, threshold swaps
and new logic alone, then with buffers and cell moves. In top-place-10 the
second pass was taken back again (WNS -913 ps when timed in full), but the
first kept its gain. In top-place-11 neither pass was taken back. What makes
the full timing so much worse was not found.

Results
-------

==============  ===========  ==========  ============  ==========  ===========  ======
run             cells        WNS (ps)    TNS (ps)      hold (ps)   utilization  SLVT
==============  ===========  ==========  ============  ==========  ===========  ======
top-place-4     40,504       -72.0       -223.9        14.6        87.93%       9.3%
top-place-5     40,504       -8.3        -13.4         14.8        87.90%       9.4%
top-place-6     38,771       -414.6      -826,097      11.4        87.96%       18.7%
top-place-7     38,050       -265.5      -291,375      14.3        87.99%       22.3%
top-place-8     38,680       -164.7      -49,900       14.7        87.96%       10.2%
top-place-9     38,680       -325.3      -217,866      14.1        87.88%       10.1%
top-place-10    38,680       -140.1      -43,893       14.6        87.95%       10.2%
top-place-11    39,054       -144.1      -40,359       16.1        87.93%       9.3%
top-place-12    40,421       35.6        0.0           -7.2        87.84%       10.8%
==============  ===========  ==========  ============  ==========  ===========  ======

Cells are the synthesized netlist's. Top-place-5 meets the target of -47 ps on
the RTL of e7f4821, and top-place-12 meets it with 35.6 ps to spare on the RTL
of 2aa593d, whose parser takes the transfer as ``cmd_ready`` alone, so that the
accept starts at a flop. Top-place-6 to top-place-11 missed it, above all on
the command paths of the RTL (below).

The hold figures are with ideal clocks. In top-place-12 the only hold misses
are ``cmd_data`` bits that now go straight into the parser's copy registers
(``u_parser.copy_low[9]``, -7.2 ps, with the input's minimum delay of 0 ps),
which hold repair after the clock tree has to pad.

Worst paths of top-place-11
---------------------------

These are the paths that the RTL of top-place-12 took off the cycle. All 47
failing registers start at ``cmd_valid`` and end in the coalescer's grant
and lane buffers (-144.1 to -25.3 ps)::

   cmd_valid  u_coalescer.u_grant.start_o[4]/D            -144.1  18 gates, logic 403 ps, buffers 66 ps, wire 60 ps (best 26)
   cmd_valid  u_coalescer.u_grant.carries_o[3]/D         -143.1  14 gates, logic 375 ps, buffers 100 ps
   cmd_valid  u_coalescer.u_grant.end_o[4]/D              -138.5  16 gates, logic 396 ps, buffers 70 ps
   cmd_valid  u_coalescer.g_lane[1].u_buffer.head[15]/D   -133.6  14 gates, logic 363 ps, buffers 70 ps, wire 92 ps (best 30)

The command port's budget leaves about 390 ps of the cycle after the input delay
and setup. The parser's accept (``cmd_ready & cmd_valid`` on the last beat) goes
to the coalescer as ``unit_accept_i``, where it enters
``ordinary_ok = spare >= committed + 2 + unit_accept_i``, an add and a compare,
and that gates the grant and the pop of every lane buffer. The logic alone takes
250 to 405 ps, and the accept fans out to all eight lane buffers, which costs
another 45 to 155 ps of buffers. This is the RTL's: the accept has to reach the
coalescer from a register, for example by holding one more ID back for a unit
accepted in the cycle before. Every register to register path meets timing in
top-place-11. In top-place-10 the pass plan (``base_x[0]`` to
``bus_pass_rows[0]``, 26 gates, -18.4 ps) and the compare to the read address
queue (24 gates, -7.7 ps) still failed, and the RTL commits up to bb6eac1
cured both.

A buffer at the command valid pin, added in top-place-8, cut the port's own slew
from 109 ps and gained 19 ps in a trial on the top-place-7 placement.

Checks
------

On top-place-10, top-place-11 and top-place-12, ``scripts/check_floorplan``
passes (channels 9.99 um, four chains of 2,155 or 2,156 flops in top-place-12),
and the scan shift check passes on all 36 chains of each. Chain 35 ends on
``u_stage3.rst_n_o``, and chain 34 on a flop of stage 0.

The early sign-off run of ``signoff/afc.toml`` cannot pass in the checkout as it
stands. The configuration names the slice views under ``build/afc_slice/views``,
but the slice's view targets write them to ``build/afc_slice/layout``, and
without them the run stops on a view with no supply pins. With a scratch
copy of the tree whose ``build/afc_slice/views`` points at the slice's layout
folder, the early runs on the DEFs of top-place-5, top-place-10, top-place-11
and top-place-12 gave SIGNOFF PARTIAL (placement, sdc, constrained and
exceptions pass, with 69,172 endpoints timed on top-place-12). While the clock gates were being added
to the RTL, the run in the checkout also stopped because the sign-off model
build found no model for ``ICGx1_ASAP7_75t_R``.

Not checked
-----------

Every result here rests on the slice's placed abstract and slow-corner model,
so the feedthrough timing is an estimate. No run was repeated with another seed.
The hold figures are before any clock tree. The rise of the SLVT share to 18.7%
and 22.3% in top-place-6 and top-place-7 was not looked into.
