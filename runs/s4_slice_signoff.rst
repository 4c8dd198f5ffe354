.. =====================================================================
.. s4_slice_signoff.rst: first whole sign-off of the slice
.. =====================================================================

======================================
S4: first whole sign-off of the slice
======================================

The routed slice of run S3 was given to the sign-off command whole. It
failed one check, mutants, and passed all others that apply. The main
figures of the run are listed below.

==========================  ======================================
Figure                      Value
==========================  ======================================
Setup slack (func, bist)    +28.6 ps at SS
Hold slack                  +18.3 ps at FF
Clock latency and skew      245.6 ps, 17.5 ps
Port skew                   8.7 ps
Clock slew                  34 ps
IR drop                     0.32% (limit 0.7%)
DRC and LVS                 pass
Mutants                     16 of 30 (bar 26)
==========================  ======================================

Some lines of the report::

    mutants fail | all: 53.333 % (at least 85), 16 of 30 caught
    ir pass
    drc pass
    lvs pass

The power check counted each directory way twice: 2.06 mW from the
SRAM's Liberty and the specification's 2.0 mW on top, 16.2 mW of SRAM
power in all. The sign-off now reads copies of the SRAM Liberty without
power groups, as the specification requires, which brings the slice to
10.8 mW at full load (8.0 mW of it the SRAMs).

The mutant survivors sat in slice logic that the top's arbiters hide.
A slice-level bench was added as an extra bench of the slice's
configuration (run V1), which raised the figure to 26 of 30.

Not rerun after these changes: the whole slice sign-off. The mutant
figure comes from a mutants-only run and the power figures from
power-only runs on the same layout.
