.. =====================================================================
.. s5_slice_signoff.rst: second whole sign-off of the slice
.. =====================================================================

=======================================
S5: second whole sign-off of the slice
=======================================

The routed slice of run S3 was given to the sign-off command whole
again, after the SRAM Liberty copies without power, the slice-level
bench and the scan-input stimulus had landed. The verdict was FAIL on
two checks, with 26 passed and the rest not applicable::

    PASS  mutants      2 of 2 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed
    ERROR coverage     1 of 2 items passed
          error run: run test=spacing of ha_slice_tb does not pass:
          BENCH FAIL with 3 errors
    FAIL  record       19 of 20 items passed
          fail power_mw: 10.826, recorded as 18.598

The figures that moved since run S4 are listed below.

==========================  ==========  ==========
Figure                      S4          S5
==========================  ==========  ==========
Power                       18.6 mW     10.8 mW
IR drop                     0.32%       0.37%
Mutants, all modules        16 of 30    26 of 30
==========================  ==========  ==========

The power fell because each SRAM is now counted once, at the
specification's 2.0 mW. The record was renewed with a power-only run
with ``--record``. The coverage error comes from the slice-level
bench's spacing run, which fails for every seed in the coverage build
and passes in the mutant run's build; it stands in the pending list
until the race is placed in the bench's model or in the slice.
