.. =====================================================================
.. f4_final_own_checks.rst: own checks on the final netlists, T13 top
.. =====================================================================

==============================================
F4: own checks on the final netlists, T13 top
==============================================

The project's own checks were run with ``make own-checks`` on the
netlists, parasitics and drop results that the sign-off command
exported from the routed slice of run S11 and the routed top of run
T13, with the power windows of the saturation workload run afresh for
both levels. Their lines are listed below::

    PASS check-xprop: 0 unknown of 48596 samples over 745 clk cycles, 64 requests answered
    PASS check-targets ha_slice: 6 of 6 targets met
    PASS check-targets creuse_ha: 9 of 9 targets met
    PASS check-slvt: 1.9% SLVT over the block (2727 of 144437 cells, each slice 4 times; at most 28%)
    PASS check-power-ratio: idle 1.852 mW is 8.7% of full load 21.187 mW (at most 15%)
    PASS check-ir-maps VDD: levels together 1.41% at 1.25 x peak (at most 3.0%)
    PASS check-ir-maps VSS: levels together 1.59% at 1.25 x peak (at most 3.0%)
    PASS check-scan-flush: 5 of 5 chains delivered the pattern after exactly their length
         (1255 to 1315 flops, 4 inverting), 7033 bits checked (ha_slice, final)
    PASS check-scan-flush: 29 of 29 chains delivered the pattern after exactly their length
         (83 to 1561 flops, 21 inverting), 54134 bits checked (creuse_ha, final)
    PASS check-bist-netlist: bist_done after 2566 cycles (2560 to 2600), bist_fail 0000 (ha_slice, final)
    PASS check-bist-netlist: bist_done after 2569 cycles (2560 to 2600), bist_fail 0 (creuse_ha, final)
    PASS check-flat-timing SS: setup WNS 0.047 ns, hold WNS 0.031 ns (mode func, 144455 cells, clocks propagated) (final)
    PASS check-flat-timing FF: hold WNS 0.006 ns (mode func, 144455 cells, clocks propagated) (final)

The scan flush traces every chain from the netlist, so the new order
needed no change to it. The negative cases were not run again, since
none of these scripts changed after run F2, where each failed as
planned.

The standard-cell power of each part is listed below, in mW at TT.

==================  ==========  ==========  ==========  ==========
Part                Full (P4)   Full (F4)   Idle (P4)   Idle (F4)
==================  ==========  ==========  ==========  ==========
Top cells           9.775       9.857       0.964       1.035
Four slices         11.313      11.328      0.880       0.816
Block               21.088      21.187      1.844       1.852
==================  ==========  ==========  ==========  ==========

The slices' idle power fell with the hold buffers, while the top's rose
by 0.07 mW, most of it in its clock network (0.599 mW against 0.546).
The figures that moved since run F3 are listed below.

==========================  ==========  ==========
Figure                      F3          F4
==========================  ==========  ==========
Flat setup WNS, SS          +24 ps      +47 ps
Flat hold WNS, SS           +47 ps      +31 ps
Flat hold WNS, FF           +14 ps      +6 ps
Cells, flat                 159,766     144,437
SLVT share                  2.6%        1.9%
Drop at 1.25 x peak, VDD    1.32%       1.41%
Drop at 1.25 x peak, VSS    1.34%       1.59%
==========================  ==========  ==========

The flat hold at FF (5.8 ps) is the BIST write data into spill SRAM 1,
as in run T13. Not run on the final netlists: the four-state reset run, which
uses the RTL, and flat timing in the shift and bist modes. The figures
rest on the SRAMs' typical-only views and fixed power, so they are
estimates.
