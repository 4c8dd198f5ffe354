.. =====================================================================
.. v5_mutants_patience_retry.rst: the tool row tried again
.. =====================================================================

==============================================
V5: the top's mutants tried again with patience
==============================================

The top's mutant miss is listed as a fault of the sign-off command
(runs T12 and V4): the proofs that would set aside a mutant with no
effect on any output keep CPU limits of 20 s and 60 s, which the
``patience`` setting did not raise. The row was tried again with the same
command version (1.6d) at commit ``9172b63``, from a scratch copy of the
top's configuration with ``patience = 4`` added, running the mutants
alone on twelve cores with their own output folder::

    fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)
    SIGNOFF FAIL retry_patience (not signed off): 0 passed; failed: mutants

The verdict is FAIL rather than OPEN only because the pending row is
keyed by the configuration's name, which the scratch copy changed.
The command lines of the 56 proofs in the log folder were read. All 50
equivalence proofs still run under ``prlimit --cpu=20`` and the six
analyses of the survivors under ``prlimit --cpu=60``, so ``patience``
still multiplies neither limit. The survivors are those of run T13
(2, 6, 10, 14 and 20, and 98 in control logic).

The row stays as it was, and the scratch configuration was not kept.
