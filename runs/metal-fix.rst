Spare cells and the metal-only fix, release 1.2
===============================================

Release 1.1 had no spare cell at either level, so a functional fix found
after the base layers were released meant a new layout of the top or of all
eight slice instances. Release 1.2 puts islands of spares into both levels
(plan, section Spare cells) and then makes one late change in metal only:
revision ``lqm_top_fix``, where a try-acquire that meets a disabled core is
answered ``FAILED`` instead of ``ERR_DISABLED`` (interface specification,
section Revisions; plan, section Metal-only fix). The figures below are from
the clean run of 7738444 (`clean run of release 1.2 <clean-run-1.2.rst>`_)
unless a line names another run.

Spares
------

Each island is 16 gates and a free flop on one tie-low cell, placed at the
mean place of one unit's registers after global placement: 17 islands at
the top and 6 in the slice.

========================================= ====== ======= =========== ======
Kind                                      Top    Used    Top, left   Slice
========================================= ====== ======= =========== ======
``INVx2``                                 34     2       32          12
``BUFx2``                                 17     0       17          6
``NAND2xp5``                              34     0       34          12
``NOR2xp33``                              34     0       34          12
``AND2x2``                                34     4       30          12
``OR2x2``                                 17     0       17          6
``NAND3xp33``                             17     2       15          6
``AOI21xp5``                              17     0       17          6
``OAI21xp5``                              17     0       17          6
``AOI22xp5``                              17     0       17          6
``XOR2xp5``                               17     0       17          6
``DFFHQNx1`` (clock pin tied)             17     0       17          6
all spares                                272    8       264         96
``TIELOx1``                               17     --      --          6
area with the tie cells (um2)             24.8                       8.7
========================================= ====== ======= =========== ======

The slice's spares are in each of the eight instances, 768 in the chip, and
none is used. The top's sign-off cell area with its spares is given in the
README against the goal of 4,250 um2, and the slice's utilization is 53.5%
(range 49 to 57%).

The fix
-------

For each channel the script takes four spares of one island and wires them
to existing nets: an inverter on ``QN`` of opcode bit 1 of the head
register, a NAND3 of status bits 0 and 1 and that bit, and two AND2 that put
the result on the bit 0 and bit 3 inputs of both error entries. It takes the
island nearest the channel's entries that still has those four free and
that the router reaches: ``hash1`` for channel 0, and ``egress1`` for
channel 1, after the router left violations at its patch with ``ingress0``
(26 with the new nets up to M3, and still with M4 and M5) and with
``ingress1`` (4), the make rule's first two runs. No gate is left without a
load.

The nets whose pins changed are routed again whole with every other net
held: first the 9 old ones (status bits 0 and 1 and opcode bit 1 of each
channel, the reset net that feeds the bit 3 inputs of both channels, and
the two islands' tie nets) on M2 to M7, as their old wires were, then the 8
new ones (``fix_ingress0_*`` and ``fix_ingress1_*``: ``try``, ``keep``,
``status0``, ``status3``) on M2 and M3, and one layer more at a time while
the route did not close. The script's report:

.. code-block:: text

   islands passed over, the router having left violations at their patch: spare_ingress0, spare_ingress1
   layers of the old nets' removed wires: M1 M2 M3 M4 M5 M6 M7 V1 V2 V3 V4 V5 V6
   nets held: 23193, wires changed among them: 0
   cells added, moved or resized: 0
   layers of the new nets' wires: M1 M2 M3 V1 V2
   layers of the old nets' new wires: M1 M2 M3 M4 M5 M6 M7 V1 V2 V3 V4 V5 V6
   rule check over the patch: 0 markers on patched nets, 12 in all

   worst slack, ps              setup SS    hold FF   setup SS    hold FF
                                       ECO revision                   fix
   channels                         -0.6       30.7       -0.6       30.7
   status bit 0, channel 0         511.3       44.4      424.2       56.5
   status bit 3, channel 0         716.4      100.7      380.9       80.5
   status bit 0, channel 1         501.1       32.9      425.6       41.6
   status bit 3, channel 1         713.0       98.8      385.2       63.5

The channel paths lose nothing in this session's timing, and the patched
paths keep over 380 ps of setup. The session's port delays are the
constraints' own, and sign-off's, which follow the tree in its own way, read
the channel paths of both revisions with more slack (README). The 12
rule-check markers in the region are the notch's obstruction against the
supply straps, which the ECO revision has too. The nets held number 23,193,
the old nets among them while the new ones were routed.

So the fix changes the masks M1 to M7 and V1 to V6: the new nets' wires lie
on M1 to M3, and above M3 only where the nine old nets' wires were taken out
and drawn again. Sign-off's frozen check holds V7, M8, V8, M9 and V9 with
the base layers, the clock tree, the pins and the outline, and finds no
cell added, removed, resized or moved. The project's change report against
the ECO (``make fix-report``) finds no clock cell, clock net or cell
changed. Equivalence of the routed fix with the patched RTL is proved by
sign-off's ``equiv`` and ``rtl`` checks and by our own run (``make
equiv-fix``).

