.. =====================================================================
.. r6_release_repairs.rst: layout and sign-off after four repairs
.. =====================================================================

==============================================
R6: layout and sign-off after four repairs
==============================================

Four repairs were made together and laid out once:

=========  ==========================================================
Commit     Change
=========  ==========================================================
``6441a8e``  a release refused for a full request pool is offered again
             when the slice reports its escape tracker free (RTL)
``b24f27d``  the top's structure allowances name 167 constant output
             bits and 213 unread input bits one by one
``dddf342``  ``scan_en`` is free and timed in ``shift`` at both levels
``f2789a2``  the flat timing check gives every SRAM the 10% margin
``d8a254a``  the release test runs at the end of bench run ``stream``,
             since the sign-off allows twelve runs
=========  ==========================================================

Layout
======

Both levels were laid out with ``make gds`` from the RTL of ``6441a8e``
in the working build. A clean clone of ``f2789a2``, with an empty build
folder, ran ``make gds CORES=4`` and rebuilt the synthesized netlists,
the slice's placed DEF and both levels' routed DEF, netlist and SPEF
byte for byte. The GDS files differ only in the dates of their library
and structure headers: with those records blanked both levels' files
have equal SHA-256 sums. The layout flow's own constraint mode did not
change with ``dddf342``, so the new constraint text left synthesis and
layout as they were.

The top's final global route ends with no gcell edge over the reserve
(0 / 0 / 0 in the router's final report, after eight extra iterations;
the incremental route after power recovery had one edge over by one
track). Runs R4 and R5 had ended 2 edges over. The excerpt is kept with
the tool notes (Tools, section 4).

Sign-off
========

Each level ran the whole sign-off with ``--record`` on this build, the
slice at 17:19 with seven jobs, the top at 18:21 with ten, at commit
``d8a254a``. The slice passed::

    PASS  mutants      2 of 2 items passed, 3580 s
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS ha_slice: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

The top failed on one pin of the electrical check, with its mutants
open as before::

    FAIL  electrical   13 of 19 items passed, 2151 s
            fail slew/func/SS: 1 pins over; worst load_slew12548/A 0.3295 ns (at most 0.32)
            fail slew/func/TT: 1 pins over; worst load_slew12548/A 0.3226 ns (at most 0.32)
            (the same pin in shift and bist)
    PASS  slack        63 of 63 items passed, 2160 s
    PASS  constrained  26 of 26 items passed, 4375 s
    PASS  sdc          30 of 30 items passed, 4376 s
    OPEN  mutants      1 of 2 items passed, 4548 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)
    PASS  levels       1 of 1 items passed, 0 s
    SIGNOFF FAIL creuse_ha (not signed off): 27 passed; failed: electrical; open: mutants; not applicable: frozen, antenna, rebuilt, faults, record

``load_slew12548`` is the ``BUFx2`` that drives ``reg_rdata[17]`` at
(1.9, 195.8) um. Its input net comes from a ``BUFx16f`` at
(1.7, 20.0) um, about 176 um down the west edge. The layout flow's slew
repair, working from its own estimates, left the net as it was; the
sign-off's extraction gives 329.5 ps at SS. No ECO was run in this
session, so the miss stays open in the README.

The main figures, as recorded in ``runs/signoff.csv``:

===============================  ===========  ===========
Figure                           ha_slice     creuse_ha
===============================  ===========  ===========
Setup slack, SS                  +64.7 ps     +69.2 ps
Hold slack, FF                   +17.8 ps     +9.0 ps
Hold slack, SS                   +44.6 ps     +41.8 ps
Setup slack, shift mode, SS      +3,576 ps    +224.4 ps
IR drop at peak                  0.36%        0.72%
Power at full load               10.87 mW     59.81 mW
Standard-cell area               4,371.8 um2  8,337.9 um2
Timed endpoints                  48,091       93,019
Signal wire length               195,297 um   599,792 um
Mutants caught, all / control    28 / 19      25 / 19
Lines, branches covered          100, 99.64%  100, 99.44%
===============================  ===========  ===========

The top's worst hold, +9.0 ps, is in ``shift`` at FF, from ``scan_en``,
which the layout flow's own mode bounds without hold repair; it was not
timed in any signed-off mode before ``dddf342``. The timed endpoints
rose from 41,244 and 79,785 (run R5) since ``scan_en`` now reaches the
scan flops' enables as a timed input. The worst setup in ``shift`` at
the slice runs from ``scan_en``, at +3,576 ps.

The flat timing check's worst path from a directory SRAM has 120.6 ps
of slack with the 10% margin, against 131.5 ps with the 5% that it took
before (SRAM clock to output 239.8 against 228.9 ps); the flat worst
path is elsewhere.

Own checks
==========

``make check-xprop check-targets check-slvt``, ``power-windows
check-power-ratio``, ``check-ir-maps`` and ``netchecks
NETCHECKS_STAGE=final`` ran on this build after the sign-off of each
level, partly beside the top's sign-off::

    PASS check-xprop: 0 unknown of 48596 samples over 745 clk cycles, 64 requests answered
    PASS check-targets ha_slice: 6 of 6 targets met
    PASS check-targets creuse_ha: 9 of 9 targets met
    PASS check-slvt: 3.4% SLVT over the block (4881 of 143869 cells, each slice 4 times; at most 28%)
    PASS check-power-ratio: idle 1.822 mW is 8.8% of full load 20.790 mW (at most 15%)
    PASS check-ir-maps VDD: levels together 1.27% at 1.25 x peak (at most 3.0%)
    PASS check-ir-maps VSS: levels together 1.33% at 1.25 x peak (at most 3.0%)
    PASS check-scan-flush: 5 of 5 chains delivered the pattern after exactly their length
         (1276 to 1297 flops, 3 inverting), 6852 bits checked (ha_slice, final)
    PASS check-scan-flush: 29 of 29 chains delivered the pattern after exactly their length
         (83 to 1569 flops, 17 inverting), 54594 bits checked (creuse_ha, final)
    PASS check-bist-netlist: bist_done after 2566 cycles (2560 to 2600), bist_fail 0000 (ha_slice, final)
    PASS check-bist-netlist: bist_done after 2569 cycles (2560 to 2600), bist_fail 0 (creuse_ha, final)
    PASS check-flat-timing SS: setup WNS 0.063 ns, hold WNS 0.040 ns (mode func, 143887 cells, 18 SRAMs at 10%, clocks propagated) (final)
    PASS check-flat-timing FF: hold WNS 0.009 ns (mode func, 143887 cells, 18 SRAMs at 10%, clocks propagated) (final)

The drop maps in ``runs/ir_*.png`` and the layout pictures in
``runs/*_final.png`` are this run's.

What was not run
================

The whole ``make signoff`` from a clean clone (the layouts were rebuilt
and compared there, not signed off there), ``make views`` for this
layout, the record check against the new figures, and the negative
cases of the own checks (``check-flat-timing-negative`` was run once on
its own when its second case was added). The survivor port-trace check
of run V3 was not repeated on this RTL.
