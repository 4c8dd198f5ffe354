.. =====================================================================
.. c12_ci_clean_clone.rst: CI from a clean clone with twelve bench runs
.. =====================================================================

=================================================
C12: CI from a clean clone with twelve bench runs
=================================================

CI at commit ``6441a8e`` failed in the sign-off command's design check,
``bench/runs: 13 runs (at most 12)``: the release escape test had been
added as a thirteenth run. Commit ``d8a254a`` runs it at the end of run
``stream`` instead. That commit was cloned into an empty folder and
``.ci/run`` was run there with an empty home folder, a bare environment
and ``CORES=6``, beside run R6's slice sign-off (seven jobs), so the
machine was loaded throughout::

    PASS check-xprop: 0 unknown of 48596 samples over 745 clk cycles, 64 requests answered
    PASS check-targets ha_slice: 6 of 6 targets met
    PASS check-targets-negative: every planted fault was found
    PASS  design       14 of 14 items passed, 9 s
    PASS  bench        16 of 16 items passed, 833 s
    PASS  coverage     3 of 3 items passed, 843 s
    OPEN  mutants      1 of 2 items passed, 2190 s
    real	36m37.227s

The log has no error line from make, whose ``ci`` target exits with the
status of both sides; the exit status itself was not captured. The
mutants stay open on their pending row at 25 of 30, with the same five
survivors over all modules and the same one in control logic as in run
R5.

The 36.6 minutes are not comparable with the 20-minute aim: the mutants
had six jobs instead of eleven and shared the machine with a sign-off
run. CI was not timed again alone at this commit.
