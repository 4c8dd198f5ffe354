.. =====================================================================
.. integration.rst: chip integration notes for Creuse-HA
.. =====================================================================

==============================
Creuse-HA integration notes
==============================

1. Design
=========

Creuse-HA is the directory home agent of one tile of the coherent
accelerator mesh. The chip places 16 copies, one per block of the address
interleave. Each copy is a hard macro, ``creuse_ha``, that holds four
hardened home slices (``ha_slice``) and two spill SRAMs. It connects to
the adjacent mesh router, to the tile's memory controller and to a
register host. Line data never passes through it.

The ports, messages, registers and resets are defined in the Creuse-HA
interface, and the internal structure in the Creuse-HA specification. This
document gives what the chip needs in order to place, connect, test and
power the block.

2. Outline and pins
===================

The outline is a rectangle with an aspect ratio of 1.2 to 1, wider than it
is tall. Its figures are taken from the layout and are listed below.

=============================  ==========================================
Figure                         Value
=============================  ==========================================
Width                          303.912 um
Height                         253.260 um
Area                           76,969 um2
Utilization at start           53% (51.6% placed)
Signal layers                  M1 to M7
Power layers                   M8 and M9, power only
Pin layers and positions       mesh M5, north; memory, south; register
                               and test M4, west (implementation
                               document, section 2.3)
Slice partition outline        61.560 um by 180.090 um
=============================  ==========================================

All signal layers are used inside the outline, so chip signals must be
routed around the block. M8 and M9 carry the power grid only.

The pins are placed on the side that faces the logic they connect to. The
pin sides are listed below.

=======  ==================================================================
Edge     Pins
=======  ==================================================================
North    mesh input channels left of centre, mesh output channels right
         of centre, ``clk`` and ``rst_n`` at the centre
South    memory request and completion ports, centred
West     ``reg_clk``, ``reg_rst_n``, the register port, ``scan_en``,
         ``test_mode``, ``scan_in``, ``scan_out``, ``bist_start``,
         ``bist_done``, ``bist_fail``
East     none
=======  ==================================================================

3. Clocks and port timing
=========================

The block has two clocks, which are asynchronous to each other. Their
rates in each mode are listed below.

===========  ===============  ================  =============================
Clock        func and bist    shift             Source
===========  ===============  ================  =============================
``clk``      1.1765 ns        10 ns             core clock, also scan clock
``reg_clk``  10 ns            10 ns             register host clock
===========  ===============  ================  =============================

The block was timed with 35 ps of setup and 8 ps of hold uncertainty on
each clock, at SS (0.63 V, 100 C) and, for hold, also at FF. Clock jitter at
the pins must stay within that uncertainty.

The ports were timed with the external delays below, each driven by a
``BUFx4_ASAP7_75t_R`` and loaded with 10 fF. A chip that leaves less time
outside the block, or a weaker driver or larger load, must be checked
against the Liberty view.

===============  ===================  ===================================
Ports            Input and output     Other side
===============  ===================  ===================================
``mesh_*``       470 ps of ``clk``    adjacent router
``mc_*``         640 ps of ``clk``    memory controller across the tile
``reg_*``        5 ns of ``reg_clk``  register host
===============  ===================  ===================================

4. Resets and link start
========================

4.1 Reset pins
--------------

Both resets are active low and may be asserted at any time. Each is
released inside the block through a synchronizer in each domain that it
reaches, so the chip needs no synchronizer for them. All registers behind
the synchronizers use synchronous reset. The clocks must therefore run
while a reset is low, and each reset must be held low for at least four
cycles of the slowest clock that it reaches (``reg_clk`` for
``reg_rst_n``, since it resets the handshake on both sides).

``rst_n`` is the reset of the core, the mesh link and the memory port
together. The router must reset its end of the four mesh channels and the
memory controller its end of the memory port with the same signal, so both
ends start from the same state. ``reg_rst_n`` resets only the register
handshake and can be used alone (interface 7.2).

4.2 Mesh credits after reset
----------------------------

The credit rules of the mesh link after ``rst_n`` rises are as follows.

* The router starts with zero credits on both input channels. The block
  clears its directory (about 260 cycles) and then sends eight credit
  pulses on each input channel, one per cycle.
* The block starts with zero credits on both output channels. It takes
  output credits from the fifth rising edge of ``clk`` after ``rst_n``
  rises, so the router returns none before it. The router must not hold
  more than 15 credits outstanding to the block, since the block's
  counters saturate at 15.
* A flit sent without a credit is lost. The response input channel
  returns its credits within four cycles of each flit, whatever the
  request channel is doing.

4.3 Coherence domain
--------------------

A core reset drops all transactions in flight and forgets which agents
hold lines. It is therefore only correct as part of a reset of the whole
coherence domain that this block homes. Before the block's first credit
returns, every agent must have dropped its copies and transactions of
lines homed here, and the mesh must have removed all messages to or from
the block that were sent before the reset (interface 7.1). The chip's
reset controller must sequence this, for example by resetting the agents
and the mesh together with ``rst_n``.

4.4 Start of traffic
--------------------

After a core reset all requests are denied until software enables a
region, so the host must program the block before agents send traffic:

1. Wait until ``READY`` is set in ``STATUS``.
2. Write ``HOME_NODE`` in ``CONTROL`` with the block's mesh agent number.
3. Write the base, limit and masks of each region in use, then enable it.
4. Write ``LOCK`` if the table must stay fixed until the next core reset.

5. Memory controller
====================

The memory controller sees one valid/ready request port and one
completion port (interface 4). Data moves between the agents and memory
directly, so each request names the agent that sends or receives the data
and the requester's ``txn_id``.

The controller must serve a MemRead after every MemWrite to the same line
that it accepted earlier (interface 4.2). The block issues a MemRead of a
line only after the completion of every MemWrite of that line, so the
controller needs no ordering across lines and may return completions in
any order. ``mc_cpl_ready`` is high whenever the block is out of reset,
and the controller must return one completion for each request, with the
request's tag.

6. Address and block selection
==============================

The chip selects one of its 16 home blocks with byte address bits 9:6.
Inside a block these bits are constant, and the block uses bits 39:10 for
its slice fold and bits 17:10 for its set (interface 6.2). A chip that
interleaves the blocks on other bits leaves sets or slices idle and loses
throughput, so the router's address map must follow this function. The
block does not check bits 9:6 of a request, and a line of another block
that reaches it is served as a line of its own.

7. Test
=======

7.1 Modes
---------

The test pins take the values below in each mode. They are static,
except ``scan_en`` in shift, which is low for each capture edge.

=======  ===========  =============  ==================================
Mode     ``scan_en``  ``test_mode``  Use
=======  ===========  =============  ==================================
func     0            0              normal operation
shift    1            1              scan shift and capture at 100 MHz
bist     0            1              memory BIST at speed
=======  ===========  =============  ==================================

7.2 Scan
--------

The block has 29 scan chains on ``scan_in`` and ``scan_out``. Chains 0 to
19 belong to the slices (five per slice), chains 20 to 27 hold the top's
``clk`` registers and chain 28 its ``reg_clk`` registers, so no chain mixes
clocks. ``scan_en`` is also the test enable of all clock gates, so all
gated clocks run during shift. The reset synchronizers have no scan
bypass. Every register behind them has a synchronous reset, which the
scan multiplexer overrides in shift, and the tester releases a reset
through the synchronizer as in functional use. The chain order is
set by placement, and the chain lengths and order are delivered with the
final netlist (see the implementation document).

7.3 Memory BIST
---------------

Memory BIST runs March C- at speed on all 18 SRAMs (interface 8). It is
run as follows:

1. Set ``test_mode`` high and ``scan_en`` low with ``clk`` at 1.1765 ns,
   with no request in flight (interface 8).
2. Raise ``bist_start`` (no earlier than interface 8 allows after a
   reset), or write ``START`` in ``BIST_CONTROL``.
3. Wait for ``bist_done`` to rise, about 2,600 cycles later.
4. Read ``bist_fail``. When it is high, ``BIST_FAIL_MAP`` names the
   failing directory ways and spill SRAMs.
5. Assert ``rst_n`` before functional traffic, because BIST overwrites the
   directory and the spill store.

8. Power grid
=============

The block has one supply pair, VDD and VSS, with no power domains or
switches, and it is always on. Idle power is kept low by clock gating
alone. M8 and M9 carry the block's power grid and nothing else. The chip
feeds the grid from package bumps at 50 um pitch over the whole outline,
with VDD and VSS alternating. The block's M9 straps lie under the bump
array, and their pitch and offset from the outline's origin are given in
the implementation document.

The static IR drop inside the block stays within 3% per rail at 1.25
times peak power, measured from the bumps, which is 2.4% at peak. Of this
the top level takes 1.7% and each slice 0.7%, since their drops add. The
drop in the package and bumps is outside this budget and belongs to the
chip.

9. Hand-off views
=================

The views are built from a clean checkout by the make targets listed
below. Timing views of both levels rest on the SRAMs' typical-only models,
so their SRAM paths are estimates.

=====================  =============================================  ============
View                   Content                                        Target
=====================  =============================================  ============
GDS                    merged layout of the block with its slices     ``make gds``
LEF                    abstract with pins and blockages               ``make views``
Liberty                timing model at SS and at FF                   ``make views``
Netlist                final netlist with scan chains stitched        ``make views``
SPEF                   parasitics at maximum and minimum RC           ``make views``
SDC                    constraints of every mode, chosen by the       ``make views``
                       environment variable ``SIGNOFF_MODE`` (func,
                       shift or bist)
=====================  =============================================  ============

The partition views of ``ha_slice`` are built by the same targets, because
flat timing of the block reads them. The power grid scripts of both levels
are handed over with the GDS.

10. Measured figures
====================

The figures below were taken from the routed levels (runs R2, R4 and
F6) and the saturation workload's activity, at TT for power and at peak
for IR.

=====================================  ===============  =================
Figure                                 Limit            Value
=====================================  ===============  =================
SLVT share of cells                    28% at most      2.5% (routed)
Full-load power                        none             60.2 mW, of which
                                                        21.2 mW cells
Idle standard-cell power               15% of full      8.4%
                                       load at most
Peak static IR drop, VDD and VSS       2.4% at peak     top 0.59% and
                                                        0.75%, slice
                                                        0.41% and 0.43%
Static IR drop of both levels, VDD     3% a rail at     1.24% and 1.48%
and VSS                                1.25 x peak
=====================================  ===============  =================
