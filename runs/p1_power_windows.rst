.. =====================================================================
.. p1_power_windows.rst: idle and full-load power of the slice
.. =====================================================================

===================================
P1: idle and full-load slice power
===================================

The sign-off's power check was run twice on the routed slice, once over
the full-load window of the saturation workload (2,574.9 to 11,981.7 ns)
and once over its idle window (12,206.3 to 13,382.3 ns), with the SRAMs
counted at the specification's 2.0 mW each. The activity is that of
slice 0 in the top's bench.

The groups are listed below, in mW at TT.

==================  ==========  ==========
Group               Full load   Idle
==================  ==========  ==========
Clock               1.423       0.120
Sequential          0.931       0.085
Combinational       0.467       0.008
Standard cells      2.821       0.212
SRAMs               8.005       8.000
==================  ==========  ==========

Idle standard-cell power is 7.5% of full load for the slice, against the
15% of requirement 9. The root clock gate stops the slice's tree while
nothing is in flight, so only the ungated boundary registers and the
gate's enable flop still toggle. The top's figure needs the same pair of
runs on the top and is taken in the full sign-off.
