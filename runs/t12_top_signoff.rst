.. =====================================================================
.. t12_top_signoff.rst: top sign-off with the extended bench
.. =====================================================================

==========================================
T12: top sign-off with the extended bench
==========================================

The top's bench gained the pool and forward scenarios of run V2, so the
top was given to the sign-off command whole again, with ``--record``,
at commit ``316fd0d``, once the slice's whole run S9 had passed at that
commit. The layout is still that of run T9. The verdict was SIGNOFF
OPEN, with the top's mutants again the only check that failed::

    PASS  bench        16 of 16 items passed, 1529 s
    PASS  coverage     3 of 3 items passed, 2285 s
    PASS  gatesim      24 of 24 items passed, 2376 s
    PASS  drc          3 of 3 items passed, 3543 s
    OPEN  mutants      1 of 2 items passed, 3690 s
          fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)
    PASS  levels       1 of 1 items passed, 0 s
    SIGNOFF OPEN creuse_ha (not signed off): 28 passed; open: mutants; not applicable: frozen, antenna, rebuilt, faults, record

The levels check read the slice's verdict of run S9. Every figure that
``--record`` wrote equals that of run T11, so ``runs/signoff.csv`` did
not change. The figures are listed below.

==========================  ==========  ==========
Figure                      T11         T12
==========================  ==========  ==========
Setup slack, SS             +75.8 ps    +75.8 ps
Hold slack, FF              +13.7 ps    +13.7 ps
IR drop, VDD                0.68%       0.68%
IR drop, VSS                0.72%       0.72%
Power, block at full load   60.1 mW     60.1 mW
Lines covered               100%        100%
Branches covered            99.44%      99.44%
Mutants, all modules        25 of 30    25 of 30
Mutants, control logic      19 of 20    19 of 20
Bench runs at RTL           5.8 s       6.0 s
==========================  ==========  ==========

The new scenarios fill a slice's pools, which none of the top's five
survivors depends on, and the draw is the same, so the survivors are
those of run T11. A second run of the mutants alone, with the time-out
multiplier (``patience``) at 4 in a scratch copy of the configuration,
gave the same five: the proofs that would set a mutant aside as making
no difference stop at the same CPU limits, and none of the five was
decided.

Not met: the top's mutant bar, and the rule of no overflow at global
route (19 edges, run T9).
