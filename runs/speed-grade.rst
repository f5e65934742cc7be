Speed grade at 1 GHz, release 1.4
=================================

The 1 GHz grade is the base revision built again at a 1.000 ns core clock,
as ``lqm_slice_1ghz`` and ``lqm_top_1ghz``, with the fix's RTL patch in the
top and everything else of the floorplan, pins, clock and scan plans from
900 MHz (Itapua-LQM plan, section Speed grade at 1 GHz). ``make grade-slice``
and ``make grade-top`` run the base's flow in build folders of their own
with the grade's constraints and ``flow/settings_1ghz.tcl``. The figures
below come from the whole sign-off of both grade levels on the layouts of
commit 4d2a1df, which the clean run of that commit rebuilt byte for byte,
and from our own scripts on the same layouts; 1.3 figures come from the
release run of b51c722. "Placed" paths are timed on estimated wires with
ideal clocks, "routed" ones on the router's extraction, both by
``make grade-endpoints`` (``scripts/worst_endpoints.tcl``), whose delay runs
from the launching pin to the end and includes the setup time.

Slice paths
-----------

Moving from 1111 to 1000 ps takes 111 ps from every register path. The 20
worst endpoints of the 1.3 slice after placement hold one group of
register paths, the allocator's candidate loop, and port paths:

======================================================= ========== ========== ========== ==========
Group (start to end)                                    1.3 placed 1.3 routed 1 GHz      1 GHz
                                                                              placed     routed
======================================================= ========== ========== ========== ==========
``u_alloc.candidate`` to ``u_alloc.candidate``          938.2      950.1      848.8      846.0
``req_valid`` to the request queue's entry valid        192.7      --         170.1      --
``core_rst_n`` to ``req_credit`` (reset feed-through)   106.4      104.2      --         69.1
``req_valid`` to the entry clock gates' enables          162.0      167.1      --         133.0
successor read, lock file to waiter file read address   529.1      582.3      533.4      577.2
same-lock update, waiter file to lock file write data   587.8      608.3      595.4      648.0
``read_select`` to a lock file's read enable            743.6      949.0      740.3      893.2
======================================================= ========== ========== ========== ==========

Delays in ps; "--" where the group is not among that stage's 20 worst.
Only the candidate loop lies within 61 ps of the 1.3 placed worst (139.9 ps
of slack), so it alone gets a placement budget of its 1.3 figure less
61 ps, 877 ps. The port paths are bounded by the port budgets of
Itapua-LQM plan, section Speed grade at 1 GHz. The successor read and the
same-lock update, which the review's case G1 takes as critical, stand 350
to 410 ps from the worst in the 1.3 layouts and keep 311 and 367 ps of
slack at 1 GHz, so they get no budget of their own; the read enable path
grows 150 to 200 ps from placement to routing, mostly in hold cells at the
register file's pins, and keeps 69 ps.

Attempts on the candidate loop, each a full slice run:

1. Synthesis against 1.000 ns alone: 884.0 ps placed, 7 ps over the
   budget. Not enough.
2. Setup repair at placement with every move: 817.4 ps placed, but the
   repair's larger cells beside the west register file's pins left the
   global route one track over at (9.1, 62.7) um. Not kept.
3. Sizes and threshold swaps only, at the grade's 20 ps aim: nothing
   changed, since the loop had 83 ps of slack. Not kept.
4. Sizes and threshold swaps only, aiming at 90 ps (967 - 877):
   848.8 ps placed, 846.0 routed, no overflow. Kept
   (``place_setup_margin``).

Setup repair after the tree and on global routes aims at 20 ps in the
grade. The slice ends with +44.3 ps at SS in sign-off (worst: the reset
feed-through to ``req_credit``), +9.4 ps of hold at FF, 6.9% SLVT and
52.8% utilization.

Hold cells of the slice, by the cell figures: 392 (1.3: 403). 31 chains
hold more than two cells: 21 end at pins of two register files (16 write
data, one write address and one read enable of waiter file 1, the write
enable, write address and read enable of lock file 2), whose typical-only
view with its 10% derate asks for about 50 ps of hold at FF, and 10 at
request inputs, whose port delays count from the mean arrival while the
queue's registers sit behind clock gates (one of four cells,
``input370`` to ``g_entry[4].data[17]``). 1.3 had 29 of the same kinds.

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
   repair: 21 cells moved, the largest 31.0 um; legalization then moved
   none further than 16.6 um (1.3: 18.8 um). Kept
   (``clear_notch_after_placement``).

