.. =====================================================================
.. f3_final_own_checks.rst: own checks on the final netlists, T9 top
.. =====================================================================

=============================================
F3: own checks on the final netlists, T9 top
=============================================

The project's own checks were run again on the netlists and parasitics
that the sign-off command exported from the routed slice (run S7) and
from the routed top of run T9 (its layout and timing pass), with
``make netchecks NETCHECKS_STAGE=final``, ``make check-xprop``, ``make
check-targets`` and ``make check-slvt`` on the final netlists. Their
lines are listed below::

    PASS check-scan-flush: 5 of 5 chains delivered the pattern after exactly
         their length (1286 to 1289 flops, 4 inverting), 6773 bits checked (ha_slice, final)
    PASS check-scan-flush: 29 of 29 chains delivered the pattern after exactly
         their length (83 to 1555 flops, 25 inverting), 53786 bits checked (creuse_ha, final)
    PASS check-bist-netlist: bist_done after 2566 cycles (2560 to 2600), bist_fail 0000 (ha_slice, final)
    PASS check-bist-netlist: bist_done after 2569 cycles (2560 to 2600), bist_fail 0 (creuse_ha, final)
    PASS check-flat-timing SS: setup WNS 0.024 ns, hold WNS 0.047 ns
         (mode func, 159784 cells, clocks propagated) (final)
    PASS check-flat-timing FF: hold WNS 0.014 ns (mode func, 159784 cells, clocks propagated) (final)
    PASS check-xprop: 0 unknown of 48596 samples over 745 clk cycles, 64 requests answered
    PASS check-targets creuse_ha: 9 of 9 targets met
    PASS check-slvt: 2.6% SLVT over the block (4160 of 159766 cells, each slice 4 times; at most 28%)

The negative cases were not run again, since none of these scripts
changed after run F2, where each failed as planned.

The figures that moved since run F2 are listed below.

==========================  ==========  ==========
Figure                      F2          F3
==========================  ==========  ==========
Flat setup WNS, SS          +24 ps      +24 ps
Flat hold WNS, SS           +37 ps      +47 ps
Flat hold WNS, FF           +7 ps       +14 ps
Cells, flat                 160,186     159,766
SLVT share                  2.4%        2.6%
==========================  ==========  ==========

Not run on the final netlists: the four-state reset run, which uses the
RTL, and flat timing in the shift and bist modes.
