.. =====================================================================
.. v6_survivor_port_traces.rst: survivors' port traces on the repaired RTL
.. =====================================================================

=======================================================
V6: port traces of the top's surviving mutants, again
=======================================================

The own check that stands in for the top's mutant check (run V3) was
made before the release re-offer repair of commit ``6441a8e`` and the
release test at the end of run ``stream``. This run repeats it on the
RTL as it is now, which has not changed since that commit.

CI run C13, at commit ``4d0c244``, left the same six survivors as runs
R6 and C12: mutants 2, 6, 10, 14 and 20 over all modules and 98 in
control logic. The bench build of that run's mutant netlist was
compiled again in a scratch folder, as in run V3, with one module bound
to ``creuse_ha`` that writes every output port of the top on every
rising edge of ``clk``, valid or not: both credit returns, the forward
and response flits with their valid bits, ``mc_req_valid``,
``mc_req_data``, ``mc_cpl_ready``, ``reg_ack``, ``reg_rdata``,
``reg_err``, ``scan_out``, ``bist_done`` and ``bist_fail``. All twelve
bench runs were made with no mutant and with each survivor switched on,
with the seeds that sign-off uses, and the traces were compared byte for
byte.

=======  ==========================================================  ==============
Mutant   Change                                                      Traces differ
=======  ==========================================================  ==============
2        slice 0's directory clear held active in its ready flag     in no run
6        bit 8 of slice 1's free trackers after an allocation        in no run
10       bit 26 of the parity error counter stuck at 0               in no run
14       slice 3's input queue held non-empty (root gate busy)       in no run
20       slice 3's retire notice left out of the bands' wake         in no run
98       slice 1's forward pool held busy (root gate busy)           in no run
=======  ==========================================================  ==============

All 84 runs ended in ``BENCH PASS``, and the 72 traces with a survivor
switched on equal the 12 without one (137,009 lines in all). The
comparison was seen to fail on caught mutants: mutant 0 in run
``opcodes`` and mutant 1 in run ``collide`` end without ``BENCH PASS``
and their traces differ from the run without a mutant from line 2,183
and line 13,725.

The scratch build reads the sign-off command's own intermediate files,
so it is not committed. The mutants stay a listed miss at 25 of 30, on
their ``tool:`` row.
