.. =====================================================================
.. c8_ci_eleven_cores.rst: CI from a clean clone on eleven cores
.. =====================================================================

===========================================
C8: CI from a clean clone on eleven cores
===========================================

The top's mutants set the CI time, and alone on twelve cores they took
951 s (run V4), against 1,566 s on eight cores beside other work in
run C7. ``.ci/run`` now gives the sign-off checks every core but the
four that the layout steps use, where the machine has twelve or more
(commit ``e3c9fa0``). On this machine of fifteen that is eleven, so
eleven and four threads run side by side while the layout steps last.

The repository at commit ``e3c9fa0`` was cloned into an empty folder
and ``.ci/run`` was run there with an empty home folder, alone on the
machine. It exited with status 0 after 937 s::

    PASS check-xprop-negative: the missing reset term was found
    PASS check-targets ha_slice: 6 of 6 targets met
    PASS check-targets-negative: every planted fault was found
    PASS  bench        16 of 16 items passed, 547 s
    PASS  coverage     3 of 3 items passed, 622 s
    OPEN  mutants      1 of 2 items passed, 932 s
    exit 0

The placed slice's equivalence check ended ``EQUIVALENT (exit 0)`` and
the early sign-off of both levels passed. The mutants stay open on the
pending row of run V4.

==========================  ==========  ==========  ==========
Figure                      C6          C7          C8
==========================  ==========  ==========  ==========
Cores for sign-off          8           8           11
Machine shared              no          yes         no
Bench check                 569 s       581 s       547 s
Mutants check               1,594 s     1,566 s     932 s
CI, clone to exit           1,599 s     1,571 s     937 s
==========================  ==========  ==========  ==========

CI now meets its 20-minute aim on this machine. On one of fewer than
twelve cores it keeps four for the sign-off checks, as before, and was
not timed here.
