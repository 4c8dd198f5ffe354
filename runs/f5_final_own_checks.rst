.. =====================================================================
.. f5_final_own_checks.rst: own checks on the final netlists, R3 top
.. =====================================================================

=============================================
F5: own checks on the final netlists, R3 top
=============================================

The project's own checks were run with ``make own-checks`` on the
netlists, parasitics and drop results that the sign-off command
exported from the routed slice of run R2 and the routed top of run R3,
with the power windows of the saturation workload run afresh for both
levels. The scan flush, BIST and flat timing checks were also run once
more on their own (``make netchecks NETCHECKS_STAGE=final``) while the
power windows ran, with the same lines. Their lines are listed below::

    PASS check-xprop: 0 unknown of 48596 samples over 745 clk cycles, 64 requests answered
    PASS check-targets ha_slice: 6 of 6 targets met
    PASS creuse_ha utilization: 52.0% over the core (range 48 to 58%)
    PASS check-targets creuse_ha: 9 of 9 targets met
    PASS check-slvt: 3.0% SLVT over the block (4360 of 144122 cells, each slice 4 times; at most 28%)
    PASS check-power-ratio: idle 1.759 mW is 8.4% of full load 20.938 mW (at most 15%)
    PASS check-ir-maps VDD: levels together 1.25% at 1.25 x peak (at most 3.0%)
    PASS check-ir-maps VSS: levels together 1.35% at 1.25 x peak (at most 3.0%)
    PASS check-scan-flush: 5 of 5 chains delivered the pattern after exactly their length
         (1255 to 1315 flops, 4 inverting), 7033 bits checked (ha_slice, final)
    PASS check-scan-flush: 29 of 29 chains delivered the pattern after exactly their length
         (83 to 1561 flops, 23 inverting), 54134 bits checked (creuse_ha, final)
    PASS check-bist-netlist: bist_done after 2566 cycles (2560 to 2600), bist_fail 0000 (ha_slice, final)
    PASS check-bist-netlist: bist_done after 2569 cycles (2560 to 2600), bist_fail 0 (creuse_ha, final)
    PASS check-flat-timing SS: setup WNS 0.047 ns, hold WNS 0.046 ns (mode func, 144140 cells, clocks propagated) (final)
    PASS check-flat-timing FF: hold WNS 0.011 ns (mode func, 144140 cells, clocks propagated) (final)

The negative cases were not run again, since none of these scripts
changed after run F2, where each failed as planned.

The standard-cell power of each part is listed below, in mW at TT. The
slices' share is four times the slice's own run, less its SRAMs' fixed
power, and the top's is the rest of the block.

==================  ==========  ==========  ==========  ==========
Part                Full (F4)   Full (F5)   Idle (F4)   Idle (F5)
==================  ==========  ==========  ==========  ==========
Top cells           9.857       9.608       1.035       0.942
Four slices         11.328      11.330      0.816       0.817
Block               21.187      20.938      1.852       1.759
==================  ==========  ==========  ==========  ==========

The figures that moved since run F4 are listed below.

==========================  ==========  ==========
Figure                      F4          F5
==========================  ==========  ==========
Flat hold WNS, SS           +31 ps      +46 ps
Flat hold WNS, FF           +6 ps       +11 ps
Cells, routed block         144,437     144,122
SLVT share                  1.9%        3.0%
Utilization over the core   51.7%       52.0%
Drop at 1.25 x peak, VDD    1.41%       1.25%
Drop at 1.25 x peak, VSS    1.59%       1.35%
==========================  ==========  ==========

The flat setup WNS (+47 ps) is the slice's own worst path, as in run F4,
and the flat hold at FF is the staged write data into spill SRAM 1, as
in run R3. The SLVT share rose with the top's netlist, which synthesis
now builds from the slice views of run S11 (run R1). Not run on the
final netlists: the four-state reset run, which uses the RTL, and flat
timing in the shift and bist modes. The figures rest on the SRAMs'
typical-only views and fixed power, so they are estimates.
