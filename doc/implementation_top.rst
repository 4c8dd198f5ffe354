.. =====================================================================
.. implementation_top.rst: floorplan, grid and constraints of the top
.. =====================================================================

2. Top level
============

``creuse_ha`` places the four slices in one row across the middle of the
core, all in R0. A north band above them holds the mesh ingress, the
permission check, the steering with its spill store, the egress, the
register port and BIST. A south band below them holds the memory arbiter
and the completion routing. A west column holds the two spill SRAMs.
Every slice touches both bands, so requests, forwards and responses
cross its north edge and memory traffic its south edge. Over a slice the
top has only M7, which runs north to south, so every east-west wire of
the top runs in a band. M8 and M9 carry the supply only.

2.1 Size
--------

The figures below come from the synthesis, and from the legal placement
and the routed layout of run R4. Slices and SRAMs are counted apart.

==================================  ===========  ===========  ===========
Figure                              Synthesis    Placement    Routed
==================================  ===========  ===========  ===========
Top cells (taps and fill excluded)  38,099       42,839       46,724
Flops                               12,527       12,527       12,527
Clock gates                         704          704          704
Standard-cell area                  n/a          7,935 um2    8,359 um2
==================================  ===========  ===========  ===========

The limit for the top's netlist is 45,000 logic cells, 1.5 times the
planned 30,000, so about 6,900 cells (15%) remain. The registers added
for timing (section 2.8) account for about 1,400 flops of the 12,527.
The routed count adds the clock tree (1,106 buffers on both clocks),
1,580 hold buffers and delay cells, and one tie cell for each
constant output.

2.2 Outline
-----------

The outline follows from the slice row. Each slice is 61.56 um by
180.09 um, and the slice pitch is 72.576 um (a channel of 11.016 um, on a
0.432 um grid common to the sites and the M5 tracks), so the row is
279.288 um wide. The column takes a ``fakeram_256x128`` (16.72 um) and a
routing strip of at least 5.3 um, rounded to 408 sites (22.032 um). The
core is then 301.32 um wide, and the ratio of 1.2 makes it 930 rows
(251.10 um) tall.

The south band is sized for the memory arbiter rather than for its
wires. The arbiter's cells take about 660 um2, and they must stay within
50 um of the memory pins, because the port registers have 500 ps to the
pins after the 640 ps budget outside. Over that 150 um of band, a fill
near the 0.6 placement density would need 7.3 um of rows, and the band
also loses a strip of four rows along the core edge to the port buffers.
The band therefore takes 56 rows (15.12 um), where the arbiter fills
32% of its box. With 30 rows the arbiter spread along the whole band,
and its output and arbitration paths missed by up to 100 ps. The slices
take 667 rows, so the north band gets 207 rows (55.89 um).

The rows left to the top's cells are the north band over the core width,
the south band under the slice row and the column's foot, 21,230 um2 in
all. The placed cells fill 38.1% of them. The outline is computed from
the slice and SRAM LEFs whenever the flow runs.

The outline is given in the table below.

======================  =========================================
Item                    Value
======================  =========================================
Die                     303.912 um by 253.260 um
Core                    (1.296, 1.080) to (302.616, 252.180) um
North band              55.89 um (207 rows), core width
South band              15.12 um (56 rows), under the slices
West column             22.032 um, spill SRAMs
Channels                11.016 um (limit 12 um)
SRAM routing strip      5.312 um
Core utilization        73.0% (cells, taps and macros)
======================  =========================================

The bands must also carry their east-west buses. The heaviest cut in the
north band lies between slices 1 and 2. It carries the request copies
from the permission check (about 60 wires to each side), the forwards
and responses of slices 0 and 1 on their way to the egress (about 150),
the response input to slices 2 and 3 (14), and the spill store traffic
of slices 2 and 3 (about 120). With M4 at 0.048 um and M6 at 0.064 um
and about 60% of their tracks free of the grid and pin access, a band
carries about 24 wires per um, so the cut needs about 16 um of the
55.89 um.

2.3 Macros and pins
-------------------

Macros are found by their master and placed in instance-name order.
Slice 3 stands against the east edge of the core and the others one
slice pitch apart, all at the top of the south band. The spill SRAMs are
stacked at the top of the column, just under the north band, both
mirrored (MY) so that their M4 pins face the strip beside slice 0. Their
wiring can also leave over them, since they block M1 to M4 only. The
foot of the column is left to port buffers and glue. The placed macros
are listed below.

