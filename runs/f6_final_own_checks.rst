.. =====================================================================
.. f6_final_own_checks.rst: own checks on the final netlists, R4 top
.. =====================================================================

=============================================
F6: own checks on the final netlists, R4 top
=============================================

The project's own checks were run on the routed slice of run R2 and the
routed top of run R4, at commit ``2d01eae``, with the same targets as
``make own-checks``, in three groups: the four-state run, the floorplan
targets and the SLVT share first, then the power ratio over the power
windows of the saturation workload, which were run afresh for the top
beside its sign-off (those of the slice are from run F5), then the drop
maps and the netlist checks on the netlists, parasitics and drop
results that the sign-off command exported. Their lines are listed
below::

    PASS check-xprop: 0 unknown of 48596 samples over 745 clk cycles, 64 requests answered
    PASS check-targets ha_slice: 6 of 6 targets met
    PASS creuse_ha utilization: 51.4% over the core (range 48 to 58%)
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

The standard-cell power of each part is listed below, in mW at TT. The
slices' share is that of run F5, and the top's is the rest of the
block.

==================  ==========  ==========  ==========  ==========
Part                Full (F5)   Full (F6)   Idle (F5)   Idle (F6)
==================  ==========  ==========  ==========  ==========
Top cells           9.608       9.853       0.942       0.953
Four slices         11.330      11.330      0.817       0.817
Block               20.938      21.183      1.759       1.770
==================  ==========  ==========  ==========  ==========

The figures that moved since run F5 are listed below.

==========================  ==========  ==========
Figure                      F5          F6
==========================  ==========  ==========
Flat hold WNS, SS           +46 ps      +37 ps
Flat hold WNS, FF           +11 ps      +14 ps
Cells, routed block         144,122     143,928
SLVT share                  3.0%        2.5%
Utilization over the core   52.0%       51.4%
Drop at 1.25 x peak, VDD    1.25%       1.24%
Drop at 1.25 x peak, VSS    1.35%       1.48%
==========================  ==========  ==========

The flat setup WNS (+47 ps) is again the slice's own worst path, and
the flat hold at FF is the BIST write data into spill SRAM 1, as in
run R4. The SLVT share fell, because the setup repair at placement
moved cells of paths that met to higher thresholds. The VSS drop rose
at the lower SRAM's clock buffer, which now stands in the first row over
the column. The maps are in ``runs/ir_creuse_ha_VDD.png`` and
``runs/ir_creuse_ha_VSS.png``, and those of the slice are unchanged.
Not run on the final netlists: the four-state reset run, which uses the
RTL, and flat timing in the shift and bist modes. The negative cases
were not run again, since none of these scripts changed after run F2,
where each failed as planned. The figures rest on the SRAMs'
typical-only views and fixed power, so they are estimates.
