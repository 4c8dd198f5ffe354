.. =====================================================================
.. s12_slice_release.rst: release run of the slice of run S11
.. =====================================================================

===========================================
S12: release run of the slice of run S11
===========================================

Run S10 passed at the release bars on the slice's earlier layout. After
run S11 the slice was given to the sign-off command whole once more, at
commit ``918ff9c``, with ``--release`` and a folder of its own
(``build/signoff/ha_slice.release``). A release counts only the design's
own bench, which for the slice is the top's bench, and fails any open
item. The slice has none, and the run passed::

    PASS  gatesim      24 of 24 items passed, 2365 s
    PASS  mutants      2 of 2 items passed, 2390 s
          all: 90 % (at least 85), 27 of 30 caught (2 others proved equivalent)
          control: 90 % (at least 70), 18 of 20 caught (0 others proved equivalent)
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS ha_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

The record check compared the run's figures with those that run S11
wrote and found all 20 within their bounds. The survivors are those of
run S10, since the RTL and the bench did not change: the root gate's
busy flag held high, one tracker's way flag held valid and slot 1's
restart flag of the input queue over all modules. The run shared the
machine with CI (run C7) and the own checks (run F4), so it took 40
minutes against 30 for run S11.