=========================  ===============  ======
Instance                   Origin (um)      Orient
=========================  ===============  ======
``u_slice0``               23.328, 16.200   R0
``u_slice1``               95.904, 16.200   R0
``u_slice2``               168.480, 16.200  R0
``u_slice3``               241.056, 16.200  R0
spill SRAM ``g_ram[0]``    1.296, 110.160   MY
spill SRAM ``g_ram[1]``    1.296, 25.920    MY
=========================  ===============  ======

Pins are placed by script from port name patterns, eight tracks
(0.384 um) apart, as the table below gives.

=====  =====  =====================================================  ====
Edge   Layer  Ports                                                  Pins
=====  =====  =====================================================  ====
North  M5     request and response input channels, left of centre    260
North  M5     ``clk`` and ``rst_n``, at the centre                   2
North  M5     forward and response output channels, right of centre  260
South  M5     memory port, centred on the die                        132
West   M4     register port with ``reg_clk`` and ``reg_rst_n``, top  82
West   M4     test pins below the register port                      63
=====  =====  =====================================================  ====

2.4 Regions
-----------

The channels and the SRAM strip keep no rows: rows stop 6.48 um from
every macro's side and 0.54 um from its top and bottom. Cells there would
block the channel wiring, and rows that short get no taps.

Global placement guides each unit into its band through regions, which
it takes as fences both ways, so every cell joins one. Registers join by
their unit's instance name (``u_<unit>``, the innermost one winning).
Gates join by a vote of the registers that they touch over nets of up to
24 pins, over six passes, and a last pass counts every net, so that a
gate between two wide nets (the inverter after a select register, say)
stays with its unit. A strip of four rows along the core edge stays
outside every region for the port buffers. The regions are removed once
global placement is done, so repair and clock buffers are free to stand
anywhere.

Three boxes are carved out of the bands for units that must sit by their
pins. The egress box lies under the output pins and reaches 45 um west
of them, so every slice's forwards and responses reach it in a cycle and
its port registers stay within reach of their pins. The egress's
boundary registers stay outside it, so each can stand between its
slice's pins and the box. The memory box spans 50 um either side of the
memory pins over the full height of the south band. The test box holds
the copies of the BIST result beside their pins on the west edge. The
assignment is listed below.

=======  ==========================================  =====================  =====
Region   Units                                       Box (um)               Fill
=======  ==========================================  =====================  =====
North    ``mesh_ingress``, ``perm_check``,           band less the boxes    43.0%
         ``slice_steer`` with ``spill_queue``,
         ``reg_port``, ``reg_file``,
         ``mbist_ctrl``, egress boundary registers
Egress   ``mesh_egress``                             108.6 to 256.1 by      26.9%
                                                     229.2 to 251.1
Memory   ``mem_port``                                76.6 to 226.9 by       32.5%
                                                     2.2 to 16.2
Test     ``bist_done`` and ``bist_fail`` registers   2.4 to 8.4 by          2.1%
                                                     212.5 to 218.9
=======  ==========================================  =====================  =====

Two moves follow global placement. Each unit's reset register goes to
the centre of its loads, because placement by wire length parks it at
the edge of its loads nearest the synchronizer, where the far loads
missed by up to 120 ps. Repair then buffers the reset as a tree from
there, and the single wire from the synchronizer has the whole cycle.
The port buffers go onto their pins, because they join no region and
global placement left some of them 120 um away in the free strips.

Global placement keeps a strip of 12 rows (3.24 um) free above the
north pins of every slice, 1 um wider than the pins on each side. Each
slice takes about 200 wires through that edge, and with cells up to it
global routing ran over the capacity of the first rows. The strips are
soft, so repair and hold buffers can still be placed in them.

The spill SRAMs' 532 nets enter the north band at its west end, where
the spill store sits beside them. Global placement holds the band's
lowest 60 rows (16.2 um) there to at most 45% of their area from the
west edge to 16 um past the column, and to 55% for a further 22 um,
through two partial blockages that are removed with the regions. The
second step keeps the displaced cells from piling up against the edge
of the first. Without them the corner filled to 66% after repair, and
global routing ended 307 gcell edges over the reserve, nearly all of
them there (run R1).

A third partial blockage over each channel holds the band's lowest 24
rows (6.48 um), between one slice's pin strip and the next, to at most
50%. The steering's registers for the two slices beside a channel
gathered there at up to 80% of the area, and their wires to both
slices' pins left global routing 5 edges over the reserve above
channel 0 (run R2).

