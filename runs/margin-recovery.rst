Margin recovery, release 1.3
============================

Release 1.2 signed off every level, but the base had lost most of its setup
margin (+26.4 ps against +126.9 ps in 1.1), the top carried 1,389 hold
cells against 1,080, a slice carried 1,076, the tops stood 5.3 to 13.8 um2
under the cell-area goal, and legalization after the tree had moved some
cells by up to 398 um. This record gives the cause of each, the change
that removed it, and the figures of 1.2 and 1.3 side by side. Unless named
otherwise, 1.2 figures are from its clean run (7738444) and 1.3 figures
from the clean run of e4e7e92 (runs/clean-run-1.3.rst); "sign-off"
figures come from the sign-off command, the others from the flow's reports
and our own scripts.

The common cause: a fenced elbow
--------------------------------

The top's floorplan kept the registers of the clock crossings and the core
control in a box the size of the whole elbow. The box was a region, and
both the global placer and the legalizer keep every cell that is not a
member out of a region. So from release 1.0 the elbow held only those 126
registers, and the ingress, hash, both crossbars and egress, which the plan
puts in the elbow, stood in the first 60 um of both corridors and in the
strip between the elbow and the first horizontal slice. Cell density before
legalization on the 1.2 base, in 12 um bins, from the placed DEF::

    y (um)   x: 2.7  14.7 26.7 38.7 50.7 62.7 74.7 86.7 98.7 ...
    122.7        1    0    2    2    1    1   16   43   48  45  45  49 ...
    110.7        1    0    0    0    0    0   23   49   43  19  14  38 ...
     98.7        8    1    1    0    0    0    1   25    0   0   0   0
     50.7        0    0    0    0    0    0    0   26    0   0   0   0

Everything below followed from that crowding or from the fence itself.

Setup at the top
----------------

Of the 20 worst endpoints of the 1.2 base at SS (sign-off's parasitics,
read again in OpenSTA), 15 were launched by channel 1 ingress's
``read_slot_q`` (13 egress output and skid registers and two clock-gate
enables) and five were channel 0 egress registers launched by landing
buffers' ``read_select_q``. The worst::

    g_channel[1].u_ingress.read_slot_q/CLK   528.0 ps (launch, late)
    read_slot_q/QN                            598.9
    hold7845/Y (HB3xp67)                      659.2
    hold7846/Y (HB1xp67)                      685.9
    ... 19 more cells ...
    g_channel[1].u_egress.out_q[100]/D       1494.8
    capture clock, early                      442.6 (+1111)
    slack                                     +27.3 ps

* The two hold cells on ``read_slot_q``'s output (87 ps) were put in by the
  route step's hold repair on global routes, which took 702 buffers. The
  global router's estimate priced the clock trunks by the layers that they
  would be routed on and read the trunk to the ingress branch up to 60 ps
  later than extraction did (at FF, ``clkbuf_3_0_0`` 43.4 against 31.7 ps,
  ``clkbuf_4_0_0`` 60.2 against 42.1 ps), so it repaired hold misses of up
  to 61 ps at channel 1's ingress. Hold repair buffers a shared driver when
  several of its ends miss, so the long setup path through that net paid
  too. On sign-off's wires every path through those two cells met hold by
  75 ps or more.
* The egress branch was not moved early. In 1.1 both registers stood in
  the horizontal corridor 11 um apart and shared the tree down to their
  leaf's parent (357 ps at SS); in 1.2 both stood in the vertical corridor,
  19 um apart, on branches that part at the third level (110 ps). Of the
  85 ps between launch and capture, about 37 ps are the two branches'
  nominal difference and the rest is the 5% OCV on 420 ps of tree that the
  two paths do not share. The move came with the new placement of 1.2 (its
  re-synthesis against the slice view with spares), in corridors crowded
  by the fence; the clock-gate sizing and the 4% aim of the slice pin chains
  touched neither branch.

Opening the elbow (below) put the shared logic in the elbow's north-east
part, between both corridors, and the route step's repair on global routes
took no hold cell. On the working build of ce31535 (sign-off,
``--only slack,clocks``) the base's worst path at SS runs from landing
buffer 1's ``empty_q`` through the response arbiter to channel 1's egress
output register, at +140.0 ps, and none of the 20 worst starts behind a
hold cell.

Legal placement
---------------

