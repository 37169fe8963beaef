Top hand-off views by sign-off mode
===================================

The top's timing views used to be written in the flow's mode, where scan_en is
free and the scan ports carry ten-cycle multicycles. ``make views-top`` now
writes one Liberty view for each sign-off mode and corner, named after both
(``afc_func_slow.lib``, library ``afc_func_slow``), each in a session of its own
and from the mode's constraints without ``set_driving_cell``. It also writes
each mode's constraints as read, with the reference register of the port
budgets named (``afc_func.sdc``, ``afc_shift.sdc``, ``afc_bist.sdc``), so that
an integrator needs no helper script to read them. The views were built from
the top-route-14 layout and the slice-route-10 views, copied into a build folder
of their own, without rerunning any layout stage.

==================  =======  ==========================================
file                size     content
==================  =======  ==========================================
afc_func_*.lib      3.1 MB   func at slow, typical and fast
afc_shift_*.lib     3.3 MB   shift at slow, typical and fast
afc_bist_*.lib      3.1 MB   bist at slow, typical and fast
afc_MODE.sdc        645 kB   the constraints of each mode
afc.EDGE.pins       0-22 kB  pin order per edge, also under ``views/``
afc.lef             7.2 MB   abstract, not committed
==================  =======  ==========================================

The constraints make func and bist differ only in name, so their views and
constraints are equal apart from the library name.

Scan ports before and after
---------------------------

The slow-corner figures of the old flow-mode view and of the new views, at
ideal slews and no external load (ps):

=====================================  =========  ========  ========
arc                                    flow       func      shift
=====================================  =========  ========  ========
scan_en setup to clk rise (rise)       3157.41    none      none
scan_en hold to clk rise (rise)        617.51     none      none
scan_en to scan_out[0] (max rise)      660.89     none      none
scan_in[0] setup to clk rise (rise)    -452.08    none      -452.23
scan_out[32] from clk rise (max rise)  966.72     887.73    887.73
cmd_valid setup to clk rise (rise)     -436.02    -436.02   -436.02
=====================================  =========  ========  ========

scan_en and test_mode are held by case analysis in every sign-off mode, so no
view times them. The slices' chain ports (scan_in[0] to [31], scan_out[0] to
[31]) have arcs in shift only, and the top's own chains in every mode.

Check against the layout
------------------------

``make check-views`` (``scripts/check_views``) compares each view with static
timing of the routed block (netlist, SPEF and the mode's hand-off constraints
without port drivers, one session per mode and corner) for 21 ports: the
command port, AXI, two lanes, the TAP, the scan ports and both clocks. Setup
and hold are compared at ideal slews against the clock at its port. Output and
through delays are compared without on-chip derate, because the views' delays
carry none and the top derates them as it derates cells. They are taken at no
external load, where the view's load index is the pin's own capacitance.
Clock latencies are compared with ``report_clock_latency
-include_internal_latency``. Ports without arcs in a view must have no timed
path in the block. The tolerance is 2 ps. The check also compares the
abstract's size, pins and obstructed layers with the DEF, and the pin order
files with the abstract.

All 792 figures of the nine views agreed, and the run ended with
``views: PASS`` after 15 minutes on two cores:

=====================  ========  ==========================
figures                count     largest difference (ps)
=====================  ========  ==========================
setup at inputs        186       0.48
hold at inputs         186       0.36
clock to output        288       1.33
input to output        24        1.11
clock latency          108       0.27
=====================  ========  ==========================

Lines from the report::

   pass  abstract pins match the DEF's in direction, layer and shape (1385 pins)
   pass  pin order: 1385 of the abstract's 1385 signal pins listed once
   pass  func slow cmd_valid setup rise to clk rise: view -436.02 ps, block -435.94 ps, difference -0.08 ps
   pass  func fast lane7_data[0] delay max rise from clk rise: view 682.60 ps, block 681.47 ps, difference +1.13 ps
   pass  shift fast scan_in[0] setup rise to clk rise: view -318.42 ps, block -318.28 ps, difference -0.14 ps
   pass  shift slow cmd_ready delay max fall from rst_n through the block: view 396.40 ps, block 397.51 ps, difference -1.11 ps
   pass  shift slow tdo delay max rise from tck fall: view 273.98 ps, block 273.79 ps, difference +0.19 ps
   pass  shift slow clk latency max rise->rise: view 874.29 ps, block 874.12 ps, difference +0.17 ps
   pass  bist slow scan_en no arc: the block has none

The views' clock-to-output delays are about 0.1% longer than the block's, the
largest part of the differences.

Two traps of the timer were met on the way. A port's load set after the first
timing is not seen, because the timer keeps the net's reduced parasitics, so
the check sets every load before it times anything. With test_mode held at 1
in shift, the kit's clock gate passes no rising edge in OpenSTA, which then
left the gated stage registers out of the latency (775 ps against the view's
874). The check times a run-time copy of the kit's sequential Liberty without
that arc's condition.

The check fails on bad input
----------------------------

Each bad input was checked alone, on the func slow view or the pin files, and
each failed (exit 1):

=========================================  ==================================================
input                                      failed items
=========================================  ==================================================
cmd_data[127] moved 0.1 um in west pins    1, the pin not at the abstract's pin
cmd_valid setup in func slow view +5 ps    1, view -431.02 ps against the block's -435.94 ps
the old flow-mode view as func slow        21: its library name, 16 scan arcs that func
                                           does not time, and scan_out[32] 77 to 94 ps slow
=========================================  ==================================================

Lines from the reports::

   FAIL  pin order west: 1 problems, first ["cmd_data[127] M4 2.896 not at the abstract's pin"]
   FAIL  func slow cmd_valid setup rise to clk rise: view -431.02 ps, block -435.94 ps, difference +4.92 ps
   FAIL  func slow scan_en setup rise to clk rise: view 3157.41 ps, no path in the block
   FAIL  func slow scan_out[32] delay max rise from clk rise: view 966.72 ps, block 886.67 ps, difference +80.05 ps

Not checked
-----------

Only the table entry at ideal slews and the pin's own load is compared, so the
slopes of the tables are not. The abstract is 7.2 MB, mostly supply shapes, and
is not committed. Signoff's rebuilt check covers the pin order files only; the
Liberty views and constraints are compared with the layout by this check, not
with committed copies. The hand-off constraints name the register nearest the
mean clock arrival over all three corners (the flow's final constraints use two),
and a session with one corner loaded may pick another.

On the release layout
---------------------

``make check-views`` ran again on top-route-15, whose views are the release
run's byte for byte (same DEF, netlist, SPEF, abstract, Liberty views,
constraints and pin files). It took 17 minutes on two cores and passed: the
abstract and pin order agree with the DEF, and 792 figures of the nine views
agree with the block within 2 ps, the largest difference being 1.35 ps
(``lane7_data[0]``, clock to output, max rise)::

   views: abstract against the DEF
   views: pin order against the abstract
   views: timing views against the block, within 2.0 ps
   views: PASS
