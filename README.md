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

Release 1.1 is commit e1c7bef, and both revisions are signed off. A clean
checkout of it ran `make signoff SIGNOFF_FLAGS=--release`, which rebuilt the
slice, the base top and the ECO top to GDS and hand-off views and ended in
SIGNOFF PASS with the release bars at every level (`lqm_slice`, `lqm_top`,
`lqm_top_eco`), with our own checks on both revisions passing in the same
run ([runs/release.rst](runs/release.rst), with the sha256 of both
revisions' routed DEF and GDS). Its layouts are byte for byte those of the
clean run of commit 5e7759e, whose `--record` run wrote
[runs/signoff.csv](runs/signoff.csv) and gave the figures in the table below
([runs/clean-run-1.1.rst](runs/clean-run-1.1.rst)).
[signoff/pending](signoff/pending) lists nothing. The RTL is frozen at
commit 72f639c, with both outlines fixed ([doc/plan.rst](doc/plan.rst),
section RTL freeze), and the slice is the one of release 1.0, byte for byte.

Release 1.1 takes area and hold buffers out of the top. Its scan chains run
through the flops one clock gate at a time, with a lock-up latch where a
chain passes from one clock branch to another, so most scan hops no longer need
hold buffers, and hold repair keeps its margin only on the extracted routed
top ([doc/plan.rst](doc/plan.rst), section Scan;
[runs/scan-recovery.rst](runs/scan-recovery.rst)). The previous release,
1.0, is commit 2c4cb38 ([runs/clean-run.rst](runs/clean-run.rst)).

The ECO revision (555 ps channel budgets, the 260 response pins on the
notch's inner edges) is a script on the base's routed database (`make
eco-top`, [eco/](eco/)), proved equivalent to the unchanged RTL. Chip
integration's notes for both revisions, with the pin maps, budgets, clock
figures, supplies, scan and the hand-off views, are in
[doc/integration.rst](doc/integration.rst).

| Target | Limit | Base | ECO |
|---|---|---|---|
| core clock at SS, 0.63 V, 100 C, with 5% OCV | 1.111 ns | slice setup slack +62.4 ps, top +126.9 ps | +38.9 ps |
| hold at FF | at least 0 | slice +6.5 ps, top +11.7 ps, flat hierarchy +7.0 ps | +11.7 ps, flat +7.0 ps |
| request and response delay outside | 445 ps (base), 555 ps (ECO) | met in sign-off | met in sign-off, channel paths +15.7 ps setup in the ECO's own timing |
| insertion delay through the hierarchy | at most 595 ps | 497.5 ps at SS | 497.8 ps at SS |
| skew through the hierarchy | at most 100 ps | 62.2 ps at SS, 42.9 ps at FF | 58.5 ps at SS, 40.6 ps at FF |
| requests per 1000 cycles, two channels, different slices | at least 2000 | 2000 | 2000 |
| requests per 1000 cycles, one lock | at least 1000 | 1000 | 1000 |
| uncontended acquire to grant | at most 12 edges | 8 | 8 |
| release to the waiter's hand-off | at most 16 edges | 8 | 8 |
| top's own cell area (goal) | at most 4,250 um2 | 4,160.8 um2 | 4,173.9 um2 |
| slice utilization | 53% | 53.3% | unchanged |
| SLVT share | at most 35% | slice 0.8%, top 2.0% | top 2.2% |
| routing layers | slice M6, top M7 | met | met |
| channels between slices | at most 12 um | 11.88 um | unchanged |
| outlines fixed at RTL freeze | slice 5,698 um2, top box 227,577 um2 | 5,697.6 and 227,577 um2 | 227,577 um2 |
| slice static IR drop (its share of 3%) | at most 0.5% | 0.33% | unchanged |
| top static IR drop (its share of 3%) | at most 2.5% | 1.52% VDD, 1.80% VSS, with the bump map and each slice's own power | 1.52% VDD, 1.80% VSS |
| cells in a slice (estimate) | about 24,000 | 5,982 at QUEUE_DEPTH 12 | unchanged |
| top's own cells (estimate) | about 16,000 | 16,103 at QUEUE_DEPTH 12 | unchanged |
| ECO cells added, moved or resized | at most 4% of the top's own (644) | | 517 (168 added, 264 moved, 88 resized) |
| ECO clock cells and clock nets | identical to the base | | 0 of 725 cells and 0 of 727 nets differ (`make eco-report`) |
| equivalence with the RTL | proved | top (routed); the placed slice in CI | top (routed) |

All figures are from the clean run of commit 5e7759e, which the release run
of e1c7bef matched byte for byte, with the sign-off command's figures for
slack, cell area and IR drop and our own flat timing (`make flat-top`, `make
flat-eco`) for insertion and skew. The slice comes out four times below its
cell estimate even at the largest accepted queue depth, because its storage
is in SRAM. The design is not padded to reach the estimate
([runs/first-synthesis.rst](runs/first-synthesis.rst)). All runs are listed
in [runs/runs.rst](runs/runs.rst).

The recovery against release 1.0, on the same slice, RTL and outlines
(figures of 1.0 from its release run of 2c4cb38, of 1.1 from the clean run
of 5e7759e):

| Figure | Base 1.0 | Base 1.1 | ECO 1.0 | ECO 1.1 |
|---|---|---|---|---|
| hold buffers (on `SI` pins) | 5,813 (4,293) | 1,080 (230) | 5,846 (4,296) | 1,196 (230) |
| lock-up latches | 0 | 108 | 0 | 108 |
| top's own cell area (um2) | 4,520.8 | 4,160.8 | 4,531.5 | 4,173.9 |
| top's own power at TT on the workload (mW) | 4.659 | 4.633 | 4.727 | 4.692 |
| wire length (um) | 421,557 | 428,841 | 440,672 | 445,353 |
| clock tree cells | 685 | 725 | 685 | 725 |
| setup slack at SS / hold slack at FF (ps) | +127.8 / +7.4 | +126.9 / +11.7 | +26.1 / +6.9 | +38.9 / +11.7 |
| flat skew at SS / FF (ps) | 74.7 / 36.0 | 62.2 / 42.9 | 65.0 / 32.7 | 58.5 / 40.6 |
| flat insertion at SS (ps) | 515.6 | 497.5 | 515.6 | 497.8 |

## Open items

- The top's own power fell by only 0.5%, and the router's estimate at the
  notch corner is as full as in release 1.0 (115% of what detailed routing
  can fill in its tightest cell, against 114%), since the corner's load is
  the crossbar buses and not the hold buffers
  ([runs/scan-recovery.rst](runs/scan-recovery.rst)). Inside a clock gate's
  group, 1,561 scan hops still cross leaves of the tree, and 240 of them
  keep a hold buffer.
- The base's setup slack at TT and FF is 12.7 and 8.9 ps below release
  1.0's (the flow repairs setup at SS, and the ECO gained 13.5 and 12.8 ps
  at the same corners). In the `shift` mode setup slack fell by 250 to
  560 ps, because each latch gives its hop half of the 10 ns period by
  design, and is still over 4.7 ns.
- Sign-off's DRC judges 461 of the top's 2,304 windows in a run. On release
  1.0's layouts two further draws on each revision found no violation, but
  their overlap was not measured ([runs/drc-seeds.rst](runs/drc-seeds.rst)).
  On release 1.1's, one further draw on each revision judged no violation,
  and their stock-class markers include a rule that the earlier draws did
  not meet (`GATE.S.1`, 11 markers where cells of two Vt flavours abut,
  [runs/release.rst](runs/release.rst)).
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
on both levels, the slice's flow through placement with its constraint, macro,
supply, floorplan and scan gates, the equivalence check of the placed slice
against the RTL, the top's placement and the early sign-off of both levels,
and ends with a line of passed and failed steps.

`make signoff` runs outside CI. From a clean checkout it rebuilds the slice
and the base top to GDS with their views (`make flow-all`), the ECO revision
on the base's routed database (`make eco-top`, `make views-eco`), and then
runs the whole sign-off of `lqm_slice`, `lqm_top` and `lqm_top_eco`, flat
timing of both revisions (`make flat-top`, `make flat-eco`), the equivalence
of both routed tops with the RTL (`make equiv-top`, `make equiv-eco`), the
ECO's change report against the base (`make eco-report`), the hand-off views
of both revisions (`make handoff`, into `build/handoff/base` and
`build/handoff/eco`), our own checks on both revisions (`make own-checks`,
`make own-checks-eco`: scan shift through every chain, the four-state reset
simulation, the hierarchy's clock and timing limits, SLVT share and
utilization), the RTL proofs (`make formal`) and the hold buffer, clock
cell, lock-up latch and congestion figures of both tops (`make
cell-figures`). It goes on past a failing
step and fails at the end. To rebuild one revision alone, `make flow-all`
builds the slice and the base top with their views and flat timing, `make
eco-top views-eco flat-eco` builds the ECO revision on the base's routed
database, and `make handoff` writes the views of both. `SIGNOFF_FLAGS=--record` writes the figures to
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