Every legalization now reports its largest move and the moves over 5 um,
each in ``reports/legalize_STAGE.rpt``, and stops the flow over 20 um
(``legalize`` and ``check_moves`` in the flow's stage procedures). A bad
input, one flop of the placed top put in the middle of a slice, fails it
once (``make own-checks-cases``: 28.3 um). The moves of up to 398 um came
from the first 1.2 flow (a1e67d0), which legalized after the tree step's
repair. That flow was run again to its tree step with the database saved
just before that legalization, and the moves were traced cell by cell:

===================================== ===== =============== ============================
Cells                                 Over  Largest (um)    Why no nearer site
                                      20 um
===================================== ===== =============== ============================
two inverters of the tree step's      2     398.8, 396.8    they were put on a net of
repair in the vertical corridor                             the APB registers, took that
                                                            group's region, and had to
                                                            go into the APB box
repair buffers put into the elbow     48    50.1            the elbow was a region for
                                                            its 126 registers alone
APB clock root buffer, a load buffer  3     32.6            outside the APB box's region
===================================== ===== =============== ============================

The flow of release 1.2 legalized before repair and moved no cell more
than 23.9 um after the tree, but its placement stage moved 979 cells over
5 um and the largest 84.4 um: 393 port buffers put at the pins on the
elbow's west edge and carried out of the fenced elbow, 250 buffers that
global placement itself put in along long nets, over the slices, and
others. Its spare island for the request crossbar went in at the mean
place of its registers, in the notch, 26 um from a row.

Changes, each seen in the placement stage's report:

1. The elbow's box is gone. The APB registers keep theirs, and the core
   control's registers get a 20 um square at the elbow's north-east corner
   (they gather flags from all eight slices and otherwise went into the
   notch), but both boxes hold only through global placement and are taken
   away before the first legalization. Largest move 84.4 to 29.5 um.
2. Global placement leaves the netlist alone
   (``-keep_resize_below_overflow 0``); repair buffers the long nets after
   it. The placer's own buffers had stood on straight lines over the
   slices. Largest move 61 (with the region gone) to 19.2 um.
3. Spare islands start at the register nearest their unit's mean place.
4. Rows stop 1.08 um from a slice's corridor and edge sides and 6.48 um
   from its channel sides, where they stopped 6.48 um from every side.
   Cells that the placer drew to a vertical slice's pins, 8 to 18 um from
   its east side, had to cross the whole 6.48 um keep-out. 19.96 to
   18.4 um.

One further attempt was not kept: putting the response pins 20 um inside
the elbow's south edge took their buffers out from under the first
horizontal slice, but the floorplan places those pins east of the elbow,
which our floorplan check holds. Placement blockages over the channels and
a region of all rows had no effect, since the global placer stops at 10%
overflow with a few cells still on blocked ground.

Largest move and moves over 5 um of each legalization, from the reports of
the clean runs (1.2: the router's own displacement figure; the slice and the
ECO had no report of their own in 1.2):

===================================== ================ ================
Legalization                          1.2              1.3
===================================== ================ ================
slice placement                       1.2 um           6.6 um (1)
slice tree step                       0.0 um           0 um
slice repair on global routes         0.0 um           0 um
top placement                         84.4 um (979)    18.8 um (173)
top after the tree                    23.9 um          1.9 um (0)
top after the gates are sized         0.1 um           none sized
top after the tree step's repair      0.0 um           0 um
top repair on global routes           0.0 um           0 um
top routed repair (old cells)         --               0 um
top last hold stage                   --               0.6 um (0)
ECO, moved ports and repair           0.7 um           0.2 um (0)
ECO, last hold stage                  --               0.2 um (0)
===================================== ================ ================

The slice's largest move is a tie cell; the top's are the buffers of the
response ports under the first horizontal slice (18.8 um) and cells drawn
to the vertical slices' pins (13 to 14 um).

Hold
----

Top. The 1.2 base's 1,389 hold cells came from three repairs: 556 in the
tree step, 702 on global routes and 131 on the routed top. By the cell
figures: 353 at register data pins, 540 behind another hold cell, 65 on
``SI`` and 387 elsewhere. The 702 on global routes followed the global
router's pessimistic trunk estimate (Setup, above); the chains behind other
hold cells were on the request inputs: those inputs' port delays count
from the register nearest the mean arrival, early by 5%, while their
registers hang under clock gates and are late by 5%, so a request bit needs
about 45 ps between its pin and its register at FF, and buffers give about
10 ps each.

Changes:

* The kit's HB delay cells serve hold repair once the tree stands (the bar
  on them holds while the tree is built). On the first 1.3 placement the
  tree step then took 209 hold cells where it had taken 976, 644 of them
  in chains of three to five.