Only the SRAMs stay in the column. The logic that works with them sits
in the north band, where the spill data goes, and registers beside the
SRAMs take the crossing to the far slices (section 2.8). The register
file stays beside the permission check, which reads its region
registers every cycle.

2.5 Power grid
--------------

Supply comes from 30 bumps (15 VDD, 15 VSS) at 50 um pitch, a
checkerboard of 6 by 5 centred on the die, with pads of 16 um. The
bump list is kept with the grid script, in a form that sign-off
includes as its power sources. Each bump feeds the two nearest straps of
its rail at three points each across the pad, because a single point
overstates the drop on M9.

The grid is listed below. The M7 straps land on the slices' M6 strap
pins (5.4 um pitch) and on the bands' M6 straps. M8 and M9 have the
sheet resistance of M7 (0.4 ohm a square), so they take all the metal
that their width limit (2 um) and spacing rule (1 um) allow.

=====  ========  ========  =========  ======================================
Layer  Width um  Pitch um  Pair gap   Use
=====  ========  ========  =========  ======================================
M1     0.018     0.54      rails      cell rows
M2     0.018     0.54      rails      cell rows
M5     0.12      10.8      0.072      bands and column, over the SRAMs
M6     0.288     5.4       0.096      bands and column
M7     0.544     5.4       2.156      whole core, onto the slices' M6
M8     2.0       6.25      1.125      whole die, VDD first
M9     2.0       6.25      1.125      whole die, VDD first, bump feeds
=====  ========  ========  =========  ======================================

Vias above M6 use a cut pitch of 0.078 um (M6 to M7 and M7 to M8) and
0.114 um (M8 to M9), to keep the deck's cut spacing. The M5 pairs stand
twice as far apart as the M6 pairs, because each one's via stacks down
to the rails cut the M4 tracks of the bands (section 2.12).

Both rails pass the connectivity check. The flow's own static analysis,
with the bumps as sources, the top's cells alone at the default activity
and the extraction rules' resistance on M8 and M9, gives 0.38% on VDD and
0.40% on VSS at the placement of run R4, against the top's share of
1.7%. This is an estimate, because the slices draw no current in it and
the activity is not the workload's. Sign-off, at the saturation
workload's power with the slices and SRAMs counted, reads 0.59% on VDD
and 0.75% on VSS (run R4; 0.60% and 0.65% in run R3, 0.72% and 0.84% in
run T13, 0.68% and 0.72% in run T9, and 0.53% there with the M5 pairs at
5.4 um). The VSS drop of run R4 peaks at the lower SRAM's clock buffer,
in the first row over the column (section 2.11).

2.6 Constraints
---------------

One constraint file serves every mode, which sign-off names. The layout
flow runs it without a mode and leaves ``scan_en`` and ``test_mode``
free. The clocks and port budgets are listed below. Times are in ps.

=====================  ===========  ==============  ==================
Ports                  Clock        Budget          Modes
=====================  ===========  ==============  ==================
``clk``                             1,176.5         func, bist, flow
``clk``                             10,000          shift
``reg_clk``                         10,000          all
``mesh_*``             ``clk``      470 in and out  all
``mc_*``               ``clk``      640 in and out  all
``reg_*`` data         ``reg_clk``  5,000           all
``scan_in/out[0:27]``  ``clk``      4,000           all
``scan_in/out[28]``    ``reg_clk``  4,000           all
``scan_en``            ``clk``      4,000 in        shift
``bist_done/fail``     ``clk``      40% of period   all
=====================  ===========  ==============  ==================

Inputs are driven by ``BUFx4_ASAP7_75t_R`` and outputs load 10 fF.
Derates are 5% on cells and nets, and 10% on the spill SRAM, which has a
typical view only. In shift ``scan_en`` is left free and timed, since it
falls for the capture edge, and ``test_mode`` is held high. The
exceptions, each with its reason, are these:

* Crossings between ``clk`` and ``reg_clk`` are bounded to one core
  period with no hold check. Address, data and results are held stable
  behind a two-flop synchronizer.
* ``bist_start``, ``rst_n`` and ``reg_rst_n`` enter synchronizers in
  every mode. They are bounded to one core period with no hold check.
* Outside shift the scan ports get eight core periods, one shift
  period, since the chains carry nothing to the tester there.
* In shift ``scan_en`` reaches the register chain's flops on ``reg_clk``
  as a crossing from ``clk``, bounded to one shift period with no hold
  check.
* In the flow, ``scan_en`` and ``test_mode`` are bounded to eight core
  periods.

