.. =====================================================================
.. r1_clean_rebuild.rst: both levels rebuilt from a clean clone
.. =====================================================================

==============================================
R1: both levels rebuilt from a clean clone
==============================================

``make signoff CORES=12`` was run in a fresh clone of commit ``0b1e284``
with an empty build folder. It synthesizes and lays out both levels,
writes the hand-off views and runs the sign-off of each level. The run
was stopped after the top's sign-off, before the project's own checks,
because its outcome called for a change of the top floorplan (run R2).

The slice was rebuilt exactly. Its netlist and its routed DEF equal
those of run S11 byte for byte, and its sign-off gives SIGNOFF PASS with
the figures of run S11 (setup +47.6 ps, hold +16.4 ps at FF).

The top was not. Its synthesis reads the slice's timing view, and the
layout of run T13 had been placed (``make place-top`` onwards) from a top
netlist synthesized before the slice views of run S11 existed. From the
current views, synthesis gives a netlist with 38,099 cells instead of
38,265 and more low-threshold cells (4.9% SLVT against 3.7%), and the
layout flow, which is repeatable from a given netlist, makes a different
top from it. Run T13's top is therefore not what the committed files
build.

================================  ===========  ===========
Figure                            T13          R1
================================  ===========  ===========
Top cells, synthesized            38,265       38,099
Global-route edges over           21           307
Standard-cell area                8,426 um2    8,727 um2
Wire length                       625,975 um   794,610 um
Setup slack, SS (sign-off)        +65.2 ps     +56.4 ps
Hold slack, FF (sign-off)         +6.5 ps      +1.4 ps
Power, block at full load         60.2 mW      60.7 mW
DRC after detailed routing        0            0
================================  ===========  ===========

The top's sign-off gave::

    OPEN  mutants      1 of 2 items passed, 2893 s
          fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)
    FAIL  record       20 of 22 items passed, 0 s
          fail cell_area_um2: 8726.6, recorded as 8426.4 (within 169)
          fail wire_length_um: 7.9461e+05, recorded as 6.2598e+05 (within 1.25e+04)
    SIGNOFF FAIL creuse_ha (not signed off): 27 passed; failed: record; open: mutants

Every other check passed. The record check compares the run with the
figures that run T13 recorded, which came from the stale netlist.

Of the 307 edges over the reserve at global route, nearly all lay in
the north band's lowest rows at its west end and over the top of the
spill column (x under 40 um, y from 180 to 215 um), where the spill
SRAMs' 532 nets enter the band beside the spill store. That corner held
2,447 cells, 66% of its area, after repair, against 50% after global
placement. Two fixes followed. Placement now refuses a netlist whose
synthesis inputs have changed since it was made (commit ``f468365``),
and two partial blockages hold the corner to 45% and then 55% during
global placement (commit ``ed16b5d``). A trial from the netlist of this
run then ended global routing with 5 edges over, none at the corner.
