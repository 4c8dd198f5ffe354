.. =====================================================================
.. p2_block_power.rst: idle and full-load power of the block
.. =====================================================================

=====================================
P2: idle and full-load block power
=====================================

The sign-off's power check was run on the routed top over the
saturation workload's full-load and idle windows, as for the slice in
run P1. The top counts its own cells and the two spill SRAMs; each
slice copy counts with the slice's own runs.

The standard-cell power of each part is listed below, in mW at TT.

==================  ==========  ==========
Part                Full load   Idle
==================  ==========  ==========
Top cells           10.514      8.003
Four slices         11.284      0.848
Block               21.798      8.851
==================  ==========  ==========

Idle standard-cell power is 40.6% of full load, against 15%
(requirement 9). Of the top's idle 8.0 mW, 3.7 mW is the clock tree and
4.1 mW the flops' clock pins: the slices stop their trees behind root
clock gates, but the top has no root gate, and its 12,500 flops keep
their clock while the mesh is quiet. Inferred clock gates stop only the
registers with load enables.

The fix is a root clock gate for the top's bands, with its enable from
a flop on the ungated clock that the ingress registers, the register
port and any work in flight keep set, in the way of the slices' gates.
It changes the top's RTL and needs the top laid out again, so it was not
made in this round.
