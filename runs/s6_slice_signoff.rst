.. =====================================================================
.. s6_slice_signoff.rst: third whole sign-off of the slice
.. =====================================================================

=======================================
S6: third whole sign-off of the slice
=======================================

The slice's layout was rebuilt from the committed scripts of commit
``a52372b`` and came out as in run S3 (26,972 cells, 4,554.8 um2 of
cells, the same slack). The sign-off command was given it whole at
commit ``f7b056e``, after the
slice-level bench's model was corrected and the top's RTL gained its
root clock gate. The verdict was SIGNOFF PASS, with 28 checks passed
and the rest not applicable::

    PASS  coverage     3 of 3 items passed
    PASS  bench        15 of 15 items passed
    PASS  drc          3 of 3 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  mutants      2 of 2 items passed
    PASS  record       20 of 20 items passed
    SIGNOFF PASS ha_slice: 28 passed; not applicable: frozen, antenna,
    rebuilt, levels, goals, faults

The coverage error of run S5 came from the bench, not the slice. The
plain build evaluated random draws inside ``&&`` operands that the
coverage build skips, so the two builds drove different traffic, and
the coverage build's traffic met three faults of the bench's model (a
parked move's tracker counted as held, a response-entry blocker refused
for a holder of unknown tracker, and a victim switch that lost its
entry through an array element passed to an ``inout`` argument). The
same build of the old bench also failed two random runs and the reset
run, which the summary line did not name.

The main figures are listed below.

==========================  ==========  ==========
Figure                      S5          S6
==========================  ==========  ==========
Setup slack, SS             +28.6 ps    +28.6 ps
Hold slack, FF              +18.3 ps    +18.3 ps
IR drop                     0.37%       0.38%
Lines covered               99.75%      99.71%
Branches covered            99.0%       99.29%
Mutants, all modules        26 of 30    26 of 30
Mutants, control logic      19 of 20    19 of 20
Power, full load            10.8 mW     10.8 mW
==========================  ==========  ==========

The idle window of the same workload, run apart with the power check
alone, gave 0.220 mW of standard-cell power (clock 0.120, sequential
0.085, combinational 0.015), 7.8% of the slice's 2.83 mW of cells at
full load.
