.. =====================================================================
.. c14_ci_clean_clone.rst: CI from a clean clone, mutants tried again
.. =====================================================================

=============================================
C14: CI from a clean clone, mutants tried again
=============================================

Commit ``91cd6cd``, which changes only interface 8 and the integration
guide's BIST steps, was cloned into an empty folder, and ``.ci/run`` was
run there with an empty home folder, a bare environment and the script's
own core count (eleven on this machine). A bench investigation of up to
four threads ran beside it. The script exited with status 0 after
910 s, inside the 20-minute aim::

    PASS check-xprop: 0 unknown of 48596 samples over 745 clk cycles, 64 requests answered
    PASS check-xprop-negative: the missing reset term was found
    PASS check-targets ha_slice: 6 of 6 targets met
    PASS check-targets-negative: every planted fault was found
    PASS  design       14 of 14 items passed, 4 s
    PASS  bench        16 of 16 items passed, 524 s
    PASS  coverage     3 of 3 items passed, 562 s
    OPEN  mutants      1 of 2 items passed, 906 s
    exit 0 after 910 s

The placed slice's equivalence check ended EQUIVALENT (exit 0), and the
early sign-off of both levels passed.

The run also tried the top's mutant row again with the same command
version (1.6d). The result is that of runs R7 and C13: 25 of 30 caught
over all modules, with the survivors 2, 6, 10, 14 and 20, and 98 in
control logic, and none set aside as equivalent. The command lines in
the mutants' log folder were read: the 50 equivalence proofs still run
under ``prlimit --cpu=20`` and the six analyses of the survivors under
``prlimit --cpu=60``. The pending row stays as it was.
