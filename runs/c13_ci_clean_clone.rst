.. =====================================================================
.. c13_ci_clean_clone.rst: CI from a clean clone with the limits check
.. =====================================================================

==============================================
C13: CI from a clean clone with the limits check
==============================================

Commit ``4d0c244``, which adds the check of slew and load after routing,
was cloned into an empty folder, and ``.ci/run`` was run there with an
empty home folder, a bare environment and ``CORES=5``, beside the layout
and slice sign-off of run R7 (ten jobs). CI does not route, so the new
check does not run in it. The script exited with status 0 after 1,397 s::

    PASS check-xprop: 0 unknown of 48596 samples over 745 clk cycles, 64 requests answered
    PASS check-xprop-negative: the missing reset term was found
    PASS check-targets ha_slice: 6 of 6 targets met
    PASS check-targets-negative: every planted fault was found
    PASS  design       14 of 14 items passed, 5 s
    PASS  bench        16 of 16 items passed, 455 s
    PASS  coverage     3 of 3 items passed, 460 s
    OPEN  mutants      1 of 2 items passed, 1393 s
    exit 0 after 1397 s

The placed slice's equivalence check ended EQUIVALENT (exit 0), and the
early sign-off of both levels passed. The mutants stay open on their
pending row at 25 of 30, with the same five survivors over all modules
and the same one in control logic as in runs R6 and C12. The 23.3
minutes are over the 20-minute aim, on five cores beside a sign-off
run. CI was not timed alone at this commit.
