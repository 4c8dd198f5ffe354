.. =====================================================================
.. s7_slice_signoff.rst: slice sign-off with the extended bench
.. =====================================================================

=============================================
S7: slice sign-off with the extended bench
=============================================

The slice's layout is that of run S6, unchanged. The top's bench, which
tests the slice where it stands, gained the checks of commit ``7ed2741``
(results held between register accesses, and no service after BIST), so
the slice was given to the sign-off command whole again, with
``--record``, at commit ``9c5af22``. The verdict was SIGNOFF PASS::

    PASS  coverage     3 of 3 items passed, 1568 s
    PASS  bench        15 of 15 items passed, 1659 s
    PASS  drc          3 of 3 items passed, 1833 s
    PASS  gatesim      24 of 24 items passed, 1837 s
    PASS  mutants      2 of 2 items passed, 2312 s
    SIGNOFF PASS ha_slice: 27 passed; not applicable: frozen, antenna,
    rebuilt, levels, goals, faults, record

Every figure equals run S6's, so the record check had nothing new to
compare: setup +28.6 ps at SS, hold +18.3 ps at FF, 10.83 mW at full
load, lines 99.71% and branches 99.29% covered, and 26 of 30 mutants
caught over all modules (two more proved equivalent) and 19 of 20 in
control logic.

The mutant check also reports what the design's own bench, the top's,
catches without the slice-level bench::

    all: 53.3% by the design's own bench alone, which is what binds at a release
    control: 80.0% by the design's own bench alone, which is what binds at a release

So the slice meets its mutant bars only with the slice-level bench,
which a release does not count. Of the four survivors over all modules,
two are in the slice's BIST (a read turned into a write, and the read
compare switched off): no run of either bench plants a fault in an SRAM
model, so a BIST that never compares passes them. The others keep the
root gate's busy flag high (power only) and mark a way of one tracker
as valid in the victim-way lookup.
