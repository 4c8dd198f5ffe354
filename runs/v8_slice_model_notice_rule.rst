.. =====================================================================
.. v8_slice_model_notice_rule.rst: slice bench model made exact
.. =====================================================================

================================================
V8: the slice bench's model judges cycle 6 alone
================================================

Run V7 left two weaknesses in the slice bench. Its reference model
accepted a verdict that fitted any of three views of the pools and lines
(every notice taken, the exact view of cycle 6, or every retirement of
the last six cycles undone), so a slice that gave a line refusal in
place of a retry for a blocker retiring in cycle 6 was found only by the
refusals run and by 10 of 100 random seeds. Under the four-state
simulator the random traffic also depended on the simulator's seed.

Cause and fix
=============

The six-cycle view was the one that let the faulty line refusal pass:
with the blocker's retirement undone, a line refusal naming it looks
right. The model now judges each verdict against the exact view of cycle
6 alone, and a retry against the holders that retired in cycles 6 to 8,
as before. It also checks the rule of specification 4 directly: a line
refusal never names a blocker after that blocker's retire notice. A
tracker counts as taken again only by a later accepted request of the
same set, and a response entry only by a tracker's move to it, so the
check needs no knowledge of which tracker the slice gave each request.
A notice in the cycle of the verdict is allowed.

The four-state simulator gives each process its own generator, and only
the bench's main process was seeded from ``+seed``. The port driver,
which draws memory, snoop and CompAck delays, is now seeded from
``+seed`` at its first clock edge. The two-state simulator has one
generator, so its draws change too, and every run below was made again.

Runs
====

The runs below were made with the sign-off's two-state options and with
the four-state simulator on the RTL of commit ``40f5943``, which this
change leaves as it is.

==================================================  ===========  ===========
Runs                                                Run V7       This run
==================================================  ===========  ===========
two-state, the eleven sign-off runs                 11 pass      11 pass
two-state, random seeds 1 to 100                    100 pass     100 pass
two-state, random seeds 101 to 2,000                1,900 pass   1,900 pass
four-state, random seeds 1 to 100                   300 pass     100 pass
four-state, nine directed runs                      27 pass      27 pass
four-state, seeds 1 to 20 with ``+trace``, output   not run      same
compared over simulator seeds 1 to 3
==================================================  ===========  ===========

Run V7 made its four-state random runs with simulator seeds 1 to 3. This
run made them with simulator seeds 1 and 5, whose outputs were the same
for every seed, and the directed runs with simulator seeds 1 to 3. With
the bench of commit ``40f5943`` the outputs of seeds 1 to 3 differed
between simulator seeds 1 and 2.

The same fault as in run V7 was planted in a scratch copy of the
directory pipeline (the cycle-6 term dropped from the retry decision):

==================================================  ===========  ===========
Fault: line refusal in place of a cycle-6 retry     V7 model     This model
==================================================  ===========  ===========
sign-off runs that fail                             1 (refusals) 5 (refusals,
                                                                 spacing, reset,
                                                                 both random)
random seeds 1 to 100 that fail                     10           100
==================================================  ===========  ===========

A typical line from the new check on the faulty copy::

    ERROR 642000 cycle 546: line refusal of line 0x00054f479 names blocker 0x02, whose retire notice came at cycle 544

The slice's sign-off with this bench is part of run R8.
