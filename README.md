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

The base revision is signed off. The whole sign-off of each level ended in
SIGNOFF PASS: `lqm_slice` on the frozen RTL of commit 72f639c (its layout is
unchanged since commit e6adba0), and `lqm_top` on the layout of commit
e49c360, recorded in [runs/signoff.csv](runs/signoff.csv). Our own checks
passed on the same layouts. The RTL is frozen at commit 72f639c, with both
outlines fixed ([doc/plan.rst](doc/plan.rst), section RTL freeze).

The ECO revision (555 ps channel budgets, response pins on the notch's inner
edges) is built by a script on the base's routed database (`make eco-top`,
[eco/](eco/)). Its whole sign-off (`signoff/lqm_top_eco.toml`) ended in
SIGNOFF PASS on the layout of commit 846c47f, with the clock tree, the
slices and the outline frozen against the base, and is recorded too. It
added 132 cells, moved 264 and resized 89 (482 cells, 3.0% of the top's 16,103). The
revision is **not yet signed off** as a whole, because our own flat timing of
the ECO layout reads 100.9 ps of clock skew through the hierarchy against
the 100 ps limit ([runs/eco-first.rst](runs/eco-first.rst)); the miss stands
in [signoff/pending](signoff/pending).

| Target | Limit | Measured | Where from |
|---|---|---|---|
| core clock at SS, 0.63 V, 100 C, with 5% OCV | 1.111 ns | slice setup slack +62 ps, top +86 ps | sign-off, slice 72f639c, top e49c360 |
| hold at FF | at least 0 | slice +6.5 ps, top +7.3 ps, flat hierarchy +7.0 ps | sign-off and our flat timing, top e49c360 |
| insertion delay through the hierarchy | at most 595 ps | 526 ps at SS | our flat timing (`make check-hierarchy`), e49c360 |
| skew through the hierarchy | at most 100 ps | 85.7 ps at SS, 55.3 ps at FF | our flat timing, e49c360 |
| requests per 1000 cycles, two channels, different slices | at least 2000 | 2000 | workload run in sign-off, 72f639c |
| requests per 1000 cycles, one lock | at least 1000 | 1000 | workload run in sign-off, 72f639c |
| uncontended acquire to grant | at most 12 edges | 8 | workload run in sign-off, 72f639c |
| release to the waiter's hand-off | at most 16 edges | 8 | workload run in sign-off, 72f639c |
| slice utilization | 53% | 53.3% | our count on the routed slice, e6adba0 |
| SLVT share | at most 35% | slice 0.8%, top 5.4% | our count on the routed layouts, e49c360 |
| routing layers | slice M6, top M7 | met | sign-off routing, e49c360 |
| channels between slices | at most 12 um | 11.88 um | top floorplan derivation, e49c360 |
| slice static IR drop (its share of 3%) | at most 0.5% | 0.33% | sign-off ir, slice |
| top static IR drop (its share of 3%) | at most 2.5% | 1.52% VDD, 1.80% VSS with the bump map and each slice's own power | sign-off ir, e49c360 |
| cells in a slice (estimate) | about 24,000 | 5,982 at QUEUE_DEPTH 12 | sign-off size, 72f639c |
| top's own cells (estimate) | about 16,000 | 16,103 at QUEUE_DEPTH 12 | sign-off size, e49c360 |
| ECO: setup with 555 ps outside on both channels | at least 0 | +14.1 ps at SS (channel paths +16.9 ps) | sign-off of the ECO, 846c47f |
| ECO: hold at FF | at least 0 | +6.3 ps | sign-off of the ECO, 846c47f |
| ECO: cells added, moved or resized | at most 4% of the top's own (644) | 482 (132 added, 264 moved, 89 resized, three of them moved too) | sign-off frozen figures, 846c47f |
| ECO: clock cells and wires | unchanged | 0 of 881 cells and 0 of 883 wires changed; frozen clock tree passed | ECO report and sign-off, 846c47f |
| ECO: skew through the hierarchy | at most 100 ps | **100.9 ps at SS, missed** | our flat timing (`make flat-eco`), 846c47f |
| ECO: top static IR drop | at most 2.5% | 1.80% | sign-off ir, 846c47f |

The slice comes out four times below its cell estimate even at the largest
accepted queue depth, because its storage is in SRAM. The design is not padded
to reach the estimate ([runs/first-synthesis.rst](runs/first-synthesis.rst)).
All runs are listed in [runs/runs.rst](runs/runs.rst), and the last round of
the top in [runs/top-signoff-second.rst](runs/top-signoff-second.rst).

## Open items

- The ECO layout's clock skew through the hierarchy, 100.9 ps against 100.
  No clock cell or wire changed, but the ECO's new wires run beside the
  clock trunk where it passes the notch's corner, and their coupling adds 5
  to 8 ps to two trunk stages. While the router works, the held clock wires
  keep only the default spacing, not the double spacing of the trunk's rule.
  Two trials, widened held shapes and obstructions around them, left the
  router with hundreds of violations and are not kept.
- Sign-off's DRC judges a fifth of the top's 10 um windows. A run of the
  deck's V1 corner rules over the whole base die found none, but the rest of
  the deck has not run on the other windows.
- The base's flat skew of 85.7 ps leaves 14 ps to its limit, because the
  slices' clock pins arrive 20 to 50 ps earlier than their timing views ask
  for. Hold margins are thin but met: +7.3 ps at the top, +6.5 ps in the
  slice and +6.3 ps in the ECO.
- Three mutants survive on the top and three on the slice, none of them seen
  at the ports; they are listed with their reasons in
  [runs/mutants.rst](runs/mutants.rst).
- Power and IR figures rest on the register files' Liberty, which is a
  typical-only view, so they are estimates.
- The lock word's owner tag is written and read by no operation, and is
  kept at RTL freeze as part of the word's format ([doc/plan.rst](doc/plan.rst), section Slice).

## Building and testing

The test command, which CI runs, is:

    make ci

It runs the sign-off command's lock, design, bench, coverage and mutant checks
on both levels, the slice's flow through placement with its constraint, macro,
supply, floorplan and scan gates, the equivalence check of the placed slice
against the RTL, the top's placement and the early sign-off of both levels,
and ends with a line of passed and failed steps. `make signoff` rebuilds every level
to GDS and runs the whole sign-off of each and our own checks (`make
own-checks`: scan shift through every chain, the four-state reset simulation,
the hierarchy's clock and timing limits, SLVT share and utilization); it runs
outside CI. `make model` runs the Murphi models of the protocol and the slice
pipeline, also outside CI, and `make help` lists the other targets. `make
eco-top` builds the ECO revision on the routed base and `make flat-eco` times
it through the hierarchy; `make signoff` runs both. `build/` may be a link to a cache folder; every stage
is redone when the content of its inputs changes.

## Tools

The project needs the machine's sign-off command `signoff`, which is the
project's sign-off: only its SIGNOFF PASS counts as signed off. Synthesis,
place and route, simulation and equivalence run on the team's tools, which
are named, with their versions and the step each runs, only in
[tools/README.rst](tools/README.rst). OpenROAD draws the pictures, KLayout
merges the GDS, and Verilator runs the testbench. The Murphi models need the
Debian package `rumur`.
