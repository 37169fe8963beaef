Hold probes 1: which tests catch the early passes' rules
========================================================

The RTL of these probes did not land: it is kept in the history at 3557245,
with the unit bench, and the revert after it restores release 1.4 (run
early-passes-1).

The protocol models name four rules of the early passes whose
removal breaks the protocol: the lanes that a trimmed held request adds to
its covering bursts, the pre-hold of those bursts while the request sits in
the trim stage, the order of the arm pulse behind the slice's held requests,
and the arming of a pass's descriptors (Becard-AFC specification, section
Protocol models). This record shows which tests catch each rule's removal in
the RTL, and how the unit bench ``tests/unit/afc_hold_tb.sv`` was made to
catch the ones that the bench misses.

What was run
------------

Three copies of the RTL of 8c92ac4, each with one rule removed by one line:

* ``trim_add``: a trimmed held request adds nothing to the covering bursts'
  wait masks (``afc_return_router``);
* ``prehold``: the bursts that cover a held request in the trim stage do not
  count as held (``afc_return_router``);
* ``armed``: an unarmed pass's descriptors match beats (``afc_desc_table``).

On each, ``tests/run_unit_rate.sh`` and the bench's ``fit_rate``, ``review``,
``workload`` and ``lanes`` runs (Verilator 5.046, one core each), then
``tests/unit/run_hold.sh`` with the copy as its RTL folder. The order of the
arm pulse is structural (the request and ``dcr`` lanes pass the same stage
registers) and has no RTL probe.

Results
-------

=========  ======================================  ==========================  ===========================
probe      ``unit_rate``                           bench runs                  ``make unit-hold``
=========  ======================================  ==========================  ===========================
trim_add   stops: 128x32 units not drained         ``fit_rate``, ``review``    fails (80 errors)
           after 60,000 cycles                     stop; the others pass
prehold    runs as on the RTL (881.8, 888.9)       all pass                    fails at offset 2
armed      runs as on the RTL (881.8, 888.9)       all pass                    fails (an unarmed pass
                                                                               wrote a beat)
RTL        881.8, 888.9                            all pass                    passes
=========  ======================================  ==========================  ===========================

The bench misses the pre-hold and the arming, because none of its runs
brings a beat of an ordinary or newly released burst to an unarmed pass's
rows while the pass waits. The unit bench was sharpened until it caught both:
its first version sent slice 0's request before slice 1's held beats reached
the input buffer and asked for beats beyond the buffer's head, and passed on
the ``prehold`` copy. It now waits until slice 1's first beat sits in the
buffer, asks from that beat on, and sweeps slice 1's arm over the 12 cycles
around slice 0's trim::

  == prehold
  ERROR cycle 304: offset 2: beat 4 reached the broadcast only before slice 0 armed
  hold: FAIL (1 errors)
  == armed
  ERROR cycle 13: an unarmed pass wrote a beat
  hold: FAIL (2 errors)

``make unit-hold`` ran in CI (lane 2) from 1de0821 until the revert. The
sign-off's bench missed the two removals.
