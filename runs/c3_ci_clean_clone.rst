.. =====================================================================
.. c3_ci_clean_clone.rst: CI from a clean clone after the root gate
.. =====================================================================

==========================================
C3: CI from a clean clone after the gate
==========================================

The repository at commit ``3f4dcb9`` was cloned into an empty folder
beside the working copy and ``.ci/run`` was run there with an empty
home folder and no build folder, as in run C2. It ended after 35
minutes, with other sign-off runs on the machine, and no step reported
an error; its exit status was not captured. A second clone, at commit
``8bb5965`` (records and documents changed since), ran the same way and
exited with status 0 after 2,110 s.

Some lines of its log::

    PASS  bench        16 of 16 items passed
    PASS  coverage     3 of 3 items passed
    OPEN  mutants      1 of 2 items passed
    Verdict: EQUIVALENT (exit 0)
    PASS check-xprop: 0 unknown of 48596 samples over 745 clk cycles
    PASS check-targets ha_slice: 6 of 6 targets met
    PASS check-targets-negative: every planted fault was found

An earlier clone at commit ``f7b056e`` stopped in the top's early
sign-off: the exceptions check found the BIST start pin's two
exceptions without a written reason right above them, after the reset
exceptions had been rewritten. Commit ``3f4dcb9`` gave each group its
own reason, and the early run then passed.

The top's mutants stay open at 24 of 30, as the pending list states.
The run again took longer than the 20 minutes aimed at, mainly for the
mutant run (35 minutes beside the layout steps).
