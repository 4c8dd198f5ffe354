.. =====================================================================
.. s11_slice_scan_order.rst: slice with its chains stitched gate by gate
.. =====================================================================

=================================================
S11: slice with its chains stitched gate by gate
=================================================

The routed slice of run S6 had 2,884 hold buffers. Each scan link was
traced back from its ``SI`` pin through the buffers to the flop that
drives it, and both flops were matched to the clock gate above them.
Of the 6,437 links, 4,689 joined flops of two different gates and
carried 2,700 hold buffers between them, while the 1,627 links inside
one gate's branch carried 7. The chains were stitched by location alone,
so almost every step crossed from one branch of the tree to another,
and the skew between branches, with the early and late derates on
their separate paths, exceeds the ``QN`` to ``SI`` delay of a short
wire. The top showed the same (6,057 of its 6,182 scan-link buffers on
links between gates).

The chains are now stitched gate by gate (commit ``8c6648d``). A gate's
flops form a unit, and the flops of the root gate and of the ungated
clock are split into 10 um tiles. The units are cut into the same five
strips and snake, and each unit is walked nearest flop first. A first
trial walked each unit by its y order and tripled the scan wiring
(9,757 to 29,918 um between linked flops). The nearest-flop walk keeps
it to 18,279 um.

The slice was rebuilt from placement with the synthesis netlist of run
S6 and given to the sign-off command whole, with ``--record``::

    PASS  slack        54 of 54 items passed, 141 s
    PASS  routing      6 of 6 items passed, 259 s
    PASS  ir           2 of 2 items passed, 1435 s
          drop/VDD  0.40543 % (at most 0.7), 2.84 mV at clkbuf_sram_0
          drop/VSS  0.43314 % (at most 0.7), 3.03 mV at clkbuf_sram_0
    PASS  gatesim      24 of 24 items passed, 1669 s
    PASS  mutants      2 of 2 items passed, 1788 s
    SIGNOFF PASS ha_slice: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

==================================  ==========  ==========
Figure                              S9          S11
==================================  ==========  ==========
Cells, routed                       26,972      24,301
Hold buffers                        2,884       638
Buffers on scan links               2,781       242
Standard-cell area                  4,555 um2   4,362 um2
Utilization of the free rows        63.2%       60.5%
Wire length                         190,088 um  192,943 um
Setup at SS (sign-off)              +28.6 ps    +47.6 ps
Hold at FF (sign-off)               +18.3 ps    +16.4 ps
Register clock arrival at SS        257-276 ps  265-286 ps
IR drop, VDD / VSS                  0.38/0.36%  0.41/0.43%
Power, full-load window             10.83 mW    10.84 mW
Mutants, all / control              28 / 19     28 / 19
==================================  ==========  ==========

Setup gained 19 ps. The worst path still lies in the forward pool, now
from one entry's target vector to another's, and the gain was not traced
to a single cause. The tree is 8 ps later,
and the IR drop rose by 0.03 to 0.07 points, with its worst point still
at the buffer beside SRAM 0's clock pin. The slice's views were written
again, one corner per session, for the top's run T13.
