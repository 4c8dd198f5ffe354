.. =====================================================================
.. c7_ci_clean_clone.rst: CI from a clean clone with the new chain order
.. =====================================================================

=================================================
C7: CI from a clean clone with the new chain order
=================================================

The repository at commit ``918ff9c`` (chains stitched by clock gate,
runs S11 and V3) was cloned into an empty folder and ``.ci/run`` was run
there with an empty home folder. It chose eight cores for the sign-off
checks and exited with status 0 after 1,571 s::

    PASS scan chains
    PASS check-xprop: 0 unknown of 48596 samples over 745 clk cycles, 64 requests answered
    PASS check-xprop-negative: the missing reset term was found
    PASS ha_slice scan chains: 5 chains of 6442 flops (planned 5), longest 1315 (at most 1600), clocks clk
    PASS check-targets ha_slice: 6 of 6 targets met
    PASS check-targets-negative: every planted fault was found
    PASS  bench        16 of 16 items passed, 581 s
    PASS  coverage     3 of 3 items passed, 623 s
    OPEN  mutants      1 of 2 items passed, 1566 s
    exit 0

The equivalence check of the placed slice, whose chains now follow the
new order, ended ``EQUIVALENT (exit 0)``, and the early sign-off of both
levels passed. The machine was not given to CI alone: for most of the
run, the slice's release run S12 (eight cores) and the project's own
checks of run F4 ran beside it, so the time is an upper bound. It is
about 6 minutes over the 20-minute aim, and the mutants of the top still
set it.
