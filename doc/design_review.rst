Design review
=============

The plan was worked through by reviewers who had only the requirements and
the plan, and later by a second reading of the plan against the requirements.
Each row is a fault that they could show with a failing case, the fix now in
the plan or the interface specification, and the test or run that covers it.
The status column says whether that test or run has passed on the frozen
design (RTL of commit 72f639c, layouts of the clean rebuild of commit
5e7759e, release 1.1): the bench runs,
the Murphi models, the whole sign-off of both levels, and our own flat
timing of the routed hierarchy.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 27 20 10

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run
     - Status
   * - R1
     - Issue needed room for two responses for every op in flight, so a single
       leftover entry blocked P1: 800 requests per 1000 cycles at depth 8 on one
       lock, against 1000
     - serious
     - Admission by opcode (one response for acquire and try-acquire, two for
       release), counting the entry that leaves at the same edge
     - ``single_lock_ops_per_kcycle`` and ``spread_ops_per_kcycle`` in the
       workload run; the admission rule in the pipeline model; config run:
       with the responses held, one slice takes 43 try-acquires but only 42
       releases on one channel (interface specification, section Requests
       held back)
     - passed, the config run in the sign-off bench of both levels
   * - R2
     - Waiter records two to a word: a release in P2 read the word that the
       acquire ahead wrote at the same edge, so the grant carried a corrupt
       endpoint and tag
     - serious
     - One record a word, W from the SRAM that does not hold the tail, and the
       successor record carried with each P3 result
     - directed run: two waiters then release, and one waiter then release;
       pipeline model
     - passed
   * - R3
     - The free record was picked in P1 and marked used in P3, so two queued
       acquires one cycle apart took one record
     - serious
     - Allocation in P3 from the registered bitmap, lowest free record of each
       SRAM
     - directed run: back-to-back queued acquires on one lock and on two locks,
       with one free record left; busy run
     - passed
   * - R4
     - A new seed written while a lock was held moved it to another word, so a
       second requester was granted it
     - serious
     - Seed and base writes refused unless enable is low and the core is idle;
       the core takes copies only when its own state is idle
     - config run: seed write with a lock held, and an APB reset alone in
       mid-traffic
     - passed
   * - R5
     - Ready was a flop with synchronous reset, so a request at the first edge
       of a reset was accepted and lost
     - serious
     - Every ready and valid output falls as soon as its reset is asserted
     - reset runs: each reset alone with valid high, in every phase of an APB
       access, and an access in the first cycle after each reset
     - passed
   * - R6
     - A core reset alone with enable held high left the core without seed and
       base; an error-count read during a core reset hung
     - serious
     - The core takes its copies when a core reset ends with enable high; a
       synchronized core-in-reset flag completes such reads at once with
       ``apb_pslverr``
     - reset runs: core reset with enable held then a request in the first ready
       cycle; error-count read with the core in reset
     - passed
   * - R7
     - The elbow-crossing budget left 17 to 28 ps against up to 100 ps of skew
       and 30 to 45 ps of clock OCV
     - serious
     - Top 550 ps, slice 350 ps, 178 ps kept for skew and OCV
     - flat timing across the hierarchy at SS and FF, both directions of every
       elbow-crossing path, base and ECO
     - passed in the clean rebuild: worst elbow crossing +348.6 ps setup at SS
       and +32.1 ps hold at FF; skew 62.2 ps (base) and 58.5 ps (ECO) at SS
   * - R8
     - Bumps of each rail on a 100 um grid gave 3 to 5% of drop at the top
     - serious
     - Bumps on a 50 um grid with pad-sized sources, wide M8/M9 straps; limit
       shared 0.5% slice and 2.5% top
     - sign-off IR drop at each level with the stated bump map, each register
       file counted at its Liberty power plus 2.5 mW (about 7.3 mW)
     - passed in the clean rebuild: slice 0.33%, top 1.52% (VDD) and 1.80%
       (VSS), ECO the same
   * - R9
     - At a queue depth of 4 the credit loop across the elbow let one slice take
       only 800 requests per 1000 cycles
     - moderate
     - The plan states the smallest depth that reaches one request a cycle; the
       planned 8 must reach it
     - throughput at the chosen depth, and one run below the stated minimum;
       config run: 43 requests held back on one channel and 46 on both, and
       exactly 12 request credits from a slice copy driven at its own ports;
       both fail with 8 initial credits
     - passed, the config run in the sign-off bench of both levels
   * - R10
     - A request outside the region or misaligned had no slice or index, so its
       response named lock 0 or never came
     - moderate
     - An error queue from each ingress to its own egress carries the original
       address
     - directed run: out-of-region, misaligned and unknown-opcode requests
     - passed
   * - R11
     - The first bounding box was smaller than its own parts
     - moderate
     - The box derived from its parts, 355.64 x 639.90 um from the measured
       slice outline, and frozen with the RTL
     - floorplan check in CI, which also holds both outlines to their frozen
       sizes; sign-off's goals on the die areas (slice 5,698 um2, top 227,577
       um2)
     - passed; goals passed in the clean rebuild
   * - C1
     - Re-enabling while a lock is held: the core had to take its copies but
       could not while the lock was held, so it hung, or loaded them and moved
       the lock. The APB-side idle check lags the core and misses an acquire
       accepted in between
     - serious
     - While the core is not active it keeps its old copies, passes releases and
       answers acquires with ``ERR_DISABLED``; it takes copies only at an edge at
       which its own state is idle
     - config run: re-enable with a lock held, and after an APB reset alone;
       the slice's ``idle`` checked in every cycle on a slice copy driven at
       its own ports (interface specification, section Slice ports);
       activation run: re-enable under steady polls, with a lock held and
       with the responses held back
     - passed, the config and activation runs in the sign-off bench of
       both levels
   * - C2
     - The third bypass rule held P3 for a cycle when a release read the record
       that the acquire ahead linked at the same edge, so a contended lock took
       about 910 requests per 1000 cycles
     - serious
     - Every P3 result carries the successor's record; a release directly
       behind takes it from there without holding
     - directed run: acquire and release back to back behind one waiter,
       repeated; ``single_lock_ops_per_kcycle``; pipeline model
     - passed
   * - C3
     - The plan did not say whether the tag is part of the owner's identity, so
       a release with a new tag could be refused, or a second thread could
       release the first one's lock
     - moderate
     - The endpoint alone identifies the owner; the tag is only returned
     - directed run: acquire with tag 1, release with tag 2
     - passed
   * - C4
     - Requests accepted in different cycles on the two channels could also be
       reordered, since a channel waiting for a credit lets the other overtake
     - moderate
     - Order is kept only within a channel; between channels it is free until
       the earlier request's response has left
     - directed run: release on a blocked channel overtaken by the owner's next
       acquire on the other channel; reference model built on the rule
     - passed
   * - M1
     - Pipeline model: when P3 held for a cycle, the kept results shifted on
       the hold cycle, so the op in P2 lost the result written at its own
       lock-read edge and used a stale word
     - serious
     - The kept result moves only when P3 writes, never on a bubble or a hold
     - pipeline model; directed run: ops on the same lock in the two cycles
       after a hold
     - passed
   * - M2
     - Pipeline model: a release popped a waiter, an acquire behind it linked
       behind the new tail, and the new owner's release read that record at
       the edge where the acquire wrote it, with no known record carried
     - moderate
     - A release that pops with no known successor record holds P3 for one
       cycle and reads again; only a new owner that releases before its grant
       has left can meet it
     - pipeline model; directed run: release, acquire and the new owner's
       release in three consecutive cycles
     - passed
   * - M3
     - Message model: an endpoint that releases while its own acquire still
       waits can get ``RELEASED`` if the hand-off took effect first, and then
       holds a grant for a lock that is free
     - moderate
     - The interface specification tells endpoints to wait for their grant
       before they release; the block answers such traffic by the usual rules
     - message model
     - passed

