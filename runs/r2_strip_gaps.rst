.. =====================================================================
.. r2_strip_gaps.rst: both levels laid out with the band corner thinned
.. =====================================================================

=====================================================
R2: both levels laid out with the band corner thinned
=====================================================

``make gds`` was run from an empty build folder with the flow files of
commit ``ed16b5d``, which thins the north band's corner over the spill
column during global placement (run R1). The slice's sign-off followed.
The top's layout was read at global route and after detailed routing,
and its sign-off was not run, because the reading called for a further
change of the top floorplan (run R3). An earlier start of this run was
cut off by a restart of the machine before any sign-off, and left
nothing.

The slice
=========

The slice was built again from the same netlist (21,514 cells) and its
whole sign-off run gives the figures of run S11, as in run R1::

    PASS  bench        15 of 15 items passed, 2194 s
    PASS  gatesim      24 of 24 items passed, 2329 s
    PASS  mutants      2 of 2 items passed, 2414 s
    PASS  power        3 of 3 items passed, 2640 s
    PASS  ir           2 of 2 items passed, 2694 s
    PASS  record       20 of 20 items passed, 0 s
    figures: ... cell_area_um2=4361.8 wire_length_um=1.9294e+05 power_mw=10.837
      period_ns=1.1765 setup_slack_ns=0.047644 hold_slack_ns=0.016433 ...
    SIGNOFF PASS ha_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

The top
=======

Synthesis gave the netlist of run R1 (38,099 cells, 4.9% SLVT). The
final global route, the full route of the repaired netlist from which
detailed routing takes its guides, ended with 5 gcell edges over the
reserve, each one track over with free tracks left, two on M2 and
three on M4, and none at the corner that run R1 had overflowed. The
router's own lines are kept with the tool notes (Tools, section 4).

All five were horizontal edges in the band's lowest 6 um over channel 0,
at x = 77.5 um (7 um inside slice 0's east edge) and x = 98.6 um (2.7 um
inside slice 1's west edge), between y = 196.6 and 202.3 um. The
placement there, counted in 2 um bins, is listed below as a percentage
of the bin's area.

=========================  ==============  ==============================
Rows (um over the slices)  Over the strip  Between the strips (x 76-106)
=========================  ==============  ==============================
0 to 1.7                   0 to 8          4 to 42
1.7 to 3.7                 6 to 26         27 to 80
3.7 to 5.7                 32 to 72        15 to 77
5.7 to 7.7                 42 to 91        30 to 85
=========================  ==============  ==============================

Global placement keeps the 12 rows over each slice's north pins free,
but not the rows between one slice's pin strip and the next, over the
channel. There the steering's registers for slices 0 and 1 (162 scan
flops, with 90 buffers and their select gates) filled the band's rows
from 1.7 um up to as much as 80%, and their wires to both slices' pins
run east and west along those rows. Over channels 1 and 2 the same rows
reached 77% and 86%, without an edge over.

The routed top had no DRC violation, setup slack of +39.6 ps at SS and
hold slack of +14.3 ps at FF by the flow's own timer, 47,291 cells and
8,423.2 um2 of standard cells.

The change that followed
========================

A partial blockage now holds the band's lowest 24 rows (6.48 um) between
adjacent pin strips to at most 50% during global placement, and is
removed with the regions (commit ``2e22b81``). A trial from the same
netlist and slice gave:

===========================================  ===========  ===========
Figure                                       R2           Trial
===========================================  ===========  ===========
Edges over, final global route               5            0
Edges over, incremental route after repair   10           4
DRC violations after detailed routing        0            0
Setup slack, SS, routed (flow's timer)       +39.6 ps     +102.0 ps
Hold slack, FF, routed (flow's timer)        +14.3 ps     +16.9 ps
Top cells, routed                            47,291       46,918
Standard-cell area                           8,423.2 um2  8,403.1 um2
===========================================  ===========  ===========

The incremental routes after repair are not the ones that detailed
routing follows; the final full route is. Run R3 builds that layout from
the committed files.
