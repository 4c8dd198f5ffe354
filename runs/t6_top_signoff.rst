.. =====================================================================
.. t6_top_signoff.rst: whole sign-off run of the top
.. =====================================================================

===================================
T6: whole sign-off run of the top
===================================

The routed top of run T5 was given to the sign-off command whole. The
checks that had finished when the figures were taken are listed below
with their lines from the log::

    PASS  placement    4 of 4 items passed
    PASS  size         2 of 2 items passed
    FAIL  structure    4 of 6 items passed
          fail constant_output: 167 constant outputs not listed
          fail unread_input: 213 unread inputs not listed
    PASS  grid, design, lvs, equiv, rtl, parasitics, electrical, slack,
          corners, macros, coverage, routing, bench, power, ir,
          exceptions, constrained, clocks, sdc, gatesim, drc
    FAIL  crossings    10 of 11 items passed
          fail reset/rst_n: rst_n to access_reset: stage 1 of 2
          (access_reset) must feed one flip-flop of its own clock and
          nothing else

The constant outputs and unread inputs are the interface's reserved
and ignored fields, now listed under ``[[allow]]`` with that reason; a
structure-only run then passed 7 of 7.

The crossing fault is real in the netlist's structure. Each
``rst_sync`` ends in ``reset = scan_en ? !pin : stage3`` so that the
tester holds reset in shift. With ``scan_en`` low the pin is logically
cut off, but synthesis merged the multiplexer with the first unit reset
logic into an OA222, and the search follows the pin through it to the
unit reset registers. The exceptions check also asked for evidence for
the scan-port multicycle paths; every bench run now moves ``scan_in``
at random with ``scan_en`` low and passes.

Not finished when the figures were taken: mutants (taken from run V1
instead) and the levels check.
