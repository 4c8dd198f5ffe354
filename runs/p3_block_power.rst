.. =====================================================================
.. p3_block_power.rst: idle and full-load power with the root gate
.. =====================================================================

===============================================
P3: idle and full-load power with the root gate
===============================================

The sign-off's power check was run on the routed slice (run S6) and
the routed top with its root clock gate (run T7), over the saturation
workload's full-load window (2,574.9 to 11,981.7 ns) and its idle
window (12,206.3 to 13,382.3 ns), as in runs P1 and P2. The full-load
figures come from the whole runs S6 and T8, the idle ones from runs of
the power check alone. Each slice copy counts with the slice's figures.

The standard-cell power of each part is listed below, in mW at TT.

==================  ==========  ==========  ==========
Part                Full load   Idle        Idle (P2)
==================  ==========  ==========  ==========
Top cells           9.571       0.934       8.003
Four slices         11.313      0.878       0.848
Block               20.884      1.813       8.851
==================  ==========  ==========  ==========

``make check-power-ratio`` on these four reports gives::

    PASS check-power-ratio: idle 1.813 mW is 8.7% of full load 20.884 mW (at most 15%)

Of the top's idle 0.934 mW, 0.494 mW is clock power, 0.237 mW
sequential and 0.203 mW combinational. While the bands idle, only the
tree above the root gate and the 811 registers on the ungated clock keep
their clock; the split between them was not measured.
The slices idle at 7.8% of their own full load. With the SRAMs at the
specification's fixed figures (2.0 mW for each directory way and
3.5 mW for each spill SRAM), the block draws 59.9 mW at full load.

The figures rest on the SRAMs' typical-only views and fixed power, so
they are estimates.
