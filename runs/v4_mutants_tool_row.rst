.. =====================================================================
.. v4_mutants_tool_row.rst: the top's mutants against the tool row
.. =====================================================================

=============================================
V4: the top's mutants against the tool row
=============================================

The proofs that set aside a mutant with no effect on any output ran, in
run T13 as in run T12 with ``patience = 4``, under CPU limits of 20 s
(equivalence) and 60 s (the analysis of survivors), and the logs of all
six survivors' proofs end without a result. Of the 50 proofs, three
finished, each finding a difference, and 47 stopped
at the limit. The command's help says that ``patience`` multiplies every
tool's time-out, which these limits did not follow, so the top's mutant
miss was listed as a fault of the command (``tool:``), with run V3 as
the project's check in its place.

The top's mutants were then run alone with the new row, at commit
``02d0fe7`` and on twelve cores, with their own output folder::

    OPEN  mutants      1 of 2 items passed, 951 s
          fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)
          [open: tool: the mutant check sets a survivor aside when a proof shows ...]
    SIGNOFF PARTIAL creuse_ha (not signed off): 0 passed; open: mutants

The draw and the survivors (2, 6, 10, 14 and 20, and 98 in control
logic) are those of run T13, and the row is matched. Alone on twelve
cores the check took 951 s, against 1,566 s on eight cores beside
other work in run C7, which led to the core count of run C8.
Whether longer proofs would decide the two survivors that only touch a
clock gate's enable was not tried, since the limits are the command's.
