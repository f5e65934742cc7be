Second whole sign-off of the top
================================

The first whole run of ``lqm_top`` (layout of commit e6adba0) failed on
gate-level simulation, DRC, structure, crossings, levels and record. This
round fixed the two that needed the design or the layout to change, rebuilt
the top with its new power grid, and ran both levels whole again.

Gate-level simulation
---------------------

Every run from the all-ones start, and on the final netlist every run from
the second random start, stopped at time 0 on a slice self-check::

    [0] %Error: lqm_slice_req_queue.sv:111: Assertion failed in lqm_tb.dut.u_u_slice5.u_req_queue
    [0] %Error: lqm_slice_waiter_alloc.sv:82: Assertion failed in lqm_tb.dut.u_u_slice6.u_pipe.u_alloc

The simulator sees a rising clock edge at time 0, while the netlist's clock
buffers settle from their start values. The checks were guarded by the
registered reset and the port reset, and a random start can set both high
before the testbench's reset has reached the slice. The checks now start
only after an edge that has seen the registered reset low, a flag whose
initial value (0) a random start does not overwrite. The flag feeds nothing
but checks, so synthesis drops it and the slice netlist is unchanged.

Rebuilt on the old final netlist, the failing runs (busy from all ones and
from the second seed, directed from the second seed) passed. The reset
feed-through assertion, which shares the guard, still fails at the reset's
release on an RTL copy whose credit pulse is set during reset.

DRC
---

The first run found 121 markers of V1.S.3 (corner-to-corner spacing of
30 nm between two V1 cuts with no M2 end cap) in the fifth of the die that it
checks. Running the deck's two V1 corner rules over the whole routed top with
KLayout found 132 on the layout of the new grid, every one in a column under
an M5 strap. Each pair was a rail via of the grid (three cuts under the
strap, on the M1 rail at a row edge) and a signal via on the first M2 track
beside it, 27 nm apart corner to corner. The top had M1 rails only, joined
straight to M5, so no M2 rail kept the router's wires off the row edge. The
slice, whose DRC was clean, has M2 rails as well.

The top now has M1 and M2 rails joined to each other and the M2 rails joined
to M5, as in the slice. The same whole-die run of the V1 rules then found no
V1.S.3, and five V1.S.4 markers inside library cells, a rule that stock
blocks also break.

================================ =============== ===============
Top layout                       M1 rails only   M1 and M2 rails
================================ =============== ===============
V1.S.3 markers, whole die        132             0
flow setup slack at SS           +100 ps         +54 ps
flow hold slack at FF            +8.3 ps         +8.2 ps
global route overflow            0               0
router violations                0               0
top's own clock skew at SS       46.8 ps         30.2 ps
flat skew through the hierarchy  90.1 ps         85.7 ps
flat insertion delay             544 ps          526 ps
SLVT share of the top's cells    1.5%            5.4%
================================ =============== ===============

The M2 rails take tracks that setup repair used, so the top has less setup
slack and more SLVT cells, both well inside their limits.

Whole runs
----------

The slice's whole run on the frozen RTL (commit 72f639c, layout unchanged
from commit e6adba0) gave SIGNOFF PASS with the same figures as before. The
top's whole run on its rebuilt layout (commit e49c360, the grid of commit
1e64cdb) then gave SIGNOFF PASS, and was recorded in ``runs/signoff.csv``::

    PASS  gatesim      20 of 20 items passed, 580 s
    PASS  slack        48 of 48 items passed, 432 s
    PASS  ir           2 of 2 items passed, 990 s
    PASS  drc          3 of 3 items passed, 2052 s
            note: the deck ran on 461 of the die's 2304 windows; --seed draws others
            note: 235906 markers lie in 16 rules that stock blocks break too, and are not judged
    PASS  levels       1 of 1 items passed, 0 s
    figures: ... power_mw=372.63 period_ns=1.111 setup_slack_ns=0.085772 hold_slack_ns=0.007255 ...
    SIGNOFF PASS lqm_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

A first attempt of the same run was stopped after gatesim passed, since the
rows that it had left in ``signoff/pending`` (gatesim, drc, record) must go
once nothing fails under them. The run used 12 cores and took 35 minutes,
DRC most of it.

=========================== ================= =================
Top, sign-off               first whole run   this run
=========================== ================= =================
layout                      e6adba0           e49c360
setup slack at SS           +135.7 ps         +85.8 ps
hold slack at FF            +3.3 ps           +7.3 ps
IR drop VDD / VSS           1.72% / 1.66%     1.52% / 1.80%
supplies fed at             every M9 strap    the bump map
V1.S.3 markers (sampled)    121               0
gatesim runs passed         0 of 20           20 of 20
verdict                     FAIL (6 checks)   PASS
=========================== ================= =================

Our own checks (``make own-checks``) on the same layouts all passed: scan
shift through all ten chains, no unknown control output in 3604 samples of
the four-state reset run, flat insertion 526 ps and skew 85.7 ps at SS
against 595 and 100 ps, flat hold slack from +7.0 ps, SLVT 0.8% of the
slice's cells and 5.4% of the top's, slice utilization 53.3%. Each was run
once more on its bad input from ``tests/cases`` and failed there.

Left as they are: DRC judges a fifth of the top's windows, so the other
four fifths are covered only by the whole-die V1 run above, not by the full
deck. The flat skew of 85.7 ps leaves 14 ps to its limit, because the slices'
clock pins arrive 20 to 50 ps earlier than their timing views ask for. The
top's hold margin at FF is +7.3 ps.
