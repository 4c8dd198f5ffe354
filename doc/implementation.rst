.. =====================================================================
.. implementation.rst: floorplan, grid and constraints of the levels
.. =====================================================================

==========================
Creuse-HA implementation
==========================

1. Home slice partition
=======================

``ha_slice`` is hardened once and placed four times in the top. Its four
directory SRAMs stand in one column on the west edge, with the tag
compare of each way just east of its SRAM pins. The request side enters
from the top's north band and the memory side from the south band, so
the pins are placed on those two edges only. Signals route on M1 to M6
and the supply pins are the M6 straps.

1.1 Size
--------

The sizes below come from synthesis with clock gating and from the
layout. Synthesis uses the slow corner (SS, 0.63 V, 100 C) with LVT, RVT
and SLVT cells, and turns every enable of 16 bits or more into an
``ICGx1`` clock gate. The layout columns count scan flops, clock and
hold buffers and repairs, but no taps or fill.

==================================  ===========  ===========  ===========
Figure                              Synthesis    Placement    Routed
==================================  ===========  ===========  ===========
Cells                               21,514       23,363       24,301
Flops                               6,442        6,442        6,442
Clock gates                         395          395          395
``fakeram_256x64``                  4            4            4
SLVT share of cells                 2.3%         5.2%         1.5%
Standard-cell area                  3,542 um2    4,219 um2    4,362 um2
Utilization of free rows            49%          58.5%        60.5%
==================================  ===========  ===========  ===========

SLVT cells must stay under 28% of all cells. Clock gating took the
netlist from 30,644 to 21,514 cells.

1.2 Outline
-----------

The outline was derived from the first synthesis, before clock gating.
Every flop becomes a scan flop after the floorplan, and ``SDFHx1``
(1.35 um by 0.27 um) is 0.073 um2 larger than ``DFFHQNx1``, so that
netlist grew by 470 um2 to about 4,740 um2. At the planned starting
utilization of 66% the cells needed 7,180 um2 of free rows.

The height is set by the SRAM column. Four ``fakeram_256x64`` of 42 um
take 168 um, and a gap of about 2.5 um is left between neighbours. The
core is 659 rows of 0.27 um (177.93 um) with a margin of 1.08 um on each
side. The column is 16.72 um wide, and rows stop 2.16 um east of it, so
it costs 2,809 um2 of SRAM and 384 um2 of halo. The core width is then

    (7,180 + 2,809 + 384) um2 / 177.93 um = 58.3 um,

rounded up to 1,100 sites of 0.054 um (59.40 um).

The clock-gated netlist is smaller, and it is placed at 58.5% of the
free rows. A core 4.6 um narrower would bring it back to 66%, which
saves 820 um2 (7.4%) per slice and 18 um of the top's width. The top is
already floorplanned around the present outline, so the outline is
kept. The lower utilization left room for the hold buffers that the
scan chains and the SRAM inputs needed while the chains were stitched
by location alone (about 2,900, against 638 now). The outline is given
in the table below.

======================  =========================================
Item                    Value
======================  =========================================
Die                     61.56 um by 180.09 um
Core                    (1.08, 1.08) to (60.48, 179.01) um
Free rows               7,206 um2
Placed utilization      58.5% (4,219 um2)
Routed utilization      60.5% (4,362 um2)
Utilization target      55% to 75% of the free rows
Place density           0.74
======================  =========================================

1.3 SRAMs and pins
------------------

The SRAMs are placed by script, found by their master, in instance-name
order with way 0 at the north. They are mirrored (MY), so their M4 pins
face east. Each stands at the centre of its quarter of the core height,
moved by the macro placer onto the nearest position whose pins lie on
the M4 tracks. Without that move the router finds no access to the pins.

Pins are on M5, four tracks (0.192 um) apart. The groups are placed as
follows, from west to east.

===========  ===========================================================
Edge         Ports
===========  ===========================================================
north        ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``,
             ``bist_start``, ``bist_done``, ``bist_fail``
north        ``wake``, ``req_valid``, ``req_restart``, ``req``,
             ``req_credit``, ``rsp_in_valid``, ``rsp_in``
north        ``clk`` and ``rst`` at the centre of the edge
north        ``verdict_valid``, ``verdict``, ``retire``, ``pool_status``,
             ``ready``, ``parity_error``, ``fwd_valid``, ``fwd``,
             ``fwd_credit``, ``rsp_valid``, ``rsp``, ``rsp_credit``
south        ``mem_req_valid``, ``mem_req``, ``mem_req_credit``,
             ``cpl_valid``, ``cpl_tracker``, centred
===========  ===========================================================

The 194 north pins take 37.2 um and the 69 south pins 13.2 um.

The root clock gate is fixed four rows below the ``clk`` pin before
placement, so the tree starts where the clock enters.

