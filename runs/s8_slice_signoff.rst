.. =====================================================================
.. s8_slice_signoff.rst: slice sign-off with planted SRAM faults
.. =====================================================================

==============================================
S8: slice sign-off with planted SRAM faults
==============================================

Both benches gained planted stuck bits in the SRAM models for their BIST
tests (commit ``7899bab``), since run S7 had shown two BIST mutants of
the slice surviving for want of a failing memory. The slice's layout is
still that of run S6. The sign-off command was given it whole at that
commit, into a folder of its own (``build/signoff/ha_slice.s8``) while
the top's whole run read the slice's verdict of run S7, and without
``--record``, so its figures were compared with the record::

    PASS  mutants      2 of 2 items passed
    PASS  record       20 of 20 items passed
    SIGNOFF PASS ha_slice: 28 passed; not applicable: frozen, antenna,
    rebuilt, levels, goals, faults

The figures that moved are listed below.

==============================  ==========  ==========
Figure                          S7          S8
==============================  ==========  ==========
Mutants, all modules            26 of 30    28 of 30
Mutants, control logic          19 of 20    19 of 20
Mutants by the top's bench      53.3%       60.0%
Lines covered                   99.71%      100%
Branches covered                99.29%      99.64%
==============================  ==========  ==========

Both BIST mutants are now caught. The survivors are the root gate's
busy flag held high (power only) and one tracker's way flag held valid
in the victim-way lookup over all modules, and one bit of the directory
clear counter in control logic. The slice still meets its mutant bars
only with the slice-level bench, which a release does not count: the
top's bench alone catches 60.0% over all modules and 80.0% in control
logic, against 85% and 70%.
