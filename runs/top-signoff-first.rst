First whole sign-off of the top
===============================

The first whole run of ``lqm_top`` (layout of commit e6adba0, the old power
grid, 58 minutes on four cores) passed 24 checks and failed six::

    FAIL  structure    4 of 6 items passed, 34 s
    FAIL  crossings    1 of 2 items passed, 307 s
    FAIL  gatesim      0 of 20 items passed, 1200 s
    FAIL  drc          3 of 4 items passed, 3506 s
            fail rule/V1.S.3: 121 of 'Min. corner-to-corner spacing between two V1 instances' at (73.64, 191.45), (84.35, 132.86), (79.04, 136.87) and 118 more; stock blocks have none
    FAIL  levels       0 of 1 items passed, 0 s
    ERROR record       0 of 1 items passed, 0 s
    SIGNOFF FAIL lqm_top (not signed off): 24 passed; failed: gatesim, structure, crossings, drc, levels, record

Slack, clocks, electrical, constraints, exceptions, equivalence, the RTL
comparison, routing, grid, LVS, power, coverage, mutants, the bench and the
goals all passed, with setup +135.7 ps at SS and hold +3.3 ps at FF.

================ ===================================================== =========================================
Check            Cause                                                 Fix
================ ===================================================== =========================================
structure        the response word's zero bits 127:104 and the         ``[[allow]]`` entries with the interface's
                 ignored request bits 127:100 and ``apb_paddr[1:0]``   reason, in ``signoff/lqm_top.toml``
crossings        no ``[[crossing]]`` entries: the enable and           synchroniser, reset and qualified entries
                 handshake synchronizers, the core-in-reset flag, and  with their reasons (not yet confirmed by a
                 the seed, base and count holding registers            whole run)
gatesim          the slices' RTL self-checks fire at time 0 in every   open: the checks need a guard that a
                 run from all-ones and random starts, before reset     random start cannot satisfy
                 has acted
drc              121 V1 corner-to-corner spacing markers, all in the   open: to be found in the router's vias at
                 elbow between x = 73 and 85 um                        the elbow, on the new grid's layout
levels           the slice's passing run was on the RTL before its     the slice's whole run repeated on the
                 reset feed-through assertion                          current RTL, SIGNOFF PASS
record           no row for the top in ``runs/signoff.csv``            a passing run with ``--record``
================ ===================================================== =========================================

The run noted that the multicycle-like bound of two periods on the slices'
reset feed-through (``constraints/lqm_top.sdc``) needs the project's proof or
assertion. The slice now asserts, at every edge of a reset release, that the
gates' other inputs are low, and the assertion was seen to fail on an RTL copy
whose credit pulse is set during reset.
