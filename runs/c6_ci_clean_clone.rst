.. =====================================================================
.. c6_ci_clean_clone.rst: CI from a clean clone with the extended bench
.. =====================================================================

=================================================
C6: CI from a clean clone with the extended bench
=================================================

The repository at commit ``e269320`` (the extended top bench, the core
count of run C5 and the records of runs G1 to T12) was cloned into an
empty folder and ``.ci/run`` was run there with an empty home folder,
alone on the machine. It chose eight cores for the sign-off checks and
exited with status 0 after 1,599 s::

    PASS  bench        16 of 16 items passed, 569 s
    PASS  coverage     3 of 3 items passed, 614 s
    OPEN  mutants      1 of 2 items passed, 1594 s
    PASS check-targets ha_slice: 6 of 6 targets met
    SIGNOFF PARTIAL creuse_ha (not signed off): 3 passed; open: mutants
    exit 0 after 1599 s

The mutants took 300 s longer than in run C5, with the same draw and the
same five survivors. The cause was not traced: the bench's twelve runs
take 6.0 s together at RTL, against 5.8 s before the new scenarios. The
run is about 7 minutes over the 20-minute aim.