* The routed repair's hold rounds pad only the ends under the margin. With
  the constraints read again on a SPEF of the router's extraction, six ends
  were 2 ps short at most, and without that restriction it padded 355 ends
  that met the margin narrowly.
* The router's timing of the request inputs read 3 to 6 ps better than
  sign-off's, and four of them missed hold at FF by up to 2.2 ps on
  sign-off's reading. A last stage now times the routed top on OpenROAD's
  extraction with OpenSTA at FF and puts one delay cell, sized by the
  shortfall, in front of each register input under the routed margin of
  2 ps (flow/common/hold.tcl). The margins are unchanged: just under zero
  after the tree and 2 ps on the routed top.

No chain of more than two hold cells is left in the 1.3 base (the cell
figures list every one).

Slice. The slice's chain ran through its flops in 10 um columns, across
its 29 clock branches at most hops, and 779 of its 1,076 hold cells sat on
``SI`` pins. It is now stitched by clock branch with 28 lock-up latches,
as the top's since 1.1, and its hold repair may use the delay cells too:
403 hold cells, 36 on ``SI``. The slice signs off hold at FF with
+10.1 ps (at least 6.5 ps) and its utilization is 52.5% (range 49 to 57%).

Hold cells by what they drive, from the cell figures of the routed DEFs:

==================================== ======== ======== ======== ========
Hold cells                           Base 1.2 Base 1.3 Slice    Slice
                                                       1.2      1.3
==================================== ======== ======== ======== ========
at register data pins                353      85       9        50
behind another hold cell             540      2        118      98
on ``SI`` pins                       65       49       779      36
elsewhere (other and mixed)          431      90       170      219
all                                  1,389    226      1,076    403
area (um2)                           110.2    15.4     81.9     25.1
chains of more than two              --       0        --       29
==================================== ======== ======== ======== ========

The ECO revision and the fix hold 227 (one more, from the ECO's own last
hold stage). Each of the slice's 29 chains of three or four cells is named
in its cell figures: 24 end at the write data, address and enable pins of
two register files (21 of waiter SRAM 1, three of lock SRAM 2), whose
typical-only view with its 10% derate asks for about 50 ps of hold at FF,
four at request inputs of the slice, whose port delays count from the mean
arrival, and one inside the pipeline.

Area
----

The top's own cell area, spares included, falls from 4,236.2 um2 to
4,060.7 um2 in the base and to 4,062.1 um2 in the ECO revision, against
a limit of 4,210 um2 that the cell figures now enforce (a limit of
4,000 um2 fails them once in own-checks-cases). The gain is mostly hold
cells (110.2 to 15.4 um2) and repair buffers (8,067 to 5,647
buffers and inverters).

Clock tree
----------

Clock tree cells of the top by role, from the routed DEFs of releases 1.0
and 1.1 (built again from their release commits, which gave their released
counts exactly), 1.2 and 1.3 (``scripts/clock_classes.tcl``):

===================== ===== ===== ===== ===== ===== ===== =====
Role                  1.0   1.1   1.2   1.3   to    to    to
                                              1.1   1.2   1.3
===================== ===== ===== ===== ===== ===== ===== =====
trunk                 51    44    45    61    -7    +1    +16
branches, ungated     10    17    11    36    +7    -6    +25
branches, channel     12    12    12    12    0     0     0
branches, landing     96    96    136   92    0     +40   -44
leaves, ungated       52    109   79    109   +57   -30   +30
leaves, channel       66    65    69    46    -1    +4    -23
leaves, landing       249   241   282   271   -8    +41   -11
slice pin chains      7     4     16    22    -3    +12   +6
clock gates           108   108   108   108   0     0     0
APB trunk             24    19    13    19    -5    -6    +6
APB leaves            10    10    11    22    0     +1    +11
all                   685   725   782   798   +40   +57   +16
===================== ===== ===== ===== ===== ===== ===== =====

* 1.0 to 1.1 (+40): placement. Placing the 108 lock-up latches beside their
  flops moved 663 registers and gates by at most 1.84 um; synthesis and the
  power grid were byte-identical. The 1.1 tree step on the 1.0 placement
  gives exactly 1.0's 536 buffers, and the 1.0 netlist at the 1.1 places
  gives 1.1's 109 leaves of ungated registers. Deleting the latches or
  disconnecting every ``SI`` pin changes nothing. One legal swap of two
  registers under 3 um apart gave 532 to 550 buffers: the tree builder
  splits the 1,283 ungated registers into 52 to 109 leaves on placement
  changes of under a micron. (The metal-fix record's note that trial
  builds ruled out placement is wrong.)
