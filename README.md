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

The design is **not signed off**. The RTL, testbench, models, constraints and
the flow to a routed database and GDS exist for both levels. CI holds the
function checks, the slice's flow through placement with its equivalence
check, the top's placement and the early sign-off of both levels. The whole
sign-off has not yet been run at every level, and the ECO revision has not
been started. The RTL is not frozen.

| Target | Limit | Measured | Where from |
|---|---|---|---|
| core clock at SS, 0.63 V, 100 C, with 5% OCV | 1.111 ns | slice setup slack +62 ps, hold slack at FF +6.5 ps | sign-off timing of the routed slice, commit 8fa89bc |
| requests per 1000 cycles, two channels, different slices | at least 2000 | 2000 | workload run, commit 8fa89bc |
| requests per 1000 cycles, one lock | at least 1000 | 1000 | workload run, commit 8fa89bc |
| uncontended acquire to grant | at most 12 edges | 8 | workload run, commit 8fa89bc |
| release to the waiter's hand-off | at most 16 edges | 8 | workload run, commit 8fa89bc |
| slice utilization | 53% | 53.3% | sign-off placement of the routed slice, commit 8fa89bc |
| slice static IR drop (its share) | at most 0.5% | 0.33% | sign-off ir of the routed slice, commit 8fa89bc |
| SLVT share | at most 35% | slice 0.8%, top 1.3% | own count on the routed layouts, commit 8fa89bc |
| channels between slices | at most 12 um | 11.88 um | top floorplan derivation, commit 8fa89bc |
| cells in a slice (estimate) | about 24,000 | 5,988 at QUEUE_DEPTH 12 | synthesis, commit e86fd18 |
| top's own cells (estimate) | about 16,000 | 16,111 at QUEUE_DEPTH 12 | synthesis, commit e86fd18 |
| insertion delay through the hierarchy | at most 595 ps | not measured yet | |
| skew through the hierarchy | at most 100 ps | not measured yet | |
| top static IR drop (its share) | at most 2.5% | not measured yet | |

The slice comes out four times below its cell estimate even at the largest
accepted queue depth, because its storage is in SRAM. The design is not padded
to reach the estimate ([runs/first-synthesis.rst](runs/first-synthesis.rst)).

## Open items

- The whole sign-off at each level, the project's own checks on the final
  layouts (flat timing through the hierarchy, insertion delay and skew, the
  scan shift simulation, the four-state reset simulation), and the top's IR
  drop with the bump map of the plan.
- RTL freeze, then the ECO revision (tighter port budgets and the moved
  response pins).
- Three mutants survive on the top and four on the slice; they are listed with
  their reasons in [runs/mutants.rst](runs/mutants.rst).

## Building and testing

The test command, which CI runs, is:

    make ci

It runs the sign-off command's lock, design, bench, coverage and mutant checks
on both levels, the slice's flow through placement with its constraint, macro,
supply, floorplan and scan gates, the equivalence check of the placed slice
against the RTL, the top's placement and the early sign-off of both levels,
and ends with a line of passed and failed steps. `make model` runs the Murphi
models of the protocol and the slice pipeline (outside CI), and `make help`
lists the other targets. `build/` may be a link to a cache folder; every stage
is redone when the content of its inputs changes.

## Tools

The project needs the machine's sign-off command `signoff`, which is the
project's sign-off: only its SIGNOFF PASS counts as signed off. Synthesis,
place and route, simulation and equivalence run on the team's tools, which
are named, with their versions and the step each runs, only in
[tools/README.rst](tools/README.rst). OpenROAD draws the pictures, KLayout
merges the GDS, and Verilator runs the testbench. The Murphi models need the
Debian package `rumur`.
