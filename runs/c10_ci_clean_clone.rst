.. =====================================================================
.. c10_ci_clean_clone.rst: CI from a clean clone after run R4
.. =====================================================================

========================================
C10: CI from a clean clone after run R4
========================================

The repository at commit ``a9f6acb``, which holds the top's flow changes
and the records of runs R4 and F6, was cloned into an empty folder, and
``.ci/run`` was run there with an empty home folder and a bare
environment. The machine was otherwise idle. It exited with status 0
after 1,260 s::

    PASS check-xprop-negative: the missing reset term was found
    PASS check-targets ha_slice: 6 of 6 targets met
    PASS check-targets-negative: every planted fault was found
    PASS  bench        16 of 16 items passed, 867 s
    PASS  coverage     3 of 3 items passed, 941 s
    OPEN  mutants      1 of 2 items passed, 1252 s
    exit 0

The placed slice's equivalence check ended ``EQUIVALENT (exit 0)`` and
the early sign-off of both levels passed. The mutants stay open on the
pending row, with the same five survivors.

CI misses its 20-minute aim by about 60 s. The time that run C9 left
unexplained is in the sign-off command's build of the bench. The
command compiles the bench's model with four jobs and four output
groups (``-j 4`` and ``--output-groups 4`` in its command lines),
whatever ``-j`` it is given, and that build took 13.8 of the 21
minutes (18:27:08 to 18:40:55), while the layout, equivalence and
early sign-off steps beside it ended within the first two minutes. The
command is not changed, and the bench and the design keep their size,
so the miss stands. Why run C8 built the same bench in less time was
not found.
