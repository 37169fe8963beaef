Becard-AFC design review
========================

The plan was reviewed before design work, from the requirements and the plan
alone, by reviewers who had no part in it. Each finding below was shown with a
failing case, and the plan was fixed before the RTL was written. A second
review covered the changes to the coalescer's ID use, the lane credits and the
start-ready bit. The covering tests are bench runs (``+test=NAME``), the
protocol models and flow runs. The bench figures below are from the twelve runs
of the bench at commit adbfd5b, as the sign-off command ran them, all of which
pass. The ``fit_rate`` figure meets its goal. The small bi-predicted rate of R7 is
bound by the fill of one slice at a time, which the specification now derives.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - ID
     - failing case
     - severity
     - fix
     - covering test
   * - R1
     - A 32x32 unit rotated by about 7 degrees: slice 0 requests rows 252 to
       265 as one-beat rows, then subblock row 2 needs beat 49 for rows 260 to
       269. If the layout was fixed at the first burst, beat 49 is never
       fetched for rows 260 to 265; if it followed the box, written rows are
       read from the wrong words.
     - high
     - Each pass's first beat and beats per row are fixed at open from its
       corner subblocks, and the fit compare uses that layout.
     - ``shapes`` (rotation and shear across beat boundaries) with the RTL
       assertion on every row read: passes
   * - R2
     - A 16x16 unit in slice 7 with one vector per cycle and a two-cycle merge
       reached the AR channel at cycle 22, over the 20 allowed.
     - high
     - Four vectors per subblock row in one cycle, row box from the end
       windows, first row joins without the compare; AR at cycle 17.
     - ``latency`` with units in every stripe: passes, ``cmd_to_ar_cycles``
       19 against 20
   * - R3
     - Under fit_rate traffic a unit waited for a free half in the slice, so
       acceptance to first AR ran to about a thousand cycles.
     - high
     - A command is accepted only when its slices can start it, and its first
       request is served first with an ID reserved for it.
     - ``cmd_to_ar_cycles`` in ``workload``, ``fit_rate`` and ``latency``:
       pass, at most 13, 13 and 19
   * - R4
     - A greedy split of a 128x128 unit left a tail pass of 2 subblock rows,
       read in 72 cycles while the next pass took about 860 to fill, so the
       rate fell to about 500 of 888.9 subblocks per 1000 cycles.
     - high
     - The top splits a unit into the fewest equal passes that fit.
     - ``fit_rate``: 888.9 subblocks per 1000 cycles against the goal of 888
   * - R5
     - With a uniform vector (2, 0), slices chose their own pass boundaries,
       so groups of slices fetched the same rows 500 to 1000 cycles apart and
       the block needed 12 beats per row instead of 7.
     - high
     - The pass split comes from the top and is the same in every slice.
     - ``fit_rate`` at every beat alignment: 888.9 against 888, with 954.5
       beats fetched per unit against 870.5 needed
   * - R6
     - With x = 1280 and a zero vector, slices 0 to 7 were granted one row in
       consecutive cycles, each compared before the previous reached the
       table, so 12 beats were fetched per row instead of 6.
     - high
     - The compare also matches the request in the trim stage, and one grant
       joins every head of the same row whose range overlaps or touches.
     - pipeline model variant 1; the coalescer unit test passes at bb29df7;
       ``review`` passes (one row from all slices, no beat requested twice)
   * - R7
     - 16x16 bi-predicted coding units, one slice per unit: eight slices need
       168 requests and about 330 beats every 144 cycles, more than AXI
       returns.
     - medium
     - None in hardware beyond R6, because one AXI port bounds it. The
       specification states the rate as at most the least of the lane, AXI
       return and AR bounds.
     - ``lanes``: 210.9 subblocks per 1000 cycles. Such units are bound by the
       fill of one slice at a time (about 235 derived at an AXI latency of 12
       cycles), below the AXI return bounds of 305.9 for the beats fetched and
       749.3 for the distinct beats.
   * - R8
     - The top holds a record with its request high, the TAP has seen it, and
       ``rst_n`` falls before the TAP loads it, so the TAP captures changing
       bits.
     - medium
     - ``rst_n`` clears only the readout's request flop, never the held
       record; after reset the readout waits for acknowledge low.
     - ``bist_reset`` with ``rst_n`` and ``trst_n`` at each cycle of the
       handshake: passes
   * - R9
     - ``rst_n`` reaches slices 6 and 7 through four stages, so their lane
       valids stayed high for four edges of reset.
     - medium
     - The release skew of 1 to 4 cycles is specified, ``cmd_ready`` and
       ``m_axi_rready`` fall with ``rst_n``, and receivers ignore lanes in
       reset.
     - ``reset_core``, including an access in the first cycle after release:
       passes
   * - R10
     - With 20 um bump footprints on a 50 um grid, a 153 um die holds three
       rows only for 34 of every 50 um of offset. With two rows each bump
       carries 1.5 times the current, and a grid that just meets 1.8% with
       three rows reaches about 2.7%.
     - medium
     - IR drop is signed off at the worst offset (two rows), stated in the
       integration notes.
     - top IR run with sources at that offset: not run, no routed top yet
   * - R11
     - Growing the descriptor table from 16 to 32 entries to approach the cell
       estimate adds comparators that no test exercises.
     - medium
     - None. 8 to 32 entries are accepted and each entry extends the AXI
       latency that a slice tolerates. The specification states the latency
       that the chosen setting covers.
     - ``review`` at AXI latency 24, 40 and 60: 888.2, 846.6 and 645.2,
       so 8 entries cover about 24 cycles
   * - R12
     - Without the fallback one subblock row's windows can span 201 rows by
       two beats, more than a half holds.
     - medium
     - The top applies the standard's fallback test with the command's
       bi-prediction flag and dispatches a triggering unit as its centre
       vector with zero gradients.
     - ``workload`` at the widest spread inside the threshold and ``shapes``
       with units that trigger it: both pass
   * - R13
     - With a feedthrough split of 35/30/35, the second slice of a pair sees
       its input at about 335 ps against a 330 ps budget.
     - low
     - Split of 37/26/37.
     - flat timing across the hierarchy: not run yet

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - ID
     - failing case
     - severity
     - fix
     - covering test
   * - S1
     - With one kept AXI ID, two units accepted a few cycles apart both need
       it. The second unit's first request waits for a burst to finish, so it
       misses the 20-cycle limit.
     - high
     - Each accepted unit reserves one ID, and a unit is accepted only while
       free IDs exceed reserved IDs. The pipeline model showed that the ID
       check for ordinary requests must be made at the grant and that a slice
       must start a unit with its request lane empty.
     - ``latency`` passes, ``cmd_to_ar_cycles`` 19; pipeline model variants
       5, 6 and 7
   * - S2
     - The slices' initial lane credits were undefined, so a receiver could
       return credits it never granted and overrun its own buffer.
     - medium
     - A counter leaves reset holding 8 credits, receivers buffer 8 rows and
       return credit only for rows they consumed.
     - ``lanes`` and ``reset_core``: pass
   * - S3
     - The start-ready bit shows neither a unit on its way to a slice nor one
       still being read, so the top could dispatch twice to a busy slice or
       take a configuration packet while a slice still reads the old picture.
     - high
     - Each ``dcr`` lane carries a done pulse. The top marks a slice waiting at
       dispatch until it sees its ready low, and counts units outstanding per
       slice for the configuration barrier.
     - ``config``: passes

