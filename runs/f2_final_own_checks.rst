.. =====================================================================
.. f2_final_own_checks.rst: own checks on the final netlists, T7 top
.. =====================================================================

=============================================
F2: own checks on the final netlists, T7 top
=============================================

The project's own checks were run again on the netlists and parasitics
that the sign-off command exported from the routed slice (run S6) and
the routed top with its root clock gate (run T8), with ``make netchecks
NETCHECKS_STAGE=final``, ``make check-xprop check-targets check-slvt``
on the final netlists, and each check's negative case. Their lines are
listed below::

    PASS check-scan-flush: 5 of 5 chains delivered the pattern after exactly
         their length (1286 to 1289 flops, 4 inverting) (ha_slice, final)
    PASS check-scan-flush: 29 of 29 chains delivered the pattern after exactly
         their length (83 to 1555 flops, 25 inverting) (creuse_ha, final)
    PASS check-bist-netlist: bist_done after 2566 cycles, bist_fail 0000 (ha_slice, final)
    PASS check-bist-netlist: bist_done after 2569 cycles, bist_fail 0 (creuse_ha, final)
    PASS check-flat-timing SS: setup WNS 0.024 ns, hold WNS 0.037 ns
         (mode func, 160204 cells, clocks propagated) (final)
    PASS check-flat-timing FF: hold WNS 0.007 ns (final)
    PASS check-xprop: 0 unknown of 48596 samples over 745 clk cycles
    PASS check-targets creuse_ha: 9 of 9 targets met
    PASS check-targets ha_slice: 6 of 6 targets met
    PASS check-slvt: 2.4% SLVT over the block (3818 of 160186 cells)

Each negative case failed as planned (an open scan input, a stuck SRAM
bit, missing slice parasitics, a lost reset term, planted floorplan
faults).

The figures that moved since run F1 are listed below.

==========================  ==========  ==========
Figure                      F1          F2
==========================  ==========  ==========
Top chains, longest         1,554       1,555
Flat setup WNS, SS          +24 ps      +24 ps
Flat hold WNS, SS           +41 ps      +37 ps
Flat hold WNS, FF           +7 ps       +7 ps
Cells, flat                 156,493     160,186
SLVT share                  2.7%        2.4%
==========================  ==========  ==========

The SLVT share of run F1 was taken on the synthesized netlists, this
one on the routed netlists. The flat run's count (160,204) includes the
18 SRAMs.

Not run on the final netlists: the four-state reset run, which uses the
RTL, and flat timing in the shift and bist modes.