2.7 Scan
--------

The top's flops are stitched after global placement by clock, clock
gate and location: the ``clk`` flops into chains 20 to 27 and the
``reg_clk`` flops into chain 28. A flop behind a clock gate counts under
the clock that feeds the gate. Within a clock the flops of each gate
form a unit, and those of the bands' root gate and of the ungated clock
are split into units of 10 um square. The units are cut into strips of
nearly equal count from west to east, each chain runs south through the
west half of its strip and back north, and within a unit it steps to
the nearest flop left. So a link crosses between branches of the clock
tree only where one unit ends, as in the slice. No chain ends on a
synchronizer's first stage, and each scan output has a buffer of its
own. The ``clk`` chains hold 1,543 to 1,561 flops, under the 1,600 of
the plan, and chain 28 holds 83.

2.8 Registers added for timing
------------------------------

Placement showed where a path had to cross the top, or fan out, in a
single cycle that it could not meet. Each cause was mended in the RTL by
a register, as the table below lists. The first four keep every
latency. The uncontended latency from a mesh flit to the first forward
or memory request stays at 11 cycles.

==================  ==============================  ===================================
Unit                Registers                       Effect
==================  ==============================  ===================================
``mem_port``,       boundary register on each       the slice's valid no longer drives
``mesh_egress``     slice channel, taken by the     every queue entry's enable, and the
                    arbiter while its queue is      queue is written from the register
                    empty
``mem_port``        port register with a skid       ``mc_req_ready`` only enables the
                    register                        port register, the arbiter loads
                                                    while the skid register is free
top                 one reset register per unit     no flop drives 15,000 resets, and
                    and per slice                   outputs still fall on the third
                                                    edge after ``rst_n`` falls
``perm_check``      one request copy per slice      each slice's steering has its own
                                                    copy, where one register needed
                                                    400 ps to reach all four
``reg_port``,       read data register, access      a read takes three core cycles,
``reg_file``        two cycles after the request    well inside ten ``reg_clk`` cycles
                    is seen
``slice_steer``,    reset register per slice and    each acts one cycle after its
``spill_queue``,    per spill FIFO, counter reset   unit's, while the slices are still
``reg_file``                                        in reset
``spill_queue``     access register and read data   an SRAM access takes two cycles
                    register beside each SRAM       more, so a FIFO drains 2 requests
                                                    in 6 cycles instead of 4
``mbist_ctrl``      compare by 16-bit groups, then  BIST reads through the spill read
                    over the groups                 register and ends two cycles later
top                 copies of ``bist_done`` and     the pins follow one cycle later
                    ``bist_fail`` for the pins
==================  ==============================  ===================================

Three changes need no register of their own. The spill FIFO writes a
new request into its free head or tail slot whether or not it is pushed,
so the late push only steps the counters, which take their next value by
a choice. The permission check compares addresses through a tree of five
levels, where synthesis had chosen a ripple chain. The steering looks up
the class of the next verdict a cycle ahead, so a verdict enters the
window and parking logic from a register.

The spill store drains at 0.33 requests per cycle for each slice, above
the 0.25 that a slice receives on average. The bench's saturation run
still takes one request per cycle.

2.9 Placement results
---------------------

The placed top was timed at SS with the slices' slow views, ideal
clocks and placement parasitics, with the constraints as sign-off reads
them. The slices' views come from their routed layout, and their clock
insertion (about 250 ps) is credited at their clock pins, so the paths
out of the slices are judged as they will be once the top's tree is
balanced to theirs. The results of closure run 18 (section 2.10), the
layout of run R4, are listed below, and those of the earlier runs are
in the table there.

==================================  ======================
Figure                              Value
==================================  ======================
Worst setup slack                   +89.0 ps
Total negative slack                0
Worst hold slack                    +10.4 ps
Top cells                           42,839
Standard-cell area                  7,935 um2
Worst IR drop, top cells only       0.38% VDD, 0.40% VSS
==================================  ======================

The worst placed paths run in the steering, from a window's refusal
class to the parking table's release flags of slice 3. The slices'
pulses into the bands' enable and tail flops, which set the placed
slack of runs 13 to 17, now meet with room, since setup repair follows
the repair for slew. The worst hold before the tree is a scan input
port into the spill store's counter, which the repair after the tree
pads.

2.10 Closure runs
-----------------

The runs that took the top from the first placement of the new netlist
to closure are listed below, each with the change made before it. Slack
and area are at SS as in section 2.9. The slices' views changed to their
routed layout before run 8.

