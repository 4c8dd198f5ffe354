.. =====================================================================
.. t8_top_signoff.rst: whole sign-off of the gated top
.. =====================================================================

======================================
T8: whole sign-off of the gated top
======================================

The routed top of run T7 was given to the sign-off command whole, with
``--record``, after the slice's whole run (S6) had passed. The verdict
was SIGNOFF OPEN: 28 checks passed, and the only one that failed, the
top's mutants, stands in the pending list::

    PASS  crossings    10 of 10 items passed
    PASS  slack        63 of 63 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          7 of 7 items passed
    PASS  levels       1 of 1 items passed
    OPEN  mutants      1 of 2 items passed
          fail all: 80 % (at least 85), 24 of 30 caught
    SIGNOFF OPEN creuse_ha (not signed off): 28 passed; open: mutants

The crossing check, which failed in run T6 on the reset synchronizers'
shift bypass, passes in every mode now that the bypass is gone. The
levels check passes on the slice's run S6. The record check was not
compared, since this run wrote the top's figures into
``runs/signoff.csv``.

The main figures are listed below.

==========================  ==========  ==========
Figure                      T6          T8
==========================  ==========  ==========
Setup slack, SS             +78.8 ps    +72.4 ps
Hold slack, FF              +7.3 ps     +7.4 ps
IR drop                     0.35%       0.53%
Power, block at full load   61.0 mW     59.9 mW
Lines covered               n/a         99.76%
Branches covered            n/a         99.15%
Mutants, all modules        25 of 30    24 of 30
Mutants, control logic      19 of 20    19 of 20
Timed endpoints             79,466      79,785
Exceptions                  19          18
==========================  ==========  ==========

The worst setup path runs from a window's refusal record to the parking
table's released flags of slice 0; the worst hold path at FF is the BIST
write data into the lower spill SRAM, whose view is typical only, so
that figure is an estimate.

The mutant draw changed with the RTL. Its six survivors over all modules
are listed in the pending row with the reason that each changes no
port in a legal test; one of them is new, the retire notice of slice 3
in the root gate's wake, which matters only while a request is held,
when the gate is already open. Not met besides: the rule of no overflow
at global route (run T7).
