.. =====================================================================
.. c15_ci_clean_clone.rst: CI from a clean clone on four cores
.. =====================================================================

=========================================
C15: CI from a clean clone on four cores
=========================================

Commit ``8ca718b``, which changes the slice bench's reference model and
seeding and the description of the top's mutant 6, was cloned into an
empty folder, and ``.ci/run`` was run there with an empty home folder, a
bare environment and ``CORES=4``, beside the layout and sign-off of run
R8 (ten cores). The script ran for 52 min 36 s and ended without an
error. Its main lines::

    PASS check-xprop: 0 unknown of 48596 samples over 745 clk cycles, 64 requests answered
    PASS check-xprop-negative: the missing reset term was found
    PASS check-targets ha_slice: 6 of 6 targets met
    PASS check-targets-negative: every planted fault was found
    PASS  design       14 of 14 items passed, 8 s
    PASS  bench        16 of 16 items passed, 1735 s
    PASS  coverage     3 of 3 items passed, 1744 s
    OPEN  mutants      1 of 2 items passed, 3149 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)

The placed slice's equivalence check ended EQUIVALENT (exit 0), and the
early sign-off of both levels passed. The run is far over the 20-minute
aim because it had four cores beside a sign-off run, where run C14 took
910 s with eleven cores alone. The wall time of this run is no figure
for the aim.

The top's mutant row was tried again with command version 1.6d. The
result is that of runs R7 and C14: 25 of 30 caught over all modules,
with the survivors 2, 6, 10, 14 and 20, and 98 in control logic. The
mutants' log folder still holds 50 proofs under ``prlimit --cpu=20`` and
six under ``prlimit --cpu=60``. The pending row stays open.
