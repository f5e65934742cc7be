Scan chains along the clock tree and hold margin counted once
=============================================================

Release 1.0 closed hold at the top with 5,813 hold buffers (458.5 um2, a tenth
of the top's own cell area), and 4,293 of them drove an ``SI`` pin. Chain 8
was stitched in 20 um columns by placement alone, so neighbouring flops in
the chain hung under different clock gates and leaf buffers. Walking the
routed chain, 5,931 of its 7,018 hops joined two flops on different leaf
nets, and 4,296 of those hops had a buffer. The tree step alone found 3,004
hold misses down to -34.4 ps, worst on ``SI`` pins of the response landing
buffers. On top of that, every hold repair kept 8 ps beyond the 8 ps of hold
uncertainty that the constraints already carry.

Two fixes went in at commit 63f8f4a (plan, section Scan):

* Both top chains are ordered by the net on the flops' clock pins, that is
  by clock gate, and by placement within a group. Chain 8 has 109 groups, so
  108 hops cross from one branch to another, and each of them gets a
  ``DLLx1`` lock-up latch on the launching flop's clock. Chain 9 has one
  group and no latch. The latches leave the clock while the tree is built,
  because the tree builder gave each latch a buffer of its own in the first
  try (777 core clock buffers against 536), and join their flops' leaf nets
  right after it.
* The top repairs hold with a margin just under zero after the tree and on
  global routes. The router's repair pads endpoints that meet hold narrowly
  unless the margin is below zero, and in the first try with a margin of 0
  it padded 1,092 endpoints on global routes that met hold already. Only the
  repair on the extracted routed top keeps a margin, 2 ps, and the same goes
  for the ECO's repair. One run showed that margin to be needed: sign-off
  once read 1.4 ps less hold than the router on ``apb_pwdata[9]``. In the new
  base the router's routed figure (+11.9 ps at FF) and sign-off's (+11.7 ps)
  differ by 0.2 ps. The slice keeps its 8 ps and rebuilds byte for byte as
  released.

The tree step now finds 170 hold misses (against 3,004) and adds 392
buffers. The first try, not committed, with the latches as sinks of the tree
and margin 0 everywhere, came to 4,524.5 um2 of cells and taps in the flow's report (the
goal is 4,250 um2 of cells, taps aside), with 2,123 hold buffers.

Before and after
----------------

Before is release 1.0 (the release run of 2c4cb38, whose layouts are byte
for byte those of the clean run of 068d491). After is the layouts of commit
63f8f4a. Cell area, wire length, power and slack are sign-off's figures
(``--only logic,layout,timing,gatesim,goals``), skew and insertion come from
our flat timing (``make flat-top``, ``make flat-eco``), and the cell counts
from ``scripts/top_cell_figures.tcl`` on the routed DEFs.

========================================== ============ ============ ============ ============
Figure                                     Base 1.0     Base 1.1     ECO 1.0      ECO 1.1
========================================== ============ ============ ============ ============
hold buffers                               5,813        1,080        5,846        1,196
... driving an ``SI`` pin                  4,293        230          4,296        230
... driving a ``D`` pin                    519          403          522          458
... driving another hold buffer            810          326          834          373
... driving anything else, or mixed        191          121          194          135
hold buffer area (um2)                     458.5        85.1         461.0        94.0
lock-up latches                            0            108          0            108
buffers and inverters, all                 12,620       7,815        12,763       7,983
clock tree cells                           685          725          685          725
cell area (um2, goal 4,250)                4,520.8      4,160.8      4,531.5      4,173.9
wire length (um)                           421,557      428,841      440,672      445,353
top's own power at TT, workload (mW)       4.659        4.633        4.727        4.692
tightest global-route cell at the corner   114%         115%         115%         116%
setup slack at SS (ps)                     +127.8       +126.9       +26.1        +38.9
hold slack at FF (ps)                      +7.4         +11.7        +6.9         +11.7
flat skew at SS / FF (ps)                  74.7 / 36.0  62.2 / 42.9  65.0 / 32.7  58.5 / 40.6
flat insertion at SS (ps)                  515.6        497.5        515.6        497.8
ECO cells added, moved, resized (of 644)   --           --           503          520
========================================== ============ ============ ============ ============

The top's own power is sign-off's total less what it counts for the macros,
which are the eight slices at their own sign-off runs' power (45.96 mW each).
What is left is the internal, switching and leakage power of the top's own
cells on the workload's activity. It fell by only 0.5%, because the hold
buffers on ``SI`` nets were small and their nets toggle only with their
flops. Sign-off's activity comes from a run without cell delays, so glitch
power is left out.

The corner's congestion is the global router run again on each routed
database with its detailed wires dropped (``scripts/corner_congestion.tcl``):
its tightest cell, 2.3 um square, lies at the notch's corner in every case
(85.5, 128.8 um in the new base, 84.4, 136.8 um in the ECO). The buffers that
left were spread over the elbow and the corridors, and the corner stays as
full as before, since its load is the crossbar buses turning from the elbow
into both corridors. The detailed router closed it without violations in
both revisions.

Chain 8 hop by hop in the new base: 5,341 hops stay on one leaf (8 of them
with a buffer), 108 cross branches through a latch, and 1,561 cross leaves
inside a group, where the gate's or the root's flops hang under several leaf
buffers. 240 of those have a buffer. A latch at every leaf change would cost
far more than those buffers (see the design review, L1).

Skew at FF rose from 36.0 to 42.9 ps, within the 75 ps share, while skew at
SS fell by 12.5 ps. The tree has 40 more cells (584 core clock buffers at
the tree step against 536), which was not traced further.

Pictures of the notch corner
----------------------------

Both pictures show the elbow (shaded), the corner, the clock nets with the
clock buffers highlighted, and the response pins' nets and port buffers
highlighted in green. They are drawn by ``make gds-top`` and ``make eco-top``
(``flow/common/image.tcl`` with ``IMAGE_VIEW=corner``) from the layouts of
commit 63f8f4a. In the base the response pins and their buffers sit on the
south edge beside the elbow, and in the ECO along both notch edges, with the
clock trunk on the slice side of both corridors in each.

.. image:: lqm_top_corner.png
   :width: 45%
.. image:: lqm_top_eco_corner.png
   :width: 45%

Not checked here: DRC and LVS, the bench, coverage and mutants, which the
whole sign-off runs of release 1.1 cover.
