Speed grade at 1 GHz, release 1.4
=================================

The 1 GHz grade is the base revision built again at a 1.000 ns core clock,
as ``lqm_slice_1ghz`` and ``lqm_top_1ghz``, with the fix's RTL patch in the
top and the floorplan, pins, clock and scan plans of 900 MHz (Itapua-LQM
plan, section Speed grade at 1 GHz). ``make grade-slice`` and ``make
grade-top`` run the base's flow in build folders of their own with the
grade's constraints and ``flow/settings_1ghz.tcl``. The figures below come
from the whole sign-off of both grade levels on the layouts of commit
e72c056 in the working build, and from our own scripts on the same
layouts; 1.3 figures come from the release run of b51c722. No clean run of
the grade is on record yet: one of commit 4d2a1df signed off ``lqm_slice``
and ``lqm_top`` in a fresh checkout and was then stopped, since the two
changes below made its grade layouts old. "Placed" paths are timed on
estimated wires with ideal clocks, "routed" ones on the router's
extraction, both by ``make grade-endpoints`` (``scripts/worst_endpoints.tcl``),
whose delay runs from the launching pin to the end and includes the setup
time.

.. image:: lqm_top_1ghz_final.png
   :width: 220

The routed grade top (``build/lqm_top_1ghz/final.png``, written by ``make
grade-top`` with ``flow/common/image.tcl``).

Slice paths
-----------

Moving from 1111 to 1000 ps takes 111 ps from every register path. The 20
worst endpoints of the 1.3 slice after placement hold one group of
register paths, the allocator's candidate loop, and port paths:

======================================================= ========== ========== ========== ==========
Group (start to end)                                    1.3 placed 1.3 routed 1 GHz      1 GHz
                                                                              placed     routed
======================================================= ========== ========== ========== ==========
``u_alloc.candidate`` to ``u_alloc.candidate``          938.2      950.1      848.8      830.6
``req_valid`` to the request queue's entry valid        192.7      --         170.1      --
``core_rst_n`` to ``req_credit`` (reset feed-through)   106.4      104.2      --         71.3
``req_valid`` to the entry clock gates' enables          162.0      167.1      --         131.4
successor read, lock file to waiter file read address   529.1      582.3      533.4      594.5
same-lock update, waiter file to lock file write data   587.8      608.3      595.4      642.7
``read_select`` to a lock file's read enable            743.6      949.0      740.3      834.9
======================================================= ========== ========== ========== ==========

Delays in ps; "--" where the group is not among that stage's 20 worst.
Only the candidate loop lies within 61 ps of the 1.3 placed worst (139.9 ps
of slack), so it alone gets a placement budget of its 1.3 figure less
61 ps, 877 ps. The port paths are bounded by the port budgets of
Itapua-LQM plan, section Speed grade at 1 GHz. The successor read and the
same-lock update, which the review's case G1 takes as critical, stand 350
to 410 ps from the worst in the 1.3 layouts and keep 356 and 283 ps of
slack at 1 GHz, so they get no budget of their own. The read enable path
grows about 100 to 200 ps from placement to routing, mostly in hold cells
at the register file's pins, and keeps 123 ps.

Attempts on the candidate loop, each a full slice run:

1. Synthesis against 1.000 ns alone: 884.0 ps placed, 7 ps over the
   budget. Not enough.
2. Setup repair at placement with every move: 817.4 ps placed, but the
   repair's larger cells beside the west register file's pins left the
   global route one track over at (9.1, 62.7) um. Not kept.
3. Sizes and threshold swaps only, at the grade's 20 ps aim: nothing
   changed, since the loop had 83 ps of slack. Not kept.
4. Sizes and threshold swaps only, aiming at 90 ps (967 - 877):
   848.8 ps placed, no overflow. Kept (``place_setup_margin``).

Setup repair after the tree and on global routes aims at 20 ps in the
grade.

Slice hold and scan_out
-----------------------

Our four-state reset check on the routed netlists failed on the first
grade: the slice's chain ended at a request queue data register, which no
reset clears, so ``scan_out[7:0]`` stayed unknown. The base's chains end at
cleared registers by the chance of placement. The stitching now keeps for
last the clock group whose cleared register lies nearest ``scan_out`` and
ends the chain at that register, where the nearest-first order would end
elsewhere; the 900 MHz chains, and so their layouts, are unchanged. The
grade's slice chain now ends at ``u_rsp_queue.out_data[1]``.

