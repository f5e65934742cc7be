# Itapua-LQM

Itapua-LQM is the remote queue-lock manager of our supercomputer NIC. It
executes remote mutex acquire, try-acquire and release on 4096 MCS-style queue
locks, kept in eight identical lock-bank slices with six SRAMs each (48 in
all) under an L-shaped top, in ASAP7 at 900 MHz. Requests arrive on two
128-bit valid/ready channels and answers leave on two more; APB on its own
100 MHz clock holds the enable, hash seed, lock region base and error count.

<img src="runs/lqm_top_final.png" alt="routed top: four slices up the west leg, four along the south leg, the notch blocked" width="220">

The specification is in [doc/plan.rst](doc/plan.rst) (units, pipeline,
memories, clocks, floorplan, budgets) and
[doc/interface.rst](doc/interface.rst) (ports, words, operations, order,
registers, resets). The review of the plan and its fixes are in
[doc/design_review.rst](doc/design_review.rst), and the run records in
[runs/](runs/).

## Status

Release 1.2 (commit 8f894df) is the current release, and the slice and all
three revisions of the top, the base, the ECO revision and the metal-only
fix `lqm_top_fix`, are signed off. A fresh checkout of it ran `make signoff
SIGNOFF_FLAGS=--release`; the disk filled during the fix's sign-off, and
after old folders were deleted the remaining steps ran in the same checkout
and build folder. Every level ended in SIGNOFF PASS, with our own checks,
proofs and change reports passing too ([runs/release.rst](runs/release.rst),
with the checksums of every routed DEF and merged GDS). Its figures are those of the clean run of 7738444
([runs/clean-run-1.2.rst](runs/clean-run-1.2.rst)), whose layouts it
rebuilt byte for byte. In that clean run our own scan check failed on every
revision before it simulated, for want of a model of the larger clock
gates that the tree step now uses; release 1.2 adds the model, and the
check shifted all ten chains in the release run. Release 1.1 (commit
e1c7bef) is the previous release, and release 1.0 is commit 2c4cb38. The
RTL is frozen at commit 72f639c, with both outlines fixed
([doc/plan.rst](doc/plan.rst), section RTL freeze); revision `lqm_top_fix`
takes the patches in [eco/](eco/).

Release 1.2 puts spare cells into both levels: 272 at the top in 17 islands
beside the elbow's units and the corridors' landing buffers, and 96 in each
slice in 6 islands beside its queues and pipeline, each island 16 tied
gates and a free flop ([doc/plan.rst](doc/plan.rst), section Spare cells).
It then makes one late functional change in metal only, revision
`lqm_top_fix`: a try-acquire that meets a disabled core is answered
`FAILED` instead of `ERR_DISABLED`, and is not counted as an error
([doc/interface.rst](doc/interface.rst), section Revisions). The RTL and
bench changes are patches in [eco/](eco/) that make applies to copies. The
fix wires twelve spares of two islands to existing nets of the ECO
revision's routed database and changes no cell. It routes again only the
nets whose pins changed, on M1 to M3 with every other net held, and trims
the one old net that reaches higher at the pins that it lost. Sign-off
holds the base layers, the clock tree, the pins, the outline and the masks
from V3 up against the ECO revision ([doc/plan.rst](doc/plan.rst), section Metal-only fix;
[runs/metal-fix.rst](runs/metal-fix.rst)). The top's clock tree step now
sizes the clock gates for the wire that they drive: the first clean run of
1.2 (a1e67d0) had failed the ECO and the fix on sign-off's port skew
(56.5 ps against 55.6 ps) through one small gate far from its branch
([runs/port-skew.rst](runs/port-skew.rst)).

