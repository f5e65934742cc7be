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

`lqm_slice` is signed off: the whole sign-off of the routed slice ended in
SIGNOFF PASS (layout of commit e6adba0, RTL of commit 88ea6c1,
[runs/slice-signoff.rst](runs/slice-signoff.rst)).
The top, and so the design, is **not signed off** yet. Both levels are routed
to GDS with zero router violations, and the top passes the sign-off's timing
and layout groups, but its whole run and its IR drop with the plan's bump map
are still open. The RTL is not frozen, and the ECO revision has not been
started.

| Target | Limit | Measured | Where from |
|---|---|---|---|
| core clock at SS, 0.63 V, 100 C, with 5% OCV | 1.111 ns | slice setup slack +62 ps, top +136 ps | sign-off timing, commit e6adba0 |
| hold at FF | at least 0 | slice +6.5 ps, top +3.3 ps, flat hierarchy +5.7 ps | sign-off timing and our flat timing, commit e6adba0 |
| insertion delay through the hierarchy | at most 595 ps | 511 ps at SS | our flat timing (`make check-hierarchy`), commit e6adba0 |
| skew through the hierarchy | at most 100 ps | 55.8 ps at SS, 37.2 ps at FF | our flat timing, commit e6adba0 |
| requests per 1000 cycles, two channels, different slices | at least 2000 | 2000 | workload run, commit 4ab6896 |
| requests per 1000 cycles, one lock | at least 1000 | 1000 | workload run, commit 4ab6896 |
| uncontended acquire to grant | at most 12 edges | 8 | workload run, commit 4ab6896 |
| release to the waiter's hand-off | at most 16 edges | 8 | workload run, commit 4ab6896 |
| slice utilization | 53% | 53.3% | sign-off placement, commit e6adba0 |
| SLVT share | at most 35% | slice 0.8%, top 1.9% | our count on the routed layouts, commit e6adba0 |
| routing layers | slice M6, top M7 | met | sign-off routing, commit e6adba0 |
| channels between slices | at most 12 um | 11.88 um | top floorplan derivation, commit e6adba0 |
| slice static IR drop (its share of 3%) | at most 0.5% | 0.33% | sign-off ir, commit e6adba0 |
| top static IR drop (its share of 3%) | at most 2.5% | 1.52% VDD, 1.80% VSS with the bump map and each slice's own power | trial sign-off of the grid of commit e3a0d0c, [runs/top-ir.rst](runs/top-ir.rst) |
| cells in a slice (estimate) | about 24,000 | 5,982 at QUEUE_DEPTH 12 | sign-off size, commit e6adba0 |
| top's own cells (estimate) | about 16,000 | 16,111 at QUEUE_DEPTH 12 | synthesis, commit e86fd18 |

The slice comes out four times below its cell estimate even at the largest
accepted queue depth, because its storage is in SRAM. The design is not padded
to reach the estimate ([runs/first-synthesis.rst](runs/first-synthesis.rst)).
All runs are listed in [runs/runs.rst](runs/runs.rst).

## Open items

- The top's whole sign-off. Its first whole run (layout of commit e6adba0,
  [runs/top-signoff-first.rst](runs/top-signoff-first.rst)) passed 24 checks
  and failed six. Structure and crossings needed entries that the top's
  configuration now has, not yet confirmed by a whole run. Gate-level
  simulation fails because the slices' RTL self-checks fire at time 0 from the
  all-ones and random starts, and DRC found 121 V1 corner-to-corner spacing
  markers at the elbow. These stand in [signoff/pending](signoff/pending)
  with the top's missing record row.
- DRC and LVS of the top's new power grid (commit e3a0d0c), whose IR figure
  above comes from a trial run.
- RTL freeze, then the ECO revision (tighter port budgets and the moved
  response pins).
- Three mutants survive on the top and three on the slice, none of them seen
  at the ports; they are listed with their reasons in
  [runs/mutants.rst](runs/mutants.rst).
- Power and IR figures rest on the register files' Liberty, which is a
  typical-only view, so they are estimates.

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
pipeline, also outside CI, and `make help` lists the other targets. `build/` may be a link to a cache folder; every stage
is redone when the content of its inputs changes.

## Tools

The project needs the machine's sign-off command `signoff`, which is the
project's sign-off: only its SIGNOFF PASS counts as signed off. Synthesis,
place and route, simulation and equivalence run on the team's tools, which
are named, with their versions and the step each runs, only in
[tools/README.rst](tools/README.rst). OpenROAD draws the pictures, KLayout
merges the GDS, and Verilator runs the testbench. The Murphi models need the
Debian package `rumur`.