===  =====================================================  ======  ======  ========  ========  =====
Run  Change                                                 Synth   Placed  WNS (ps)  TNS (ns)  Hold
===  =====================================================  ======  ======  ========  ========  =====
0    RTL as received, netlist with clock gates              34,508  41,012  -208.7    -4.16     12.0
1    boundary registers, unit resets, staged register read  36,148  42,458  -158.9    -3.74     20.4
2    port skid register, late push in the spill FIFO,       37,642  45,280  -2,129.7  -224.6    16.7
     boxes for every boundary and port register
3    one egress box in place of those boxes                 37,642  44,226  -99.6     -14.96    10.7
4    56-row south band with a memory box, request copies,   36,448  43,316  -330.0    -44.0     11.3
     BIST compare in two stages
5    last vote over wide nets, reset registers to their     36,448  42,997  -320.8    -1.72     12.4
     loads
6    spill read register, egress boundary registers out     36,832  42,901  -58.0     -1.13     12.5
     of the box
7    counter reset register                                 37,290  43,567  -118.7    -1.65     17.0
8    per-slice resets in the steering and spill FIFOs       37,167  43,512  -209.5    -1.48     12.4
9    spill writes staged beside the SRAM, port buffers on   37,327  43,363  -194.1    -0.43     11.9
     their pins
10   spill reads staged, per-slice boundary resets, tree    37,448  43,794  +5.8      0         13.1
     compare
11   verdict class looked up a cycle ahead                  37,344  43,245  +19.3     0         11.3
12   rows kept free above the slices' north pins, less      37,344  43,357  -10.7     -0.01     11.0
     global routing reserve on M6 and M7
13   root clock gate of the bands, busy terms               38,072  44,937  -162.3    -0.70     9.2
     combinational
14   each unit's busy flag registered                       38,265  45,078  -147.7    -8.01     9.4
15   chains stitched by clock gate, slice of run S11        38,265  44,999  -75.7     -0.26     9.4
16   netlist synthesized from the slice views of run S11,   38,099  45,721  -452.9    -7.32     11.4
     band corner thinned
17   rows between the pin strips thinned                    38,099  46,278  -403.7    -2.16     10.4
18   setup repair before legal placement                    38,099  42,839  +89.0     0         10.4
===  =====================================================  ======  ======  ========  ========  =====

