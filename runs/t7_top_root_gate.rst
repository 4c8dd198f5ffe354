.. =====================================================================
.. t7_top_root_gate.rst: top rebuilt with a root clock gate
.. =====================================================================

=========================================
T7: top rebuilt with its root clock gate
=========================================

Run P2 measured the block's idle standard-cell power at 40.6% of full
load against 15% (requirement 9). Of the top's 8.0 mW when idle, 3.7 mW
was the clock tree and 4.1 mW the clock pins of the 3,539 registers that
no inferred gate stopped. Run T6 also failed the crossing check on the
reset synchronizers' shift bypass. Both were fixed in the RTL: the
synchronizers lost the bypass, and the bands now run behind a root
clock gate (specification 7.1). A netlist count gave 811 registers on
the ungated clock, 11,603 behind the root gate and 109 behind inferred
gates on the ungated clock.

The first placement missed by 182 ps, from a slice's ``rsp_valid`` pin
through buffer chains and a 16-gate OR into the enable and tail flops.
Registering each unit's busy flag beside the unit left only the
slices' pulses on long paths (-148 ps on slice 0's ``parity_error``,
through the placer's weak slew buffers), and repair after the tree met
them. The layout was then taken to GDS.

The figures before and after are listed below. Slack is at SS unless
marked, from the flow's own timer on the routed and extracted layout.

==============================  ==============  ==============
Figure                          T5 / T6         T7
==============================  ==============  ==============
Synthesized cells               37,344          38,265
Routed top cells                48,587          52,298
Clock-tree buffers (``clk``)    894             1,005
Hold buffers after the tree     3,840           5,068
Hold buffers, routed            about 4,800     6,790
Setup WNS                       +59.7 ps        +62.5 ps
Hold WNS, FF                    +14.9 ps        +14.3 ps
Edges over at global route      24              70
DRC after detailed routing      0               0
Top idle cell power             8.003 mW        0.934 mW
==============================  ==============  ==============

The idle figure is the sign-off power check over the saturation
workload's idle window (12,206 to 13,382 ns): clock 0.494 mW,
sequential 0.237 mW and combinational 0.203 mW, besides the fixed
7.0 mW that the specification counts for the two spill SRAMs.

Not met: the rule of no overflow at global route. The 70 edges each
carry one track over the reserve, with free tracks. The 62 places that
the congestion report names lie in the north band's first rows over the
slices' north pins (y from 190 to 215 um), at its west end over slice 0
and between x = 150 and 180 um, and ten lie in the west column just
below. Detailed routing cleared every violation in six passes.

The hold buffers were traced to their loads in the routed netlist: 6,070
of the 6,790 drive a scan input (SI), 368 a data input. The chains are
stitched by location, so they hop between the 811 ungated registers and
the gated ones around them. One trial stitched each strip through its
gated flops first and its ungated flops after, in a scratch build from
the same netlist. It cut the hold buffers at the tree from 5,068 to
4,437, but the long hops between the two loops raised the edges over
capacity at global route from 70 to 723 and cost 27 ps of setup
(+29.7 ps), so the stitching was left as it was.
