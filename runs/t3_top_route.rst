.. =====================================================================
.. t3_top_route.rst: top from placement to GDS
.. =====================================================================

===============================
T3: top from placement to GDS
===============================

The top of run 12 (implementation document, section 2.10) was taken
through the clock tree, routing on M1 to M7, fill and the GDS merge with
the routed slice. The tree takes the slices' insertion from their
views, so every slice register is clocked within 35 ps of the top's
mean at both corners.

Global routing first left 88 gcell edges over capacity, almost all
horizontal edges in the north band: where the SRAM wiring turns east
out of the west column, on the columns of the M5 straps, and along the
first rows over the slices' north pins. Rows kept free over those pins
brought it to 55, and a 10% routing reserve on M6 and M7 (25% before)
to 24. Each remaining edge is one track over the reserve and none over
the tracks. Detailed routing cleared every violation in five passes.

The first sign-off timing run failed three ways:

* slew of 2.43 ns at SS on the one buffer that drove all 167 constant
  output ports, mended with a tie cell for each port,
* shift-mode setup and recovery of -3.9 ns from ``reg_rst_n``, which was
  timed on ``clk`` under the one-period crossing bound and now has a
  bound of one register-clock period in shift,
* shift-mode removal of -14.8 ps at the core reset synchronizer, since
  the flow had dropped hold on the resets.

The figures before and after are listed below.

=============================  ==============  ==============
Figure                         First run       Final run
=============================  ==============  ==============
Items failing (timing, elec.)  15              0
Setup slack                    -3.90 ns        +78.8 ps
Hold slack                     n/a             +7.3 ps
Global-route overflow          88 edges        24 edges
DRC after detailed routing     n/a             0
=============================  ==============  ==============

Not met: the rule of no overflow at global route, by 24 edges. The
lower spill SRAM is clocked 133 ps after the registers' mean, since its
clock buffer stands in the nearest row. The worst hold slack (+7.3 ps)
is into that SRAM, whose view is typical only, so it is an estimate.
