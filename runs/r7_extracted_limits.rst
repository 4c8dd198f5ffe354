.. =====================================================================
.. r7_extracted_limits.rst: slew and load on the open extractor's SPEF
.. =====================================================================

=====================================================
R7: slew and load repaired on the sign-off extraction
=====================================================

Run R6 ended the top's sign-off with SIGNOFF FAIL on one pin::

    fail slew/func/SS: 1 pins over; worst load_slew12548/A 0.3295 ns (at most 0.32)
    fail slew/func/TT: 1 pins over; worst load_slew12548/A 0.3226 ns (at most 0.32)

``load_slew12548`` is the ``BUFx2`` that drives ``reg_rdata[17]`` by its
pin at (1.9, 195.8) um, and its input net comes from a ``BUFx16f`` at
(1.7, 20.0) um, 176 um down the west edge, past the spill SRAM column.

Diagnosis
=========

The same pin was timed on the routed top in three ways, each with the
slow libraries and the top's constraints:

=============================================  =========
Parasitics                                     Slew, SS
=============================================  =========
Router's own extraction (as its repairs see)   195.2 ps
Sign-off's SPEF, read into the router          329.5 ps
Open extractor's SPEF of the routed DEF        329.5 ps
=============================================  =========

The delay calculation agrees once the parasitics are the same, so the gap
lies in the extraction. Both give the net about 42 fF and 3.5 kOhm in
all. The router's extraction spreads the capacitance over 73 nodes along
the wire, while the open extractor writes one 3,274 Ohm resistor for the
long run and puts 38 fF of coupling, 33 fF of it to two neighbours (17.5
and 15.9 fF), at the node at its far end, so the load pin sees a much
slower edge. The open extractor, run with the platform's rules file
and cut resistances on the routed DEF, writes the same SPEF as the
sign-off's own extraction, apart from the date in its header. Repairs that
work from the router's parasitics can so leave any long net with heavy
coupling over its limit.

A first trial added a slew and capacitance margin of 5% to the router's
own repair on extracted wires, and ran that repair at the top as well.
It mended nothing on this net (it saw 195 ps), added 199 hold buffers
and 4 other buffers, and sign-off's electrical check failed on the same
pin at 329.5 ps, with the top's hold at FF down from +9.0 to +7.7 ps.
It was not kept.

Fix
===

Commit ``4d0c244``: after detailed routing, each level's hook writes the
routed DEF, has the open extractor write its SPEF, reads it, and lists
every pin within 5% of its slew or capacitance limit. A load over the
margin gets a ``BUFx8`` half way from its driver, or at the nearest free
place, and a driver over the margin gets one at the middle of its loads.
The changed nets are placed, routed and extracted again, for at most
three rounds. The slice keeps the router's repair on extracted wires
before it, as before.

The hook's lines in run R7::

    ha_slice:  [INFO FLW-0050] 0 pins within the margin of their limit after 0 rounds of repair
    creuse_ha: [INFO FLW-0047] round 1: load_slew12548/A slew slack -9.5 of limit 320.0
               [INFO FLW-0048] round 1: 1 buffers for 1 pins within the margin
               [INFO FLW-0050] 0 pins within the margin of their limit after 1 rounds of repair

The SRAM column leaves no row half way along the feed, so the buffer
was placed beside the driver at (2.6, 25.1) um, and the net from it was
routed again. The worst slew in the top is now 245.8 ps
(``load_slew12556/A``).

Run
===

Commit ``4d0c244`` was cloned into an empty folder and ``make signoff
CORES=10`` was run there with an empty home folder, started at 22:21,
beside CI run C13 (five jobs) during the layout and the slice's
sign-off, and beside the scratch build and runs of V6 (four jobs, about
nine minutes) during the top's sign-off. Both levels' routed DEFs
equal those of a ``make gds`` of the same commit in the working build.
The slice's hook found no pin within the margin and changed nothing, so
its figures are those of run R6.

The slice passed and the top is open on its mutants alone::

    PASS  electrical   19 of 19 items passed, 72 s
    PASS  mutants      2 of 2 items passed, 1412 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS ha_slice: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults

    PASS  electrical   19 of 19 items passed, 327 s
    PASS  slack        63 of 63 items passed, 334 s
    PASS  drc          3 of 3 items passed, 2295 s
    OPEN  mutants      1 of 2 items passed, 2446 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)
    PASS  levels       1 of 1 items passed, 0 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF OPEN creuse_ha (not signed off): 28 passed; open: mutants; not applicable: lock, frozen, antenna, rebuilt, faults

