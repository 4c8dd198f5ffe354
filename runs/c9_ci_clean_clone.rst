.. =====================================================================
.. c9_ci_clean_clone.rst: CI from a clean clone after run R3
.. =====================================================================

=======================================
C9: CI from a clean clone after run R3
=======================================

The repository at commit ``3a49958``, which holds the top's new
floorplan and the records of runs R2, R3 and F5, was cloned into an
empty folder and ``.ci/run`` was run there with an empty home folder.
The machine was otherwise idle. It exited with status 0 after about
1,290 s::

    PASS check-xprop-negative: the missing reset term was found
    PASS check-targets ha_slice: 6 of 6 targets met
    PASS check-targets-negative: every planted fault was found
    PASS  bench        16 of 16 items passed, 890 s
    PASS  coverage     3 of 3 items passed, 945 s
    OPEN  mutants      1 of 2 items passed, 1276 s
    exit 0

The placed slice's equivalence check ended ``EQUIVALENT (exit 0)`` and
the early sign-off of both levels passed. The mutants stay open on the
pending row, with the same five survivors. The run took about 350 s
longer than run C8 (937 s). Its bench and mutant stages took 890 and
1,276 s against 547 and 932 s there, and the cause was not looked
into. CI therefore misses its 20-minute aim by about 90 s here.
