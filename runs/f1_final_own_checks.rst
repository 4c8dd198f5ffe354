.. =====================================================================
.. f1_final_own_checks.rst: own checks on the final netlists
.. =====================================================================

=====================================
F1: own checks on the final netlists
=====================================

The project's own netlist checks were run on the netlists and
parasitics that the sign-off command exported from the routed levels
(``make check-scan-flush check-bist-netlist check-flat-timing
NETCHECKS_STAGE=final``). Their lines are listed below::

    PASS check-scan-flush: 5 of 5 chains delivered the pattern after exactly
         their length (1286 to 1289 flops, 4 inverting) (ha_slice, final)
    PASS check-scan-flush: 29 of 29 chains delivered the pattern after exactly
         their length (83 to 1554 flops, 17 inverting) (creuse_ha, final)
    PASS check-bist-netlist: bist_done after 2566 cycles, bist_fail 0000 (ha_slice, final)
    PASS check-bist-netlist: bist_done after 2569 cycles, bist_fail 0 (creuse_ha, final)
    PASS check-flat-timing SS: setup WNS 0.024 ns, hold WNS 0.041 ns
         (mode func, 156493 cells, clocks propagated) (final)
    PASS check-flat-timing FF: hold WNS 0.007 ns (final)

Flat timing links the top with its four slice netlists and reads each
level's parasitics, so it sees the paths across the slice boundary that
the hierarchical sign-off times only through the slice's views. Its
setup slack (+24 ps) is below the top's own (+78.8 ps) because the
slices' internal paths count in it, and above the slice's own figure.

Not run on the final netlists: the four-state reset run, which uses the
RTL, and flat timing in the shift and bist modes.
