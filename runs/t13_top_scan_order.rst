.. =====================================================================
.. t13_top_scan_order.rst: top with its chains stitched gate by gate
.. =====================================================================

===============================================
T13: top with its chains stitched gate by gate
===============================================

Each scan link of the routed top of run T9 was traced back from its
``SI`` pin through buffers and delay cells to the flop that drives it.
The links held 6,182 such cells, for the reason found in the slice (run
S11): chains stitched by location crossed between the branches below
different clock gates on 10,508 of the 12,512 links, and those links
took 0.58 cells each, against 0.01 inside one gate's branch.
The top's chains are now stitched gate by gate as well, with the bands'
root gate and the ungated clock split into 10 um tiles (commit
``8c6648d``).

A trial with the slice views of run S9 reached global route with 1,471
hold buffers added at the tree, against 4,911, and 5 edges over. The
top was then built from placement to GDS on the slice of run S11 and
its views (``make place-top cts-top grt-top route-top finish-top``) and
given to the sign-off command whole with ``--record`` at commit
``6b99291``, after run S11 had passed. The verdict is SIGNOFF OPEN, on
the top's mutants alone::

    PASS  slack        63 of 63 items passed, 705 s
    PASS  coverage     3 of 3 items passed, 2122 s
    PASS  bench        16 of 16 items passed, 2475 s
    PASS  ir           2 of 2 items passed, 2558 s
          drop/VDD  0.72471 % (at most 1.7), 5.07 mV at clkbuf_3_1_0__13468_
          drop/VSS  0.84014 % (at most 1.7), 5.88 mV at clkbuf_leaf_24__13468_
    PASS  gatesim      24 of 24 items passed, 2617 s
    PASS  drc          3 of 3 items passed, 3509 s
    OPEN  mutants      1 of 2 items passed, 3651 s
          fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)
    PASS  levels       1 of 1 items passed, 0 s
    SIGNOFF OPEN creuse_ha (not signed off): 28 passed; open: mutants; not applicable: frozen, antenna, rebuilt, faults, record

==============================  ===========  ===========
Figure                          T9 / T12     T13
==============================  ===========  ===========
Top cells, routed               51,878       47,233
Hold buffers                    6,790        1,915
Buffers on scan links           6,182        945
Standard-cell area              8,732 um2    8,426 um2
Signal wire length              653,841 um   625,975 um
Global-route edges over         19           21
Setup slack, SS (sign-off)      +75.8 ps     +65.2 ps
Hold slack, FF (sign-off)       +13.7 ps     +6.5 ps
IR drop, VDD / VSS              0.68/0.72%   0.72/0.84%
Power, block at full load       60.1 mW      60.2 mW
Mutants, all / control          25 / 19      25 / 19
==============================  ===========  ===========

The worst setup path now runs from slice 0's release-queue pointer to
a window's mode flag, and the worst hold at FF is the write data of
spill SRAM 1 from the BIST controller, where each input needs about 50
ps of hold and repair leaves 6.5 ps. The global route's count went from
5 in the trial to 21 with the new slice views, on the same hot spots as
before (the corner north-west of slice 0, the M5 pair at 175.1 um and
the columns at 185.3 um), so it still varies more with small changes
than with the number of cells in the band. Detailed routing cleared it
(3,734, 803, 234, 42, 19, then 0 violations).

The mutant draw did not change, since the RTL did not, and the
survivors are those of runs T11 and T12 (run V3). The layout of run
T13 replaces that of run T9.

Not met: the top's mutant bar, and the rule of no overflow at global
route (21 edges here, 19 in run T9).
