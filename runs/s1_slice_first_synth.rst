.. =====================================================================
.. s1_slice_first_synth.rst: first synthesis of the full slice
.. =====================================================================

===================================
S1: first synthesis of the slice
===================================

The full slice RTL, with 32 request trackers, 16 forward and 16 response
entries and four directory ways, was synthesized at SS with LVT, RVT and
SLVT cells against the 1,176.5 ps clock. The count was taken before any
layout so that the outline could follow it.

The table below compares it with the plan's estimate.

==========================  ===========  ===========
Figure                      Estimate     Synthesis
==========================  ===========  ===========
Cells                       24,000       30,644
Flops                       n/a          6,442
Standard-cell area (um2)    2,880        4,270
Worst slack (estimate)      n/a          +2 ps
==========================  ===========  ===========

The request pool alone holds 3,233 flops. Each flop with a load enable
became a DFFHQNx1, an inverter and an AO32 multiplexer, so about three
cells stood behind every stored bit. The outline was widened from 47 um
to 61.56 um to keep 66% of the free rows at the start (implementation
document, section 1.2).

``REQUEST_TRACKERS`` stays at 32. The range that keeps the throughput
target is 28 to 32. After clock gating (run C1) the slice is 20,026
cells at 28 trackers and 21,514 at 32, so 32 is the value nearest the
planned 24,000.
