.. =====================================================================
.. s2_slice_place.rst: first placement of the slice
.. =====================================================================

==============================
S2: first slice placement
==============================

The slice was placed at 61.56 um by 180.09 um with the four directory
ways mirrored on the west edge, scan flops swapped in after the
floorplan and five chains stitched by location after global placement.
The ten stage checks (unconstrained endpoints, unmatched constraints,
macro legality, supplies, grid, utilization, orientation, pin edges and
chains) passed, and each was seen to fail on a broken database.

The main figures are listed below.

==========================  ===========
Figure                      Value
==========================  ===========
Worst setup slack           +83.4 ps
Total negative slack        0 ps
Worst hold slack            -2.8 ps
Cells                       32,985
Scan flops                  6,442
Utilization of free rows    68.7%
SLVT share                  4.0%
Chains                      5, longest 1,289
==========================  ===========

The worst paths were the ``scan_en`` input to the BIST step counter
(+83 ps, timed only in the flow, where ``scan_en`` is left free), the
lookup request to the blocker choice (+102 ps) and the SRAM read data to
the refusal state (+159 ps). The cycle-7 path therefore has margin. The
clock tree was tried once on this database: 280 ps of insertion, 2.9 ps
of skew, WNS +44.3 ps and hold +20.4 ps at SS.

Not checked in this run: IR drop, crossings and any gate-level
simulation.
