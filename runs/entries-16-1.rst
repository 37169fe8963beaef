Entries 16, probe 1: what sets the rate at AXI latencies of 40 and 60 cycles
============================================================================

A copy of the RTL at 4bafcd6 with ``AFC_DESC_ENTRIES`` set to 16 in place of
8, and nothing else changed, ran the bench's ``review`` run
(``tests/run_bench.sh review``, 2.7 s of simulation, passed). The release's
RTL keeps 8 entries; this is a probe of the RTL model only, with no layout.

==============  ==================  ===================
AXI latency     8 entries (1.1)     16 entries (probe)
==============  ==================  ===================
24 cycles       888.2               834.2
40 cycles       846.6               847.9
60 cycles       645.2               795.9
==============  ==================  ===================

Figures are subblocks per 1000 cycles over the run's four 128x128 units.

At 60 cycles the descriptor entries set the rate: twice the entries bring it
from 645.2 to 795.9. At 40 cycles they do not: the rate stays at 847, so
something else binds there, which this probe does not name (the 32 AXI IDs,
whose count the port fixes, are one candidate). At 24 cycles the copy with 16
entries was slower, 834.2; the cause was not looked into.
