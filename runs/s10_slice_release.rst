.. =====================================================================
.. s10_slice_release.rst: slice sign-off at the release bars
.. =====================================================================

==========================================
S10: slice sign-off at the release bars
==========================================

After run S9 the slice was given to the sign-off command whole once
more at commit ``316fd0d``, with ``--release`` and a folder of its own
(``build/signoff/ha_slice.release``). A release counts only the design's
own bench, which for the slice is the top's bench, and fails any open
item. The slice has none, and the run passed::

    PASS  mutants      2 of 2 items passed, 2953 s
          all: 90 % (at least 85), 27 of 30 caught (2 others proved equivalent)
          control: 90 % (at least 70), 18 of 20 caught
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS ha_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

The record check compared the run's figures with those that run S9
wrote and found all 20 within their bounds. The survivors are those of
run V2: the root gate's busy flag held high, one tracker's way flag
held valid and slot 1's restart flag of the input queue over all
modules, and one bit of the directory clear counter and a slice's BIST
done held high in control logic. The run shared the machine with the
top's whole run T12, so its times are longer than those of run S9.
