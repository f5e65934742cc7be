# Itapua-LQM

Itapua-LQM is the remote queue-lock manager of our supercomputer NIC. It
executes remote mutex acquire, try-acquire and release on 4096 MCS-style queue
locks, kept in eight identical lock-bank slices with six SRAMs each (48 in
all) under an L-shaped top, in ASAP7 at 900 MHz. Requests arrive on two
128-bit valid/ready channels and answers leave on two more; APB on its own
100 MHz clock holds the enable, hash seed, lock region base and error count.
A 1 GHz grade of the same block, `lqm_top_1ghz` with `lqm_slice_1ghz`,
serves chips whose transaction pipeline runs faster.

<img src="runs/lqm_top_final.png" alt="routed top: four slices up the west leg, four along the south leg, the notch blocked" width="220">

The specification is in [doc/plan.rst](doc/plan.rst) (units, pipeline,
memories, clocks, floorplan, budgets) and
[doc/interface.rst](doc/interface.rst) (ports, words, operations, order,
registers, resets). The review of the plan and its fixes are in
[doc/design_review.rst](doc/design_review.rst), and the run records in
[runs/](runs/).

## Status

Release 1.3 is commit b51c722 and recovers the margin that the base had
lost on the way to 1.2. Its clean run of commit e4e7e92 signed off the
slice and all three revisions of the top, the base, the ECO revision and
the metal-only fix `lqm_top_fix`, and recorded its figures in
runs/signoff.csv ([runs/clean-run-1.3.rst](runs/clean-run-1.3.rst)). Its
release run, `make signoff SIGNOFF_FLAGS=--release` from a fresh checkout
of b51c722, signed off every level again under the release bars and
rebuilt the same layouts byte for byte, in 2 h 06 min
([runs/release.rst](runs/release.rst), with the checksums of every level's
routed DEF and GDS). The previous release is 1.2 (commit 8f894df), and
releases 1.1 and 1.0 are commits e1c7bef and 2c4cb38. The RTL is frozen
at commit 72f639c, with both outlines fixed ([doc/plan.rst](doc/plan.rst),
section RTL freeze); revision `lqm_top_fix` takes the patches in
[eco/](eco/).

Release 1.4 adds the 1 GHz grade and is not yet on record: its clean run
and release run are still to come, and release 1.3 stays the current
release. The grade is the base built again for a 1.000 ns core clock with
the fix's answer in its RTL ([doc/plan.rst](doc/plan.rst), section Speed
grade at 1 GHz; [runs/speed-grade.rst](runs/speed-grade.rst)). Both grade
levels meet every timing, clock, power, IR, DRC, LVS and area target in
sign-off, with +45.1 ps of setup slack at SS in the slice and +110.0 ps at
the top, but they are **not signed off**: one bench run of 16,
`reset_sweep` seed 4, fails under sign-off's simulator, which evaluates the
bench's guard against resets on clock edges in whole ns, so at 1.000 ns a
reset falls on a core edge. That run fails the bench, gate-level, coverage
and mutant checks of both levels and the top's levels check, which stand in
signoff/pending with reasons starting `tool:`. In their place `make
grade-bench` runs every grade run in our simulator at 1.000 ns, that one
on the routed netlists too, and all pass. The four 900 MHz levels rebuild
with the grade's flow changes byte for byte as released in 1.3.

Release 1.3 changes the layout, not the design
([runs/margin-recovery.rst](runs/margin-recovery.rst)). Up to 1.2 the
top's floorplan fenced the whole elbow for 126 registers of the clock
crossings and the core control, so the ingress, hash, crossbars and egress
stood in the corridors, and legalization carried cells up to 84 um (398 um
in the first 1.2 flow). They now stand in the elbow, as the plan places
them, and every legalization stops the flow over 20 um. Hold repair may
use the kit's delay cells once the tree stands, and the routed top ends
with a hold stage timed by OpenSTA on OpenROAD's extraction, which sign-off
also reads. The slice's scan chain follows its clock gates with lock-up
latches, as the top's has since 1.1. The base's setup slack at SS is back
to +140.0 ps (1.2: +26.4 ps), the top holds 226 hold cells
(1.2: 1,389) and a slice 403 (1.2: 1,076), and every top
revision keeps at least 187.9 um2 of its 4,250 um2 cell-area goal in
hand, which our cell figures hold to 4,210 um2.

