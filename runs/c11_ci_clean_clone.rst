.. =====================================================================
.. c11_ci_clean_clone.rst: CI from a clean clone after run R5
.. =====================================================================

========================================
C11: CI from a clean clone after run R5
========================================

The repository at commit ``7f6a610``, which adds the record of run R5
to that of run C10 and changes no design, flow or check file, was
cloned into an empty folder, and ``.ci/run`` was run there with an
empty home folder and a bare environment. A global-route trial of two
minutes (run R5) ran beside its first steps, and the machine was
otherwise idle. It exited with status 0 after 1,189 s::

    PASS check-targets-negative: every planted fault was found
    PASS  bench        16 of 16 items passed, 801 s
    PASS  coverage     3 of 3 items passed, 868 s
    OPEN  mutants      1 of 2 items passed, 1183 s
    real	19m48.631s
    exit 0

The placed slice's equivalence check ended ``EQUIVALENT (exit 0)`` and
the early sign-off of both levels passed. The mutants stay open on the
pending row, with the same five survivors.

CI met its 20-minute aim this time, 71 s faster than run C10 with the
same bench and design. Nearly all of the difference is in the sign-off
command's build of the bench (bench check at 801 s against 867 s), which
runs four jobs whatever ``-j`` it is given, so the time stays close to
the aim and depends on the machine's load.