Protocol model findings
-----------------------

The protocol models, described in the specification under verification, were
run before the coalescer's RTL was finished. Their counterexamples are listed
there, each with its bench case. Four of them changed the design:

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - ID
     - failing case
     - severity
     - fix
     - covering test
   * - M1
     - An ordinary request whose ID check is made in the trim stage stalls
       there, and unit 1's first request waits behind it (pipeline variant 6).
     - high
     - Ordinary requests are checked for an ID at the grant, counting the
       requests already granted as holding IDs.
     - ``latency``: passes
   * - M2
     - A slice's request is served so late that its descriptor was already
       filled by other slices, and the slice's next unit's first request
       queues behind it (pipeline variant 7).
     - high
     - A slice raises start-ready only when it holds all its request credits.
     - ``latency``: passes
   * - M3
     - A configuration packet taken right after the last AXI beat: that beat,
       still on the return bus, lands in a unit accepted after the packet
       (message variant 6).
     - medium
     - The barrier also waits until the return broadcast register has been
       empty for 5 cycles.
     - ``config``: passes
   * - M4
     - A descriptor fills from other slices' bursts before its own request is
       served, closes, and is reused while the request is in flight.
     - low
     - None needed, because requests carry no entry index and duplicate beats
       are ignored. The specification states it.
     - message model: passes

Release 1.3 review
------------------

The plan's changes for release 1.3, the read-error status and the spare cells
by ECO, were reviewed in one round from the requirements, the plan and the
released project. The bench cases named below sit in the released runs, after
their released stimulus, in the patch to the bench.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - ID
     - failing case
     - severity
     - fix
     - covering test
   * - R14
     - An SLVERR beat sets ``error_seen`` and the TAP's copy reads 1. A core
       reset of 16 cycles clears the flag and the fields while the copy can
       still read 1 for two ``tck`` periods, so a capture reads an error with
       ``rresp`` 00 and ``rid`` 0. An error that reloads the fields about
       31 ns after the reset can be captured torn.
     - high
     - ``rst_n`` keeps ``rid`` and ``rresp``, and the status re-arms only
       when the TAP's copy, echoed back to ``clk``, reads 0.
     - ``reset_both``: ``rst_n`` and ``trst_n`` at six points of an
       AXI_STATUS read; ``reset_core``: an error beat inside the re-arm
       window with ``tck`` held. Both pass.
   * - R15
     - The new ``tck`` registers would have joined the scan chains, whose
       shift check toggles only ``clk``, and a synchronizer's first stage at
       a chain end fails the crossings check.
     - high
     - Only the new ``clk`` registers join the chains, between two chain
       flops; the ``tck`` registers stay off, as the TAP's do.
     - the scan shift check and the sign-off's crossings check on the
       ECO'd final netlist
   * - R16
     - A second top in CI, with its own bench, mutants and early run, would
       take CI to about 50 minutes.
     - high
     - CI checks the patched top in place of the base top, and the new cases
       go into the existing runs.
     - the CI lane record
   * - R17
     - The lock compares ``tb/`` and ``model/``, which the ECO leaves
       unchanged, while the ECO'd level's bench, coverage, mutants and
       workload run from the patched copy. A patch that shortened the
       workload would lower the power held to 63.96 mW unseen.
     - high
     - The patch only adds to the bench and leaves every released run's
       stimulus and checks as they are, the workload above all. The released
       bench, unpatched, passes every run on the ECO'd RTL.
     - ``make bench-eco-locked`` in CI, and the workload figures of the
       release record beside release 1.2's
   * - R18
     - A slave returns DECERR on every beat of a 7-beat burst, so
       ``error_more`` reads 1 for almost every error.
     - low
     - ``error_more`` is set only by an error beat of another burst: another
       ``rid``, or any beat after the first failing burst's ``rlast``.
     - ``axi``: DECERR on every beat of a 13-beat burst leaves ``error_more``
       at 0, and an SLVERR beat of another burst then sets it. Passes.
