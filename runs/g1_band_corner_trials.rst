.. =====================================================================
.. g1_band_corner_trials.rst: strap cuts and west pins at global route
.. =====================================================================

==================================================
G1: strap cuts and west pins against the overflow
==================================================

The layout of run T9 ends global routing with 19 gcell edges one track
over the reserve, in the lowest 20 um of the north band. Its congestion
report puts them on three gcell columns, at x = 23.4, 45.0 and 174.4 um,
which hold the band's M5 strap pairs at 23.9, 45.5 and 175.1 um, and on
two columns beside the west end of slice 2. The corner above the column
and west of slice 0 (x under 24 um, y from 194 to 200 um) holds 810
cells, of which 646 are buffers added by repair (295 by rebuffering,
223 by hold repair and 128 by slew repair). The spill SRAMs' data,
address and control nets (532 in all) run up the 5.3 um strip beside
the SRAMs to the spill store in the band, and enter the band at that
corner. Of the top's 6,608 hold buffers, 6,047 sit on scan paths and
262 on the SRAMs' write data.

Each change below was built from the files of run T9 in a scratch
folder, from the same netlist and slice views, and judged at global
route. The flow is repeatable: the unchanged files gave 19 edges again.

==========================================================  ==========
Change                                                      Edges over
==========================================================  ==========
Run T9 as built                                             19
Padding of two sites in placement and one in legalization   31
Pairs at 23.9 and 45.5 um cut over the band's lowest 20 um  16
The same two cut over 21.7 um                               9
The same two cut over 23.7 um                               7
Every other pair (23.9, 45.5, 67.1 um and so on), 20 um     20
Pairs at 23.9, 45.5 and 175.1 um cut over 20 um             134
The same three cut over 23.7 um                             12
The two over 23.7 um and the one at 175.1 um over 13.7 um   148
West pins at six tracks, so the lowest is at 207.5 um       94
The same pins with the two cuts over 23.7 um                12
==========================================================  ==========

A cut removes both straps of a pair and their via stacks to the rails
over the stated height above the slices, and the rails there are fed by
the pairs 10.8 um to each side. With the pairs at 23.9 and 45.5 um cut,
the edges over them went, and those on the pair at 175.1 um stayed.
Cutting that pair too moved the overflow onto the top of the column,
over SRAM 0, where only M6 runs east to west. The count then swung from
12 to 148 with the length of one cut, and moving the lowest three west
pins away from the SRAM's top did not prevent it. The placement is
driven by the routing estimate, so every change of the grid gives a new
placement, and near the corner's capacity its outcome varies by an order
of magnitude.

None of these changes is a dependable fix, so the layout of run T9 was
kept and no file of the flow changed. Its 19 edges stay listed as a
miss. The cells that crowd the corner follow from the spill store's
wiring, whose 532 nets enter the band there, and relieving it would
need room for buffers along the strip or a taller band, which the
outline does not give.
