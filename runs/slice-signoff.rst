Whole sign-off of the slice
===========================

The whole sign-off of ``lqm_slice`` ran three times on the routed slice of
commit e6adba0, first with the bench of commit 4ab6896. The first run passed every check
but ``record``, which needs a row in ``runs/signoff.csv``. The second, with
``--record``, wrote that row and ended in SIGNOFF PASS.

A third run, on the RTL of commit 88ea6c1 with the slice's
reset feed-through assertion, gave SIGNOFF PASS again with the same figures.

Report lines of the second run::

    PASS  equiv        6 of 6 items passed, 30 s
    PASS  lvs          7 of 7 items passed, 45 s
    PASS  routing      5 of 5 items passed, 133 s
    PASS  crossings    2 of 2 items passed, 144 s
    PASS  rtl          6 of 6 items passed, 144 s
    PASS  slack        36 of 36 items passed, 294 s
    PASS  ir           2 of 2 items passed, 525 s
    PASS  coverage     3 of 3 items passed, 543 s
    PASS  gatesim      20 of 20 items passed, 677 s
    PASS  drc          3 of 3 items passed, 716 s
    PASS  mutants      2 of 2 items passed, 750 s
    SIGNOFF PASS lqm_slice: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

================================== =============
Figure                             Value
================================== =============
setup slack, SS                    +62.4 ps
hold slack, FF                     +6.5 ps
synthesized cells                  5,982
placed cell area                   1,232 um2
die                                54.11 x 105.30 um
power on the workload              45.96 mW
static IR drop                     0.33% (limit 0.5%)
================================== =============

Notes that the run printed and that we take as given: the register files are
black boxes in DRC and LVS, since the kit has no layout for them; ASAP7 has no
LVS deck, so the GDS's metal and vias were traced to the cells' pins; and the
register files' power is only what their Liberty and the limits' 2.5 mW per
instance state, so power and IR drop are estimates. Timing of paths through
the register files rests on their typical-only view with a 10% derate.

The three control mutants that survive are those listed in the mutant record.
The slice's worst setup path is the bounded reset feed-through to
``req_credit``, and its worst hold path has 6.5 ps, which leaves little of the
4 to 6 ps that flat timing of a block is known to lose against its own run.
The flat timing of the whole hierarchy read +5.7 ps at FF.
