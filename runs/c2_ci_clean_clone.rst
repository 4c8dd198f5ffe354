.. =====================================================================
.. c2_ci_clean_clone.rst: CI from a clean clone
.. =====================================================================

==============================
C2: CI from a clean clone
==============================

The repository was cloned into an empty folder and ``.ci/run`` was run
there with an empty home folder and no build folder. It ran the
sign-off's lock, design, bench, mutant and coverage checks beside the
slice's synthesis and placement, the equivalence of the placed slice
with its RTL, early sign-off of both levels, the four-state reset run
and the slice's floorplan targets, each check with its negative case.
It took about 33 minutes, with other runs on the machine, and exited 0.

Some lines of its log::

    PASS  bench        16 of 16 items passed
    PASS  coverage     3 of 3 items passed
    OPEN  mutants      1 of 2 items passed
    PASS check-targets ha_slice: 6 of 6 targets met
    PASS check-targets-negative: every planted fault was found

The lock check is not applicable in a clone, which has no locked copy
beside it to compare with. The mutants stay open with the top's row in
the pending list. The run took longer than the 20 minutes aimed at,
mainly for the mutant run (about 29 minutes beside the layout steps).