Scan stitching along the clock tree
-----------------------------------

Release 1.1 orders the top's chains by clock gate and puts lock-up latches
where a chain passes from one branch to another (plan, section Scan). That
change was reviewed once more by a reviewer who had no part in it and got
only the requirements and the plan. The reviewer recomputed the latch's hold
and setup at FF and SS in both modes (5.6 ps into the latch with derates at
the worst table corners, 446 ps out of it in the ``func`` mode and 4890 ps in
the ``shift`` mode), the counts, the polarity, gated branches that are off,
the ECO, equivalence and the four-state reset, and found them to hold. The
rows below are the faults that the reviewer could show. The status is that
of the clean rebuild of 5e7759e.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 27 20 10

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run
     - Status
   * - L1
     - Groups are keyed on the clock net before the tree is built, but hold
       depends on the leaf after it. The 12 ingress and egress gates drive 100
       or 104 flops each, over one ICG's load limit, and the 1275 free flops
       and the 190 APB flops spread over many leaves, so hops inside a group
       still cross leaves with only 11 to 14 ps of hold margin at FF
     - moderate
     - None. The chain follows the gates, as planned, and the hops that miss
       get buffers. In the base, 1561 of the 6910 hops inside a group cross
       leaves and 240 of them have a buffer. A latch at every leaf change
       would cost 1561 latches (342 um2), far more than those buffers
     - chain walk of the routed base (``scripts/top_cell_figures.tcl``);
       sign-off hold in both modes
     - passed
   * - L2
     - The final netlist holds 108 latches, which sign-off's structure check
       refuses unless they are listed
     - moderate
     - The latches are named ``scan_out_8_lockup_N`` and listed with their
       reason in the sign-off configuration that the base and the ECO share
     - sign-off ``structure`` on both revisions
     - passed
   * - L3
     - A latch's clock pin added to a leaf after the tree is balanced delays
       that leaf by about 2.4 ps, and the base had only 0.3 ps left under its
       75 ps share of skew
     - minor
     - The latches join their leaves right after the tree is built, before
       the slice clock pins are balanced, and the skew is measured again
     - flat timing of the routed base and ECO
     - passed
   * - L4
     - If the latches' clocks were joined only after the tree, their clock
       pins would float from the stitching on, and the placed top would have
       unconstrained endpoints
     - minor
     - Each latch takes its launching flop's clock net at the stitching; the
       pin is opened only while the tree is built. The plan now says so
     - CI's checks of the placed top in every mode
     - passed
   * - L5
     - The plan's budget table gave no delays for the scan pins
     - minor
     - The table now gives them: the delays of the pins of their clock, in
       both modes, as the constraints already set
     - sign-off ``constrained`` and ``slack`` in both modes
     - passed

