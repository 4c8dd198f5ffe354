.. =====================================================================
.. c5_ci_eight_cores.rst: CI time with eight cores for sign-off
.. =====================================================================

==========================================
C5: CI with eight cores for the sign-off
==========================================

Run C4 took 2,104 s against the aim of 20 minutes. Its log showed that
the layout steps (slice synthesis and placement, equivalence, early
sign-off and the own checks) end within about five minutes, while the
sign-off command's mutants, which run beside them on four cores, take
2,099 s.

The repository at commit ``47e7d12`` was cloned into an empty folder and
``.ci/run`` was run there with an empty home folder and ``CORES=8``,
while one other four-core job used the 15-core machine. It exited with
status 0 after 1,300 s, with the same verdicts as run C4::

    PASS check-targets ha_slice: 6 of 6 targets met
    PASS check-targets-negative: every planted fault was found
    SIGNOFF PARTIAL creuse_ha (not signed off): 3 passed; open: mutants
    exit 0 after 1300 s

``.ci/run`` now gives the sign-off eight cores where the machine has
twelve or more, and four otherwise. The run is still 100 s over the
aim. A first attempt of this run stopped at once, because a sign-off
process of an earlier, interrupted attempt still wrote into the same
folder, and was repeated from a fresh clone.
