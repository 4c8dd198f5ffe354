.. =====================================================================
.. s3_slice_route.rst: clock-gated slice from placement to GDS
.. =====================================================================

====================================
S3: slice from placement to GDS
====================================

The slice was synthesized again with clock gates inferred on enables of
16 bits or more (run C1), placed in the same 61.56 um by 180.09 um
outline, and taken through the clock tree, routing on M1 to M6, fill
and GDS. The tree uses LVT buffers with a 25 ps skew bound, and each
SRAM clock pin has its own buffer fed from the nearest register leaf,
so the SRAMs are clocked at 265 to 274 ps against a register median of
268 ps.

The figures of each stage, from the flow's own timer at SS and FF, are
listed below.

==================  ==========  ==========  ==========  ==========
Figure              Placement   Tree        Global      Routed
==================  ==========  ==========  ==========  ==========
Setup WNS SS (ps)   +51.4       +27.2       +6.1        +10.6
Setup TNS (ps)      0           0           0           0
Hold WNS SS (ps)    -6.1        +38.2       +38.4       +34.0
Hold WNS FF (ps)    -9.3        +18.8       +18.8       +18.6
Register clock      ideal       257 to 275  257 to 276  257 to 276
Cells               23,363      26,690      26,972      26,972
Utilization         58.5%       62.9%       63.2%       63.2%
==================  ==========  ==========  ==========  ==========

Global routing ended with no overflow and detailed routing with no
violation. The tree step added 2,884 hold buffers, most of them on the
scan links between neighbouring flops. The SRAMs first had 556 pins
that the router could not reach, because exact macro placement put
their M4 pins between tracks; letting the placer snap them to the track
grid cleared that. Each scan output now has its own buffer, after the
sign-off's electrical check flagged ports driven straight from logic.

Not checked in this run: the top's view of the slice was rewritten from
this database, but the top was not placed again with it until run T3.