* 1.1 to 1.2 (+57): a new netlist. The slice's spares changed its timing
  view, the top was synthesized again against it, and every register moved
  41 um on average. Landing buffer 6's 12 entry gates stood in the south
  corridor while about 18 of each gate's 47 registers stood in the west
  one: all 40 extra branch buffers and 38 of the 41 extra landing leaves
  sit under those gates. The slice pin chains gained 12, 6 of them from the
  4% later aim. The spare islands and the gate sizing add no cell.
* 1.2 to 1.3 (+16): the shared logic moved into the elbow. Landing
  buffer 6 no longer straddles the corner (landing branches -44), the
  channel gates' registers stand together (channel leaves -23), and the
  ungated registers, now packed in the elbow's north-east part, take more
  branch levels (root branches +25, trunk +16). The APB registers, whose
  box now holds only through global placement, spread over twice as many
  leaves (11 to 22).

The ECO revision adds, moves or resizes no clock cell (0 of 798 cells and 0 of 800 nets, wires included, by ``make eco-report``) and
changes 340 (6 added, 261 moved, 75 resized, by the final DEFs) of 647 allowed of the top's own cells, within the 4%.

Levels side by side
-------------------

================================== ============ ============ ============ ============
Figure                             Slice        Base         ECO          Fix
                                   1.2 / 1.3    1.2 / 1.3    1.2 / 1.3    1.2 / 1.3
================================== ============ ============ ============ ============
setup slack at SS (ps, sign-off)   +51.1 /      +26.4 /      +24.6 /      +24.8 /
                                   +50.6        +140.0       +43.6        +43.6
hold slack at FF (ps, sign-off)    +7.9 /       +8.1 /       +6.6 /       +6.6 /
                                   +10.1        +2.0         +2.1         +2.1
hold cells                         1,076 / 403  1,389 / 226  1,389 / 227  1,389 / 227
cell area (um2, sign-off)          1,243.4 /    4,236.2 /    4,244.7 /    4,244.7 /
                                   1,190.1      4,060.7      4,062.1      4,062.1
clock tree cells                   171 / 179    782 / 798    782 / 798    782 / 798
largest legalization move (um)     1.2 / 6.6    84.4 / 18.8  0.7 / 0.2    -- / --
flat skew at SS (ps)               --           60.5 / 48.9  63.1 / 46.7  63.4 / 46.7
flat skew at FF (ps)               --           35.7 / 39.6  45.0 / 37.8  46.0 / 37.8
flat insertion at SS (ps)          --           541.6 /      553.7 /      553.9 /
                                                518.9        518.9        518.9
top's own power at TT (mW)         --           4.777 /      4.838 /      4.839 /
                                                4.774        4.828        4.829
================================== ============ ============ ============ ============

Lines from the sign-off reports of the clean run of e4e7e92:

.. code-block:: text

   figures: ... cell_area_um2=4060.7 ... setup_slack_ns=0.13998 hold_slack_ns=0.002022     (lqm_top)
   port_skew/func/SS/core_clk: 0.015163 ns (at most 0.05555), ...; 0 of 629 port registers over
   hold ends: 13 under 2 ps                                                                  (base, last hold stage)
   hold ends: 1 under 2 ps                                                                   (ECO)
   legalize 4_place: 18947 cells moved, largest 18.84 um, 173 over 5 um                      (base)

What was not done
-----------------

* Hold at FF is met by 2.0 to 2.1 ps at the request inputs of every top
  revision. The last hold stage pads each input to the 2 ps margin on
  OpenROAD's extraction, so it is exactly as thin as the margin allows.
* The clock tree's trunk to slices 4 to 7 runs on M6 beside the notch's
  south edge, partly in the ECO's room (design review, P2); the clock plan
  was left as released.
* The routed repair of the route stage adds its cells within one router
  command, so their moves are not in the legalization report.
* The cause of landing buffer 6's split across the elbow in 1.2 (global
  placement) was not looked into; it is gone in 1.3.
* The release run of 1.3 (commit b51c722) is in runs/release.rst, and the
  two further DRC draws on each top revision are in runs/drc-seeds.rst.
