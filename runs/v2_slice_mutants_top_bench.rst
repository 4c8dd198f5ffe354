.. =====================================================================
.. v2_slice_mutants_top_bench.rst: slice mutants caught by the top bench
.. =====================================================================

==============================================
V2: slice mutants caught by the top's bench
==============================================

The slice is tested where it stands, by the top's bench, and the
slice-level bench counts as an extra bench, which a release does not
count. In run S8 the top's bench alone caught only 18 of the slice's 30
mutants over all modules (60%, bar 85%) and 16 of 20 in control logic
(80%, bar 70%). The thirteen that only the slice-level bench caught
all needed a slice's pools filled to chosen entries, which the top's
runs never did: a Comp read from the wrong response entry, the escape
tracker and the escape response entry, a victim tag or way written to
the wrong entry, a forward to agent 26, a clean owner reported dirty,
a victim judged Unique, a tracker's wait for its forwards, and the
choice of the one Comp sent a cycle.

The top's bench gained a memory model that can hold completions and
release them by slice and tracker, agents that can hold back CompAck
and SnpResp, and a reference-model check that no Comp repeats the tag
of a grant still waiting for its CompAck and that a slice never has a
sixteenth such grant (the escape response entry serves only Comps that
take none). Three existing runs gained scenarios on slice 0:

* ``stream``: fifteen reads fill the normal response entries, a
  sixteenth waits and an Evict still gets its Comp; then reads fill all
  trackers but two and an Evict right behind a read takes the escape
  tracker,
* ``victims``: one set held in response entries while a dirty-owner
  victim sits in a high tracker, and a further miss into the set must
  snoop none of its lines,
* ``collide``: fifteen forward entries wait on held SnpResps, one for a
  clean owner, and a miss whose victim has a single owner sends its
  forward from the escape entry.

The workload and latency runs did not change, and their figures are the
same. The slice's configuration without its extra bench was then given
to the sign-off command with ``--only mutants`` (the same draw)::

    PASS  mutants   all: 90 % (at least 85), 27 of 30 caught (2 others proved equivalent)
                    control: 90 % (at least 70), 18 of 20 caught

====================================  ==========  ==========
Top's bench alone, slice mutants      S8          V2
====================================  ==========  ==========
All modules                           18 of 30    27 of 30
Control logic                         16 of 20    18 of 20
Top's bench runs at RTL, together     5.8 s       6.2 s
====================================  ==========  ==========

Three survivors over all modules and two in control logic remain. Two
were also survivors of run S8 with both benches: the root gate's busy
flag held high (power only) and one tracker's way flag held valid. The
third, slot 1's restart flag of the slice's input queue, makes the slice
refuse a replayed request once more as a later request, and the top
offers it again in the same order, so only the timing changes, which
the specification does not bound. In control logic, one bit of the
directory clear counter survives as in run S8, and a slice's BIST done
held high is hidden at the top, which reads the slices' done only after
its own march of the spill SRAMs, of the same length, has ended. The
runs of the top's bench on both netlists passed (gate-level simulation,
24 of 24 items, in the scratch build of this run).

The slice's whole run S9 at the same files confirms the figures. With
both benches it catches 28 of 30 and 19 of 20, and it notes 90.0% in
each draw for the top's bench alone, which is what binds at a release.
