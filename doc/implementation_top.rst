.. =====================================================================
.. implementation_top.rst: floorplan, grid and constraints of the top
.. =====================================================================

2. Top level
============

``creuse_ha`` places the four slices in one row across the middle of the
core, all in R0. A north band above them holds the mesh ingress, the
permission check, the steering with its spill store, the egress, the
register port and BIST. A south band below them holds the memory arbiter
and the completion routing. A west column holds the two spill SRAMs. Every slice touches both bands, so requests, forwards and
responses cross its north edge and memory traffic its south edge. Over a
slice the top has only M7, which runs north to south, so every east-west
wire of the top runs in a band. M8 and M9 carry the supply only.

2.1 Size
--------

The figures below come from the first synthesis of the full RTL at the
slow corner and from the placed layout. Slices and SRAMs are counted
apart.

==================================  ===========  ===========
Figure                              Synthesis    Placement
==================================  ===========  ===========
Top cells (taps excluded)           63,862       72,919
Flops                               15,049       15,049
Standard-cell area                  9,716 um2    11,841 um2
==================================  ===========  ===========

The top is four times the planned 15,000 cells. The steering alone holds
10,271 flops: two windows, a parking table and a release queue for each
slice, and the spill FIFO heads and tails. Every flop becomes a scan flop
after the floorplan, and ``SDFHx1`` is 0.073 um2 larger than
``DFFHQNx1``, so the netlist that placement starts from is about
10,810 um2.

2.2 Outline
-----------

The outline follows from the slice row. Each slice is 61.56 um by
180.09 um, and the slice pitch is 72.576 um (a channel of 11.016 um, on a
0.432 um grid common to the sites and the M5 tracks), so the row is
279.288 um wide. The column takes a ``fakeram_256x128`` (16.72 um) and a
routing strip of at least 5.3 um, rounded to 408 sites (22.032 um). The
core is then 301.32 um wide, and the ratio of 1.2 makes it 930 rows
(251.10 um) tall. The south band is 30 rows and the slices take 667, so
the north band gets 233 rows (62.91 um).

The rows left to the top's cells are the north band over the core width,
the south band under the slice row and the column's foot, 21,653 um2 in
all. The netlist fills 49.9% of them, which is under the starting 53%.
The outline is computed from the slice and SRAM LEFs whenever the flow
runs, and rows are added while the fill would exceed 53%.

The outline is given in the table below.

======================  =========================================
Item                    Value
======================  =========================================
Die                     303.912 um by 253.260 um
Core                    (1.296, 1.080) to (302.616, 252.180) um
North band              62.91 um (233 rows), core width
South band              8.10 um (30 rows), under the slices
West column             22.032 um, spill SRAMs
Channels                11.016 um (limit 12 um)
SRAM routing strip      5.312 um
Core utilization        78.0% (cells, taps and macros)
======================  =========================================

The bands must also carry their east-west buses, which the aspect ratio
already covers. The heaviest cut in the north band lies between slices 1
and 2. It carries the request broadcast from the permission check (about
60 wires), the forwards and responses of slices 0 and 1 on their way to
the egress east of centre (about 150), the response input to slices 2
and 3 (14), and the spill store traffic of slices 2 and 3 (about 120),
some 340 wires. With M4 at 0.048 um and M6 at 0.064 um and about 60% of
their tracks free of the grid and pin access, a band carries about 24
wires per um, so it needs 14 um. The south band's heaviest cut, beside
the arbiter, carries two slices' memory requests and completions (138
wires) and needs 6 um, so 8.1 um is kept.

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
``u_slice0``               23.328, 9.180    R0
``u_slice1``               95.904, 9.180    R0
``u_slice2``               168.480, 9.180   R0
``u_slice3``               241.056, 9.180   R0
spill SRAM ``g_ram[0]``    1.296, 103.680   MY
spill SRAM ``g_ram[1]``    1.296, 19.440    MY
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

Global placement guides each unit into its band through regions. Global
placement takes regions as fences both ways, so every cell joins one:
registers by their unit's instance name (``u_<unit>``, the innermost one
winning), and gates by a vote of the registers they touch, over six
passes. The glue between units goes north. A strip of four rows along
the core edge stays outside every region for the port buffers. The
regions are removed once global placement is done, so repair and clock
buffers are free to stand anywhere. The assignment is listed below.

