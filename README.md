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

Release 1.3 is commit b51c722 and stays the current release until release
1.4 has its release run. Release 1.3's clean run of commit e4e7e92 and its
release run signed off the slice and all three revisions of the top, the
base, the ECO revision and `lqm_top_fix`, with the same layouts byte for
byte ([runs/clean-run-1.3.rst](runs/clean-run-1.3.rst),
[runs/release.rst](runs/release.rst)). Releases 1.2, 1.1 and 1.0 are
commits 8f894df, e1c7bef and 2c4cb38. The RTL was frozen at commit 72f639c
with both outlines fixed, and changed once since, in 1.4
([doc/plan.rst](doc/plan.rst), section RTL freeze).

Release 1.4 carries a change to the core's activation and adds the 1 GHz
grade. When `CTRL.enable` rises, the core waits until every slice is idle,
drains with ready low and takes its copies, and becomes active within 20
`apb_clk` cycles of the enabling write when no lock is held, whatever
acquires and try-acquires arrive ([doc/interface.rst](doc/interface.rst),
section Configuration). The change is in the top's RTL, so every top has a
new layout, and the 900 MHz slice is 1.3's byte for byte. Revision `lqm_top_fix` is its patched RTL
laid out by the base's flow with the ECO's script run on it
([doc/plan.rst](doc/plan.rst), section Revision lqm_top_fix). The scripts
of the metal-only fix of releases 1.2 and 1.3, `eco/lqm_top_fix.tcl` and
`eco/metal_patch.tcl`, stay in [eco/](eco/) outside the build and CI; they
run at commit 0a41734. The grade is the base built for a 1.000 ns core
clock with the fix's answer in its RTL ([doc/plan.rst](doc/plan.rst),
section Speed grade at 1 GHz; [runs/speed-grade.rst](runs/speed-grade.rst)).