The ECO revision (555 ps channel budgets, the 260 response pins on the
notch's inner edges, from release 1.2 starting 6 um from the corner) is a
script on the base's routed database (`make eco-top`), proved equivalent to
the unchanged RTL, and the fix is a script on the ECO's (`make fix-top`),
proved equivalent to the patched RTL. Chip integration's notes for every
revision, with the pin maps, budgets, clock figures, supplies, scan and the
hand-off views, are in [doc/integration.rst](doc/integration.rst).

| Target | Limit | Base | ECO | Fix |
|---|---|---|---|---|
| core clock at SS, 0.63 V, 100 C, with 5% OCV | 1.111 ns | slice setup slack +51.1 ps, top +26.4 ps | +24.6 ps | +24.8 ps |
| hold at FF | at least 0 | slice +7.9 ps, top +8.1 ps, flat hierarchy +7.8 ps | +6.6 ps, flat +7.8 ps | +6.6 ps, flat +7.8 ps |
| request and response delay outside | 445 ps (base), 555 ps (ECO, fix) | met in sign-off | met in sign-off | met in sign-off |
| insertion delay through the hierarchy | at most 595 ps | 541.6 ps at SS | 553.7 ps at SS | 553.9 ps at SS |
| skew through the hierarchy | at most 100 ps | 60.5 ps at SS, 35.7 ps at FF | 63.1 ps at SS, 45.0 ps at FF | 63.4 ps at SS, 46.0 ps at FF |
| requests per 1000 cycles, two channels, different slices | at least 2000 | 2000 | 2000 | 2000 |
| requests per 1000 cycles, one lock | at least 1000 | 1000 | 1000 | 1000 |
| uncontended acquire to grant | at most 12 edges | 8 | 8 | 8 |
| release to the waiter's hand-off | at most 16 edges | 8 | 8 | 8 |
| port registers' clock near the mean arrival (sign-off) | at most 55.6 ps at SS | 14.5 ps | 23.6 ps | 23.6 ps |
| top's own cell area (goal), spares included | at most 4,250 um2 | 4,236.2 um2 | 4,244.7 um2 | 4,244.7 um2 |
| slice utilization | 53% | 53.5% | unchanged | unchanged |
| SLVT share | at most 35% | slice 0.2%, top 1.7% | top 2.3% | top 2.3% |
| routing layers | slice M6, top M7 | met | met | met |
| channels between slices | at most 12 um | 11.88 um | unchanged | unchanged |
| outlines fixed at RTL freeze | slice 5,698 um2, top box 227,577 um2 | 5,697.6 and 227,577 um2 | 227,577 um2 | 227,577 um2 |
| slice static IR drop (its share of 3%) | at most 0.5% | 0.32% | unchanged | unchanged |
| top static IR drop (its share of 3%) | at most 2.5% | 1.52% VDD, 1.80% VSS | 1.52% VDD, 1.80% VSS | 1.52% VDD, 1.80% VSS |
| cells in a slice (estimate), spares apart | about 24,000 | 5,982 at QUEUE_DEPTH 12 | unchanged | unchanged |
| top's own cells (estimate), spares apart | about 16,000 | 16,070 at QUEUE_DEPTH 12 | unchanged | 16,146 from the patched RTL |
| ECO cells added, moved or resized | at most 4% of the top's own (642) | | 496 (109 added, 261 moved, 128 resized) | |
| ECO clock cells and clock nets | identical to the base | | 0 of 782 cells and 0 of 784 nets differ (`make eco-report`) | |
| fix: cells, clock cells and clock nets | identical to the ECO revision, metal only | | | 0 cells and 0 clock nets differ (`make fix-report`); masks V3 to M9 held |
| equivalence | proved | top (routed) against the RTL; the placed slice in CI | against the RTL | against the patched RTL |

All figures are from the clean run of 7738444 (release 1.2), with the
sign-off command's figures for slack, cell area, port skew and IR drop and
our own flat timing (`make flat-top`, `make flat-eco`, `make flat-fix`) for
insertion and skew. The slice comes out four times below its cell estimate
even at the largest accepted queue depth, because its storage is in SRAM.
The design is not padded to reach the estimate
([runs/first-synthesis.rst](runs/first-synthesis.rst)). All runs are listed
in [runs/runs.rst](runs/runs.rst).

Against release 1.1 (figures of 1.1 from the clean run of 5e7759e), the spares' area
stands beside the cells' and the other figures moved with them:

| Figure | Base 1.1 | Base 1.2 | ECO 1.1 | ECO 1.2 |
|---|---|---|---|---|
| top's own cell area, spares included (um2) | 4,160.8 | 4,236.2 | 4,173.9 | 4,244.7 |
| of which spares (um2) | 0 | 24.8 | 0 | 24.8 |
| hold buffers (on `SI` pins) | 1,080 (230) | 1,389 (65) | 1,196 (230) | 1,389 (65) |
| clock tree cells | 725 | 782 | 725 | 782 |
| setup slack at SS / hold slack at FF (ps) | +126.9 / +11.7 | +26.4 / +8.1 | +38.9 / +11.7 | +24.6 / +6.6 |
| flat skew at SS / FF (ps) | 62.2 / 42.9 | 60.5 / 35.7 | 58.5 / 40.6 | 63.1 / 45.0 |
| flat insertion at SS (ps) | 497.5 | 541.6 | 497.8 | 553.7 |
| top's own power at TT on the workload (mW) | 4.633 | 4.777 | 4.692 | 4.838 |
| ECO cells changed | | | 517 | 496 |

## Open items

- The base's setup slack fell from +127 ps (first 1.2 run) to +26.4 ps: its
  worst path runs from the channel 1 ingress's read slot register, behind
  two hold cells on its output, through about 1 ns of logic to a channel 1
  egress output register whose clock branch is 84 ps earlier (the flow's
  timing). It is met, and was not worked on.
- The base holds 1,389 hold buffers, HB delay cells among them, against
  1,080 in release 1.1: 353 at register data pins, 540 behind other hold
  buffers, 65 on `SI` pins and 387 elsewhere (`make cell-figures`). The
  cell-area goal holds with 13.8 um2 to spare in the
  base and 5.3 um2 in the ECO and the fix. Until this release the routed
  repair padded hold to 8 ps where the plan gives the top 2 ps; it now
  takes 2 ps.
- Legalizing after the tree step's repair moved some cells by up to 398 um
  (the moved cells were not traced); legalizing before repair moved them
  by 24 um at most.
- The fix keeps every wire that it draws on M1 to M3. The reset copy that
  fed bit 3 of both channels' error entries reaches M7, and it is trimmed
  at the four pins that it lost rather than routed again, which leaves
  dead stubs on M3 and M4 above the bit 3 entries. Release 1.2 routed that
  net and eight others again whole, and changed the masks up to M7. Both
  ingress islands, beside a column of clock gates in the elbow, left
  routing violations, so channel 0 takes the channel 1 hash island and
  channel 1 its egress island. The fix's own timing of the channel paths reads the
  constraints' port delays and only guards against a loss of more than
  1 ps; the budgets are sign-off's to judge.
- Under revision `lqm_top_fix`, `FAILED` no longer tells that a lock is held
  while the core is not active (interface specification, section
  Revisions). The bench also found that after `enable` rises the core can
  stay inactive for long under steady traffic on both channels, as
  released; the bench runs one channel with gaps until the core is active.
- The 40 clock tree cells that release 1.1 added over 1.0 are traced to the
  leaves of the root's registers, but what in the netlist made the tree
  builder split them was not found; the 1.2 base has 782.
- Sign-off's DRC judges 461 of the top's 2,304 windows in a run. Further
  draws on the 1.2 layouts were not run. On release 1.1's, one further draw
  on each revision judged no violation, with 11 `GATE.S.1` markers of the
  stock class ([runs/release.rst](runs/release.rst)).
- Sign-off's mutant check still lists two survivors on the top (the CDC's
  held count reset value and one response queue write select). Each is
  covered by an SBY proof that no output can differ (`make formal`), under
  the stated clock and reset limits and, for the queue, on one data bit
  ([runs/mutants.rst](runs/mutants.rst)).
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
and ends with a line of passed and failed steps.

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
scan shift through every chain, the four-state reset simulation, the
hierarchy's clock and timing limits, SLVT share and utilization), the RTL
proofs (`make formal`) and the hold buffer, clock cell, lock-up latch and
congestion figures of the tops (`make cell-figures`). It goes on past a failing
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
