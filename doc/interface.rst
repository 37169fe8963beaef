Becard-AFC interface
====================

This is what you see at the ports of ``afc`` and in its registers. Every input
is registered at the port or behind a synchronizer, and every transfer happens
on the rising edge of ``clk`` unless a port names ``tck``.

Ports
-----

=====================  =====  =====  ========================================================
port                   dir    bits   use
=====================  =====  =====  ========================================================
``clk``                in     1      core clock, 0.943 ns
``rst_n``              in     1      core reset, asserted asynchronously, released in sync
``cmd_valid``          in     1      command stream valid
``cmd_ready``          out    1      command stream ready
``cmd_data``           in     128    command beat
``m_axi_arvalid``      out    1      AXI4 read address valid
``m_axi_arready``      in     1      AXI4 read address ready
``m_axi_araddr``       out    40     byte address
``m_axi_arlen``        out    8      beats less one, 0 to 27
``m_axi_arsize``       out    3      always 5 (32 bytes)
``m_axi_arburst``      out    2      always 1 (INCR)
``m_axi_arid``         out    5      burst ID
``m_axi_rvalid``       in     1      read data valid
``m_axi_rready``       out    1      high outside reset
``m_axi_rdata``        in     256    read data
``m_axi_rresp``        in     2      response, recorded as under AXI use
``m_axi_rlast``        in     1      last beat of a burst
``m_axi_rid``          in     5      burst ID
``laneN_data``         out    104    window row of slice N (N = 0 to 7)
``laneN_valid``        out    1      one cycle per row
``laneN_credit``       in     1      one credit per cycle high
``tck``                in     1      test clock, 20 ns, asynchronous
``tms``                in     1      TAP mode select
``tdi``                in     1      TAP data in
``tdo``                out    1      TAP data out, changes on the falling edge of ``tck``
``trst_n``             in     1      TAP reset, asynchronous
``scan_en``            in     1      scan shift enable
``test_mode``          in     1      scan test only, bypasses the reset synchronizer and
                                     opens every clock gate. Must be low in functional
                                     operation.
``scan_in``            in     36     chain inputs, slice s on [4s+3:4s], top on [35:32]
``scan_out``           out    36     chain outputs, same order
=====================  =====  =====  ========================================================

Picture memory
--------------

The AXI slave holds the reference pictures. Reference index ``r`` (0 to 15) has
a 40-bit byte base ``B[r]``, 32-byte aligned, and every picture has the stride
``S`` bytes, a multiple of 32. Picture row ``y`` starts at ``B[r] + y*S``. Beat
column ``c`` is the 32-byte word at ``B[r] + y*S + 32*c`` and holds pixels
``x = 24c`` to ``24c + 23``. In a beat, pixel ``p = x mod 24`` sits in half
``p / 12`` (bits 127:0 or 255:128), and within the half pixel ``q = p mod 12``
sits at bits ``[10q+9 : 10q]``. Bits 127:120 of each half are unused. Width and
height go up to 8192, so a row has at most 342 beat columns.

Command stream
--------------

The stream transfers a beat when ``cmd_valid`` and ``cmd_ready`` are both high.
Once you raise ``cmd_valid``, you must hold it and the beat unchanged until the
beat is taken. The block raises ``cmd_ready`` only for a beat that it saw waiting
in the cycle before, and takes the transfer from ``cmd_ready`` alone, so a
withdrawn ``cmd_valid`` is a protocol error that an RTL assertion flags. Ready
rises two cycles after a beat first waits, at the earliest, and falls after each
transfer, so the stream carries at most one beat every three cycles.

Bits 127:126 give the beat kind:

======  ===============================================================
kind    beat
======  ===============================================================
``00``  four-parameter unit, one beat
``01``  six-parameter unit, first beat; the next beat is its second beat
``10``  configuration packet
``11``  reserved, accepted and discarded
======  ===============================================================

=========  ==========================================================
bits       unit field
=========  ==========================================================
125:113    x in pel, a multiple of 4 (bits 1:0 ignored)
112:100    y in pel, a multiple of 4 (bits 1:0 ignored)
99:97      log2 width, 3 to 7
96:94      log2 height, 3 to 7
93:90      reference index
89         bi-predicted (selects the fallback threshold)
88:71      mv0x, 1/16 pel, signed
70:53      mv0y
52:35      mv1x
34:17      mv1y
16:0       reserved, 0
=========  ==========================================================

The second beat of a six-parameter unit carries mv2x in bits 35:18 and mv2y in
bits 17:0. Its other bits are ignored.

A legal unit lies inside the picture (``x + w`` within the width rounded up to
4, ``y + h`` within the height) and inside one 128-pel coding-tree-unit column,
so that ``(x mod 128) + w <= 128``, as every VVC coding unit does. The outcome
of any other unit is undefined.

A unit is accepted only when every slice that it covers can start it and an AXI
ID can be reserved for its first request. For a six-parameter unit the condition
applies to its second beat. While BIST runs, ``cmd_ready`` is low.

Configuration registers
-----------------------

A configuration packet carries the register select in bits 124:120 and the data
in bits 39:0. Other bits of the packet are ignored.

