Top routing: run top-route-15, hold margin on the top's scan outputs
====================================================================

Top-route-15 repeats the ECO stage of top-route-14 on the same routed
database, with the top's scan chain ends given 50 ps more hold than their
budget asks. It closes the last miss of ``make flat-timing``, 0.6 ps of hold
at FF from ``u_coalescer.u_compare.trail_first[19]`` to ``scan_out[33]``.
``make handoff-top`` ran the ECO, fill, final and hand-off stages in about two
minutes; every earlier stage kept its stamp.

Cause
-----

The flat run was thought to count the port budgets from a later reference,
since its mean clock arrival takes in the slices' registers. The flat run now
prints both means, and the reverse holds: over all 55,904 registers the mean
lies before the mean over the top's 9,272.

=======  =====================  ======================  ==========
corner   mean over all (ps)     mean over the top (ps)  difference
=======  =====================  ======================  ==========
SS       726.22                 760.85                  -34.64
TT       561.10                 580.52                  -19.42
FF       471.54                 481.64                  -10.10
=======  =====================  ======================  ==========

The real cause is the clock edge that each timer takes at the reference pin of
an output's budget. The router's timer, with one corner loaded as the flat
run has it, takes the pin's late arrival and credits the common clock path.
The same timer with both corners loaded, as the flow runs, credited 51.4 ps of
common path. Sign-off's timer takes the pin's early arrival. On top-route-14 at
FF, with ``u_stage1.dsp_bist[15]`` as the reference, the path to
``scan_out[33]`` read:

=====================================  =========  ========  ========
reading                                required   arrival   slack
=====================================  =========  ========  ========
router, FF alone (top only)            507.86     506.27    -1.56
router, SS and FF loaded (the flow)    458.87     504.19    +45.32
sign-off timer (top-signoff-2)         454.39     506.27    +51.88
flat run, FF alone                     504.76     504.19    -0.57
=====================================  =========  ========  ========

Fix
---

``flow/afc/eco.tcl`` now sets the min output delay of ``scan_out[*]`` 50 ps
below its budget before hold repair, so that the flow's reading leaves the
one-corner reading about 5 ps above zero. The other outputs were left at
their budget. They keep 6.9 ps or more in the flat run, and a first try that
gave the same 50 ps to ``cmd_ready`` and the AXI outputs delayed
``cmd_ready`` into a setup miss at SS of 0.7 ps in the flat run (the reset
synchronizer's output gates it at once).

Figures
-------

==============  ========  ========  =========  =====  ======
stage           cells     WNS ps    hold ps    DRC    SLVT
==============  ========  ========  =========  =====  ======
5_2_eco (14)    60,933    +22.4     +8.9       0      9.7%
5_2_eco (15)    60,947    +22.4     +8.9       0      9.7%
==============  ========  ========  =========  =====  ======

WNS and hold are the flow's over both corners. The ten worst output hold paths
of the flat run at FF in func, before and after:

==================  ===========  ==================  ===========
before (14)         slack ps     after (15)          slack ps
==================  ===========  ==================  ===========
scan_out[33]        -0.57        cmd_ready           6.93
scan_out[35]        1.64         m_axi_araddr[4]     9.88
scan_out[34]        3.22         m_axi_araddr[29]    10.41
scan_out[32]        5.76         m_axi_araddr[0]     10.68
cmd_ready           6.93         m_axi_araddr[2]     10.68
m_axi_araddr[4]     9.88         m_axi_araddr[1]     10.77
m_axi_araddr[29]    10.41        m_axi_araddr[3]     11.31
m_axi_araddr[0]     10.68        m_axi_arlen[1]      12.01
m_axi_araddr[2]     10.68        m_axi_arvalid       12.11
m_axi_araddr[1]     10.77        lane1_data[102]     13.36
==================  ===========  ==================  ===========

The scan outputs now hold 39.6 to 43.8 ps (``scan_out[35]`` to
``scan_out[33]``), and their setup in func at FF is 265.7 ps or more. The flat
run passes in every mode at every corner::

   mode   corner   status    setup     hold  reg set reg hold  x setup   x hold
   func   slow     pass       15.1     23.2     15.1     23.2     35.8     69.3
   func   typical  pass      155.7     14.1    268.1     14.1    199.3     40.0
   func   fast     pass      211.2      6.9    403.7      8.9    302.8     13.4
   shift  slow     pass      705.4     23.2    705.4     23.2   2839.9     67.1
   shift  typical  pass      788.1     14.1    788.1     14.1   3560.3     40.0
   shift  fast     pass      831.1      6.9    831.7      8.9   3957.7     13.4
   bist   slow     pass       15.1     23.2     15.1     23.2     35.8     69.3
   bist   typical  pass      155.7     14.1    268.1     14.1    199.3     40.0
   bist   fast     pass      211.2      6.9    403.7      8.9    302.8     13.4

The pending row ``flat_timing`` is removed.

Not checked here
----------------

The sign-off timer's reading of the same outputs is not repeated in this
record; the whole runs of the release give it. The difference between the
timers' readings of a reference pin is a property of the timers and stays
noted: at FF it is worth about 50 ps on every output whose budget counts from
a register's clock pin.