1.4 Power grid
--------------

The grid is listed below. M1 and M2 rails follow the cell rows. The M6
straps run east to west over the whole die and are the slice's supply
pins, where the top's M7 straps land.

=====  =======  =========  ========  ================================
Layer  Width    Spacing    Pitch     Use
=====  =======  =========  ========  ================================
M1     0.018    rails      0.54      cell rails
M2     0.018    rails      0.54      cell rails
M5     0.12     0.072      5.4       straps, one pitch left out
M6     0.288    0.096      5.4       straps and supply pins
=====  =======  =========  ========  ================================

Three M5 pairs lie over the SRAM column and meet the SRAMs' M4 supply
bars. The next pair is left out, so no M5 strap stands between
x = 12.5 um and x = 23.1 um. That strip holds the SRAM pin edge
(x = 17.8 um) and the tag compares, and the via stacks of a strap would
otherwise take M3 and M4 tracks from the read data. East of it the pitch
is 5.4 um again. Static drop against the slice's 0.7% has not been
analysed yet.

1.5 Scan
--------

After the floorplan every ``DFFHQNx1`` to ``x3`` is rebuilt as the
``SDFH`` of the same size and threshold under its own name, with
``SE`` on ``scan_en``. Both cells have ``QN`` only, so the function is
unchanged. The test enable of every clock gate moves from its tie to
``scan_en`` at the same step, so that shift reaches every flop.

After global placement the flops are stitched gate by gate. The flops
of one clock gate form a unit, and those of the root gate and of the
ungated clock are split into units of 10 um square, as the tree's
leaves split them. The units are cut into five strips of nearly equal
count from west to east, one chain each. A chain runs south through the
units of the western half of its strip and back north through the
eastern half, from ``scan_in[i]`` to ``scan_out[i]``, and within a unit
it steps to the nearest flop left. A link inside a gate's branch of the
tree needs no hold buffer, while one between branches needed 0.58 on
average (runs S6 and T9), so chains stitched by location alone carried
2,700 of the slice's 2,884 hold buffers. Stitched gate by gate, the
slice of run S11 has 638 hold buffers, of which 242 are on scan links.
The last flop drives its ``scan_out`` port through a ``BUFx2`` of its
own, because its output can also feed logic. No chain may end on a
synchronizer's first stage (the slice has none).

Each flop passes its ``QN`` on, so a chain of odd length shows the value
shifted in inverted at its output. The chains of the current layout are
given below.

======  ======  =========
Chain   Flops   Output
======  ======  =========
0       1,294   true
1       1,255   inverted
2       1,315   inverted
3       1,293   inverted
4       1,285   inverted
======  ======  =========

1.6 Constraints
---------------

One SDC serves every mode. Sign-off names the mode, and the layout flow
runs without one, with ``scan_en`` and ``test_mode`` left free. The mode
settings are given below.

=======  ============  ===========  =============
Mode     ``clk``       ``scan_en``  ``test_mode``
=======  ============  ===========  =============
func     1,176.5 ps    0            0
shift    10,000 ps     free         1
bist     1,176.5 ps    0            1
flow     1,176.5 ps    free         free
=======  ============  ===========  =============

Uncertainty is 35 ps for setup and 8 ps for hold. Cells and nets are
derated by 5% early and late, and the SRAMs by 10%, since they have a
typical view only. Inputs are driven by ``BUFx4_ASAP7_75t_R`` and
outputs carry 10 fF.

Every slice port is registered on both sides. The top's flop and its
wire across the band take 60% of the period, and the slice keeps 40%
(470.6 ps in func) for its port buffer and the wire to its own flop.
The budgets count from the mean clock arrival at the slice's registers.

=========  ==========  ==========
Direction  Max delay   Min delay
=========  ==========  ==========
input      705.9 ps    0 ps
output     705.9 ps    0 ps
=========  ==========  ==========

1.7 Layout results
------------------

The layout is timed at SS and FF in one session, with placement
estimates before global routing and extracted wires after detailed
routing. After the clock tree the port budgets are read again against
the tree, as sign-off reads them. The results of run S11 are given
below, in ps unless stated otherwise.

===============================  ==========  ==========  ==========  ==========
Figure                           Placement   Clock tree  Global rt.  Routed
===============================  ==========  ==========  ==========  ==========
Setup WNS at SS                  +48.9       +20.1       +28.2       +32.1
Setup TNS at SS                  0           0           0           0
Hold WNS at SS                   -6.0        +44.6       +42.9       +37.5
Hold WNS at FF                   -9.3        +18.9       +18.4       +17.0
Register clock arrival at SS     ideal       264 - 284   262 - 283   265 - 286
Cells                            23,363      24,141      24,301      24,301
Utilization of free rows         58.5%       60.3%       60.5%       60.5%
===============================  ==========  ==========  ==========  ==========