Spare cells and the metal-only fix
----------------------------------

Release 1.2 adds spare cells at every level and makes one late change in
metal only (plan, sections Spare cells and Revision lqm_top_fix). The spare plan
and the method were reviewed once by a reviewer who had no part in them and
got the requirements, the plan and the change's specification. Rows S1 to S5
are the faults that the reviewer could show. Rows S6 and S7 are ones that
we found while making the fix. The status is that of the clean rebuild of
7738444, release 1.2. From release 1.4 the fix is laid out from its patched
RTL with the ECO's script, so the rows on the metal-only method (S3 to S7)
describe releases 1.2 and 1.3 only.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 27 20 10

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run
     - Status
   * - S1
     - The host clears ``enable``, writes a new base and polls try-acquire at
       the new addresses. The region check runs first, against the core's old
       copy, so every poll gets ``ERR_REGION`` and is still counted. After a
       core reset with ``enable`` low the copies are 0 and the same happens
     - serious
     - The change is stated for polls inside the core's current region. The
       order of the checks stays, and ``ERR_REGION`` outside the copy is
       written in the interface specification (section Revisions)
     - patched bench: try-acquire while disabled inside and outside the
       copied region, after a base change and after a core reset with
       ``enable`` low, with ``ERR_COUNT`` read before and after
     - passed
   * - S2
     - Spare flops with a tied clock are counted by our hierarchy check but
       not clocked in flat timing, so the check fails on every revision.
       Using one adds a clock sink, which the frozen tree forbids
     - serious
     - Spare flops are counted apart by name wherever flops are counted (the
       hierarchy check, the stage reports), and the SLVT share leaves spares
       out. The plan states what using one costs: a written clock-tree
       exception and flat timing of that leaf again
     - our own checks on the base, the ECO and the fix with spares present
     - passed
   * - S3
     - The ECO's reroute holds only the clock nets, and the router moves
       their neighbours. The channel nets beside the ingress move, a held mask
       changes, and the channel paths' slack shrinks with no resizing allowed
     - serious
     - The patch is routed with every other net held as special wires of its
       own shapes, its new nets on M2 and M3 only. The channel and the
       patched paths are timed before and after, and the fix fails if the
       channel paths lose more than 1 ps
     - sign-off ``frozen`` with the held masks under ``layers``; channel and
       patched slack before and after in the fix's report
     - passed
   * - S4
     - Copying the changed registers' fan-in cones brings in the 49-bit
       region compare, about 130 cells for both channels, far more than an
       island holds, and sweeping the old cone removes cells, which the
       frozen base layers forbid
     - serious
     - A hand patch of four gates a channel on existing nets: status bit 3 is
       1 in every error, and for ``ERR_DISABLED`` and a try-acquire bits 3
       and 0 are cleared. The old logic stays in place, and the routed fix is
       proved against a synthesis of the patched RTL
     - equivalence of the routed fix with the patched RTL (sign-off
       ``equiv`` and ``rtl``, and our own run); spares used, by kind, in
       the fix's record
     - passed
   * - S5
     - The fallback, a new spare map, changes the base layers that the fix
       must keep, and the 1.1 ECO revision holds no spares, so a fix started
       from it fails ``base_layers`` on every spare
     - serious
     - The fix applies to the ECO revision of release 1.2 alone. A change of
       the spare map is a new base-layer release of every level, and the fix
       restarts from it
     - sign-off ``frozen`` of ``lqm_top_fix`` against the 1.2 ECO revision;
       checksums of all revisions in the release record
     - passed
   * - S6
     - The top's router took even short nets up to M5 and the islands' tie
       nets up to M6. Cutting the old branch of a lost pin on M1 to M3 alone,
       with the wire above kept as dead metal, left end-of-line and
       minimum-area faults beside the cut ends, and keeping the cut via's
       upper enclosure blocked the way onto the spare's pin
     - moderate
     - The nets whose pins change are routed again whole, with every other
       net held: the old ones on their old layers, the new ones on M2 and
       M3. Their old wire goes, so the masks up to M7 change where it was;
       V7 and every layer above are held
     - the fix's report (the new nets on M1 to M3, the router's and the
       rule check's violations); sign-off ``routing``, ``electrical`` and
       ``frozen``
     - passed
   * - S7
     - The island nearest a channel's error entries can stand where the held
       wires leave its pins no way in: on the 1.2 layout with sized clock
       gates, both ingress islands stand beside a column of clock gates, and
       the router left 26 and 4 violations at channel 1's patch there, with
       the new nets up to M3, M4 or M5
     - moderate
     - The fix script names the island at whose patch the router leaves a
       violation and fails; make runs it again with that island passed over
       and takes the next nearest with the four spares free, three runs at
       most. The report names the islands passed over
     - the fix's report and the logs of each run (``make fix-top``); the
       metal-fix record
     - passed