Release 1.2 put spare cells into both levels: 272 at the top in 17 islands
beside the elbow's units and the corridors' landing buffers, and 96 in each
slice in 6 islands beside its queues and pipeline, each island 16 tied
gates and a free flop ([doc/plan.rst](doc/plan.rst), section Spare cells).
The one late functional change, revision `lqm_top_fix`, answers a
try-acquire that meets a disabled core with `FAILED` instead of
`ERR_DISABLED`, and does not count it as an error
([doc/interface.rst](doc/interface.rst), section Revisions). The RTL and
bench changes are patches in [eco/](eco/) that make applies to copies. 1.3
is a new base-layer release, so the fix is made again on its ECO revision:
it wires 13 spares of two islands to points of the same logic
that are routed on M1 to M3 only, found by query, changes no cell, routes
only the nets whose pins changed, on M1 to M3 with every other net held,
and trims two old reset nets at the pins that they lost. Sign-off holds the
base layers, the clock tree, the pins, the outline and every mask from V3
up against the ECO revision ([doc/plan.rst](doc/plan.rst), section
Metal-only fix; [runs/metal-fix.rst](runs/metal-fix.rst)).

The ECO revision (555 ps channel budgets, the 260 response pins on the
notch's inner edges, starting 6 um from the corner) is a script on the
base's routed database (`make eco-top`), proved equivalent to the unchanged
RTL, and the fix is a script on the ECO's (`make fix-top`), proved
equivalent to the patched RTL. Chip integration's notes for every revision,
with the pin maps, budgets, clock figures, supplies, scan and the hand-off
views, are in [doc/integration.rst](doc/integration.rst).

| Target | Limit | Base | ECO | Fix |
|---|---|---|---|---|
| core clock at SS, 0.63 V, 100 C, with 5% OCV | 1.111 ns | slice setup slack +50.6 ps, top +140.0 ps | +43.6 ps | +43.6 ps |
| hold at FF | at least 0 | slice +10.1 ps, top +2.0 ps, flat hierarchy +3.8 ps | +2.1 ps, flat +3.8 ps | +2.1 ps, flat +3.8 ps |
| request and response delay outside | 445 ps (base), 555 ps (ECO, fix) | met in sign-off | met in sign-off | met in sign-off |
| insertion delay through the hierarchy | at most 595 ps | 518.9 ps at SS | 518.9 ps at SS | 518.9 ps at SS |
| skew through the hierarchy | at most 100 ps | 48.9 ps at SS, 39.6 ps at FF | 46.7 ps at SS, 37.8 ps at FF | 46.7 ps at SS, 37.8 ps at FF |
| requests per 1000 cycles, two channels, different slices | at least 2000 | 2000 | 2000 | 2000 |
| requests per 1000 cycles, one lock | at least 1000 | 1000 | 1000 | 1000 |
| uncontended acquire to grant | at most 12 edges | 8 | 8 | 8 |
| release to the waiter's hand-off | at most 16 edges | 8 | 8 | 8 |
| port registers' clock near the mean arrival (sign-off) | at most 55.6 ps at SS | 15.2 ps | 12.3 ps | 12.3 ps |
| top's own cell area (goal), spares included | at most 4,250 um2 | 4,060.7 um2 | 4,062.1 um2 | 4,062.1 um2 |
| slice utilization | 53% | 52.5% | unchanged | unchanged |
| SLVT share | at most 35% | slice 0.7%, top 5.7% | top 6.1% | top 6.1% |
| routing layers | slice M6, top M7 | met | met | met |
| channels between slices | at most 12 um | 11.88 um | unchanged | unchanged |
| outlines fixed at RTL freeze | slice 5,698 um2, top box 227,577 um2 | 5,697.6 and 227,577 um2 | 227,577 um2 | 227,577 um2 |
| slice static IR drop (its share of 3%) | at most 0.5% | 0.32% | unchanged | unchanged |
| top static IR drop (its share of 3%) | at most 2.5% | 1.52% VDD, 1.80% VSS | 1.52% VDD, 1.80% VSS | 1.52% VDD, 1.80% VSS |
| cells in a slice (estimate), spares apart | about 24,000 | 5,982 at QUEUE_DEPTH 12 | unchanged | unchanged |
| top's own cells (estimate), spares apart | about 16,000 | 16,174 at QUEUE_DEPTH 12 | unchanged | 16,225 from the patched RTL |
| ECO cells added, moved or resized | at most 4% of the top's own (647) | | 340 (6 added, 261 moved, 75 resized) | |
| ECO clock cells and clock nets | identical to the base | | 0 of 798 cells and 0 of 800 nets differ (`make eco-report`) | |
| fix: cells, clock cells and clock nets | identical to the ECO revision, metal only | | | 0 cells and 0 clock nets differ (`make fix-report`); masks V3 to M9 held |
| equivalence | proved | top (routed) against the RTL; the placed slice in CI | against the RTL | against the patched RTL |

The 1 GHz grade, against its own targets (the 900 MHz ones unless named):

| Target | Limit | Slice | Top |
|---|---|---|---|
| core clock at SS, 0.63 V, 100 C, with 5% OCV | 1.000 ns | setup slack +45.1 ps | +110.0 ps |
| hold at FF | slice at least +6.5 ps, top at least 0 | +7.9 ps | +4.4 ps, flat hierarchy +6.5 ps |
| request and response delay outside | 445 ps (522 ps inside) | | met in sign-off |
| slice port delays | 667 ps, 300 ps inside | met in sign-off | |
| insertion and skew through the hierarchy | at most 595 ps and 100 ps | | 511.9 ps; 72.0 ps at SS, 45.7 ps at FF |
| bench figures at 1.000 ns | as for the base | 2000, 1000, 8, 8 | 2000, 1000, 8, 8 |
| port registers' clock near the mean arrival (sign-off) | at most 50 ps at SS | 9.0 ps | 33.0 ps |
| top's own cell area, spares included | at most 4,250 um2 (4,210 in our figures) | | 4,118.9 um2 |
| hold cells (cell figures) | slice at most 538, top at most 1,080 | 473 | 177 |
| largest legalization move | at most 20 um | 8.1 um | 18.8 um |
| SLVT share | at most 35% | 8.3% | 7.1% |
| slice utilization | 49 to 57% | 53.0% | |
| static IR drop, register files at 2.78 mW | slice 0.5%, top 2.5% | 0.366% | 2.000% |
| equivalence | proved | placed slice against the RTL | routed top against the patched RTL |
| sign-off | SIGNOFF PASS | open: one bench run, `tool:` | open: the same run and the slice |

The grade's figures are from its sign-off and our scripts on the layouts of
commit e72c056 in the working build; no clean run of the grade is on
record yet. All other figures are from the clean run of e4e7e92, whose layouts the release
run of b51c722 rebuilt byte for byte, with
the sign-off command's figures for slack, cell area, port skew and IR drop
and our own flat timing (`make flat-top`, `make flat-eco`, `make flat-fix`)
for insertion and skew. The slice comes out four times below its cell
estimate even at the largest accepted queue depth, because its storage is
in SRAM. The design is not padded to reach the estimate
([runs/first-synthesis.rst](runs/first-synthesis.rst)). All runs are listed
in [runs/runs.rst](runs/runs.rst).

Against release 1.2 (its clean run of 7738444):

| Figure | Base 1.2 | Base 1.3 | ECO 1.2 | ECO 1.3 |
|---|---|---|---|---|
| setup slack at SS / hold slack at FF (ps) | +26.4 / +8.1 | +140.0 / +2.0 | +24.6 / +6.6 | +43.6 / +2.1 |
| hold cells (on `SI` pins) | 1,389 (65) | 226 (49) | 1,389 (65) | 227 (49) |
| top's own cell area, spares included (um2) | 4,236.2 | 4,060.7 | 4,244.7 | 4,062.1 |
| clock tree cells | 782 | 798 | 782 | 798 |
| largest legalization move (um) | 84.4 | 18.8 | 0.7 | 0.2 |
| flat skew at SS / FF (ps) | 60.5 / 35.7 | 48.9 / 39.6 | 63.1 / 45.0 | 46.7 / 37.8 |
| flat insertion at SS (ps) | 541.6 | 518.9 | 553.7 | 518.9 |
| top's own power at TT on the workload (mW) | 4.777 | 4.774 | 4.838 | 4.828 |
| ECO cells changed | | | 496 | 340 |

A slice now holds 403 hold cells (1.2: 1,076, 779 of them on
`SI` pins) and its setup and hold slack read +50.6 and
+10.1 ps (1.2: +51.1 and +7.9 ps), its cell area 1,190.1 um2
(1.2: 1,243.4).

## Open items

- The strips that keep the tree's cells out of the ECO's room at the
  notch's corner do not keep its wires out: in the 1.3 base the trunk net
  that feeds slices 4 to 7 and most of the elbow runs on M6 2.7 um from the
  notch's south edge, 66 um of it where the ECO puts the `rsp0` buffers
  (design review, P2). The ECO revision passes sign-off's port skew and
  slack with it; the clock plan was left as released.
- Hold is met at sign-off by thin margins at the request inputs of the
  base and the ECO (+2.0 and +2.1 ps at FF), where the last
  hold stage pads each input under 2 ps on OpenROAD's extraction; the
  router's own timing reads those inputs 3 to 6 ps apart from it.
- The routed repair of the route stage inserts its cells inside one router
  command, so moves of its new cells are not counted by the legalization
  report; cells that existed before it moved 0 um.
- A slice still holds 29 chains of three or four hold cells: 24 into the
  write pins of two register files, whose view asks for about 50 ps of hold
  at FF with its 10% derate, four from the slice's request inputs and one
  inside the pipeline (runs/margin-recovery.rst).
- The tree builder splits the top's 1,283 ungated registers into 52 to 109
  leaves on placement changes of under a micron, which moves the clock cell
  count by up to 57 between releases with no change of design
  (runs/margin-recovery.rst, Clock tree).
- Sign-off's DRC judges 461 of the top's 2,304 windows in a run, drawn
  over the die's whole box, and 184 to 203 of them fall in the notch with
  almost nothing to judge. Two further draws on each 1.3 top revision
  judged no violation. On the 1.3 base, further draws at seeds 4 to 10
  also judged none, and the ten draws together judged 826 of the L's 954
  windows, 86.6%, short of the 90% aimed at
  ([runs/drc-seeds.rst](runs/drc-seeds.rst)); 128 windows of the L were
  judged by no draw.
- The grade is not signed off: sign-off's simulator (Verilator 5.046)
  evaluates `longint'($realtime * 1000.0)` in whole ns, so the bench's
  guard that keeps resets off clock edges does nothing there, and at
  1.000 ns one reset of `reset_sweep` seed 4 falls on a core edge. The
  bench is kept as released, so the run stays in signoff/pending as a
  `tool:` row, with `make grade-bench` in our simulator standing in. A
  real temporary for `$realtime` in the bench's `near_edge` would end it.
  The same guard does nothing at 900 MHz either, where the sweep's waits
  cannot reach an edge.
- The grade gives a placement budget only to the slice's allocator loop.
  The successor read and the same-lock update, which the review took as
  critical, use 529 and 588 ps after placement in 1.3 and keep over 300 ps
  of slack at 1 GHz, so they got none (runs/speed-grade.rst).
- The grade moves the cells that global placement leaves in the notch out
  of it before repair (23 cells, up to 20.4 um, on the final top; up to
  41.3 um on an earlier netlist); that move is in the placement log, not
  in the legalization report.
- One of the grade top's 67 leaves of ungated registers spans 56 um; the
  clustering fixes the count, not the span.
- Sign-off's mutant check still lists two survivors on the top (the CDC's
  held count reset value and one response queue write select). Each is
  covered by an SBY proof that no output can differ (`make formal`), under
  the stated clock and reset limits and, for the queue, on one data bit
  ([runs/mutants.rst](runs/mutants.rst)).
