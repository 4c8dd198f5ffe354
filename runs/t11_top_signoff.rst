.. =====================================================================
.. t11_top_signoff.rst: whole sign-off of the rebuilt top
.. =====================================================================

==========================================
T11: whole sign-off of the rebuilt top
==========================================

The routed top of run T9 was given to the sign-off command whole, with
``--record``, at commit ``7899bab``, after the slice's whole run (S7) had
passed. A first attempt (T10) was stopped, because the bench's files
changed while it ran. The verdict was SIGNOFF OPEN: 28 checks passed,
and the only one that failed, the top's mutants, stands in the pending
list::

    PASS  crossings    10 of 10 items passed
    PASS  slack        63 of 63 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed, 3544 s
    OPEN  mutants      1 of 2 items passed, 3581 s
          fail all: 83.333 % (at least 85), 25 of 30 caught
    PASS  levels       1 of 1 items passed
    SIGNOFF OPEN creuse_ha (not signed off): 28 passed; open: mutants

The levels check read the slice's verdict of run S7, through a link
that the own checks of run F3 had left in the sign-off folder. The run
rewrote the top's rows of ``runs/signoff.csv``.

The main figures are listed below.

==========================  ==========  ==========
Figure                      T8          T11
==========================  ==========  ==========
Setup slack, SS             +72.4 ps    +75.8 ps
Hold slack, FF              +7.4 ps     +13.7 ps
IR drop, VDD / VSS          0.53%       0.68% / 0.72%
Power, block at full load   59.9 mW     60.1 mW
Lines covered               99.76%      100%
Branches covered            99.15%      99.44%
Mutants, all modules        24 of 30    25 of 30
Mutants, control logic      19 of 20    19 of 20
Cell area, top              8,723 um2   8,732 um2
==========================  ==========  ==========

The worst setup path runs from a release-queue pointer of slice 2's
steering to its parking table's blocker flags. The worst hold path at
FF is the memory completion's valid input to its first register, and
at SS a window's refusal record to the next flop of its scan chain.

The bench now catches the reg_err capture mutant, through the rule that
``reg_rdata`` and ``reg_err`` change only in the cycle before ``reg_ack``
rises. The five survivors are listed in the pending row with the reason
that each changes no port in any legal test. Slice 0's ready after BIST
was studied on a rebuilt mutant bench: the mutation only changes the
flag when BIST starts in the last cycle of the directory clear, and
then no slice becomes ready, so no credit is returned and no request
can reach the slice. The rest are a free flag read only in a cycle that
the pipeline's stall rules out, bit 26 of a 32-bit saturating counter,
a clock gate's busy term and a wake term needed only while the gate is
already open.

The drop maps at 1.25 times peak (``make check-ir-maps``, drawn from
this run's and run S7's voltage reports by ``ir_maps.py``) are
committed as ``runs/ir_*.png``. The levels together read 1.32% on VDD
and 1.34% on VSS against 3%. ``runs/creuse_ha_final.png`` is drawn from
the routed DEF by ``flow/common/save_picture.tcl`` at 0.51 um a pixel
and reduced to 600 pixels and 256 colours with ImageMagick.

Not met: the top's mutant bar, and the rule of no overflow at global
route (19 edges, run T9).