The flow runs in its own mode, with ``scan_en`` free, so its worst setup
endpoints are ``SE`` pins reached from ``scan_en`` at the full clock.
Sign-off holds ``scan_en`` low in func, where setup has 47.6 ps to
spare at SS (run S11), on a path between two entries' target vectors in
``u_fwd_pool``. Hold is
repaired with a margin of 20 ps at both corners after the tree, and
mostly pads scan links, whose ``QN`` to ``SI`` path is a wire.

1.8 Clock tree
--------------

The root ``clock_gate`` is fixed four rows below the ``clk`` pin, and
the tree is built below it and below the 395 inferred gates. The tree
uses LVT buffers (``BUFx4`` to ``BUFx24``), which take the insertion
delay at SS from about 330 ps with RVT buffers to 260 ps. Skew is bounded
at 25 ps. Clock wires are estimated on M5 and by the extraction rules,
and are routed on M4 to M6.

The tree builder would put the four SRAMs on a tree of their own, clocked
apart from the flops. Their clock pins are therefore taken off the net
before the tree is built. Afterwards each gets a ``BUFx12f`` beside its
pin, fed from the net above the nearest register leaf, so the SRAMs are
clocked with the flops around them. A leaf driver alone, 15 to 35 um
away, made them up to 70 ps late.

The figures of the routed tree of run S11 are given below. Arrivals are
extracted, at SS, with the 5% late derate.

=================================  ==========================
Figure                             Value
=================================  ==========================
Clock buffers                      494, and 4 for the SRAMs
Insertion delay (tree builder)     257 to 273 ps
Register clock arrival             265 to 286 ps, median 279
SRAM clock arrival                 273 to 278 ps
Register skew                      16 ps
Largest slew at a register         46 ps
Hold buffers                       638
=================================  ==========================

The timer's own skew report reads 300 ps, because it pairs the root
gate's enable flop, which is on the ungated clock and balanced with the
registers, with the root gate's clock pin at the top of the tree. That
pair is the root gate's enable check, which meets setup, not a skew
between registers.

1.9 Routing
-----------

Signals are routed on M2 to M6 and clocks on M4 to M6. Global routing
keeps the platform's layer adjustment of 0.25. After detailed routing the
timing is repaired once more on extracted wires with a hold margin of
10 ps. The routed slice found nothing to mend there.

Slew and capacitance are then checked on a SPEF of the routed design
from the open extractor that sign-off also runs, because the router's
own extraction spreads a long wire's coupling along it and reads such
nets faster. Every pin within 5% of its slew or capacitance limit gets
a buffer half way along its wire, or at the nearest free place, and the
changed nets are routed and extracted again, for at most three rounds.
The routed slice has no pin within that margin (run R7). The results are
given below.

================================  ==========
Figure                            Value
================================  ==========
Global-route overflow             0 (1 track before the last pass)
Signal wire length                243,767 um (global route)
Detailed-route violations         0
Antenna violations                0
================================  ==========

ASAP7 has no antenna rules, so the check finds nothing by construction.
Fill cells close the rows, and the GDS is merged from the routed DEF.

1.10 Views for the top
----------------------

The top reads the slice through an abstract LEF and Liberty at SS, TT
and FF. Each corner is written in a session of its own from the routed
database, with extracted wires and the tree's own latency, because with
several corners loaded every view takes the slow clock-to-output. The
SDC leaves out ``set_driving_cell`` for the views, because the top's own
cells drive the slice's inputs. At the smallest load of its table, the
first clock-to-output arc (``bist_done``) of the views of run S11 reads
214 ps at FF, 276 ps at TT and 386 ps at SS, so the fast view does not
carry the slow corner's delays.

1.11 Sign-off
-------------

The routed slice of run S11 passes every sign-off check. Timing is
judged in func, shift and bist at SS, TT and FF on freshly extracted
wires. The main figures are given below.

================================  ==============================
Figure                            Value
================================  ==============================
Worst setup slack, all modes      +47.6 ps
Worst hold slack, all modes       +16.4 ps
Clock latency at SS               254.5 ps
Clock skew                        18.9 ps
Port register skew                8.5 ps
Clock slew                        34.2 ps
Signal wire length                192,943 um
Router violations                 0
Power (full-load window)          10.84 mW, 8.00 mW of it SRAMs
Static IR drop                    0.41% VDD, 0.43% VSS (limit 0.7%)
Mutants caught                    28 of 30, and 19 of 20 in control
================================  ==============================

The SRAMs count the specification's 2.0 mW each, in place of their
Liberty power, which the sign-off runs read from copies without power
groups. The standard cells take 2.83 mW, 1.44 mW of it in the clock
network. The two mutants that survive over all modules are the root
gate's busy flag held high, which costs only power, and one tracker's
way flag held valid.
