.. =====================================================================
.. v1_mutants.rst: mutant runs of both configurations
.. =====================================================================

===========================
V1: mutants of both levels
===========================

Mutants were drawn by the sign-off command for each configuration and
run against the benches. The figures of each round are listed below.

=======================================  ==========  ==========
Round                                    Top         Slice
=======================================  ==========  ==========
First bench                              20 of 30    n/a
Review-case tests added                  25 of 30    16 of 30
Tracker spacing and credit tests         25 of 30    n/a
Slice-level bench added                  n/a         20 of 30
Tracker and forward-entry sweeps         n/a         26 of 30
=======================================  ==========  ==========

The slice now meets the bar (26 of 30 over all modules, 19 of 20 in
control logic). The top misses it by one. Its five survivors were each
rebuilt by hand in the RTL, with 6 and 14 applied to every slice, and
in all twelve runs their port traces matched the clean design on every
cycle:

* 2, slice 0's ready after BIST, hidden by the AND of the four slices
  until a core reset,
* 6, the request pool's free flag one cycle late, since two accepts are
  never two cycles apart (a lookup waits behind every accepted write),
* 10, bit 26 of the parity counter,
* 12, a capture of ``reg_err`` one cycle early, while it is stable,
* 14, a busy term of the clock gate, which costs only power.

The top's mutants therefore stand in the pending list. The design and
the draw were left as they are.
