.. =====================================================================
.. r4_top_placement_repair.rst: top with setup repair at placement
.. =====================================================================

==============================================================
R4: top with setup repair at placement and on-time SRAM clocks
==============================================================

The top's placed slack had fallen to -403.7 ps in run R3, on the
slices' pulses into the bands' enable and tail flops, which the tree's
repair met only later. The trial netlist aimed at 59 ps at placement.
The cause was the repair before legal placement, which buffers long
wires for slew alone with the weakest buffer that meets the limit::

    u_slice3/retire[9] (ha_slice)            434.8  179.1
    load_slew7325/Y (BUFx2_ASAP7_75t_R)      156.6  381.6
    load_slew7601/Y (BUFx2_ASAP7_75t_R)      172.5  665.6
    load_slew10151/Y (BUFx2_ASAP7_75t_R)     155.7 1067.1
    band_enable$_SDFF_PP1_/D                       1517.8
    slack (VIOLATED)                              -403.7

Setup repair now runs on the placed netlist before legal placement
(implementation of the top, section 2.10). The trials below then showed
that the spill SRAMs' clocks were late, and the clock buffers of the
SRAMs were moved (section 2.11). Each trial was built from the same
netlist as run R3 and read with the flow's stage reports after detailed
routing. Slack is in ps. The SRAM clocks' lateness, upper SRAM first,
is taken at the tree at SS against the registers that write each SRAM,
and for run R3 against the mean of the top's registers, as its notes
give it.

==============================================  ========  ======  ======  ==========  ==========
Layout                                          Placed    Setup   Hold    SRAMs late  Edges over
                                                          SS      FF                  at global
                                                                                      route
==============================================  ========  ======  ======  ==========  ==========
Run R3                                          -403.7    +102.0  +16.9   27, 103     0
Setup repair at placement                       +89.0     +105.4  +4.5    89, 177     2
The same, SRAM clock feeds moved up the tree    +89.0     +22.3   +15.6   -33, -4     6
The same, SRAM clock buffers over the column,   +89.0     +88.8   +17.1   +4, 0       2
feeds within 40 um (run R4)
==============================================  ========  ======  ======  ==========  ==========

The repair at placement alone met every path there, and its routed
hold at FF fell to +4.5 ps on the BIST write data into the lower SRAM,
whose clock came 177 ps after that of its registers. Its clock buffer
had been legalized into the column's foot, 85 um under its pin and
190 um from its feed. Moving the feed up the tree to any driver hung a
300 um wire on a trunk and skewed the registers below it, so a path in
the spill store's head logic lost 66 ps. With the buffers placed in the
first row over the column and the feed kept within 40 um, both SRAMs
are clocked within 4 ps of their registers, and the routed slack came
back to +88.8 ps with +17.1 ps of hold at FF. A repair at placement
held to the failing paths alone changed nothing, because the router's
repair judged the target out of reach at its first steps.

Global route
============

The final global route ends with 2 edges over the reserve, each one
track over with free tracks left, on M3 and M5 in the routing strip
beside the upper SRAM (x = 18.8 to 20.5 um, y = 185 to 191 um), and the
incremental routes after repair with 1. Run R3 ended with none. The
strip has no rows, so a trial kept the reserve on M2 to M5 over the
rows alone. The router then led more wires through the strip and along
the band's edge, and the final global route ended 71 edges over, so
that trial was dropped. The lower SRAM's clock wire is one of the nets
on the first of the 2 edges, so a second trial placed both SRAM clock
buffers over the middle of the column, where the wire could run down
over the upper SRAM on M5 and M7. It ended 11 edges over, and was
dropped too. Detailed routing cleared every violation in
five passes (3,651, 776, 267, 55, 29, then 0). The router's lines are
kept with the tool notes (Tools, section 4). The overflow is listed in
``signoff/pending``.

The layout was then built once more with ``make top`` at commit
``d20f8b8`` in the build folder of run R2, whose slice views it reads.
Synthesis gave the netlist of run R3 again, and the routed DEF equals
that of the trial, byte for byte.

Sign-off
========

The whole sign-off ran with ``--record``, and ``make views`` and the
top's power windows (run F6) ran beside it. The verdict is again
SIGNOFF OPEN, on the top's mutants alone, with the same five survivors
over all modules and the same one in control logic as in run R3::

    PASS  slack        63 of 63 items passed, 789 s
    PASS  lvs          7 of 7 items passed, 1228 s
    PASS  power        4 of 4 items passed, 3623 s
    PASS  bench        16 of 16 items passed, 3670 s
    PASS  coverage     3 of 3 items passed, 3854 s
    PASS  gatesim      24 of 24 items passed, 3893 s
    PASS  ir           2 of 2 items passed, 3940 s
          drop/VDD  0.58614 % (at most 1.7), 4.1 mV at clkbuf_6_4__f__13468_ (17.334, 223.29)
          drop/VSS  0.74943 % (at most 1.7), 5.25 mV at clkbuf_sram_1 (20.142, 197.1)
    OPEN  mutants      1 of 2 items passed, 5110 s
          fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)
    PASS  drc          3 of 3 items passed, 5170 s
    N/A   record       20 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN creuse_ha (not signed off): 28 passed; open: mutants; not applicable: frozen, antenna, rebuilt, faults, record

The recorded figures replace those of run R3.

===============================  ===========  ===========
Figure                           R3           R4
===============================  ===========  ===========
Placed setup slack, SS           -403.7 ps    +89.0 ps
Top cells, placed                46,278       42,839
Top cells, routed                46,918       46,724
Hold buffers                     1,576        1,580
Standard-cell area               8,403 um2    8,359 um2
Signal wire length               615,408 um   605,746 um
Global-route edges over          0            2
Setup slack, SS (sign-off)       +97.5 ps     +105.8 ps
Hold slack, FF (sign-off)        +11.6 ps     +14.3 ps
IR drop, VDD / VSS               0.60/0.65%   0.59/0.75%
Power, block at full load        60.0 mW      60.2 mW
Mutants, all / control           25 / 19      25 / 19
===============================  ===========  ===========

The worst setup path at SS now runs from slice 3's release queue
pointer in the steering to a clock gate's enable, and the worst hold at
FF is the BIST write data into spill SRAM 1, against the SRAM's 50 ps of
hold. The VSS drop peaks at the lower SRAM's clock buffer, in the first
row over the column.

What is open
============

The mutants stay open for the reason in ``signoff/pending`` (a fault
of the command's proofs, tried again here at version 1.6d), and the
global route's 2 edges over the reserve are listed there too. The own
checks on these netlists are run F6.