Margin recovery (release 1.3)
-----------------------------

Release 1.3 changes the plan's Scan, Clock tree and Placement sections: the
top's shared logic placed in the elbow, boxes that hold only through global
placement, rows cut closer to a slice's corridor side, the slice's chain
stitched by clock branch, delay cells for hold, and a last hold stage on
OpenROAD's extraction. One reviewer who had no part in the change read it
against the requirements and the plan, with the flow's scripts and the
working builds, and reported the rows below. The status is that of the
clean rebuild of e4e7e92.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 27 20 10

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run
     - Status
   * - P1
     - The ECO's last hold stage routed its patched nets with no net held,
       after the ECO script had checked the clock. The router redrew
       ``clknet_3_0_0_core_clk`` (one M6 run became nine pieces with M4 and
       M5 jogs), the 3,993 sinks under it came 7 to 17 ps later at SS, and
       ``make eco-report`` failed with one clock net of other wires; the
       ECO's change count also missed the stage's delay cell
     - serious
     - The hold stage routes through the ECO's own procedure, which holds
       every clock net as special wires of its shapes while the router
       works. The ECO's cells and clock are judged on the final database by
       ``make eco-report``
     - ``make eco-report`` (0 clock cells, nets and wires changed); sign-off
       ``slack`` and ``clocks`` of the ECO revision
     - passed
   * - P2
     - The strips that keep the tree's cells out of the ECO's room do not
       keep its wires out: ``clkbuf_4_0_0`` stands 7.4 um past the strip's
       end, and its net runs on M6 2.74 um from the notch's south edge,
       66 um of it inside the 5.4 um strip where the ECO puts the ``rsp0``
       buffers. It feeds 3,993 of the 7,135 ``core_clk`` sinks
     - moderate
     - None in 1.3: the clock plan stays as released. The ECO revision's
       port skew and slack are judged by sign-off, which reads them within
       the limits (below); the record lists the exposure as an open item
     - sign-off ``clocks`` and ``slack`` of the ECO revision and the fix
     - open (listed)
   * - P3
     - The cell figures walked chain 8 from ``scan_in[8]``, which the slice
       does not have, and stopped on the slice, so the 4,210 um2 limit never
       reached a top revision and its bad-input case failed for another
       reason
     - moderate
     - The walk runs only where the port exists
     - ``make cell-figures``; ``make own-checks-cases`` (a limit of
       4,000 um2 fails with its finding)
     - passed
   * - P4
     - Release 1.3 moves every cell of the top, spares included, so the
       fix's patch as made on the 1.2 ECO revision does not apply, and the
       plan still placed the fix on the 1.2 ECO
     - moderate
     - 1.3 is a new base-layer release of every level and the fix is made
       again on its ECO revision, choosing its points by query on M1 to M3
       (plan, section Revision lqm_top_fix)
     - ``make fix-top``, ``make equiv-fix``, ``make fix-report``; sign-off
       ``frozen`` and ``routing`` of ``lqm_top_fix``
     - passed
   * - P5
     - The ECO script saved its routed database before raising its faults,
       so a second ``make`` built the last stages and the GDS on a faulty
       database
     - moderate
     - The script saves only after its checks pass
     - a faulty ECO run fails twice in a row (not run as a separate case)
     - not run
   * - P6
     - The hold stage took its legalization snapshot before inserting its
       delay cells, so their moves were not counted; a cell carried 30 um
       would pass
     - minor
     - The snapshot follows the insertion. The routed repair of the route
       stage still inserts its cells inside one router command, so moves of
       its new cells are not counted there
     - the hold stage's legalization report
     - passed
   * - P7
     - The plan still placed spare islands at the registers' mean place,
       gave the 1.0 slice view's clock spread, and called 0.54 um two sites
     - minor
     - Plan corrected (sections Spare cells, Clock tree, Placement)
     - reading
     - done

