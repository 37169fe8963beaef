ECO 1: release 1.3's ECO stages on release 1.2's layouts
========================================================

Release 1.3 is made by ECO on release 1.2's routed layouts (slice-route-12 and
top-route-17). This record covers the first builds of the two ECO stages, the
fault that the first top build had, and the first partial sign-off runs that
judged them.

What was run
------------

On the rebuilt bases, whose DEF, netlist and abstract equal release 1.2's by
their digests (``eco/base.sha256``)::

   make eco-slice views-eco-slice gds-eco-slice
   make handoff-eco-top
   signoff run signoff/eco/afc_slice.toml --only frozen,placement --out build/eco/try_slice_frozen
   signoff run signoff/eco/afc.toml --only frozen,structure,crossings,slack,clocks,electrical,placement -j 6 \
     --out build/eco/try_top_1

Each stage reads the released database and the sign-off's own parasitics of
it, which ``signoff run ... --only parasitics`` extracts from the released
layout (141 s for the slice, 430 s for the top). Read that way, the stage's
own timer gave the released slice's worst hold at FF as 1.0 ps and the
top's as 2.4 ps, the sign-off's figures of release 1.2 to the tenth.

The patch
---------

``flow/eco/eco_patch.py`` compares the released and the patched synthesized
netlists and the released final one. Synthesis of the patched RTL restructured
logic well away from the change: 4,384 register and port inputs differ in
structure between the two netlists, although only the TAP's data register
(bits 0 to 8) and the new registers change in function. The registers whose
next state the patch changes are therefore named in
``eco/read_errors.registers``, and the sign-off's equivalence checks prove
that nothing else changed. The script copies the cones of 9 changed inputs
and 20 new registers: 89 gates, reusing every net of the released netlist
whose cone is the same in structure.

First top build, eco-1
----------------------

The flow's final stage of the ECO'd top read setup at -27.3 ps (TNS -85.6 ps)
on the burst table's next-beat pointers::

   Startpoint: u_coalescer.u_return_router.beat_fire$_SDFF_PP0_
   Endpoint: u_coalescer.u_return_router.g_entry[27].next_reg[0]$_DFF_P_
      3   13.9  183.8  106.7  735.1 ^ _049082_/Y (INVx1_ASAP7_75t_L)
                             -27.3   slack (VIOLATED)

The patch had hung the status logic on ``_049082_``, the inverted
``beat_fire`` that feeds the table, with its wire to the new cells. The slew
there rose to 183.8 ps. The released layout gave +18.9 ps.

Fix, eco-2: every net of the released layout that the patch reads now reaches
the patch through a tap, one new BUFx2 at the net's driver, so that the net
gains one pin and no wire. Ports are tapped the same way, which also gives
``m_axi_rresp`` its port buffer. The patch then adds 172 cells: 89 gates, 20
registers and 63 taps, against the limit of 400 (``make check-eco-size``).
The final stage read setup +18.6 ps and hold +6.5 ps.

Results of eco-2
----------------

======================================  ===================  ===================
figure                                  slice                top
======================================  ===================  ===================
spare clusters, tile                    27 on 29 um tiles    50 on 31 um tiles
spare cells (share of placed cells)     324 (1.03%)          600 (1.20%)
worst distance to a cluster             19.7 um              21.9 um
patch cells                             none                 172
registers joined to scan chains         none                 14, between chain flops
hold buffers added                      65                   22
gates swept                             none                 24
nets routed again                       163                  367
router violations after the route       0                    0
ECO stage wall time                     8 s                  10 s
======================================  ===================  ===================

The 14 new ``clk`` registers joined the chains, each between two chain flops;
the 6 ``tck`` registers stay off, as the TAP's do. Each new register hangs on
the clock leaf of the nearest register of its own domain that no gate clocks.

The slice's frozen check passed (``logic``, ``placement``, ``pins``,
``pin_order``, ``outline``; the 54 spare flops are allowed under ``except``).
The top's failed on placement, on the 24 swept gates, and on the ``spare_*``
exception, which matched no change, since added cells move no start cell::

   FAIL  frozen       3 of 5 items passed, 140 s
           fail placement: 24 changes: _067923_ (removed), _067924_ (removed), ...
           fail listed: 1 frozen.except names that match no change: spare_*

The top's configuration now lists the 24 swept gates under ``except``, with
their reason, in place of ``spare_*``. The other checks of both partial runs
passed: the slice's hold at FF is +6.1 ps (release 1.2: +1.0 ps), the top's
+5.9 ps (+2.4 ps), and setup at SS is +19.7 ps and +28.9 ps.
