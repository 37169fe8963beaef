Top sign-off: first whole run on top-route-11
=============================================

The first whole sign-off run of ``afc`` ran on top-route-11 (RTL a8292af, the
flow at 384120e, the slices of slice-route-10). It was still running its DRC,
mutant, clock and constraint checks when these results were recorded, so it
gave no verdict. What it had finished:

============  ======  ===========================================================
check         result  figure or first failure
============  ======  ===========================================================
lock, size    pass
design        pass
structure     fail    AXI burst constants and ignored input bits, since listed
                      under [[allow]] with their reasons (passes alone)
crossings     fail    rst_n reaches about 1,900 registers' reset logic through
                      merged bypass gates; all_done unlisted, since listed
equiv         pass
placement     pass
grid, lvs     pass
coverage      pass
bench         pass    16 of 16
macros        pass
power, ir     pass    drop 1.43% VDD, 1.33% VSS against 1.8% (estimate)
electrical    pass
parasitics    pass
corners       pass
slack         fail    scan_in[32] to u_stage3.dsp_bist[16]/SI, -837.7 ps at SS
                      in func and bist; every other path meets
rtl           fail    u_dispatch.bus_pass_rows[3:0] next states differ
routing       pass
gatesim       fail    every run on the synthesized netlist stops on the slice
                      assertion credit_never_exceeds in u_slice4
============  ======  ===========================================================

Lines from the run::

   FAIL  slack  setup/func/SS: -0.83768 ns (at least 0), scan_in[32] to u_stage3.dsp_bist[16]$_DFF_P_/SI; 3 of 23071 endpoints miss
   FAIL  rtl    registers: 4 of 9623 registers' next states differ from the RTL: u_dispatch.bus_pass_rows[0], ...
   FAIL  gatesim synth/test=workload: fails from seed1, seed2, seed3, ones: afc_req_out.sv:62: Assertion failed in afc_tb.dut.u_u_slice4.u_req.credit_never_exceeds

The slack miss comes from the scan path of top-route-11, which began chain 32
in stage 3, 900 um east of its port, where the cell's scan input is timed at
the core period. The flow at 4092bf3 begins and ends every top chain in the
top logic. The causes of the rtl and gatesim failures were not analysed. The
SLVT share of the run's final netlists is 10.2% for the top and 13.3% for the
slice (``make check-slvt``).
