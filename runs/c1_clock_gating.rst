.. =====================================================================
.. c1_clock_gating.rst: clock-gate inference in synthesis
.. =====================================================================

=================================
C1: clock gating in synthesis
=================================

Both levels were over their planned sizes because every register with a
load enable was built as a flop, an inverter and a multiplexer. The top
netlist, at 48,900 cells, was also over its limit of 1.5 times the
locked plan of 30,000. Synthesis was set to turn enables of 16 bits or
more into ICGx1 clock gates, which also stops the clock of idle tracker
entries and queue registers (requirement 9).

The counts before and after are listed below.

==========================  ===========  ===========
Figure                      Before       After
==========================  ===========  ===========
Slice cells                 30,644       21,514
Slice clock gates           1            395
Top cells                   49,080       38,421
Top clock gates             0            447
Top worst slack (estimate)  +5 ps        met
==========================  ===========  ===========

A trial with gates from 4 bits gave 39,347 top cells with 1,184 gates.
The 16-bit floor was kept, since it saves nearly as much with fewer
gates for the clock tree to balance. Synthesis ties the test enables of
inferred gates low, so the scan swap joins them to ``scan_en``.
