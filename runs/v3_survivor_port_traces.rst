.. =====================================================================
.. v3_survivor_port_traces.rst: the top's surviving mutants at the ports
.. =====================================================================

================================================
V3: port traces of the top's surviving mutants
================================================

Run T12 left five of the top's 30 mutants over all modules alive (bar
26) and one of the 20 in control logic. The pending list argues from the
RTL that none of them can change a port in a legal test. This run
checked that argument on the bench as it stands, cycle by cycle.

The mutant netlist and bench build of run T12 were compiled again in a
scratch folder with one module added, bound to ``creuse_ha``, that
writes every output port of the top (both credit returns, the forward
and response flits with their valid bits, ``mc_req_valid``,
``mc_req_data``, ``mc_cpl_ready``, the register port's outputs,
``scan_out``, ``bist_done`` and ``bist_fail``) on every rising edge of
``clk``, valid or not. All twelve runs of the bench were made once with
no mutant and once with each survivor switched on, with the same seeds,
and the traces were compared line by line.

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

All 72 mutant runs ended in BENCH PASS, and every trace equals the run
without a mutant in every cycle and every bit, including the flit and
data fields while their valid bits are low. So no check on the ports of
these runs, however strict, can catch them.

Of the six, mutant 6 is the only one that a longer test could show. Its
free flag is read for an allocation only two cycles after an accept,
when the stall behind the accepting request keeps cycle 7 empty, so it
reaches the top only as the slice's pool status, one cycle late. That
status decides when a request refused for a full pool is offered again,
and a wrong value only offers it once more, to be refused again. The
outcome is the same and only its timing moves, which the specification
leaves free. Mutant 10 shows only after 2^26 parity errors, and the
other four change no port under any input sequence that the interface
allows, for the reasons given in the pending list.

The scratch build was not committed, since it reads the sign-off
command's own intermediate files. The mutants stay a listed miss at 25
of 30.
