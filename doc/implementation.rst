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

The sizes below come from the first synthesis of the full RTL and from
the placed layout. Synthesis uses the slow corner (SS, 0.63 V, 100 C)
with LVT, RVT and SLVT cells.

==================================  ===========  ===========
Figure                              Synthesis    Placement
==================================  ===========  ===========
Cells (taps excluded)               30,644       32,985
Flops                               6,442        6,442
Clock gates                         1            1
``fakeram_256x64``                  4            4
SLVT share of cells                 2.1%         4.0%
Standard-cell area                  4,270 um2    4,947 um2
==================================  ===========  ===========

SLVT cells must stay under 28% of all cells. The first synthesis of the
full RTL gave 30,812 cells and 6,406 flops, against an estimate of
24,000 cells.

1.2 Outline
-----------

The outline is derived from the synthesized area. Every flop becomes a
scan flop after the floorplan, and ``SDFHx1`` (1.35 um by 0.27 um) is
0.073 um2 larger than ``DFFHQNx1``, so the netlist grows by 470 um2 to
about 4,740 um2. At the planned starting utilization of 66% the cells
need 7,180 um2 of free rows.

The height is set by the SRAM column. Four ``fakeram_256x64`` of 42 um
take 168 um, and a gap of about 2.5 um is left between neighbours. The
core is 659 rows of 0.27 um (177.93 um) with a margin of 1.08 um on each
side. The column is 16.72 um wide, and rows stop 2.16 um east of it, so
it costs 2,809 um2 of SRAM and 384 um2 of halo. The core width is then

    (7,180 + 2,809 + 384) um2 / 177.93 um = 58.3 um,

rounded up to 1,100 sites of 0.054 um (59.40 um). The outline is given
in the table below.

======================  =========================================
Item                    Value
======================  =========================================
Die                     61.56 um by 180.09 um
Core                    (1.08, 1.08) to (60.48, 179.01) um
Free rows               7,206 um2
Start utilization       66% (4,740 um2 of scan netlist)
Placed utilization      68.7% (4,947 um2 after repair)
Place density           0.74
======================  =========================================

The slice is 14.5 um wider than the 47 um estimated before synthesis,
because the cell area is 1.6 times the estimate. The top's outline must
follow.

1.3 SRAMs and pins
------------------

The SRAMs are placed by script, found by their master, in instance-name
order with way 0 at the north. They are mirrored (MY), so their M4 pins
face east. Each stands at the centre of its quarter of the core height.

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
unchanged. After global placement the flops are cut into five strips of
equal count from west to east, one chain each. A chain runs south
through the western half of its strip and back north through the eastern
half, from ``scan_in[i]`` to ``scan_out[i]``. No chain may end on a
synchronizer's first stage (the slice has none).

Each flop passes its ``QN`` on, so a chain of odd length shows the value
shifted in inverted at its output. The chains of the current layout are
given below.

======  ======  =========
Chain   Flops   Output
======  ======  =========
0 to 3  1,289   inverted
4       1,286   true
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
shift    10,000 ps     1            1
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

1.7 Placement
-------------

The placed slice is timed at SS with placement parasitics and ideal
clocks, before the clock tree. The results are given below.

==============================  ==========
Figure                          Value
==============================  ==========
Worst setup slack               +83.4 ps
Total negative slack            0 ps
Worst register-to-register      +102.4 ps
==============================  ==========

The worst endpoints are flops reached from ``scan_en`` in the flow's
mode, where the enable is timed as data to every ``SE`` pin. The worst
functional path runs from ``u_dir_pipe.lookup_request`` to
``u_dir_pipe.decide_own_blocker``. Hold is repaired after the clock tree.