That slice then read +5.8 ps of hold at FF in sign-off against the grade's
6.5 ps, where the router read +8.0 ps. The worst ends were request inputs
into the queue's data registers. Sign-off counts port delays from the
register nearest the mean arrival on its own extraction (here
``u_alloc.candidate[13]`` at 88.7 ps), the router from one picked on
estimated wires. Attempts:

1. Hold repair to 11 ps in place of 8 at the tree and on global routes:
   the router read +6.5 ps after detailed routing and sign-off +4.6 ps.
   Dropped.
2. One more hold repair on the extracted wires with the constraints read
   again there, to 8 ps, as the top has done since 1.1
   (``slice_routed_hold_margin``): router +8.8 ps, sign-off +7.9 ps. Kept.

The slice ends with +45.1 ps at SS in sign-off (worst: the reset
feed-through to ``req_credit``), +7.9 ps of hold at FF, 8.3% SLVT and 53.0%
utilization.

Hold cells of the slice, by the cell figures: 473 (1.3: 403). 47 chains
hold more than two cells: 45 end at pins of the register files (25 write
data of waiter file 0, 18 of them of four cells, 14 write data of waiter
file 1, the write enable and write address of both waiter files and two
write addresses of lock file 2), whose typical-only view with its 10%
derate asks for about 50 ps of hold at FF, and two at request inputs
(``input376`` to ``g_entry[3].data[23]``, ``input379`` to
``g_entry[0].data[32]``), whose port delays count from the mean arrival
while the queue's registers sit behind clock gates. 1.3 had 29 of the same
kinds.

Top placement and the notch
---------------------------

The first grade top stopped at legalization: a cell moved 31.2 um. The
global placer had left 14 cells of landing buffers 6 and 7, the reset
gates in front of their ``land_q`` registers and one register, up to 31 um
inside the notch, the placer stopping at 10% overflow with them on blocked
ground. Attempts:

1. Global placement to 5% overflow: the same cells, 28.4 um. Not kept.
2. Moving every cell that overlaps the notch straight out over the nearer
   edge right after global placement, before the scan stitching and
   repair. Kept (``clear_notch_after_placement``).

The move out of the notch happens before any timing is judged, so repair
and the scan order see those cells where they stand; it is reported in the
placement log, not in the legalization report. On the three grade
netlists built since, it moved 21 cells up to 31.0 um, 32 up to 41.3 um
and, on the final one, 23 up to 20.4 um. Legalization then moved no cell
further than 18.8 um (1.3: 18.8 um).

Clock tree
----------

The grade gives the top's 1,283 ungated registers 67 leaves of our own
before the tree is built (Itapua-LQM plan, section Speed grade at 1 GHz).
On the final top they hold 1 to 23 registers and span up to 56.0 um, one
leaf over 22 um: 5 BUFx2, one BUFx3, 51 BUFx6f and 10 BUFx10. ``make
grade-leaf-swap`` clusters the grade's placement, swaps two registers
3.73 um apart under two leaves, and clusters again::

    leaf_cluster_swap: 67 leaves before g_channel\[0\].u_ingress.ready_q$_SDFF_PP0_ and
      g_channel\[1\].u_ingress.ready_q$_SDFF_PP0_ (SDFHx1_ASAP7_75t_L, 3.73 um apart, under two
      leaves) swap places, 67 after, 2 with other registers
    PASS leaf_swap_other_size: FAULT: the swap changed the leaf count from 67 to 70

The second line is the check on its bad input, a copy that clusters the
swapped placement with a leaf of 23. The count follows from the register
count and the leaf size alone, so it cannot move with placement. Flat skew
at SS and FF read 66.2 and 53.8 ps on the first grade top, built with the
builder's own clustering, and 54.0 / 32.0, 81.8 / 47.4 and 72.0 / 45.7 ps
on the three tops built with the leaves since; each of these had a netlist
of its own, so the figures do not isolate the leaves.

Bench at 1.000 ns
-----------------

Sign-off ran every bench run of the grade at 1.000 ns; 15 of 16 pass on
the RTL of each level. ``reset_sweep`` seed 4 fails on the RTL and both
netlists::

    [208378.250 ns] MISMATCH: req ready 11, rsp valid 00 while core_rst_n is low
    [214693.217 ns] case both reset swept over an ERR_COUNT read FAILED

