.. =====================================================================
.. p4_block_power.rst: idle and full-load power of the T9 top
.. =====================================================================

=============================================
P4: idle and full-load power of the T9 top
=============================================

The top's power check was run again on the routed top of run T9, over
the saturation workload's full-load window (in the layout and timing
pass of run T9) and its idle window (12,206.3 to 13,382.3 ns, a run of
the power check alone). The slices' figures are those of runs S7 and P3,
since the slice's layout has not changed.

The standard-cell power of each part is listed below, in mW at TT.

==================  ==========  ==========  ==========
Part                Full load   Idle        Idle (P3)
==================  ==========  ==========  ==========
Top cells           9.775       0.964       0.934
Four slices         11.313      0.880       0.878
Block               21.088      1.844       1.813
==================  ==========  ==========  ==========

``make check-power-ratio`` on these reports gives::

    PASS check-power-ratio: idle 1.842 mW is 8.7% of full load 21.089 mW (at most 15%)

Of the top's idle 0.964 mW, 0.546 mW is clock power, 0.238 mW
sequential and 0.180 mW combinational. With the SRAMs at the
specification's fixed figures, the block draws 60.1 mW at full load.
The figures rest on the SRAMs' typical-only views and fixed power, so
they are estimates.