=======  ======================================================  ========
Region   Units                                                   Fill
=======  ======================================================  ========
North    ``mesh_ingress``, ``perm_check``, ``slice_steer``,      57.7%
         ``spill_queue``, ``mesh_egress``, ``reg_port``,
         ``reg_file``, ``mbist_ctrl``
South    ``mem_port``                                            42.4%
=======  ======================================================  ========

Only the SRAMs stay in the column. The logic that works with them sits
in the north band, where the spill data goes. In a trial placement with
the planned slice outline, the spill store's paths to the windows, the
parking tables and the release queues missed by up to 1.7 ns with the
store in the column, and by 0.6 ns with it in the north band. With BIST
in the column's foot its compare of the spill data missed by 875 ps, and
in the north band it meets. The register file stays beside the
permission check, which reads its region registers every cycle.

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
M5     0.12      5.4       0.072      bands and column, over the SRAMs
M6     0.288     5.4       0.096      bands and column
M7     0.544     5.4       2.156      whole core, onto the slices' M6
M8     2.0       6.25      1.125      whole die, VDD first
M9     2.0       6.25      1.125      whole die, VDD first, bump feeds
=====  ========  ========  =========  ======================================

Vias above M6 use a cut pitch of 0.078 um (M6 to M7 and M7 to M8) and
0.114 um (M8 to M9), to keep the deck's cut spacing.

Both rails pass the connectivity check. A static analysis with the bumps
as sources, the top's cells alone at the default activity (about 85 mW
at SS) and M8 and M9 at 0.4 ohm a square, gives 2.3% on VDD and 2.8% on
VSS, against the top's share of 1.7%. The worst points lie in the
west end of the north band and the foot of the column, far from a bump
of their rail. This is an estimate, because the slices draw no current
in it and sign-off uses the workload's activity, but the grid will need
more metal below M8 in the north band.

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
``bist_done/fail``     ``clk``      40% of period   all
=====================  ===========  ==============  ==================

Inputs are driven by ``BUFx4_ASAP7_75t_R`` and outputs load 10 fF.
Derates are 5% on cells and nets, and 10% on the spill SRAM, which has a
typical view only. The exceptions, each with its reason, are these:

* Crossings between ``clk`` and ``reg_clk`` are bounded to one core
  period with no hold check. Address, data and results are held stable
  behind a two-flop synchronizer.
* ``bist_start``, and ``rst_n`` and ``reg_rst_n`` in func and bist, enter
  synchronizers. They are bounded to one core period with no hold check.
  In shift the resets reach the flops through the bypass mux and are
  timed as inputs.
* Outside shift the scan ports get eight core periods, one shift
  period, since the chains carry nothing to the tester there.
* In the flow, ``scan_en`` and ``test_mode`` are bounded to eight core
  periods, and the resets too, since only shift uses their paths to the
  flops.

2.7 Scan
--------

The top's flops are stitched after global placement by clock and
location: the ``clk`` flops into chains 20 to 27 and the ``reg_clk``
flops into chain 28. Within a clock the flops are cut into strips of
equal count from west to east, and each chain runs south through the
west half of its strip and back north. No chain ends on a synchronizer's
first stage. The ``clk`` chains hold 1,870 flops each, over the 1,600 of
the plan, because the port count fixes eight of them. Chain 28 holds 83.

2.8 Placement results
---------------------

The placed top was timed at SS with the slices' slow views, ideal
clocks and placement parasitics. The results are listed below.

==================================  ======================
Figure                              Value
==================================  ======================
Worst setup slack                   -493 ps
Total negative slack                -208 ns
Worst hold slack                    +12 ps
Top cells                           72,919
Standard-cell area                  11,841 um2
Worst IR drop, top cells only       2.3% VDD, 2.8% VSS
==================================  ======================

The worst paths, grouped by start and end, are the following. Each is set
by the fanout of the RTL more than by the floorplan.

* The slices' ``mem_req_valid`` to the ``u_mem_port`` entries (-493 ps):
  the write enable of about 180 entry flops for each slice, spread along
  the thin south band.
* The slices' ``fwd_valid`` to the ``u_mesh_egress`` entries (-300 ps),
  the same pattern in the north band.
* ``mc_req_ready`` to the arbiter (-266 ps), after 640 ps of port
  budget.
* The core reset flop ``rst`` to registers across the bands, since one
  flop drives the synchronous reset of 15,000 registers, and the
  register read mux over the whole register file in one core cycle.
  Both missed by 600 to 700 ps in the runs before BIST moved north.

The slices' power is not yet in the IR analysis, and the clock tree,
routing and the later stages have not been run on the top.