The ECO revision (555 ps channel budgets, the 260 response pins on the
notch's inner edges, starting 6 um from the corner) is a script on the
base's routed database (`make eco-top`), proved equivalent to the RTL, and
the fix is the same script on its own base, proved equivalent to the
patched RTL. Every level carries spare cells in islands beside the logic
that a late fix would most likely touch ([doc/plan.rst](doc/plan.rst),
section Spare cells). Chip integration's notes for every revision, with
the pin maps, budgets, clock figures, supplies, scan and the hand-off
views, are in [doc/integration.rst](doc/integration.rst).

The clean run of release 1.4, `make signoff SIGNOFF_FLAGS=--record` on a
fresh checkout of commit 21415ce, gave SIGNOFF PASS on all six levels,
`lqm_slice`, `lqm_top`, `lqm_top_eco`, `lqm_top_fix`, `lqm_slice_1ghz` and
`lqm_top_1ghz`, and wrote their figures to runs/signoff.csv. In the same
run flat timing, the three equivalence proofs, the ECO's and the fix's
change reports, the hand-off of the three 900 MHz revisions and our own
checks of the base passed. The other own checks, the cell figures and the
grade's flat timing, equivalence and own checks passed in the working build
on the same layouts, byte for byte
([runs/clean-run-1.4.rst](runs/clean-run-1.4.rst)).

| Target | Limit | Base | ECO | Fix |
|---|---|---|---|---|
| core clock at SS, 0.63 V, 100 C, with 5% OCV | 1.111 ns | slice setup slack +50.6 ps, top +96.8 ps | +34.8 ps | +26.0 ps |
| hold at FF | at least 0 | slice +10.1 ps, top +7.8 ps, flat hierarchy +8.5 ps | +8.2 ps, flat +8.6 ps | +4.0 ps, flat +7.1 ps |
| request and response delay outside | 445 ps (base), 555 ps (ECO, fix) | met in sign-off | met in sign-off | met in sign-off |
| insertion delay through the hierarchy | at most 595 ps | 518.7 ps at SS | 519.1 ps at SS | 473.2 ps at SS |
| skew through the hierarchy | at most 100 ps | 52.1 ps at SS, 36.5 ps at FF | 50.5 ps at SS, 35.0 ps at FF | 55.5 ps at SS, 39.9 ps at FF |
| requests per 1000 cycles, two channels, different slices | at least 2000 | 2000 | 2000 | 2000 |
| requests per 1000 cycles, one lock | at least 1000 | 1000 | 1000 | 1000 |
| uncontended acquire to grant | at most 12 edges | 8 | 8 | 8 |
| release to the waiter's hand-off | at most 16 edges | 8 | 8 | 8 |
| port registers' clock near the mean arrival (sign-off) | at most 55.6 ps at SS | 13.5 ps | 10.9 ps | 13.6 ps |
| top's own cell area (goal), spares included | at most 4,250 um2 | 4,090.7 um2 | 4,091.5 um2 | 4,066.4 um2 |
| slice utilization | 53% | 52.5% | unchanged | unchanged |
| SLVT share | at most 35% | slice 0.7%, top 4.7% | top 4.9% | top 3.5% |
| routing layers | slice M6, top M7 | met | met | met |
| channels between slices | at most 12 um | 11.88 um | unchanged | unchanged |
| outlines fixed at RTL freeze | slice 5,698 um2, top box 227,577 um2 | 5,697.6 and 227,577 um2 | 227,577 um2 | 227,577 um2 |
| slice static IR drop (its share of 3%) | at most 0.5% | 0.32% | unchanged | unchanged |
| top static IR drop (its share of 3%) | at most 2.5% | 1.52% VDD, 1.80% VSS | 1.52% VDD, 1.80% VSS | 1.52% VDD, 1.80% VSS |
| cells in a slice (estimate), spares apart | about 24,000 | 5,982 at QUEUE_DEPTH 12 | unchanged | unchanged |
| top's own cells at synthesis (estimate) | about 16,000 | 16,146 at QUEUE_DEPTH 12 | unchanged | 16,143 from the patched RTL |
| ECO cells added, moved or resized | at most 4% of the top's own (645.8 and 645.7) | | 299 (4 added, 260 moved, 38 resized) | 295 (10 added, 259 moved, 26 resized) against its own base |
| ECO clock cells and clock nets | identical to the base | | 0 of 844 cells and 0 of 846 nets differ (`make eco-report`) | 0 of 707 cells and 0 of 709 nets differ from its own base (`make fix-report`) |
| equivalence | proved | top (routed) against the RTL; the placed slice in CI | against the RTL | against the patched RTL |

The 1 GHz grade, against its own targets (the 900 MHz ones unless named):

| Target | Limit | Slice | Top |
|---|---|---|---|
| core clock at SS, 0.63 V, 100 C, with 5% OCV | 1.000 ns | setup slack +45.1 ps | +89.4 ps |
| hold at FF | slice at least +6.5 ps, top at least 0 | +7.9 ps | +2.7 ps, flat hierarchy +7.9 ps |
| request and response delay outside | 445 ps (522 ps inside) | | met in sign-off |
| slice port delays | 667 ps, 300 ps inside | met in sign-off | |
| insertion and skew through the hierarchy | at most 595 ps and 100 ps | | 515.4 ps; 73.7 ps at SS, 48.6 ps at FF |
| bench figures at 1.000 ns | as for the base | 2000, 1000, 8, 8 | 2000, 1000, 8, 8 |
| port registers' clock near the mean arrival (sign-off) | at most 50 ps at SS | 9.0 ps | 12.6 ps |
| top's own cell area, spares included | at most 4,250 um2 (4,210 in our figures) | | 4,050.9 um2 |
| hold cells (cell figures) | slice at most 538, top at most 1,080 | 473 | 258 |
| SLVT share | at most 35% | 8.3% | 6.9% |
| slice utilization | 49 to 57% | 53.0% | |
| static IR drop, register files at 2.78 mW | slice 0.5%, top 2.5% | 0.366% | 2.000% |
| equivalence | proved | placed slice against the RTL | routed top against the patched RTL |
| sign-off | SIGNOFF PASS | SIGNOFF PASS | SIGNOFF PASS |

All figures are from the clean run of commit 21415ce
([runs/clean-run-1.4.rst](runs/clean-run-1.4.rst)): the sign-off command's
for slack, cell area, port skew and IR drop, and our own scripts on the
same layouts for flat timing (`make flat-top`, `make flat-eco`, `make
flat-fix`, `make grade-flat`), SLVT share and hold cells. Those scripts ran
in the working build, whose layouts are the clean run's byte for byte. The
slice comes out four times below its cell estimate even at the largest
accepted queue depth, because its storage is in SRAM. The design is not
padded to reach the estimate
([runs/first-synthesis.rst](runs/first-synthesis.rst)). All runs are listed
in [runs/runs.rst](runs/runs.rst).

Against release 1.3 (its clean run of e4e7e92):

| Figure | Base 1.3 | Base 1.4 | ECO 1.3 | ECO 1.4 | Fix 1.4 |
|---|---|---|---|---|---|
| setup slack at SS / hold slack at FF (ps) | +140.0 / +2.0 | +96.8 / +7.8 | +43.6 / +2.1 | +34.8 / +8.2 | +26.0 / +4.0 |
| hold cells (on `SI` pins) | 226 (49) | 512 (69) | 227 (49) | 512 (69) | 316 (14) |
| top's own cell area, spares included (um2) | 4,060.7 | 4,090.7 | 4,062.1 | 4,091.5 | 4,066.4 |
| clock tree cells | 798 | 844 | 798 | 844 | 707 |
| flat skew at SS / FF (ps) | 48.9 / 39.6 | 52.1 / 36.5 | 46.7 / 37.8 | 50.5 / 35.0 | 55.5 / 39.9 |
| flat insertion at SS (ps) | 518.9 | 518.7 | 518.9 | 519.1 | 473.2 |
| ECO cells changed | | | 340 | 299 | 295 |

## Open items

- Release 1.4 has no release run yet, so release 1.3 stays the current
  release. The grade's hand-off views (`make grade-handoff`), the RTL
  proofs (`make formal`) and the grade's bench in our simulator (`make
  grade-bench`) have not been run on release 1.4. The RTL that the proofs
  cover is the same as in 1.3.
- On the 1.3 base the clock trunk that feeds slices 4 to 7 ran on M6
  2.7 um from the notch's south edge, where the ECO puts the `rsp0`
  buffers (design review, P2). The 1.4 layouts were not examined for it;
  the ECO revision and the fix pass sign-off's port skew and slack.
- Hold at FF is met at sign-off by +4.0 ps in the fix, +7.8 ps in the
  base and +8.2 ps in the ECO, at register inputs that the last hold stage
  pads on OpenROAD's extraction.
- The route stage of every top repairs on the router's own extraction,
  which gave long wires about 20% less capacitance than OpenROAD's on the
  fix's moved `rsp0_ready` paths. The ECO's channel repair reads
  OpenROAD's; the other stages were left as they are, since sign-off
  passes on every level (runs/activation.rst).
- The routed repair of the route stage inserts its cells inside one router
  command, so moves of its new cells are not counted by the legalization
  report; cells that existed before it moved 0 um.
- A slice still holds 29 chains of three or four hold cells: 24 into the
  write pins of two register files, whose view asks for about 50 ps of hold
  at FF with its 10% derate, four from the slice's request inputs and one
  inside the pipeline (runs/margin-recovery.rst).
- The tree builder splits the top's ungated registers into leaves on
  its own, which moves the clock cell count between layouts with no change
  of design: 844 in the 1.4 base, 707 in the fix's own base, 798 in 1.3
  (runs/margin-recovery.rst, Clock tree).
- Sign-off's DRC judges 461 of the top's 2,304 windows in a run, drawn
  over the die's whole box, and 184 to 203 of them fall in the notch with
  almost nothing to judge. Ten draws on the 1.3 base judged 826 of the L's
  954 windows, 86.6%, short of the 90% aimed at, with no violation
  ([runs/drc-seeds.rst](runs/drc-seeds.rst)). No further draw was made on
  the 1.4 layouts.
- The fix's and the grade's benches are at sign-off's limit of twelve runs,
  so they run the random test with one seed, where the base runs two.
- The grade gives a placement budget only to the slice's allocator loop.
  The successor read and the same-lock update, which the review took as
  critical, use 529 and 588 ps after placement in 1.3 and keep over 300 ps
  of slack at 1 GHz, so they got none (runs/speed-grade.rst).
- Every top moves the cells that global placement leaves in the notch out
  of it before repair (25 cells, up to 28.3 um, in the 1.4 base); that move
  is in the placement log, not in the legalization report.
- One of the grade top's 67 leaves of ungated registers spanned 56 um on
  the layout of e72c056; the clustering fixes the count, not the span, and
  the 1.4 layout was not measured again.
- Sign-off's mutant check still lists two survivors on the top (the CDC's
  held count reset value and one response queue write select). Each is
  covered by an SBY proof that no output can differ (`make formal`), under
  the stated clock and reset limits and, for the queue, on one data bit
  ([runs/mutants.rst](runs/mutants.rst)).
- Under revision `lqm_top_fix`, `FAILED` no longer tells that a lock is held
  while the core is not active (interface specification, section
  Revisions).
- Releases that arrive four or fewer `core_clk` cycles apart, on either
  channel, delay activation until they stop (interface specification,
  section Configuration).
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
patched RTL and bench (`make fix-sources`) and the fix, which is the
patched RTL laid out by the base's flow with the ECO's script run on it
(`make fix-top`, `make views-fix`), and then runs the whole
sign-off of `lqm_slice`, `lqm_top`, `lqm_top_eco` and `lqm_top_fix`, flat
timing of the three revisions (`make flat-top`, `make flat-eco`, `make
flat-fix`), the equivalence of the routed tops with the RTL and of the fix
with the patched RTL (`make equiv-top`, `make equiv-eco`, `make
equiv-fix`), the ECO's change report against the base and the fix's
against its own base (`make eco-report`, `make fix-report`), the hand-off views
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
database, `make fix-top views-fix flat-fix` builds the fix from its patched RTL,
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
