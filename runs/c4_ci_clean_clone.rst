.. =====================================================================
.. c4_ci_clean_clone.rst: CI from a clean clone with the new bench
.. =====================================================================

==============================================
C4: CI from a clean clone with the new bench
==============================================

The repository at commit ``4ede9fc`` (the bench with planted SRAM faults,
the sparser top grid and the records of runs T9 to T11) was cloned into
an empty folder beside the working copy, and ``.ci/run`` was run there
with an empty home folder and no build folder, as in run C3. It exited
with status 0 after 2,104 s, while no other sign-off run used the
machine.

Some lines of its log::

    PASS  bench        16 of 16 items passed, 999 s
    PASS  coverage     3 of 3 items passed, 1004 s
    OPEN  mutants      1 of 2 items passed, 2099 s
          fail all: 83.333 % (at least 85), 25 of 30 caught
    Verdict: EQUIVALENT (exit 0)
    PASS check-xprop: 0 unknown of 48596 samples over 745 clk cycles, 64 requests answered
    PASS check-targets ha_slice: 6 of 6 targets met
    PASS check-targets-negative: every planted fault was found

The top's mutants stay open at 25 of 30, as the pending list states.
The run is over the 20-minute aim, mostly in the mutants, which run
beside the layout steps.