Speed grade at 1 GHz (release 1.4)
----------------------------------

The plan of the 1 GHz grade (Itapua-LQM plan, section Speed grade at 1 GHz)
was read by one reviewer who had no part in it, with the requirements and
the plan, and who looked for faults that the faster clock brings at limits,
resets and mode changes and against the budgets. No requirement was eased.
The status is that of the clean run of release 1.4, commit 21415ce
(runs/clean-run-1.4.rst).

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 27 20 10

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run
     - Status
   * - G1
     - A budget scaled with the period (700 to 630 ps after placement) for
       the same-lock update alone leaves the successor read at 700 ps, and
       with the growth from placement to routing it would miss; a scaled
       budget also gains only 30 ps
     - serious
     - Every 1.3 slice path within 61 ps of the placed worst gets a
       placement budget of its 1.3 placed delay less 61 ps. In our 1.3
       layouts that is the allocator's candidate loop alone (938 to 877 ps),
       closed by synthesis against 1.000 ns and sizes and threshold swaps at
       placement; the update and the successor read use 588 and 529 ps
       placed and stand over 350 ps from the worst, so they get no budget
     - ``make grade-endpoints`` (20 worst endpoints placed and routed,
       beside 1.3); sign-off ``slack`` of ``lqm_slice_1ghz``
     - passed: loop 848.8 ps placed, slice +45.1 ps at SS
   * - G2
     - Built from the frozen RTL, the grade would answer a try-acquire that
       meets a disabled core with ``ERR_DISABLED`` and count it, where the
       newest 900 MHz revision answers ``FAILED``
     - moderate
     - The grade's top is synthesized from the RTL with the fix's patch and
       tested with the fix's bench, both unchanged; equivalence is proved
       against the patched RTL
     - sign-off ``bench``, ``rtl`` and ``equiv`` of ``lqm_top_1ghz``;
       ``make grade-equiv``
     - passed
   * - G3
     - The bench clocks the core at 1.111 ns, so the workload's activity
       for power and IR comes out 10% low, and resets and crossings run
       only at a 9:1 clock ratio
     - moderate
     - Every bench run of the grade passes ``+period_ns=1.000``, and the
       grade's power and IR take that run's activity
     - sign-off ``bench``, ``gatesim``, ``power`` and ``ir`` of both grade
       levels (workload 9,093 ns against 10,053 ns)
     - passed; the bench's edge guard reads ``$realtime`` through a
       ``realtime`` variable, so that every simulator reads it in ps
   * - G4
     - A rebuild writes new time stamps into the merged GDS, so the 900 MHz
       checksums would move on every run
     - moderate
     - None: the merge already writes fixed time stamps, and the 1.2 and
       1.3 release runs rebuilt every GDS byte for byte
     - sha256 of every 900 MHz level's DEF and GDS in the release record
       against 1.3
     - not adopted; the 900 MHz levels rebuilt with the grade's flow
       changes matched 1.3. The activation change of 1.4 then gave every
       top new layers, so only the slice can still match 1.3, and the 1.4
       release record compares each level with the 1.4 clean run instead