The move out of the notch happens before any timing is judged, so repair
and the scan order see those cells where they stand; it is reported in the
placement log, not in the legalization report.

Clock tree
----------

The grade gives the top's 1,283 ungated registers 67 leaves of our own
before the tree is built (Itapua-LQM plan, section Speed grade at 1 GHz):
sizes 1 to 23, at most 32.9 um across, 5 BUFx2, 55 BUFx6f, 6 BUFx10 and one
BUFx16f. ``make grade-leaf-swap`` clusters the grade's placement, swaps two
registers 4.48 um apart under two leaves, and clusters again::

    leaf_cluster_swap: 67 leaves before u_rsp_xbar.g_landing\[4\].u_buffer.read_select_q\[2\]$_SDFFE_PP0P_
      and u_rsp_xbar.g_landing\[4\].u_buffer.read_select_q\[8\]$_SDFFE_PP0P_ (SDFHx2_ASAP7_75t_L, 4.48 um
      apart, under two leaves) swap places, 67 after, 2 with other registers
    PASS leaf_swap_other_size: FAULT: the swap changed the leaf count from 67 to 70

The second line is the check on its bad input, a copy that clusters the
swapped placement with a leaf of 23. The count is fixed by the register
count and the leaf size, so it cannot move with placement. The same top
built first with the builder's own clustering read 66.2 and 53.8 ps of
flat skew at SS and FF; with the leaves it reads 54.0 and 32.0 ps.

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
setup slack at SS, sign-off        +50.6 ps           +44.3 ps           +140.0 ps          +76.3 ps
hold slack at FF, sign-off         +10.1 ps           +9.4 ps            +2.0 ps            +2.9 ps
hold cells (cell figures)          403                392                226                439
SLVT share (our count)             0.7%               6.9%               5.7%               4.0%
cell area, spares included         1,190.1 um2        1,201.6 um2        4,060.7 um2        4,066.6 um2
clock tree cells                   179                179                798                797
largest legalization move          6.6 um             8.1 um             18.8 um            16.6 um
flat skew, SS / FF                 --                 --                 48.9 / 39.6 ps     54.0 / 32.0 ps
flat insertion, SS / FF            --                 --                 518.9 / 333.6 ps   469.5 / 298.1 ps
power on the workload, sign-off    45.95 mW           51.00 mW           372.39 mW          413.08 mW
static IR drop, sign-off           0.321%, 2.25 mV    0.366%, 2.56 mV    1.801%, 12.61 mV   1.999%, 13.99 mV
================================== ================== ================== ================== ==================

The workload ran 10,053 ns at 1.111 ns and 9,093 ns at 1.000 ns, the same
cycles; the grade's power and IR drop take its own run's activity, with
each register file at 2.78 mW. Flat figures are from ``make flat-top`` on
each grade. The top's hold cells rose with the leaves of our own, whose
registers the repair pads more at FF than under the builder's tree
(Itapua-LQM plan, section Speed grade at 1 GHz); they stay under the
1,080 of the plan.

From the sign-off reports (``build/signoff/*_1ghz``)::

    figures: ... period_ns=1 setup_slack_ns=0.044329 hold_slack_ns=0.009384 ...          (lqm_slice_1ghz)
    figures: ... cell_area_um2=4066.6 ... power_mw=413.08 ... setup_slack_ns=0.076324 hold_slack_ns=0.002907 (lqm_top_1ghz)
    PASS  slack        48 of 48 items passed
    PASS  clocks       16 of 16 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed

Not checked or open
-------------------

- Both grade levels are not signed off: sign-off's bench, gate-level,
  coverage and mutant checks fail on the one run above, a fault of its
  simulator; the top's levels check follows the slice.
- The successor read and the same-lock update got no placement budget,
  since they are far from critical in our layouts; the review's case G1
  had them within 61 ps of the worst.
- The reset feed-through of the slice carries the mean clock latency
  twice over in its bound, as at 900 MHz, which costs it about 170 ps of
  the slice's 300 ps side.