The bench
---------

The bench patch changes the reference model and two directed checks of the
``config`` run, and adds two runs: ``disabled_try`` (inside and outside the
copied region, after a base change, after a core reset with ``enable`` low,
``ERR_COUNT`` read before and after each group) and ``disabled_traffic``
(random traffic while ``enable`` falls and rises, and three rounds of edges
in streams of try-acquires and acquires, where the model accepts either
answer near an edge). On the patched RTL all twelve runs pass. On the
released RTL, run once with the patched bench, both new runs and ``config``
fail:

.. code-block:: text

   +test=disabled_try
   MISMATCH: rsp0: endpoint 20 tag 2 address 00003a5c91e02328 opcode 2 got ERR_DISABLED, expected FAILED
   +test=disabled_traffic +seed=5
   MISMATCH: lock 1454: endpoint 100 tag 42 opcode 2 got ERR_DISABLED, model allows: GRANTED FAILED
   +test=config
   MISMATCH: try-acquire while disabled: endpoint 20 tag 326 got ERR_DISABLED, expected FAILED

Each run stops at the bench's limit of ten mismatches, so its ``ERR_COUNT``
checks are not reached there. They were seen to fail on a second bad copy,
whose egress counted ``FAILED`` as an error (``ERR_COUNT went from 0 to 37,
expected 15 more``). Both runs used a copy of the patched sources with the
released ingress put back, outside the repository, built as sign-off builds
the bench.

While writing the bench we saw that after ``enable`` rises the core can stay
inactive for a long time under steady traffic on both channels, since it
waits for a cycle with nothing in flight (in one early try, 30 us). The bench
runs one channel with gaps until the core is active. This is the released
behaviour and is not changed here.

What failed on the way
----------------------

* The first rebuild with spares changed the pin ECO by 722 cells against the
  644 allowed: its hold repair padded 232 buffers onto scan inputs of the
  port registers that met hold narrowly, for four ends that missed. Hold
  repair in the ECO now pads only the ends under its 2 ps margin.
* The placed-stage gate in CI failed on the spare flops' clock pins, which
  timing sees as unclocked. It now counts them apart when every unclocked
  pin belongs to a spare, and fails on any other (tried by hand on a list
  with one other pin).
* The clean run of 9f9725b synthesized the top anew where the working build
  had kept a netlist made with the slice's Liberty of release 1.1: the
  synthesis stage hashed the slice's LEF but not its Liberty, which it
  reads. It now hashes both. On the netlist of the current slice, the ECO's
  detailed route left 59 violations at the notch's corner, and further calls
  did not reduce them. Trial global routes of the ECO gave these overflows
  at the corner:

  =============================== ======================= ==================
  Pins from the corner            Step                    Tracks over
  =============================== ======================= ==================
  2 um, over 57 um (as in 1.1)    every 9th track         88
  2 um, over 65 um                every 10th track        73
  4 um, over 63 um                every 10th track        63
  6 um, over 57 um                every 9th track         46
  10 um, over 57 um               every 9th track         39
  6 to 10 um, over 49 to 53 um    every 7th or 8th track  86 to 110
  =============================== ======================= ==================

  The pins now start 6 um from the corner, the shortest move that routes,
  and reach 3 um past the 60 um strip that the base keeps free for their
  buffers.
* With that netlist, flat timing read 93.6 ps of skew at SS in the base and
  116.0 ps in the ECO. The slices sat 6 to 37 ps ahead of the top's
  registers after routing, where the tree step had them within 6 ps, and
  the ECO's wires coupled about 30 ps onto the channel 1 ingress branch (the
  trunk net above it went from 17.2 to 25.0 fF). Holding the clock wires on
  M4 to M7 wider by a spacing during the ECO's route, to keep new wires off
  them, left 9,761 violations. The slice pin chains now aim 4% past the tree
  step's mean register latency, and the base read 73.6 ps and the ECO
  91.6 ps (69.8 and 92.2 ps on the final base).