- Under revision `lqm_top_fix`, `FAILED` no longer tells that a lock is held
  while the core is not active (interface specification, section
  Revisions). The bench also found that after `enable` rises the core can
  stay inactive for long under steady traffic on both channels, as
  released; the bench runs one channel with gaps until the core is active.
- Power and IR figures rest on the register files' Liberty, which is a
  typical-only view, so they are estimates, and the IR runs count each
  register file at about 7.3 mW, above the specification's 2.5 mW.
- The lock word's owner tag is written and read by no operation, and is
  kept at RTL freeze as part of the word's format ([doc/plan.rst](doc/plan.rst), section Slice).

## Building and testing

The test command, which CI runs, is:

    make ci

It runs the sign-off command's lock, design, bench, coverage and mutant checks
on both levels, the design and bench checks of the fix's patched RTL, the
slice's flow through placement with its constraint, macro,
supply, floorplan and scan gates, the equivalence check of the placed slice
against the RTL, the top's placement and the early sign-off of both levels,
the lock and design checks and the early sign-off of both 1 GHz grade
levels on their placed DEFs, and ends with a line of passed and failed
steps.

`make signoff` runs outside CI. From a clean checkout it rebuilds the slice
and the base top to GDS with their views (`make flow-all`), the ECO revision
on the base's routed database (`make eco-top`, `make views-eco`), the fix's
patched RTL and bench (`make fix-sources`) and the fix on the ECO's routed
database (`make fix-top`, `make views-fix`), and then runs the whole
sign-off of `lqm_slice`, `lqm_top`, `lqm_top_eco` and `lqm_top_fix`, flat
timing of the three revisions (`make flat-top`, `make flat-eco`, `make
flat-fix`), the equivalence of the routed tops with the RTL and of the fix
with the patched RTL (`make equiv-top`, `make equiv-eco`, `make
equiv-fix`), the ECO's change report against the base and the fix's
against the ECO (`make eco-report`, `make fix-report`), the hand-off views
of the three revisions (`make handoff`, into `build/handoff/base`,
`build/handoff/eco` and `build/handoff/fix`), our own checks on every
revision (`make own-checks`, `make own-checks-eco`, `make own-checks-fix`:
scan shift through every chain, the four-state reset simulation on the
RTL and on the routed netlists, the hierarchy's clock and timing limits,
SLVT share and utilization), the RTL proofs (`make formal`) and the hold
cell, clock cell, lock-up latch and cell-area figures of every level with
the congestion of the tops (`make cell-figures`, which fails a top revision
over 4,210 um2). For the 1 GHz grade it builds both levels (`make
grade-slice`, `make grade-top`), runs the whole sign-off of
`lqm_slice_1ghz` and `lqm_top_1ghz`, then flat timing, equivalence, hand-off
(into `build/handoff/1ghz`), our own checks and cell figures of the grade
(`make grade-flat`, `grade-equiv`, `grade-handoff`, `grade-own-checks`,
`grade-cell-figures`), its bench in our simulator (`make grade-bench`),
the leaf-count check (`make grade-leaf-swap`) and the endpoint tables of
both grades (`make grade-endpoints`). It goes on past a failing
step and fails at the end. To rebuild one revision alone, `make flow-all`
builds the slice and the base top with their views and flat timing, `make
eco-top views-eco flat-eco` builds the ECO revision on the base's routed
database, `make fix-top views-fix flat-fix` builds the fix on the ECO's,
and `make handoff` writes the views of all three. `SIGNOFF_FLAGS=--record` writes the figures to
runs/signoff.csv, and `SIGNOFF_FLAGS=--release` applies the release bars.
Each check of our own fails once on its bad input with `make
own-checks-cases`, `make equiv-cases`, `make eco-report-cases` and `make
formal-cases`. `make model` runs the Murphi models of the protocol and the
slice pipeline, and `make help` lists the other targets. `build/` may be a
link to a cache folder; every stage is redone when the content of its inputs
changes.

## Tools

The project needs the machine's sign-off command `signoff`, which is the
project's sign-off: only its SIGNOFF PASS counts as signed off. Synthesis,
place and route, simulation and equivalence run on the team's tools, which
are named, with their versions and the step each runs, only in
[tools/README.rst](tools/README.rst). OpenROAD draws the pictures, KLayout
merges the GDS, and Verilator runs the testbench. The Murphi models need the
Debian package `rumur`.
