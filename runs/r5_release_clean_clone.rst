.. =====================================================================
.. r5_release_clean_clone.rst: whole run from a clean clone
.. =====================================================================

================================
R5: whole run from a clean clone
================================

The repository at commit ``10c1a2a`` was cloned into an empty folder,
with a new build folder and an empty home folder, and
``make signoff CORES=10`` was run there.
It synthesizes and lays out both levels, writes the hand-off views,
runs the whole sign-off of the slice and then of the top, and then the
project's own checks. Beside it ran only a few reads of the earlier
build's database, each of some seconds on one core.

=====================================  ==========  =========
Step                                   Ended       Minutes
=====================================  ==========  =========
Both levels to GDS, hand-off views     19:32       11
Slice sign-off                         20:19       47
Top sign-off                           21:39       80
Own checks                             22:58       79
=====================================  ==========  =========

Layout
======

Both routed DEFs equal those of runs R2 (slice) and R4 (top) byte for
byte, so the layouts that the README describes are what the committed
files build.

Sign-off
========

The slice gives SIGNOFF PASS and the top SIGNOFF OPEN, on the top's
mutants alone, as in runs R2 and R4. The lock check has nothing to
compare in a clone that stands alone, so it is not applicable here at
both levels; ``signoff lock`` in the working repository passed at the
same commit. The verdicts and the lines of the mutant and record
checks are listed below::

    PASS  mutants      2 of 2 items passed, 2573 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS ha_slice: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults

    OPEN  mutants      1 of 2 items passed, 4784 s
          fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)
    PASS  levels       1 of 1 items passed, 0 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF OPEN creuse_ha (not signed off): 28 passed; open: mutants; not applicable: lock, frozen, antenna, rebuilt, faults

The mutant check ran again at version 1.6d with the same five
survivors over all modules and the same one in control logic, so its
``tool:`` row in ``signoff/pending`` stands. The record check found
every figure within its tolerance of those that runs R2 and R4 wrote
to ``runs/signoff.csv``. The main figures are listed below.

===============================  ===========  ===========
Figure                           ha_slice     creuse_ha
===============================  ===========  ===========
Setup slack, SS                  +47.6 ps     +105.8 ps
Hold slack, FF                   +16.4 ps     +14.3 ps
Hold slack, SS                   +53.8 ps     +42.5 ps
Setup slack, shift mode, SS      +3,612 ps    +245.6 ps
IR drop at peak                  0.43%        0.75%
Power at full load               10.84 mW     60.20 mW
Standard-cell area               4,361.8 um2  8,359.1 um2
Cells, routed                    24,301       46,724
Signal wire length               192,943 um   605,746 um
Mutants caught, all / control    28 / 19      25 / 19
Lines, branches covered          100, 99.64%  100, 99.44%
===============================  ===========  ===========

Own checks
==========

Every own check passed, with the figures of run F6::

    PASS check-xprop: 0 unknown of 48596 samples over 745 clk cycles, 64 requests answered
    PASS check-targets ha_slice: 6 of 6 targets met
    PASS check-targets creuse_ha: 9 of 9 targets met
    PASS check-slvt: 2.5% SLVT over the block (3591 of 143928 cells, each slice 4 times; at most 28%)
    PASS check-power-ratio: idle 1.770 mW is 8.4% of full load 21.183 mW (at most 15%)
    PASS check-ir-maps VDD: levels together 1.24% at 1.25 x peak (at most 3.0%)
    PASS check-ir-maps VSS: levels together 1.48% at 1.25 x peak (at most 3.0%)
    PASS check-scan-flush: 5 of 5 chains delivered the pattern after exactly their length
         (1255 to 1315 flops, 4 inverting), 7033 bits checked (ha_slice, final)
    PASS check-scan-flush: 29 of 29 chains delivered the pattern after exactly their length
         (83 to 1561 flops, 23 inverting), 54134 bits checked (creuse_ha, final)
    PASS check-bist-netlist: bist_done after 2566 cycles (2560 to 2600), bist_fail 0000 (ha_slice, final)
    PASS check-bist-netlist: bist_done after 2569 cycles (2560 to 2600), bist_fail 0 (creuse_ha, final)
    PASS check-flat-timing SS: setup WNS 0.047 ns, hold WNS 0.037 ns (mode func, 143946 cells, clocks propagated) (final)
    PASS check-flat-timing FF: hold WNS 0.014 ns (mode func, 143946 cells, clocks propagated) (final)

Most of the 79 minutes went to the sign-off command's power runs over
the workload's full-load and idle windows, one level and one window at
a time. The drop maps, drawn again, equal those committed from run F6 in
``runs/ir_*.png``.

Global route trial
==================

The lower spill SRAM's clock wire runs 87 um down the strip beside the
upper SRAM, along the pin edge, and is one of the nets on an edge over
the reserve. A trial on this run's database routed the final global
route again, alone and with both SRAM clock nets held to the upper
layers (M6 and M7, then M5 to M7), so that the wire would leave the
strip's M3 and M5 tracks to the signal nets. Done again alone, outside
the flow and with the timer read afresh, the route ends 3 edges over
where the flow's own ended 2. Held to the upper layers, it ends 2 over
either way, one in the strip at y = 185.3 um and one in the band at
x = 185.3 um, so the clock wire is not the cause. The strip's mouth is
at its capacity with the SRAMs' own signal nets, and the setting was
not taken into the flow. The router's lines are kept with the tool
notes (Tools, section 4).

What was not checked
====================

The top's final global route ends with the 2 edges over the reserve of
run R4, which ``signoff/pending`` lists. The negative cases of the own
checks were not run again, since none of those scripts changed after
run F2. The figures rest on the SRAMs' typical-only views and fixed
power, so power and drop are estimates.