* Cutting only the old branch of a lost pin, and keeping the old wire above
  M3 as dead metal, took four tries: the first rule left the lost pin joined
  where a via and two wires overlap; pins taken as bounding boxes gave false
  shorts; sign-off then found three minimum-area markers where a cut left a
  via's enclosure alone; restoring the wire beside it left a corner and an
  end-of-line marker; keeping the cut via's upper enclosure as a patch
  passed on one base and blocked the way onto two spare pins on the next.
  The nets are now routed whole (design review, S6).
* On the final base the fix's router left two shorts at the pins of the
  channel 1 ingress island's NAND3, with M3, M4 or M5 as the top layer and
  four calls each. Each channel now takes the nearest island with the four
  spares free, which for channel 1 is the hash island, nearer its entries.
* With every changed net on M2 and M3, sign-off's electrical check found
  336 ps of slew (limit 320 ps) at the two spare AND2 inputs on the reset
  net. The old nets are now routed first on the layers their old wires used,
  up to M7, and the new nets after them on M2 and M3.
* That base, built from the current slice views, held 2,308 hold buffers
  (190.6 um2), 1,206 of them behind other hold buffers on the request
  inputs into a late ingress branch, and its cell area came to about
  4,315 um2 against the goal of 4,250. Hold repair on the routes now may
  take the kit's HB delay cells (flow cell and tap area 4,468.5 to 4,385.1
  um2). With them allowed in the tree step too, the builder put delay cells
  into the clock tree (1,104 clock cells), and the fix's router found the
  spare pins walled in, routed in one pass or in two; so the tree step keeps
  the bar.
* On the final base the new nets left one short on M3 with M2 and M3
  alone. They now take one layer more at a time until the route closes,
  which was M4.
* The clean run of a1e67d0 signed off the slice and the base, but sign-off's
  clock check failed the ECO revision and the fix on one item: 32 (fix 42)
  of the 629 port registers, all of the channel 1 ingress, sit up to 56.5
  ps (fix 56.9 ps) from the mean clock arrival at SS, against 55.6 ps. That branch is 30 ps later
  in the ECO than in the base, through the ECO's wires beside the trunk
  above it. The cause was a clock gate that legalizing had moved away from
  its branch and that nothing sized; the tree step now sizes the gates once
  the cells stand legal, and the ECO read 23.6 ps
  (`port skew of the ECO revision <port-skew.rst>`_).
* On the layout with sized gates, the fix's router left violations at the
  patch of channel 1 with the two ingress islands, beside a column of clock
  gates; the script now passes over an island where that happens, and
  channel 1 took its egress island.

Clock tree cells
----------------

Release 1.1 had 40 more clock tree cells at the top than 1.0 (725 against
685). By branch (``scripts/clock_classes.tcl`` on the routed bases), the
growth was in the leaves of the 1,283 registers hung on the root, which the
tree builder split into 109 clusters of about 12 (BUFx3 and BUFx4) in 1.1
against 52 of about 25 (BUFx6f to BUFx10) in 1.0, with 17 buffers above them
against 10. The rest of the 1.1 tree was two levels shallower and had no
inverters, 24 cells fewer. The root registers' latency at SS stayed within
1.3 ps. Trial builds of the tree alone on both placements were read at the
time as ruling out the latches, the scan order, timing and placement as the
cause. Trials for release 1.3 show otherwise: the 1.0 netlist placed as in
1.1 gives 1.1's 109 leaves, and a swap of two registers under 3 um apart
moves the tree by up to 18 buffers, so the change is the tree builder's
answer to placement moves of under 2 um (runs/margin-recovery.rst, Clock
tree).

The 1.2 base has 782. Its root has 79 leaves, its landing buffers' branches
got a level more (136 buffers above their leaves against 96), and the slice
pin chains grew from 4 to 16 buffers with their new aim:

====================== ===== ===== ===== ==========================================
Class                  1.0   1.1   1.2   What it drives
====================== ===== ===== ===== ==========================================
root leaves            52    109   79    the root's registers
root upper             10    17    11    root leaves
gate feeders           16    16    17    clock gates
trunk and slice feeds  42    32    44    trunk, slice pins, their buffer chains
gates and their trees  531   522   607   the 108 gates and every buffer below them
APB                    34    29    24    the APB registers
total                  685   725   782
====================== ===== ===== ===== ==========================================