Run 2 failed because the boxes put the whole distance from each slice
to the output pins into the arbitration cycle. The egress paths from the
boundary registers near slice 0 to the port registers by the pins missed
by up to 2.1 ns, and run 3 let each register stand where its own cycle
allowed. Run 4 moved the memory arbiter into its box, and its select
paths then crossed the north band, because an inverter between two wide
nets had no vote and went north as glue. Runs 7 to 9 showed the same
paths in the steering and the spill store from one run to the next, each
from one register or SRAM to logic 250 um away, and each was cut by a
register until run 10 met the period. Run 11 took the start of the
parking paths off a table lookup and left only the SRAM crossings
within 60 ps. Run 12 changed placement for routing alone (section
2.12). Runs 13 and 14 added the root clock gate (specification 7.1).
In run 13 the enable flop took every unit's busy term through one deep
OR. The worst path ran from a slice's ``rsp_valid`` pin through buffer
chains and 16 gates (-182 ps with the pulses also reloading the tail
counter, -162 ps without).
Run 14 registers each unit's busy flag beside the unit, which leaves
only the slices' pulses on long paths into the enable and tail flops
(-148 ps on ``parity_error`` of slice 0, through the placer's weak slew
buffers). Repair after the tree met these paths (+46.7 ps, section
2.13), and run 14 is the layout (run T7). Its one miss is the read path
from the lower spill SRAM into its read register, which the tree mends. Run 15 is the layout of run T13. Its
worst placed paths are again the slices' pulses into the enable and
tail flops (-75.7 ps from slice 1's ``mem_req_valid``), which the tree's
repair meets.

Runs 16 and 17 are the layouts of runs R2 and R3. Run T13 had been
placed from a netlist synthesized before the slice views of run S11
existed, and the netlist that the committed files give has 166 fewer
cells and more SLVT cells (run R1). Its placed slack is far outside the
59 ps that the trial netlist aimed at. The worst paths again run from
the slices' pulses into the bands' enable and tail flops (-403.7 ps from
slice 3's ``retire[9]`` in run 17), through the placer's slew buffers,
three of which take 156 to 173 ps each on these wires. Repair after the
tree met them (+10.2 ps at the tree and +74.7 ps at global route), but
placement no longer gave a fair estimate of them.

Run 18 is the layout of run R4. The repair before legal placement had
buffered those wires for slew alone, with the weakest buffer that meets
the slew limit. Setup repair now follows it on the placed netlist and
sizes those paths for the period, so that placement again estimates the
routed slack (+89.0 ps, against +88.8 ps after detailed routing, section
2.13). It takes 3,760 buffers out again, adds 335 and changes the
threshold or size of 15,846 cells, most of them on paths that met, and
the placed top has 3,439 fewer cells than run 17.

2.11 Clock tree
---------------

Both clocks are built from their ports with LVT buffers from
``BUFx4_ASAP7_75t_L`` to ``BUFx24_ASAP7_75t_L``, a skew target of
25 ps and the half-width rule on the trunks. The root clock gate of the
bands is fixed four rows under the ``clk`` pin before placement, so the
gated tree starts where the clock enters and the enable flop is placed
beside it. The ungated registers (811 of them) and the slices' clock
pins hang on the same tree above the gate. The slices stay on the
``clk`` tree as sinks whose insertion comes from their views, so the
builder feeds their clock pins early by that insertion. The spill SRAMs'
clock pins are taken off before the tree and hung on the register tree
after it, each through a buffer of its own (see below). The port delays
are read again once the tree exists, so that they count from the mean
arrival at the top's registers.

The tree of run R4 is summarized below, as the tree builder reports it.

==========================  ==================  ================
Figure                      ``clk``             ``reg_clk``
==========================  ==================  ================
Sinks                       12,446              85
Buffers                     1,087               17
Levels                      12                  5
Largest slew at a register  49 ps               23 ps
Wire                        35.0 mm             0.50 mm
==========================  ==================  ================

The slices' registers see the pin's arrival plus the insertion that
their views give (230 to 264 ps at SS and 140 to 162 ps at FF, for the
slew at the pin). The routed arrivals of run R4 are listed below, in
ps.

==========================  ===================  ===================
Registers                   SS                   FF
==========================  ===================  ===================
Top, least to most          371 to 393           216 to 239
Top, mean                   384                  229
Slice clock pins            126 to 130           73 to 77
Slice registers             356 to 394           213 to 239
==========================  ===================  ===================

Every register of a slice is thus clocked within 28 ps of the top's
mean at SS and within 17 ps at FF.

Each SRAM's clock pin is at its top, and the lower SRAM's pin lies
between the two SRAMs, 85 um from the nearest row. Each SRAM's clock
buffer is therefore placed in the first row over the column, and its
feed then moves up the tree, to drivers within 40 um only, while that
brings the SRAM's clock nearer to the mean clock of the registers that
write it. At the tree both SRAMs are clocked within 4 ps of those
registers at SS (run R4). Until run R3 the buffer took the leaf's parent
and was legalized into the nearest row, which for the lower SRAM was the
column's foot, and the SRAMs were clocked 27 and 103 ps after the
registers' mean at SS. A late SRAM clock costs read time and needs as
much hold delay on each of the SRAM's 138 inputs. A trial that let the
feed climb to any driver hung a 300 um wire on a trunk of the tree and
lost 66 ps of setup elsewhere (run R4).

Hold repair may use the delay cells ``HB1xp67`` to ``HB4xp67``, which
the platform bars as weak. Before the root gate, hold repair added 5,148
buffers after the tree without them and 3,840 with them, most of them on
the scan chains. With the root gate it added 5,068. In the routed top
of run T9, 6,070 of the 6,790 hold buffers drove a scan input, since
chains stitched by location hopped between the branches of the tree
below different clock gates on almost every link. Chains that ran
through each strip's gated flops before its ungated ones took 630 fewer
at the tree, but raised the global-route overflow tenfold, so they were
not kept (run T7). Chains stitched gate by gate (section 2.7) took the
hold buffers at the tree from 4,911 to 1,133, and the routed top of run
R4 has 1,580, of which 693 drive a scan input, directly or through
further hold buffers. Every
constant output port has a tie cell of its own beside its pin (166
were added), because synthesis ties them all to one net.

2.12 Routing
------------

Signals are routed on M2 to M7 and clocks on M4 to M7. Global routing
keeps 25% of M2 to M5 for pin access and 10% of M6 and M7, which only
the grid and the vias from below use.

The congestion of the run 11 placement was read at the flow's global
route, after the tree and repair. The first route left 29 gcell edges
over their capacity, and repair raised that to 88. All but two were
horizontal edges in the north band, in two groups. One lies where the
SRAMs' wiring turns east out of the column, the other along the first
rows over the north pins of slices 0 and 1. Later runs placed the first
group on the columns of the M5 straps at 23.9 um and 45.5 um, whose
vias to the rails cut the M4 tracks. The west column's vertical demand,
which a trial route had shown, stayed within capacity.

The changes tried are listed below, with the edges over capacity after
repair.

=====================================================  ==========
Change                                                 Edges over
=====================================================  ==========
Run 11 placement, stock reserve                        88
Rows kept free over the slices' north pins             55
Those rows, and rows kept free over the column's top   63
Free rows over the pins, 10% reserve on M6 and M7      24
The same at a placement density of 0.55                45
=====================================================  ==========

The fourth row was the layout before the root gate. Its 24 edges each
carried one track over the reserve and none over the tracks. The layout
with the root gate (run T7) ended global routing with 70 such edges, in
the same two places: slice 0's north-west corner, where the SRAM wiring
turns east across the M5 straps at 23.9 um and 45.5 um, and the steering
tables above the west end of slice 2. The changes tried on it are listed
below, each from the same netlist and judged at global route, with the
setup slack there at SS.

=====================================================  ==========  ==========
Change                                                 Edges over  Setup, ps
=====================================================  ==========  ==========
Run T7 as built                                        70          +57.5
Placement density 0.52                                 61          +16.3
The same, with the clock rule on tree roots only       2,258       +36.1
M5 and M6 pairs of the bands at 10.8 um                40          +36.0
M5 pairs at 10.8 um                                    33          +62.4
M5 pairs at 10.8 um, full route after repair           19          +62.4
M5 pairs at 10.8 um moved 5.4 um east, full route      33          +15.1
=====================================================  ==========  ==========

A lower density spread the cells but not the wiring, and it cost 40 ps.
The clock rule on the roots alone doubled the clock-tree wiring on M7.
Halving the M5 pairs halved the via stacks that cut the M4 tracks, and
the M6 pairs, which cut no M4 track, were better left at 5.4 um. The
repairs after the first route add about 1,700 hold buffers, and the
flow's incremental routes around them stopped after three passes with
14 to 18 more edges over than a full route of the repaired netlist
leaves, so the detailed router now takes its guides from a full route.

The layout of run T9 ended global routing with 19 edges over the
reserve, each one track over with free tracks left, at x = 23.4, 45.0
and 169.3 to 174.4 um in the first 20 um of the north band. Detailed
routing cleared every violation in five passes (4,024, 925, 286, 93,
56, 1, then 0). No antenna violation was found after global or detailed
routing. Note that the layout therefore still does not meet the rule of
no overflow at global route.

A third set of changes (run G1) cut the M5 pairs over the hot columns
in the band's lowest 20 to 24 um, padded the cells, and closed up the
west pins. Cutting the pairs at 23.9 and 45.5 um took the edges there
away and left 7 to 16 in all, but cutting the pair at 175.1 um as well
moved the overflow over SRAM 0, and the count swung from 12 to 148 with
a few micrometres of one cut. No change gave a dependable result, so
the layout of run T9 was kept. The corner west of slice 0 holds the
repair buffers of the 532 spill SRAM nets, which all enter the band
there.

The chains stitched gate by gate (run T13) then took 4,645 cells out of
the top, most of them from the north band. With the slice views of run
S9 the trial's global route left 5 edges over, and with those of run
S11, which the layout now uses, 21: at the corner north-west of slice 0
(x = 17.7 to 22.8 um), on the M5 pair at 175.1 um and at 185.3 um, in
the band's lowest 16 um. That is again inside the spread of run G1, so
fewer cells in the band did not settle the count either. Detailed
routing cleared every violation in five passes (3,734, 803, 234, 42,
19, then 0), and no antenna violation was found. The layout of run T13
replaces that of run T9, because of the cells it saves, at two more
edges over.

The netlist that the committed files give differs from the one that run
T13 was placed from (run R1), and its layout ended global routing with
307 edges over, nearly all at the corner where the 532 spill SRAM nets
enter the band. There the repair buffers of those nets, which find no
row in the routing strip beside the column, filled the corner to 66%.
Two partial blockages now thin the corner during global placement
(section 2.4), which left 5 edges over (run R2), all horizontal, on M2
and M4, in the band's lowest rows over channel 0, where the steering's
registers for slices 0 and 1 filled the rows between the two pin strips
to up to 80%. A third partial blockage over each channel thins those
rows, and the final global route of run R3 ended with no edge over the
reserve, with a congestion total of 0 on every layer.

The incremental routes after repair, which detailed routing does not
follow, still ended 4 edges over, at the corner. Detailed routing cleared
every violation in five passes (3,713, 786, 232, 46, 20, then 0), and
no antenna violation was found (run R3).

The setup repair at placement and the new SRAM clock buffers (sections
2.10 and 2.11) moved the overflow again. The final global route of run
R4 ends with 2 edges over the reserve, each one track over with free
tracks left, on M3 and M5 in the routing strip beside the upper SRAM
(x = 18.8 to 20.5 um, y = 185 to 191 um), where the SRAMs' 532 nets
climb into the band. The incremental routes after repair end 1 edge
over. Detailed routing cleared every violation in five passes (3,651,
776, 267, 55, 29, then 0), and no antenna violation was found. The
strip holds no rows, so a trial kept the reserve on M2 to M5 over the
rows alone and gave the channels and the strip all their tracks. The
router then drew more wires into the strip and the band's edge, and
ended 71 edges over, so the reserve stays as it was. With the SRAM
clock buffers over the middle of the column, so that the lower SRAM's
clock could run down over the upper SRAM, it ended 11 edges over.
Holding both SRAM clock nets to M6 and M7, or to M5 to M7, left 2 edges
over, one of them still in the strip, so the strip's mouth is full with
the SRAMs' own signal nets (run R5).

With the RTL of the release re-offer repair, whose layout differs from
run R4's, the final global route ends with no edge over the reserve,
after one edge over in the incremental route after power recovery
(run R6). The rule of no overflow at global route is met there. Detailed
routing of run R6 ended with no violation (the sign-off's routing check
found 0 violations and 0 shorts).

After detailed routing, slew and capacitance are checked on a SPEF of
the routed top from the open extractor that sign-off also runs, as at
the slice (section 1.9), with the same 5% margin below each limit. In
the routed top the check adds one ``BUFx8``, on the feed of
``reg_rdata[17]``'s output buffer, which runs 176 um up the west edge
past the spill SRAMs. The SRAM column leaves no row half way, so the
buffer stands by the driver and the net is routed again. The worst slew
in the top is 245.8 ps (run R7).

2.13 Results by stage
---------------------

Each stage of run R4 was timed at SS and FF with the slices' views of
that corner and the constraints as sign-off reads them. Placement and the
tree are timed on estimates, global routing on its routes, and the
routed stages on extraction. Slack is in ps.

=================  =========  =========  =========  =========
Figure             Tree       Global     Detailed   Final
=================  =========  =========  =========  =========
Setup WNS, SS      +26.8      +59.9      +88.8      +88.8
Setup WNS, FF      +284.7     +299.8     +306.5     +306.5
Setup TNS          0          0          0          0
Hold WNS, SS       +42.1      +44.7      +44.5      +44.5
Hold WNS, FF       +19.8      +18.4      +17.1      +17.1
Hold TNS           0          0          0          0
Top mean, SS       386        385        384        384
Slice registers    357 to     356 to     356 to     356 to
at SS              394        393        394        394
Edges over         n/a        2          n/a        n/a
DRC violations     n/a        n/a        0          0
Antenna faults     n/a        0          0          0
Top cells          45,187     46,724     46,724     46,724
Row utilization    38.6%      39.3%      39.3%      39.3%
=================  =========  =========  =========  =========

Row utilization counts the standard cells over the rows, which stop
short of every macro, with taps and fill left out. The final stage adds
fill cells and the merge of the slices' GDS.

2.14 Sign-off timing
--------------------

The routed top of run R4 passes sign-off's timing and electrical
checks in every mode (func, shift and bist) at SS, TT and FF, with the
slices and the spill SRAMs timed by their views. The worst figures are
listed below.

==========================  =========  =====================================
Item                        Slack      Path
==========================  =========  =====================================
Setup, func at SS           +105.8 ps  slice 3's release queue pointer to
                                       a clock gate's enable
Hold, func at SS            +42.5 ps   ``scan_in[23]`` to the scan input
                                       of an egress error entry
Hold, func at FF            +14.3 ps   BIST write data to spill SRAM 1,
                                       against its 50 ps of hold
Setup, shift at SS          +246 ps    register port word to the read
                                       register
==========================  =========  =====================================

Paths that touch the spill SRAMs are estimates, because the SRAM has a
typical view only, and they carry the 10% derate of section 2.6.