========  =========================  ================================  ================
select    register                   data                              reset value
========  =========================  ================================  ================
0 to 15   base of reference n        [39:0] byte address, [4:0] taken  0
                                     as 0
16        stride                     [15:0] bytes, [4:0] taken as 0    0
17        picture size               [12:0] width - 1,                 8191, 8191
                                     [28:16] height - 1
other     none                       accepted and discarded            none
========  =========================  ================================  ================

A configuration packet is accepted only when no earlier unit is undelivered
(every slice has sent the last row of every unit dispatched to it), no burst is
outstanding, no request is buffered, and the return broadcast register has been
empty for 5 cycles. It is written from a registered copy and takes effect two
cycles after its acceptance. The next beat cannot be taken sooner, so every unit
accepted before the packet uses the old values and every unit after it the new
ones.

Window lanes
------------

=========  ===================================================
bits       lane field
=========  ===================================================
89:0       pixel c at [10c+9 : 10c], c = 0 to 8, left to right
93:90      horizontal phase fx
97:94      vertical phase fy
101:98     window row k, 0 to 8
102        last row of this unit in this slice
103        first row of this unit in this slice
=========  ===================================================

Each slice leaves reset holding 8 credits and sends a row only while it holds
one. The receiver must buffer 8 rows and must return a credit only for a row it
has consumed, never an initial credit. A receiver ignores ``laneN_valid`` while
its own ``rst_n`` is low. Reset each receiver with the block's ``rst_n``, never
alone.

AXI use
-------

Each AR asks for one row of one reference: ``araddr = B[r] + row*S + 32*beat``,
``arlen`` is the beat count less one (1 to 28 beats), and a burst never crosses
a 4096-byte boundary. IDs 0 to 31 carry one burst each, so at most 32 are
outstanding. Returns may come in any order across IDs and interleaved, and in
order within a burst. ``m_axi_rready`` is high outside reset, because every
beat belongs to an open descriptor. Each R beat is registered at the input, ``rresp`` with it, and
reaches the return broadcast one cycle after its handshake.

A beat with ``rresp[1]`` set (SLVERR or DECERR) is an error beat. Its data is
delivered like any other, and nothing else in the function changes. The block
records the first error beat and whether more followed, and you read the record
in AXI_STATUS through the TAP:

===================  ==============================================================
field                meaning
===================  ==============================================================
``error_seen``       set by the first error beat while the status is armed
``rid``, ``rresp``   the first error beat's ID and response, loaded only with
                     ``error_seen``
``error_more``       set whenever ``error_seen`` is 1, armed or not, by a later error
                     beat of another burst: another ID, or any beat after the first
                     failing burst's ``rlast``. The beats of one failing burst count
                     once.
===================  ==============================================================

The status is armed while the TAP's copy of ``error_seen``, echoed back to
``clk``, reads 0. ``error_seen`` and ``error_more`` reach ``tck`` through
two-flop synchronizers, and the TAP keeps a copy of them that ``trst_n`` clears.
The copy is echoed back to ``clk`` through another two-flop synchronizer. A
disarmed status loads neither ``error_seen`` nor the fields.

The fields need no synchronizer of their own. They load only while the status
is armed, in the same ``clk`` cycle as ``error_seen``, and the TAP captures them
only while its copy of ``error_seen`` is 1, three ``tck`` edges later at the
earliest. They cannot load again until that copy has fallen and the echo has
reached ``clk``. A capture therefore returns no error, or the fields of one real
error beat, never a mix of two errors or of an error and a reset. While the copy
is 0 the capture returns 0 in ``rid``, ``rresp`` and ``error_more``.

Test access port
----------------

The TAP follows the IEEE 1149.1 state machine. The instruction register has 4
bits and resets to IDCODE. The least significant bit of a data register is
shifted out first.

=============  ===========  ====  =====================================================
IR             name         bits  data register
=============  ===========  ====  =====================================================
``0001``       IDCODE       32    ``32'h0AFC_0001``
``0010``       BIST_CTRL    18    [0] run, [1] force_en, [4:2] force_slice,
                                  [6:5] force_macro, [9:7] force_elem,
                                  [17:10] force_addr. Capture loads the current
                                  value, Update-DR writes it.
``0011``       BIST_STATUS  4     [0] running, [1] all slices done,
                                  [2] any fail seen, [3] record pending.
                                  Running reads BIST_CTRL's run as the core
                                  sees it, so it stays 1 after every done
                                  record, and after a core reset has aborted
                                  the run, until run is written 0.
``0100``       BIST_READ    275   [0] valid, [274:1] record. Capture loads the held
                                  record and request-and-not-acknowledge; Update-DR
                                  raises acknowledge if the captured valid was 1.
``0101``       AXI_STATUS   9     [0] ``error_seen``, [1] ``error_more``, [3:2]
                                  ``rresp``, [8:4] ``rid`` of the first error beat.
                                  Read-only; see AXI use.
``1111``,      BYPASS       1
others
=============  ===========  ====  =====================================================

Records
-------