Both resets fell in the time step of a core edge. The bench places every
reset edge at least 3 ps from any clock edge, from
``longint'($realtime * 1000.0)``; the simulator that sign-off builds the
bench with (Verilator 5.046) evaluates that expression in whole ns, 1000
at 1.250 ns, where our simulator gives 1250 and a real temporary gives
1250 in both. The guard therefore does nothing under sign-off. At 1111 ps
the random waits of the sweep (50 to 1049 ps after an edge) never reach the
next edge; at 1000 ps a wait of exactly 1000 ps does. The monitor then
samples the reset low beside the old ready. This is a fault of sign-off's
simulator, not of the design: ``make grade-bench`` runs all 12 grade runs
on the RTL in our simulator at 1.000 ns, and this one on both routed
netlists, and all pass; on an RTL copy whose egress valid has no reset it
fails. The bench stays as it is (its copy is kept equal to the released
one), so the bench, gate-level, coverage and mutant checks of both grade
levels, and the top's levels check, stand in signoff/pending with reasons
starting ``tool:``. A real temporary for ``$realtime`` in the bench's
``near_edge`` would give the guard back under sign-off.

1.3 against the grade
---------------------

================================== ================== ================== ================== ==================
Figure                             slice 1.3          slice 1 GHz        top 1.3            top 1 GHz
================================== ================== ================== ================== ==================
setup slack at SS, sign-off        +50.6 ps           +45.1 ps           +140.0 ps          +110.0 ps
hold slack at FF, sign-off         +10.1 ps           +7.9 ps            +2.0 ps            +4.4 ps
hold cells (cell figures)          403                473                226                177
SLVT share (our count)             0.7%               8.3%               5.7%               7.1%
cell area, spares included         1,190.1 um2        1,217.0 um2        4,060.7 um2        4,118.9 um2
clock tree cells                   179                197                798                795
largest legalization move          6.6 um             8.1 um             18.8 um            18.8 um
flat skew, SS / FF                 --                 --                 48.9 / 39.6 ps     72.0 / 45.7 ps
flat insertion, SS / FF            --                 --                 518.9 / 333.6 ps   511.9 / 321.1 ps
power on the workload, sign-off    45.95 mW           51.03 mW           372.39 mW          413.34 mW
static IR drop, sign-off           0.321%, 2.25 mV    0.366%, 2.56 mV    1.801%, 12.61 mV   2.000%, 14.00 mV
================================== ================== ================== ================== ==================

The workload ran 10,053 ns at 1.111 ns and 9,093 ns at 1.000 ns, the same
cycles; the grade's power and IR drop take its own run's activity, with
each register file at 2.78 mW. Flat figures are from ``make grade-flat``.

From the sign-off reports (``build/signoff/*_1ghz``)::

    SIGNOFF FAIL lqm_slice_1ghz (not signed off): 24 passed; failed: record; open: bench, coverage, mutants, gatesim
    figures: ... cell_area_um2=1217 ... setup_slack_ns=0.045075 hold_slack_ns=0.007854 ...
    SIGNOFF FAIL lqm_top_1ghz (not signed off): 24 passed; failed: record; open: bench, coverage, mutants, gatesim, levels
    figures: ... cell_area_um2=4118.9 ... power_mw=413.34 ... setup_slack_ns=0.11002 hold_slack_ns=0.004374 ...

(``record`` fails outside a ``--record`` run, as on every level before
its figures are in runs/signoff.csv.)

Since this record
-----------------

The bench now passes ``$realtime`` through a ``realtime`` variable before
scaling it (commit 21415ce), and ``reset_sweep`` seed 4 passes in both
simulators, so the ``tool:`` rows above are gone from signoff/pending. The
activation change of release 1.4 gave the grade top, like every top, a new
layout; its figures are in the run record of the activation repair and in
the clean run of release 1.4.

Not checked or open at this record
----------------------------------

- Both grade levels are not signed off: sign-off's bench, gate-level,
  coverage and mutant checks fail on the one run above, a fault of its
  simulator; the top's levels check follows the slice.
- No clean run of the grade's final commit and no release run; release
  1.4 is not on record.
- The successor read and the same-lock update got no placement budget,
  since they are far from critical in our layouts; the review's case G1
  had them within 61 ps of the worst.
- The reset feed-through of the slice carries the mean clock latency in
  its bound, as at 900 MHz, which costs it about 170 ps of the slice's
  300 ps side.
- One leaf of ungated registers spans 56 um; the clustering bounds the
  count, not the span.
