.. =====================================================================
.. r3_top_signoff.rst: top rebuilt with the strip gaps thinned
.. =====================================================================

==========================================
R3: top rebuilt with the strip gaps thinned
==========================================

The top was built with ``make top`` at commit ``2e22b81``, in the build
folder of run R2, whose slice and slice views it reads, and then given
to the sign-off command whole with ``--record`` after ``make views``.
Its netlist equals that of run R2, and its routed DEF that of the trial
in run R2, byte for byte. The layout flow runs on a
fixed four threads.

Layout
======

The final global route ends with no gcell edge over the reserve, and
detailed routing clears every violation in five passes (3,713, 786,
232, 46, 20, then 0). The route's last pass left one track over on one
edge, the pass after it none, and its congestion table totals 0 on every
layer. The router's own lines are kept with the tool notes (Tools,
section 4).

The incremental routes after the repairs, which detailed routing does
not follow, end 4 edges over, at the band corner over the spill column
and where the SRAM wiring leaves the column.

Sign-off
========

The verdict is SIGNOFF OPEN, on the top's mutants alone, with the same
five survivors as in runs T11 to T13::

    PASS  slack        63 of 63 items passed, 821 s
    PASS  lvs          7 of 7 items passed, 1409 s
    PASS  coverage     3 of 3 items passed, 3024 s
    PASS  bench        16 of 16 items passed, 3036 s
    PASS  power        4 of 4 items passed, 3110 s
    PASS  gatesim      24 of 24 items passed, 3630 s
    PASS  ir           2 of 2 items passed, 3768 s
          drop/VDD  0.59571 % (at most 1.7), 4.17 mV at clkbuf_leaf_179__13468_ (179.01, 208.17)
          drop/VSS  0.64986 % (at most 1.7), 4.55 mV at clkbuf_4_6__f__13468_ (190.242, 212.22)
    PASS  drc          3 of 3 items passed, 5110 s
    OPEN  mutants      1 of 2 items passed, 5164 s
          fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)
    PASS  levels       1 of 1 items passed, 0 s
    N/A   record       20 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN creuse_ha (not signed off): 28 passed; open: mutants; not applicable: frozen, antenna, rebuilt, faults, record

The record check compares nothing in a run with ``--record``. The
figures it wrote replace those of run T13, which the committed files no
longer build (run R1).

===============================  ===========  ===========
Figure                           T13          R3
===============================  ===========  ===========
Top cells, synthesized           38,265       38,099
Top cells, routed                47,233       46,918
Hold buffers                     1,915        1,576
Standard-cell area               8,426 um2    8,403 um2
Signal wire length               625,975 um   615,408 um
Global-route edges over          21           0
Setup slack, SS (sign-off)       +65.2 ps     +97.5 ps
Hold slack, FF (sign-off)        +6.5 ps      +11.6 ps
IR drop, VDD / VSS               0.72/0.84%   0.60/0.65%
Power, block at full load        60.2 mW      60.0 mW
Mutants, all / control           25 / 19      25 / 19
===============================  ===========  ===========

The worst setup path now runs from the memory completion input
``mc_cpl_data`` to the completion's tracker register, against the
port's budget, and the worst hold at FF is again the staged write data
of spill SRAM 1, where each input needs about 50 ps of hold. The hold
count of T13 is taken from its record, which counted hold buffers and
delay cells together, and that of R3 counts the cells that hold repair
added.

What is open
============

The mutants stay open for the reason in ``signoff/pending`` (a fault
of the command's proofs, tried again here at version 1.6d). The own
checks on these netlists are run F5.