The lock check has nothing to compare in a clone that stands alone;
``signoff lock`` in the working repository passed at the same commit.
The record check found every figure within its tolerance of those that
run R6 wrote to ``runs/signoff.csv``. The mutants left the same six
survivors as in runs R6 and C12, so their ``tool:`` row stands, and its
own check was repeated on this RTL (run V6).

The main figures, before and after:

===============================  ===========  ===========  ===========
Figure                           ha_slice     top, R6      top, R7
===============================  ===========  ===========  ===========
Worst slew, SS                   n/a          329.5 ps     245.8 ps
Electrical check                 pass         fail         pass
Setup slack, SS                  +64.7 ps     +69.2 ps     +69.2 ps
Hold slack, FF                   +17.8 ps     +9.0 ps      +9.0 ps
Hold slack, SS                   +44.6 ps     +41.8 ps     +41.8 ps
Setup slack, shift mode, SS      +3,576 ps    +224.4 ps    +224.4 ps
IR drop at peak, VDD / VSS       0.36%        0.66/0.72%   0.66/0.72%
Power at full load               10.87 mW     59.81 mW     59.81 mW
Standard-cell area               4,371.8 um2  8,337.9 um2  8,338.0 um2
Cells, routed                    24,483       45,937       45,938
Signal wire length               195,297 um   599,792 um   599,794 um
Mutants caught, all / control    28 / 19      25 / 19      25 / 19
Lines, branches covered          100, 99.64%  100, 99.44%  100, 99.44%
===============================  ===========  ===========  ===========

The slice's figures equal run R6's to the last digit. The top's worst
hold, +9.0 ps at FF, is in ``shift`` from ``scan_en`` to a parked
request register of slice 0's steering; in ``func`` it is +13.1 ps.

Own checks
==========

``make own-checks`` ran as the last step of the same run, on the final
netlists and the run's own power and drop figures, and every check
passed::

    PASS check-xprop: 0 unknown of 48596 samples over 745 clk cycles, 64 requests answered
    PASS check-targets ha_slice: 6 of 6 targets met
    PASS check-targets creuse_ha: 9 of 9 targets met
    PASS check-slvt: 3.4% SLVT over the block (4881 of 143870 cells, each slice 4 times; at most 28%)
    PASS check-power-ratio: idle 1.822 mW is 8.8% of full load 20.790 mW (at most 15%)
    PASS check-ir-maps VDD: levels together 1.27% at 1.25 x peak (at most 3.0%)
    PASS check-ir-maps VSS: levels together 1.33% at 1.25 x peak (at most 3.0%)
    PASS check-scan-flush: 5 of 5 chains delivered the pattern after exactly their length
         (1276 to 1297 flops, 3 inverting), 6852 bits checked (ha_slice, final)
    PASS check-scan-flush: 29 of 29 chains delivered the pattern after exactly their length
         (83 to 1569 flops, 17 inverting), 54594 bits checked (creuse_ha, final)
    PASS check-bist-netlist: bist_done after 2566 cycles (2560 to 2600), bist_fail 0000 (ha_slice, final)
    PASS check-bist-netlist: bist_done after 2569 cycles (2560 to 2600), bist_fail 0 (creuse_ha, final)
    PASS check-flat-timing SS: setup WNS 0.063 ns, hold WNS 0.040 ns (mode func, 143888 cells, 18 SRAMs at 10%, clocks propagated) (final)
    PASS check-flat-timing FF: hold WNS 0.009 ns (mode func, 143888 cells, 18 SRAMs at 10%, clocks propagated) (final)

The run took 117 minutes: layout of both levels and the hand-off views
6, the slice's sign-off 23, the top's 41 and the own checks 47. The
drop maps in ``runs/ir_*.png`` and the layout pictures in
``runs/*_final.png`` are this run's; the slice's are unchanged from run
R6.

What was not run
================

The negative cases of the own checks other than those in CI. The new
limits check after routing is a repair step, not a check, and its
finding on the top was confirmed by the sign-off's electrical check
failing before it (run R6, and the trial above) and passing after it.
