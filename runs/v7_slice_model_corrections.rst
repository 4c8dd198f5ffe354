.. =====================================================================
.. v7_slice_model_corrections.rst: slice bench model against the spec
.. =====================================================================

=================================================
V7: the slice bench's reference model corrected
=================================================

The slice bench's random run failed for seeds that the sign-off does not
run. Under the two-state simulator with the sign-off's options, 43 of
the seeds 1 to 100 failed, and under the four-state simulator 81 of 300
runs (seeds 1 to 100, simulator seeds 1 to 3) failed, ``+seed=4`` with
simulator seeds 1 and 3 among them. Every failing seed was traced with
the slice's internal signals printed beside the model's view. Each
failure came from the reference model, and none from the RTL.

=====  =====================================  ===========================================  =========================
Cause  Check that failed                      What the slice did                           Rule
=====  =====================================  ===========================================  =========================
C1     accepted with every way tracked        evicted a way whose holder's notice came     specification 4, 6
                                              three cycles before the verdict, which the
                                              model still counted as a holder
C2     retry against an expected accept or    named the holder of the way after the        specification 4
       line refusal                           pointer, retired in cycle 8, as the blocker
C3     line refusal with another blocker      filled a way left Invalid by a WriteBack,    specification 4, 5.3
                                              which the model still counted as held
C4     line refusal matching neither view     used the exact cycle-6 view, which lies      specification 4, 6
                                              between the model's two views
C5     line refusal naming a taken tracker    named a tracker reallocated three cycles     specification 4, 5.1
                                              after its retire notice
=====  =====================================  ===========================================  =========================

C5 covers the four two-state seeds (12, 48, 80 and 99) that an earlier
diagnosis had left unexplained. Seed 12 is typical: tracker 4's retire
notice came at cycle 3903, the tracker was taken again at 3919 by a
ReadShared of line 0x2361c9, and the next request for that line was
refused at 3925 with blocker 0x04, which is correct.

The model now takes the cycle-6 view as every notice that arrived three
or more cycles before the verdict, accepts a retry naming the way holder
of a full set, accepts a retry only for a retirement in cycles 6 to 8
(stricter than the six cycles before), counts no way held by a request
whose final state is Invalid, and treats a tracker as taken only by
retirements later than three cycles before its holder was accepted. The
option that checked a victim line as held until the evicting request's
CompAck was removed. That rule was in interface 6.5 but contradicted
specification 4, where a request tracker hands only its own line to the
response entry, and every seed failed under it. Interface 6.5 now says
that such a request waits until the evicting request's grant is ready.

===================================================  ==========  ==========
Runs                                                 Before      After
===================================================  ==========  ==========
two-state, random seeds 1 to 100                     57 pass     100 pass
two-state, random seeds 101 to 2,000                 not run     1,900 pass
two-state, the eleven sign-off runs                  11 pass     11 pass
four-state, seeds 1 to 100, simulator seeds 1 to 3   219 pass    300 pass
four-state, seeds 1 to 20, simulator seeds 4 to 10   not run     140 pass
four-state, seeds 2 and 4, simulator seeds 1 to 30   43 pass     60 pass
four-state, nine directed runs, simulator seeds 1-3  not run     27 pass
===================================================  ==========  ==========

The eleven sign-off runs and random seeds 1 to 100 were run again under
the two-state simulator on the committed model, with the option removed,
and all passed. The other rows were run on the same corrections before
that removal, which does not change the default path.

Three RTL faults were planted in scratch copies to see the corrected
model fail: a wrong way blocker, an Invalid final state that keeps its
way, and a double tracker allocation. It failed 78, 100 and 100 of 100
random seeds. The model's pessimistic six-cycle view is unchanged and
looser than the specification: a slice that gave a line refusal in place
of a retry for a cycle-6 retirement was found only by the refusals run
and by 10 of 100 seeds. Under the four-state simulator the random
traffic also depends on the simulator's seed, since part of the draws
run in a process that ``+seed`` does not seed. Both are listed as
weaknesses in the README.
