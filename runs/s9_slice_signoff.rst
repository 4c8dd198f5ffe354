.. =====================================================================
.. s9_slice_signoff.rst: slice sign-off with the extended top bench
.. =====================================================================

==============================================
S9: slice sign-off with the extended top bench
==============================================

The top's bench, which also tests the slice where it stands, gained the
pool and forward scenarios of run V2 (commit ``316fd0d``). The slice's
layout is still that of run S6. The sign-off command was given the slice
whole at that commit, with ``--record``, and passed::

    PASS  bench        15 of 15 items passed, 1232 s
    PASS  coverage     3 of 3 items passed, 1247 s
    PASS  gatesim      24 of 24 items passed, 1302 s
    PASS  mutants      2 of 2 items passed, 1690 s
          note: all: 90.0% by the design's own bench alone, which is what binds at a release
          note: control: 90.0% by the design's own bench alone, which is what binds at a release
    SIGNOFF PASS ha_slice: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Every figure that ``--record`` wrote equals that of run S8, so
``runs/signoff.csv`` did not change. The figures that moved are listed
below.

==============================  ==========  ==========
Figure                          S8          S9
==============================  ==========  ==========
Mutants, all modules            28 of 30    28 of 30
Mutants, control logic          19 of 20    19 of 20
Mutants by the top's bench      60.0%       90.0%
Control, by the top's bench     80.0%       90.0%
Lines covered                   100%        100%
Branches covered                99.64%      99.64%
Setup at SS, ps                 +28.6       +28.6
Hold at FF, ps                  +18.3       +18.3
IR drop, VDD                    0.38%       0.38%
IR drop, VSS                    0.36%       0.36%
==============================  ==========  ==========

The survivors are those of run S8: the root gate's busy flag held high
(power only), one tracker's way flag held valid, and one bit of the
directory clear counter. The slice now meets both mutant bars with the
top's bench alone.