=========  ===============================================================
bits       record field
=========  ===============================================================
1:0        kind, 01 fail, 10 done
4:2        slice
6:5        macro
9:7        march element, 0 to 5
17:10      address
145:18     read data
273:146    expected data
=========  ===============================================================

A done record has the per-macro fail counts in read data bits 31:0, 8 bits a
macro, saturating, and zero in every other field except kind and slice.

Readout
~~~~~~~

You run BIST by writing BIST_CTRL with run set, and stop it by writing run
clear. Start a run only with the block idle, since work already accepted is not
stopped. Each engine holds one record at a time. The top takes records from the
slices, lowest slice first, and raises its request toward the TAP when it holds
one. Read BIST_READ: if the captured valid bit is 1, the record is yours, and
the Update-DR of that access acknowledges it. The top then drops its request,
waits for acknowledge low, releases the slice, and goes on. Poll BIST_STATUS bit
3 or the valid bit until every slice has delivered its done record (bit 1).
Writing run 0 ends the run and drops the records not yet read.

Resets
------

==========  ================================================  =================
reset       effect                                            minimum length
==========  ================================================  =================
``rst_n``   core logic, MBIST engines and the readout's       16 ``clk`` cycles
            request flop; a BIST run is aborted and the
            held record is kept. ``error_seen`` and
            ``error_more`` are cleared, and ``rid`` and
            ``rresp`` are kept.
``trst_n``  TAP and BIST_CTRL; BIST returns to idle and any   4 ``tck`` periods
            pending record is dropped. The TAP's copy of      (80 ns). ``tck``
            the read status is cleared, which arms the        may be stopped.
            status; the core's flags are kept.
==========  ================================================  =================

The clock must run during ``rst_n``. ``cmd_ready`` and ``m_axi_rready`` fall in
the cycle that ``rst_n`` falls, so no input transfer is accepted while the core
is in reset. Slices leave reset after the top's core with a skew of 1 cycle
(lanes 0 and 1), 2 (lanes 2 and 3), 3 (lanes 4 and 5) and 4 (lanes 6 and 7), and
a lane valid falls within 4 cycles of the top entering reset. At power-up both
resets are applied together.

The MBIST engine of each slice leaves reset one cycle after the rest of its
slice.

After ``rst_n`` alone the readout waits for acknowledge low before it raises a
new request, so a record that the TAP is loading stays stable. The BIST controls
in the core follow BIST_CTRL through their synchronizers and are not reset by
``rst_n``, so a run that was on stays aborted. To start a new run, write run 0
and then run 1. After
``trst_n`` alone run is 0, so the engines return to idle after the
synchronizers. A unit in flight at ``rst_n`` is lost. The slave shares ``rst_n``
and must drop every burst outstanding at the reset. ``m_axi_rready`` is low in
reset, and a beat of such a burst returned after it would reach the block for
an ID that it has not issued since: the RTL asserts on it, and after the block's
next AR with that ID it would be taken as that burst's data.

During ``rst_n`` an AXI_STATUS read returns the flags that the TAP's copy still
holds, that is the error from before the reset or 0, and never the error's
flag with cleared fields, since the fields are kept. Within three ``tck``
periods after ``rst_n`` falls the copy reads 0, and a read returns 0. If no error
was recorded before the reset, the status stays armed, and an error beat in the
first cycle after ``rst_n`` ends is recorded. If one was, the status re-arms two
``clk`` cycles after the copy reads 0, and error beats before that are not
recorded. If ``tck`` is stopped while the copy reads 1, a core reset leaves the
status disarmed, and error beats go unrecorded, until ``tck`` runs again or
``trst_n`` is asserted. After ``trst_n`` alone the next settled read shows the
core's flags again.

Where requests meet
-------------------

==================================  ==============================================================
case                                outcome
==================================  ==============================================================
two slices want one beat            one grant joins their heads if their ranges overlap or touch;
                                    otherwise the second is trimmed against the first. Each slice
                                    takes the beat from the return bus. Which slice's request
                                    issues the AR is free.
a beat arrives as a descriptor      the descriptor is open before its request leaves the slice, so
opens                               every beat that its request relies on finds it open. A beat
                                    already broadcast is fetched again.
duplicate beats                     the descriptor writes the first and ignores the rest, which
                                    carry the same data
a descriptor fills before its own   it closes; the later request fetches beats that no descriptor
request is served                   needs
configuration against work          the packet waits for the barrier; units keep acceptance order
in flight
BIST against traffic                while run is high ``cmd_ready`` is low and slices ignore
                                    dispatch. Work already accepted is not stopped; write run only
                                    when the block is idle.
first requests against ordinary     a head carrying a unit's first request wins the grant; ordinary
ones                                heads are served round-robin, the oldest head first when it
                                    has waited 8 cycles longer than every other
ID reservation                      a unit is accepted only while the spare IDs (free less
                                    reserved) exceed those that the requests already granted may
                                    still take, and the acceptance reserves one. An ordinary request
                                    is granted only while two spare IDs remain for it after those.
AXI return order                    free across IDs, in order within a burst
lane rows                           in order per lane; the order between lanes is free
==================================  ==============================================================
