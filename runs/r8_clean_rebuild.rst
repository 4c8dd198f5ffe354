.. =====================================================================
.. r8_clean_rebuild.rst: make signoff with the exact slice bench model
.. =====================================================================

=========================================================
R8: full rebuild and sign-off with the slice bench of V8
=========================================================

Commit ``07cfe46``, which changes only the slice bench's reference
model and seeding (run V8) after run R7, was cloned into an empty folder
and ``make signoff CORES=10`` was run there with an empty home folder.
CI run C15 (four cores) and a release run of the slice (four jobs) ran
beside it, so the run took 5 h 8 min against 117 minutes for run R7.

The slice passed and the top is open on its mutants alone::

    PASS  bench        15 of 15 items passed, 1807 s
    PASS  coverage     3 of 3 items passed, 2403 s
    PASS  mutants      2 of 2 items passed, 2908 s
    SIGNOFF PASS ha_slice: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults

    OPEN  mutants      1 of 2 items passed, 4357 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF OPEN creuse_ha (not signed off): 28 passed; open: mutants; not applicable: lock, frozen, antenna, rebuilt, faults

The layout of both levels is that of run R7 to the last digit: 24,483
and 45,938 routed cells, setup slack +64.7 and +69.2 ps at SS, hold
slack +17.8 and +9.0 ps at FF, 195,297 and 599,794 um of signal wire,
10.87 and 59.81 mW at full load, and IR drop 0.36% and 0.72%. The
slice's mutants and coverage are unchanged at 28 of 30, 19 of 20, 100%
of lines and 99.6% of branches. The top's mutants left the survivors 2,
6, 10, 14, 20 and 98 again, so their ``tool:`` row stands.

The slice was also run with ``--release`` on the same build, in its own
folder, and passed. A release counts the top's bench alone, which
catches 26 of 30 and 18 of 20 of the slice's mutants on this RTL (bars
85% and 70%)::

    all: 86.667 % (at least 85), 26 of 30 caught (2 others proved equivalent)
    control: 90 % (at least 70), 18 of 20 caught (0 others proved equivalent)
    SIGNOFF PASS ha_slice: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults

``make own-checks`` ended the run on the final netlists, and every check
passed with the figures of run R7::

    PASS check-xprop: 0 unknown of 48596 samples over 745 clk cycles, 64 requests answered
    PASS check-slvt: 3.4% SLVT over the block (4881 of 143870 cells, each slice 4 times; at most 28%)
    PASS check-power-ratio: idle 1.822 mW is 8.8% of full load 20.790 mW (at most 15%)
    PASS check-ir-maps VDD: levels together 1.27% at 1.25 x peak (at most 3.0%)
    PASS check-ir-maps VSS: levels together 1.33% at 1.25 x peak (at most 3.0%)
    PASS check-scan-flush: 29 of 29 chains delivered the pattern after exactly their length (83 to 1569 flops, 17 inverting), 54594 bits checked (creuse_ha, final)
    PASS check-bist-netlist: bist_done after 2569 cycles (2560 to 2600), bist_fail 0 (creuse_ha, final)
    PASS check-flat-timing FF: hold WNS 0.009 ns (mode func, 143888 cells, 18 SRAMs at 10%, clocks propagated) (final)

The lock check has nothing to compare in a clone that stands alone. The
pictures and drop maps in ``runs/`` were not replaced, since the layout
did not change.