Below M4
--------

The 1.2 fix changed the masks M1 to M7, because the nine old nets whose
pins changed were routed again whole. Three of them reached above M3
before, and the router took four more that had lain on M1 to M3 up to M5
(from the ECO's and the 1.2 fix's routed DEF):

======================== ============================================ ========= ==========
Net                      Role                                         ECO       1.2 fix
======================== ============================================ ========= ==========
``_06450_``              ``QN`` of ``head_q[97]``, channel 0          M1 to M3  M1 to M5
``_05752_``              ``QN`` of ``head_q[97]``, channel 1          M1 to M3  M1 to M5
``_15520_``              status bit 0, channel 0                      M1 to M4  M1 to M5
``_12366_``              status bit 0, channel 1                      M1 to M4  M1 to M4
``_15521_``              status bit 1, channel 0                      M1 to M3  M1 to M5
``_12367_``              status bit 1, channel 1                      M1 to M3  M1 to M3
``net3831``              core reset copy on bit 3 of both channels    M1 to M7  M1 to M7
``spare_hash1_tie_lo``   tie net of channel 0's island                M1 to M3  M1 to M3
``spare_egress1_tie_lo`` tie net of channel 1's island                M1 to M3  M1 to M3
======================== ============================================ ========= ==========

We now join the patch only to old nets that lie on M1 to M3, and route
every changed net on M2 and M3 alone (plan, section Metal-only fix). Bit 0
is cleared at the data input of the AND gate that drives it, so its M4 net
keeps its pins, and bit 3 takes its reset from a copy on M1 to M3 near the
island (``net3871`` for channel 0, ``net3866`` for channel 1). That costs
two more spares a channel: an inverter, two NAND2, the OR2 and both AND2 of
the hash 1 and egress 1 islands, twelve in all, and no NAND3. The figures
in the Spares table above are release 1.2's.

``net3831`` still loses the four bit 3 inputs. It is not routed again but
trimmed: its two M2 wires and four V2 vias onto those pins go, and the rest
stays, with a dead stub on M3 above channel 0's bit 3 entries and one of
M3 and 0.17 um of M4 above channel 1's. The earlier cut failed where it
left a via's enclosure alone or cut a wire above M3. This one does
neither: an M3 line end moves back only by the removed via's overhang of
5 nm. The old nets' wires before and after:

======================== ============================================ ========= ==========
Net                      Role                                         ECO       fix
======================== ============================================ ========= ==========
``_06450_``              ``QN`` of ``head_q[97]``, channel 0          M1 to M3  M1 to M3
``_05752_``              ``QN`` of ``head_q[97]``, channel 1          M1 to M3  M1 to M3
``_08361_``              ``a`` of bit 0, channel 0                    M1 to M3  M1 to M3
``_15519_``              ``b`` of bit 0, channel 0                    M1 to M3  M1 to M3
``_08577_``              ``a`` of bit 0, channel 1                    M1 to M3  M1 to M3
``_12365_``              ``b`` of bit 0, channel 1                    M1 to M2  M1 to M3
``_15521_``              status bit 1, channel 0                      M1 to M3  M1 to M3
``_12367_``              status bit 1, channel 1                      M1 to M3  M1 to M3
``net3871``              core reset copy, channel 0's bit 3 AND2      M1 to M3  M1 to M3
``net3866``              core reset copy, channel 1's bit 3 AND2      M1 to M3  M1 to M3
``spare_hash1_tie_lo``   tie net of channel 0's island                M1 to M3  M1 to M3
``spare_egress1_tie_lo`` tie net of channel 1's island                M1 to M3  M1 to M3
``net3831``              core reset copy on bit 3, trimmed            M1 to M7  M1 to M7,
                                                                                less two
                                                                                M2 wires
                                                                                and four
                                                                                V2 vias
``_15520_``, ``_12366_`` status bit 0, held                           M1 to M4  unchanged
======================== ============================================ ========= ==========

The script's report, after the two ingress islands left 3 and 10 routing
violations at their patch in the make rule's first two runs:

.. code-block:: text

   old nets trimmed at the pins that they lost: 1
     net3831
   layers of the old nets' removed wires: M1 M2 M3 V1 V2
   nets held: 23181, wires changed among them: 0
   cells added, moved or resized: 0
   layers of the new nets' wires: M1 M2 M3 V1 V2
   layers of the old nets' new wires: M1 M2 M3 V1 V2
   rule check over the patch: 0 markers on patched nets, 12 in all

   worst slack, ps              setup SS    hold FF   setup SS    hold FF
                                       ECO revision                   fix
   channels                         -0.6       30.7       -0.6       30.7
   status bit 0, channel 0         511.3       44.4      443.3       48.8
   status bit 3, channel 0         716.4      100.7      401.3       85.1
   status bit 0, channel 1         501.1       32.9      437.6       41.0
   status bit 3, channel 1         713.0       98.8      391.4       73.0

M3 appears among the removed layers through the upper enclosures of the V2
vias. The router left no violation. ``make equiv-fix`` proves the routed
fix equivalent to the patched RTL, and ``make fix-report`` finds no cell,
clock cell or clock net changed. Sign-off's frozen check now holds V3 and
every layer above, and passes with 0 changes on each; its routing check
passes, and antenna has no rules in the kit:

.. code-block:: text

   PASS  frozen       17 of 17 items passed, 118 s
           pass layer/V3: 0 changes
           pass layer/M4: 0 changes
   PASS  routing      5 of 5 items passed
   N/A   antenna      the kit has no antenna rules

With M3 added to the held layers, the same check fails on the fix's new
vias (``fail layer/M3: 24 changes``), as it should.

The script's new checks were each seen to fail once, on copies outside the
repository: with the bit 3 reset taken from ``net3875`` (on M1 to M7) it
stopped before routing, since that net gained a pin; with M4 allowed to the
router it drew new wires on M4 and V3 and failed on them; and the trim,
called on ``net3831`` before its bit 3 inputs were moved, refused a kept
path that still touched them.

Not checked here: the fix stage ran the router on 4 threads, where the
flow pins 8 for the top, and was not rebuilt on 8. Sign-off's electrical,
timing and DRC groups and the bench were not run on this layout.

On the release 1.3 layout
~~~~~~~~~~~~~~~~~~~~~~~~~

On the 1.3 ECO revision the script stopped before routing, because
``_06450_``, the ``QN`` of channel 0's ``head_q[97]``, now reaches M6 and
its inverted copy ``_08575_`` reaches M4. Opcode bit 1 is now taken from the
first point on M1 to M3 of the ``QN``, its buffer tree and the error
entries' input of that bit, which is the bit ANDed with a reset copy.
Channel 0 takes that input (``_15611_``) with no inverter, and channel 1
keeps its ``QN`` (``_05752_``).

The nearest reset copy on M1 to M3, ``net22730``, carries the reset path to
``req1_ready``, and with both bit 3 gates on it the channel paths fell from
35.4 to 21.5 ps of setup at SS. Copies on a channel path are now passed
over, and a copy of the other polarity is taken through the island's second
inverter: ``net22751`` for channel 0 (island ``ingress1``) and ``net22743``
for channel 1 (``landing5``). The bit 3 reset copies that are trimmed are
``net21892`` (M6) and ``net22243`` (M7). The script's report, from its first
run on 8 threads:

.. code-block:: text

   opcode bit 1, channel 0: _15611_
   core reset on bit 3, channel 0: net22751, through a spare inverter
   opcode bit 1, channel 1: _05752_, through a spare inverter
   core reset on bit 3, channel 1: net22743, through a spare inverter
   old nets trimmed at the pins that they lost: 2
   layers of the old nets' removed wires: M1 M2 M3 V1 V2
   nets held: 20727, wires changed among them: 0
   layers of the new nets' wires: M1 M2 M3 V1 V2
   layers of the old nets' new wires: M1 M2 M3 V1 V2

   worst slack, ps              setup SS    hold FF   setup SS    hold FF
                                       ECO revision                   fix
   channels                         35.4       -0.1       35.4       -0.1
   status bit 0, channel 0         553.4       44.5      499.6       51.1
   status bit 3, channel 0         637.3      115.7      498.8       58.2
   status bit 0, channel 1         603.1       44.3      459.6       55.4
   status bit 3, channel 1         553.0      150.7      461.2       67.1

The router left no violation, and the 12 old nets routed again lie on M1 to
M3 before and after (``_12452_`` on M1 and M2 before). ``make equiv-fix``
proves the routed fix equivalent, ``make fix-report`` finds no cell, clock
cell or clock net changed, and sign-off's frozen (V3 and up) and routing
groups pass. Both new refusals of the opcode query were seen to fail on
copies outside the repository. Sign-off's other groups, flat timing and the
bench were not run on this layout.
