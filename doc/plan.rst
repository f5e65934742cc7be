Itapua-LQM plan
===============

Itapua-LQM is the remote queue-lock manager of the NIC. It executes remote
mutex acquire, try-acquire and release on 4096 MCS-style queue locks kept in
eight identical lock-bank slices, with 48 SRAMs in all, under an L-shaped top
in ASAP7 at 900 MHz. This page is the specification: the units and pipeline,
the memories, the clocks and modes, the floorplan, and the budgets and margins
behind them. What can be seen at the ports and registers is specified in the
interface specification, which this page does not repeat.

Overview
--------

Requests arrive on two 128-bit channels. The top checks each request, hashes
its lock number to a slice and a lock word, and pushes it across a 2-to-8
crossbar into that slice's request queue. The slice runs the lock operation in
a three-stage pipeline and pushes up to two responses into its response queue.
An 8-to-2 crossbar gathers responses from the slices into two egress
registers, which rebuild the lock address and drive the response channels.
APB runs on its own clock and holds the enable, hash seed, lock region base
and a snapshot of the error count.

========================= ======== ====================================================
Unit                      Count    Work
========================= ======== ====================================================
``lqm_ingress``           2        input register and skid buffer, decode, opcode, alignment,
                                   region and enable checks, error queue to its own egress
``lqm_hash``              2        lock number to slice and index, registered
``lqm_req_xbar``          1        2-to-8 crossbar, round-robin per slice, a credit counter per slice
``lqm_slice``             8        lock words, waiter records, pipeline, request and response queues
``lqm_rsp_xbar``          1        landing buffer per slice, 8-to-2 round-robin arbiter, credit return
``lqm_egress``            2        address rebuild, output register and skid buffer, error counting
``lqm_apb_regs``          1        APB slave on ``apb_clk``
``lqm_cdc``               1        configuration copy into the core, error-count snapshot out of it
wrappers                  --       ``lqm_sync``, ``lqm_reset_sync``, ``lqm_clock_gate``, ``lqm_sram_128x64``
========================= ======== ====================================================

Every signal between the top and a slice leaves a flop at one end and lands in
a flop at the other, because the far slices sit up to 470 um from the elbow.
Both directions use push with credit return. The receiver of each direction
hands out its initial credits after reset, so a slice gives no request credit
until its lock words are initialized.

Latency
-------

Latency counts edges after the edge that completes the request transfer, up to
the edge that loads the egress register and raises the response valid.

======================================== ==== ======== ======= ===== == == == ======== ====== ======
Path                                     hash crossbar wire in queue P1 P2 P3 wire out egress total
======================================== ==== ======== ======= ===== == == == ======== ====== ======
uncontended acquire                      1    1        (1)     1     -- 1  1  1        1      8
release with a waiter, to the hand-off   1    1        (1)     1     -- 1  1  1        1      8 or 9
======================================== ==== ======== ======= ===== == == == ======== ====== ======

The wire into the slice lands in the request queue itself, so the queue write
and the crossing are one edge. P1 is the cycle in which the queue head drives
the lock SRAM's read address, and it ends on the SRAM's own capture edge. The
hand-off takes a ninth edge when the grant waits one cycle behind the released
response in the response queue. The limits are 12 and 16 edges, and the spare
edges are not spent on the elbow wires, which must keep to one stage.

Slice
-----

Memories
~~~~~~~~

A slice holds 512 lock words in four 128 x 64 SRAMs (bank ``index[8:7]``, word
``index[6:0]``) and 256 waiter records in two more (record ``r`` in SRAM
``r[7]`` at word ``r[6:0]``). All six are the platform's
``fakeregfile_128x64`` (one read port, one write port with a 64-bit mask, both
on ``core_clk``) behind ``lqm_sram_128x64``.

=============== ====== =================================================
Lock word field Bits   Meaning
=============== ====== =================================================
held            1      the lock has an owner
owner endpoint  16     the owner; the endpoint alone identifies it
owner tag       16     written with the owner, read by no operation
successor       8 + 1  the first waiter's record, and its valid bit
tail            8 + 1  the last waiter's record, and its valid bit
=============== ====== =================================================

A waiter record holds the waiter's endpoint (16 bits), tag (16 bits) and next
record (8 bits). Next pointers are never cleared, because a record's next is
read only when the record is not the tail.

The platform's Verilog model of the macro has the wrong ports, so we use our
own behavioral model. A read of the word written at the same edge returns the
inverted old word. That is our stand-in for an unknown value, chosen so that a
missing bypass fails in a two-state simulator as well. The macro has only a
typical timing view, so it carries a 10% derate: 240 ps clock to output and
55 ps setup at the slow corner.

Allocation
~~~~~~~~~~

The 256 free bits live in flops. A queued acquire writes two words in one
cycle: the new record W whole, and the old tail's next field by mask. The two
must sit in different SRAMs, so W is taken from the SRAM that does not hold the
tail, and from SRAM 0 first when the queue is empty. In P3 the allocator takes
the lowest free record of that SRAM from the registered bitmap, so two acquires
can never take one record. An acquire that finds that SRAM full gets
``ERR_BUSY``, even if the other SRAM has room.

Pipeline
~~~~~~~~

========= ===========================================================================
Stage     Work
========= ===========================================================================
Q         request queue, ``QUEUE_DEPTH`` entries, written from the slice's input port
P1        the queue head drives the lock SRAM read address
P2        the lock word arrives and is registered; the successor record's read is issued
          from the lock word with the older bypass result applied
P3        the one-cycle same-lock update: select the bypassed or SRAM data, compute the new
          owner, successor and tail, allocate W, write the lock word and waiter words,
          update the bitmap, and emit up to two responses
R         response queue, ``QUEUE_DEPTH`` entries, two write ports and one read port; its
          head register is the slice's output register
========= ===========================================================================

A lock word written by P3 at edge t is not visible to lock reads captured at
edges t and t+1, so each op must see the results of the two ops ahead of it
on the same lock. P2 applies the older of the two as it registers the lock
word, and P3 selects between that word and the newest result. The index
compares are made a cycle early and registered, so only the select remains on
the update path. Every op writes its lock word in P3, changed or not, and the
kept result moves only when P3 writes, never on a bubble or a hold cycle.

Every P3 result also carries the successor's record (endpoint, tag, next) as
it stands after that update, with a bit that says whether it is known. Every
op reads the successor's record in P2 for this, acquires included. The rules
for the successor record are then:

* In P2 the successor's address comes from the lock word with only the older
  result applied.
* If the op directly ahead on the same lock turned an empty queue into one
  waiter, the successor is that acquire's own record, and its endpoint and tag
  come from that acquire's pipeline register.
* If the op directly ahead on the same lock carries a known successor record,
  P3 takes endpoint, tag and next from it, and next becomes the new W where
  that op linked one. This covers a release right behind an acquire that linked
  behind a single waiter, which the first plan handled by holding P3 for a cycle
  and so lost one cycle in every hand-off on a contended lock.
* A release that pops a waiter and has no known successor record holds P3 for
  one cycle and reads the successor again, with P1 and P2 held behind it. That
  happens right behind a release that popped on the same lock, and when the op
  ahead wrote the record that this release read at the same edge with nothing
  carried. Both need a new owner that releases before its grant has left, so
  legal traffic never holds.

The owner tag in the lock word is written with the owner but read by no
operation, since every response takes its tag from the request or the waiter
record. It costs a 16-bit field in the kept result and the P2 register. It
stays at RTL freeze as part of the lock word's format, which the memories'
layout follows.

P1 issues an op only if the response queue has room for everything that the
ops in P1 to P3 and the new op may write: one response for an acquire or
try-acquire, two for a release, counting the entry that leaves at the same
edge. These are the only stalls.

A core reset clears the queues, the bitmap and the pipeline. The slice then
writes every lock word free, four banks in parallel over 128 cycles, and only
then hands out its request credits. Each slice counts its held locks, and
reports ``idle`` to the top when none is held and nothing is queued or in
flight.

Queue depth
~~~~~~~~~~~

A request credit goes round a loop of four edges: the top sends at edge e,
the request lands in the queue at e+1, leaves it at e+2 with the credit pulse,
the top counts the credit at e+3 and spends it again at e+4. The response
credit loop is one edge longer, because the top frees a landing entry one edge
after it lands. The admission rule adds its own bound: three releases in P1 to
P3 reserve six response entries, which must fit in the queue plus the entry
that leaves at the same edge. One request a cycle on one slice therefore needs
a depth of at least 5, and at depth 4 one slice takes four requests in five
cycles, or two in three when they are releases.

=========== ============================ ==================================
QUEUE_DEPTH single_lock_ops_per_kcycle   spread_ops_per_kcycle
=========== ============================ ==================================
4           800                          2000
5           1000                         2000
12          1000                         2000
=========== ============================ ==================================

The figures come from the workload run of the top testbench, with the package
changed in a copy of the RTL (``scripts/queue_depth_run.sh``). The smallest
depth that reaches the goal is 5, and depth 4 shows the loss that the review
predicted. The design uses 12, which is the accepted depth nearest the planned
cell counts (section Size).

Size
~~~~

The plan estimated about 24,000 cells for a slice and 16,000 for the top's own
logic. The first synthesis found far fewer in the slice, because its storage
is in the SRAMs and its queues are short.

=========== ================ ================
QUEUE_DEPTH slice cells      top's own cells
=========== ================ ================
8           5,243            13,993
12          5,988            16,111
=========== ================ ================

Depth 12 is the nearest that the accepted range allows. The top then meets
its estimate, and the slice stays four times below its own. We neither pad the design nor cut its
function to close that gap. The slice outline and the L are derived from the
measured area (section Floorplan), not from the estimate.

Top
---

Checks and hash
~~~~~~~~~~~~~~~

The ingress register takes the request pins directly, and the checks run in
the next stage. A request that fails them goes into a small error queue that
feeds the egress of its own channel with the original address, endpoint, tag
and opcode. The region and alignment checks use the core's copies of the base.

The hash splits lock number ``n`` into index ``n[11:3]`` and slice
``n[2:0] ^ f``, where ``f`` folds ``n[11:3] ^ seed`` from 9 bits to 3 by XOR of
its three 3-bit groups. Since the index is kept whole and the slice is
``n[2:0]`` XOR a function of the index alone, the map is one to one for any
seed, so two locks never share a word. The egress inverts it: ``n[11:3]`` is
the index, and ``n[2:0]`` is the slice XOR the same fold.

Crossbars
~~~~~~~~~

At each slice the request crossbar picks between the two channels round-robin
when both want it in the same cycle. A request that waits for a credit blocks
its own channel, so requests of one channel take effect in order. Requests on
the two channels can overtake each other, so the interface specification
leaves their order free until the earlier request's response has left.

The response crossbar gives each response channel a different slice in each
cycle, round-robin. Responses are not tied to the channel of their request.
Grants of one lock still leave in ownership order, because a new owner is made
only by a release, and a legal owner releases only after its grant has left.

Configuration and the two clocks
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A new seed or base moves locks to other words, so the core takes its copies
only when no lock is held and no request is in the core. The APB side refuses
writes to the seed and base unless enable is low and the synchronized idle
status is set, which tells software when a change is safe. That check alone is
not enough, because its idle status lags the core. The core control therefore
decides for itself, by the activation sequence of the interface specification
(section Configuration), and takes its copies over a four-phase handshake.

The core control counts the requests accepted less the responses sent, and
the core is empty when that count is 0 and every slice is idle. A request
accepted just before ready fell reaches the empty flag a few edges late, so
the drain trusts that flag only from its sixth cycle (``SETTLE_CYCLES``).
Ready stays high while a slice is busy because a release must still reach its
slice. A drain that runs out of ``DRAIN_CYCLES`` raises ready again for the
same reason, since an acquire that was in flight may have taken a lock whose
owner must be able to release it.

The error count lives in the core, and an ``ERR_COUNT`` read takes a snapshot
over a second four-phase handshake. Each half of both handshakes returns to
its idle level under its own domain's reset, and the other side waits for the
idle level before it starts again, so either reset alone leaves both sides
able to go on. While a synchronized core-in-reset flag is set, such a read
completes at once with the last snapshot and ``apb_pslverr``.

Every crossing goes through ``lqm_sync``: the enable, the idle and
core-in-reset status, and the request and acknowledge lines. Multi-bit data
crosses only as held data, sampled after the synchronized acknowledge.

Clocks, resets and modes
------------------------

============ ========= ========== =========================================
Clock        Frequency Period     Domain
============ ========= ========== =========================================
``core_clk`` 900 MHz   1.111 ns   slices, crossbars, ingress, egress, CDC core side
``apb_clk``  100 MHz   10 ns      ``lqm_apb_regs``, CDC APB side
============ ========= ========== =========================================

Each reset is asserted asynchronously and released through ``lqm_reset_sync``
in its own domain. Those two-flop synchronizers are the only flops with an
asynchronous reset, because the kit's scan flops have none, and they stay off
the scan chains. Every ready and valid output is ANDed with its domain's
synchronized reset after its flop, so it falls as soon as the reset is
asserted.

In the ``func`` mode both clocks run at speed. In the ``shift`` mode both run
at 100 MHz with ``scan_en`` high. Clock gates are the kit's ICG cell behind
``lqm_clock_gate`` with its test enable on ``scan_en``, on the queue and
landing-buffer storage.

Scan
----

Scan uses the kit's SDFH flops, swapped in after the floorplan and stitched
after the first placement. Each slice has one chain, brought to its own scan
pins, and the top has one chain per clock, so no chain mixes the two clocks.

Every chain follows the clock tree, the top's from release 1.1 and the
slice's from release 1.3. A scan hop is a hold path from one
flop's ``QN`` to the next flop's ``SI``, and at FF it has about 30 ps of
clock-to-output against the ``SI`` hold time (15 to 18 ps) and our 8 ps of
hold uncertainty. That leaves a few ps for skew, which two flops on one
leaf of the tree meet, but two flops on different branches often do not,
since the branches' latencies differ and 5% OCV applies to their whole
uncommon part. Release 1.0 stitched chain 8 by placement alone, so most of
its hops crossed branches. After its tree was built, 3,004 endpoints missed
hold by up to 34.4 ps, most of them ``SI`` pins, and the finished layout
held about 4,300 hold buffers on ``SI`` pins.

Each chain is therefore ordered by the net on the flops' clock pins, which
before the tree is built is the output of their clock gate, or the root for
flops without one. Within such a group the flops follow one another in 20 um
columns, and the groups follow one another from ``scan_in``, the nearest end
of the next group first. Chain 8 holds 7019 flops in 109 groups: 1275 flops
on the root, 1232 under the 12 gates of the ingress and egress registers
(100 or 104 each), and 4512 under the 96 landing-buffer entry gates (47
each). So 108 of its hops cross from one branch to another, and every other
hop stays under one gate. Such a hop is not always on one leaf, since a gate
or the root with many flops drives several leaf buffers: in the routed base
1,561 of the 6,910 hops inside a group join two leaves, and 240 of them keep
a hold buffer (design review, L1). Chain 9 holds the 190 APB flops, none of
them gated, so it has no crossing.

In functional mode ``scan_out`` shows a chain's last register, so every
chain ends at a register that a reset clears. Where the nearest-first order
of groups would end elsewhere, the group whose cleared register lies
nearest ``scan_out`` goes last and that register ends it. The 900 MHz
chains end so without the rule; the grade's slice chain needed it.

The slice's chain, taken through its flops in 10 um columns up to release
1.2, crossed from one gate's branch to another at most of its hops, and
hold repair put 779 buffers on its ``SI`` pins. From release 1.3 it is
stitched the same way as the top's, in 10 um columns within each group:
1744 flops under 29 branches (376 on the root, and 43 to 100 under each of
28 gates), with 28 lock-up latches. Its hold buffers fell from 1,076 to
403, 36 of them on ``SI`` pins.

Each crossing gets a lock-up latch (``DLLx1``, transparent while its clock
is low) between the last flop of one group (A) and the first of the next
(B). The latch sits beside A and takes A's clock net from the stitching on.
While the tree is built its clock pin is left open, since as a sink of its
own it got a clock buffer of its own from the tree builder, and right after
the tree it joins A's leaf net, before the slice clock pins are balanced.
The latch holds at FF in both modes:

* A to the latch: the latch closes at the rising edge on which A launches,
  on the same leaf net. A's clock-to-``QN`` at FF is at least 26 ps, against
  the latch's hold time of at most 12 ps and 8 ps of uncertainty, so about
  6 ps remain. The check is made at one edge, so it is the same in both
  modes.
* The latch to B: the latch opens only at the falling edge, so B sees the
  new bit half a period after the edge on which it captures. Hold then has
  half a period less the skew between the branches (at most 100 ps), the
  uncertainty and B's ``SI`` hold time: over 400 ps in the ``func`` mode and
  over 4.8 ns in the ``shift`` mode. Setup from the latch to B has the other
  half period: 555 ps in the ``func`` mode, which no short hop approaches,
  and 5 ns in the ``shift`` mode, where the chain's setup slack falls from
  about 5.06 to 4.81 ns at SS.

Besides its checks conditioned on ``SE``, the SDFH view has an ``SI`` hold
check with no condition, so sign-off times the chains in the ``func`` mode
as well, which is why the crossings cost
buffers in both modes before. The latches add no shift stage, and they are
non-inverting, so each chain's length and polarity stay those of its flops.

Timing budgets
--------------

The period is 1111 ps with 33 ps of setup uncertainty (8 ps for hold) and 5%
derates on cells and nets, 10% on the SRAMs.

================================================ ============================================
Path                                             Budget at SS, 0.63 V, 100 C
================================================ ============================================
same-lock update: waiter SRAM output or bypass,  under 700 ps after placement, leaving the
select, new word, allocation by the tail's SRAM, rest of the period for repair and the tree
SRAM write data and address setup (55 ps)
successor read: lock SRAM output, older bypass,  under 700 ps
waiter SRAM read address setup
top register to a far slice's input register,    top side 550 ps, slice side 350 ps, 178 ps
and a far slice's output register to the top     kept for skew and clock OCV between the elbow
                                                 and the far slices
request pin to ingress register, egress register 633 ps inside (445 ps outside); 523 ps after
to response pin                                  the ECO (555 ps outside)
APB pins                                         4.0 ns outside, on the 10 ns clock
scan pins                                        as the pins of their clock (445 ps or 4.0 ns
                                                 outside, minimum 0) in both modes
================================================ ============================================

The elbow split adds up as 550 + 350 + 178 + 33 = 1111 ps. The slice's port
delays are therefore 1111 - 33 - 350 = 728 ps. The 178 ps margin covers the
up to 100 ps of skew that the clock budget allows, plus 30 to 45 ps of clock
OCV on the longer, separate tree branches to the far slices. Flat timing across
the hierarchy checks the sum on every elbow-crossing path. The port budgets
count from the mean clock arrival at the port registers: 1111 - 445 - 33 =
633 ps.

Two kinds of path carry exceptions. Every clock crossing goes through the
first stage of an ``lqm_sync`` or from a held register, and gets one core
period with no hold check. The reset feed-through of each slice, from its
``core_rst_n`` pin through the gates that force ``req_credit`` and
``rsp_valid`` low to the top's landing registers, gets two core periods and no
hold check. Only the reset's fall passes the gates in time, since the slice
asserts in its RTL that both gates' other inputs are low at every edge at
which the reset rises and the registered reset is still low.

Synthesis maps to LVT first, with SLVT allowed and RVT left out. SLVT must
stay at or under 35% of the cells, counted by our own script.

Floorplan
---------

Slice
~~~~~

The slice is a rectangle of 54.11 x 105.30 um at 53% utilization. The six
SRAMs (8.36 x 33.6 um each) stand in two columns of three on the west and east
edges, 100.8 um tall, with their pins, which are all on one edge of the macro,
facing the logic between them: the west column at MY and the east column at R0.
The signal pins sit on the north edge towards its east end, which faces the
corridor. The slice routes signals up to M6, with M1 and M2 rails, M5 and M6
straps, and its supply pins on M6.

The outline follows from the cell area of the frozen RTL. The height holds a
column of three SRAMs with their keep-out and eight rows of full width along
the north edge for the pin buffers. The width then gives 53% of the core:

================================== ==========
Area                               um2
================================== ==========
standard cells from synthesis      945.5
scan flops in place of plain ones  127.1
repair and clock tree (15%)        141.8
taps and end caps (1%)             26.3
six SRAMs                          1685.4
placed area                        2926.1
core at 53%                        5521.0
================================== ==========

The core is 982 sites by 386 rows (53.03 x 104.22 um), and the die adds two
rows of margin on each side. The plan's first estimate of 85 x 105 um assumed
the 24,000 cells of the requirements.

Top
~~~

The top is an L around the transmit scheduler's notch. The vertical leg is the
west side, the horizontal leg the south side, and the elbow the south-west
square. The notch is the north-east rectangle, which the die's bounding box
covers and the layout blocks for cells, wires and pins. Each leg holds four
slices at R0, with plain channels (routing and power only) of at most 12 um
between neighbours.

================================ =====================================================
Item                             Place
================================ =====================================================
slices                           four up the vertical leg, four along the horizontal leg
corridors                        a 30 um strip along each leg's notch side, carrying the
                                 crossbar buses and their repeaters; in the vertical leg
                                 the buses may also run on M7 over the slices
elbow                            ingress, hash, both crossbars, egress, CDC, reset synchronizers
``req*``, ``core_clk``,          west edge of the elbow
``core_rst_n``, scan ports
``rsp*``                         south edge of the horizontal leg, beside the elbow; the
                                 notch-side slots beside the elbow stay free for the ECO
``apb_*``, ``apb_clk``,          north end of the vertical leg, with ``lqm_apb_regs``
``apb_rst_n``                    beside them
================================ =====================================================

The bounding box is derived from its parts. The vertical leg is the slice
and a 30 um corridor, 84.13 um wide, and the horizontal leg 135.54 um high.
Slices stand 65.99 um apart across and 117.18 um apart up, which leaves
channels of 11.88 um. Up the vertical leg lie the elbow, four slices with
their channels and room for the APB block, and along the horizontal leg the
elbow and four slices with their channels. The die is 355.64 x 639.90 um, and
the notch starts at (86.83, 138.24) um. The far slice's pins are then about
470 um beyond the elbow on the vertical leg and 250 um on the horizontal one.

Placement
~~~~~~~~~

Rows stop 6.48 um (half a channel and 0.54 um) from each side of a slice
that faces a channel, so channels keep no rows. Beside a corridor or the
die's edge they stop 1.08 um away. A vertical slice's pins lie on its north
edge, 8 to 18 um from its east side, and the cells that global placement
draws to them must reach a corridor row.

Global placement spreads the top's own cells over the elbow, the corridors
and the APB room, and leaves the netlist alone: repair buffers the long
nets after it. Two boxes hold registers of one unit while it runs: the APB
registers beside their pins at the north end, and the core control's
registers, which gather flags from all eight slices, in a 20 um square at
the elbow's north-east corner, since otherwise their pull puts them into
the notch between the legs. Both boxes are taken away before legalization.
As regions they would also keep every other cell out of them, which is what
happened up to release 1.2: the elbow was such a box for the clock crossings
and the core control, so the ingress, hash, crossbars and egress stood in
the corridors, and legalization carried port and repair buffers up to
84 um.

Every legalization reports its largest move and the moves over 5 um, and
stops the flow where a cell moves more than 20 um, since such a cell was
timed at a place it never reaches. In release 1.3 the largest move is
18.8 um in placement, from the response ports under the first horizontal
slice to the rows beside it, 1.9 um after the tree and none in routing.

Clock tree
----------

One ``core_clk`` tree runs from the elbow along each corridor to the eight
slice clock pins and the top's own registers, balanced against each slice's
own latency from its timing view. SRAM clock pins hang on the register tree
rather than a separate macro tree. Insertion delay must stay at or under
595 ps and skew at or under 100 ps through the hierarchy, measured by our own
flat timing script, because the chip's I/O budgets assume them.

Skew through the hierarchy has three parts. The top's own tree spreads its
registers by 20 to 40 ps. Each slice spreads its own flops by the distance
between the min and max clock tree paths of its view, 139 to 183 ps at SS
(44 ps) and 82 to 109 ps at FF (27 ps) in release 1.0, and from release
1.3, with the chain's lock-up latches and the delay cells, 155 to 203 ps
(49 ps) and 88 to 117 ps (29 ps) at the sharpest input edge. The third part is where each slice's
clock pin sits. The tree builder lines up the latest of a slice's flops with
the top's registers, so a slice's flops sat up to 44 ps ahead of them, and
the pins of the eight slices spread by another 46 ps after routing. The base
then read 85.7 ps at SS.

The ECO can change no clock cell or wire, but its new wires couple onto any
clock net that they run beside. In the first ECO, whose pins and buffers
stood beside the trunk at the notch's corner, that added 15.2 ps at SS. We
therefore build the base to at most 75 ps at SS, so the ECO keeps 25 ps, and
keep the trunk away from the ECO's room:

* While the tree is built, strips 12 um deep and 66 um long along both notch
  edges, from the corner, are closed to its cells. The trunk's buffers then
  stand on the slice side of both corridors, and their wires follow them.
* After the tree is built, each slice's clock pin gets a chain of one to
  three buffers that puts the middle of the slice's insertion delay (from its
  view at the pin's slew) on the mean latency of the top's registers, from
  release 1.2 aimed 4% later (see below). The chain is chosen at SS and FF
  together. Before routing it brought every slice within 7.5 ps at both
  corners.

The flat timing of the routed base then reads 74.7 ps of skew at SS and
36.0 ps at FF (insertion 515.6 and 314.8 ps), and the ECO 65.0 and 32.7 ps.
The slice pins spread again during routing, from 16 ps to 44 ps at SS, which
is most of what is left above the slices' own 44 ps, and leaves the base
only 0.3 ps inside its 75 ps.

With the chains of release 1.1 (section Scan) and fewer hold buffers, the
routed base reads 62.2 ps at SS and 42.9 ps at FF (insertion 497.5 ps), and
the ECO 58.5 and 40.6 ps (insertion 497.8 ps).

In release 1.2, with the spare cells, the slices sat 6 to 37 ps ahead of
the top's registers once routed, where the tree step had them within 6 ps,
and the base read 93.6 ps. The ECO's wires then added about 30 ps on the
channel 1 ingress branch (116.0 ps). Routing and extraction make the top's
own registers later than the tree step's estimate, by about 4% of their
latency on this top, while each slice's share comes from its view and does
not move. The slice pin chains therefore aim 4% past that estimate. The
base then read 69.8 ps at SS and 38.3 ps at FF (insertion 553.3 ps), and
the ECO 92.2 and 52.3 ps (insertion 584.7 ps), with the clock gates not yet
sized (below).

Clock gates are left out of repair, so nothing sized them for the wire
that the tree builder gives them: the builder puts a gated branch's first
buffer in the middle of its registers, and legalizing after the tree moves
some gates, which stand beside their enable logic. On the 1.2 base the
channel 1 skid register's gate, an ``ICGx1``, drove 36 um of wire to the
buffer of its 101 registers with 80 ps of slew at SS, and those registers
were the port registers furthest from the mean clock arrival (38 ps of
sign-off's 55.6 ps window). The ECO's wires beside their trunk then added
about 30 ps and took them over the window. From release 1.2 the tree step
legalizes the cells once the tree stands and steps up each gate whose
rising output slew at SS passes 40 ps, the most that the tree's own trunk
buffers drive, to the next size until it meets that (``ICGx1`` to
``ICGx5``), ahead of repair. On the 1.2 base that took two gates, the
channel 1 skid gate to ``ICGx3`` (31.6 ps) and one landing entry's gate to
``ICGx2``. The base then reads 60.5 ps of skew at SS and 35.7 ps at FF
(insertion 541.6 ps), and the ECO 63.1 and 45.0 ps (insertion 553.7 ps),
the fix the same to 1.1 ps; sign-off puts the port registers within
14.5 ps (base) and 23.6 ps (ECO) of their mean at SS.

Hold repair may use the kit's HB delay cells, which the flow otherwise bars
with the rest of the kit's xp cells, once the tree stands, in both levels.
The bar holds while the tree is built, so that the builder puts no delay
cell into the clock tree. On the 1.2 base, hold repair with buffers alone
strung 1,206 buffers behind other hold buffers on the routes, and on the
first 1.3 placement the tree step alone strung 644, in chains of three to
five on the request inputs. Those inputs carry the most hold: their port
delays count from the register nearest the mean arrival, early by 5%, while
their registers sit under clock gates and are late by 5%, so a request bit
needs about 45 ps of wire and cells at FF before its register.

Hold is judged on extracted wires, and the router's extraction and timing
differ from OpenROAD's, which sign-off uses, by a few ps. On the 1.3 base
the router read the request inputs 3 to 6 ps better, so after its routed
repair to 2 ps four of them missed hold at FF by up to 2.2 ps on sign-off's
reading, and the global router's estimate of the clock trunks had read the
ingress branch up to 60 ps late on the 1.2 base and padded paths there that
sign-off found 75 ps clear. The routed top therefore ends with a stage of
its own: OpenROAD extracts the wires, OpenSTA times them at FF with that
corner alone loaded, and each register input under the routed margin of
2 ps gets one delay cell sized by the shortfall (13 on the 1.3 base, one
on its ECO revision). The base then reads +2.0 ps of hold at FF.

Power grid and IR drop
----------------------

Each slice has M1 and M2 rails and M5/M6 straps, with its supply pins on M6.
The top has the same rails and straps for its own cells, and adds M7 straps
over everything and a wide M8/M9 mesh. Each SRAM counts as
2.5 mW at full rate, so the six of a slice make about 15 mW over 5,698 um2, or
2.6 W/mm2. We assume that the chip's bump map feeds each rail on a 50 um grid,
and sign-off feeds the top there, each bump a 16 um pad-sized source area on
the M9 straps. The two rails share columns 50 um apart, starting 25 um from
the die's west edge, with VDD rows from 25 um and VSS rows from 50 um above
its south edge, so the rails alternate every 25 um along a column. The L then
holds 41 VDD and 34 VSS bumps (``scripts/bump_sources.py`` writes them as
``signoff/lqm_top.power.toml``). The top's M8 and M9 straps are 1.9 um wide
every 6 um, and its M7 straps over each slice are centred on the slice's own
M6 supply pins. The static drop limit of 3% per rail is shared as 0.5% in the slice
and 2.5% in the top, since the drops add.

The IR analysis of sign-off counts each register file at more than the
specification's 2.5 mW. It takes the macro's own Liberty power at the
workload's activity, about 4.84 mW, and adds the specification's 2.5 mW on
top, so each register file counts as about 7.3 mW. We keep that figure
because it bounds the specification's from above, which makes every IR figure
in runs/ pessimistic. Both power figures are estimates, since the register
file has only a typical timing and power view.

Spare cells
-----------

From release 1.2 every level carries spare cells, so that a functional fix
found after the base layers are released can be made in metal alone. They
are grouped in islands beside the logic that a late fix would most likely
touch. Each island is the same kit of 16 gates and one tie-low cell:

=========================== ===== =====================================================
Cell                        Count Use in a fix
=========================== ===== =====================================================
``INVx2``                   2     a missing inversion, or a select's complement
``BUFx2``                   1     drive for a longer new wire
``NAND2xp5``, ``NOR2xp33``  2 + 2 a term added to or taken from a condition
``AND2x2``, ``OR2x2``       2 + 1 the same, in the true sense
``NAND3xp33``               1     a three-input term, as in a decoded state
``AOI21xp5``, ``OAI21xp5``  1 + 1 a term and an override in one gate
``AOI22xp5``                1     with an inverter, a 2-to-1 select
``XOR2xp5``                 1     a sense flipped under a condition, or a compare bit
``DFFHQNx1``                1     a missing register stage (see below)
``TIELOx1``                 1     holds every input of the island low
=========================== ===== =====================================================

So one island can absorb a change of two or three terms in one unit, which
is the usual size of a late fix in control logic. A fix of the datapath's
width does not fit any spare scheme and is a new base release.

Every input of an island is tied low through its own tie cell and every
output is open. The gates are ``dont_touch``, so repair leaves them as they
are. The flop is not, since a ``dont_touch`` flop stops the clock tree
builder. Its clock pin is on the tie net, so the tree never sees it as a
sink and it is on no scan chain. Using it in a fix means moving its clock
pin to a leaf net of the frozen tree, a new sink that the ECO's rules
forbid. Such a fix needs a written clock-tree exception with its reason,
and flat timing again for that leaf's skew. Our own checks that count flops
(the hierarchy check, the stage reports) count spare flops apart by name,
and the SLVT share leaves spares out.

The islands are placed by query from the data flow. After global placement
and the scan stitching, each island's cells go in at the register nearest
the mean place of the registers of one unit, found by their names (from
release 1.3; the mean place itself can lie in the notch), and legalization
then finds free sites nearby:

========= ======= ===================================================================
Level     Islands Units
========= ======= ===================================================================
top       17      ingress and hash of each channel, egress of each channel, request
                  crossbar, response arbiter, the eight landing buffers in the
                  corridors, APB registers
slice     6       request queue, response queue entries, response output and credit,
                  allocator, link read (P2 and the lock-word clear), update (P3)
========= ======= ===================================================================

Spares are counted apart from the design's cells in every table, and never
towards the cell estimates. Their area counts against the top's cell-area
goal and the slice's utilization range:

========= ====== ======================= ========== ====================================
Level     Spares Share of its own cells  Area (um2) Against
========= ====== ======================= ========== ====================================
top       272    1.7% of 16,070          24.8       goal of at most 4,250 um2 of cells
slice     96     1.6% of 5,979           8.7        utilization 53% +/- 4 (53.5% routed)
========= ====== ======================= ========== ====================================

The area includes the 17 and 6 tie cells. The pin ECO leaves every spare
where it is, since it locks every cell it does not change.

RTL freeze
----------

The RTL is frozen at commit 72f639c, the first at which the runs of the first
full pass called for no further change to the design. The last changes before
it were the reset feed-through assertion in the slice and the start of the
slice's self-checks, neither of which changes a netlist. The slice outline and
the L above are fixed with it, and the floorplan check in CI fails if either
moves. A later change to the RTL needs a reason from a report, a review or a
failing test, and is listed here with it. One has been made since, in
release 1.4, for a failing test: with requests arriving in every cycle while
``CTRL.enable`` rose, the core did not become active. The core control now
waits only until the slices are idle and then drains with ready low
(interface specification, section Configuration; run record of the
activation repair). The change is in ``rtl/lqm_core_control.sv`` alone,
so the slice is unchanged. The RTL of revision ``lqm_top_fix`` is this RTL
with the patch in ``eco/`` applied to a copy (section Revision lqm_top_fix).

ECO revision
------------

After the base closes, chip integration tightens the request input delay and
response output delay to 555 ps each, and moves both response channels (260
pins) from the south edge to the notch's inner edge beside the elbow. The
clock tree, the slices and the APB logic are frozen. The ECO is a script on the
routed top database that adds, moves or resizes at most 4% of the top's own
cells and no clock buffer, proved equivalent to the unchanged RTL and signed
off with its own configuration.

The script (``eco/lqm_top_eco.tcl``, run by ``make eco-top``) starts from the
signed-off base database and changes it in this order:

1. The 130 pins of ``rsp0`` go along the notch's south edge on M5 and the 130
   pins of ``rsp1`` up its west edge on M4, each group over 57 um starting 6 um
   from the notch's corner, on every ninth track. Up to release 1.1 they
   started 2 um from the corner. On the 1.2 base that left 88 tracks over
   capacity at the corner, where the crossbar buses of both corridors turn,
   and the detailed route did not close; from 6 um it left 46. Each pin's shape touches the
   notch edge from the outside. The notch's obstruction on these two layers
   steps back 0.2 um along the pins, so that a pin's end keeps its
   end-of-line space.
2. The port buffer of each response pin moves next to it, into the 5.4 um
   strip that the base floorplan kept free of cells along each notch edge.
   Every other cell is locked while the moved ones are legalized.
3. The changed nets are routed again, and the paths through the channel ports
   are timed on their extracted wires against the 555 ps budgets.
4. Repair fixes slew and capacitance, sizes cells and adds buffers, with
   every cell and net outside the channel paths' cones held, and the nets
   that it changed are routed again. It removes no buffer and rebuilds no
   logic, since those cells would count against the limit too. Hold repair
   pads only the ends that miss its margin, since padding the ends that
   meet it narrowly (scan inputs of the port registers) once took the ECO
   over its limit.

The clock nets and the cells that drive them are held throughout. The
detailed router also moves the wires of nets next to the ones that it
routes, and the clock trunk runs along both corridors past the notch's
corner, so each clock net stands as special wires of its own shapes while the
router works (``eco/clock_wires.tcl``) and then gets its routed wire back
exactly as in the base. The script
writes ``eco_changes.rpt`` with the cells added, moved, resized and removed
against the base, and fails if a clock cell or clock wire changed, if the channel paths
still miss, or if more than 4% of the base's own cells at synthesis were
added, removed, moved or resized. That count is read from the base's
synthesis report, less the eight slices (16,070 cells in release 1.2, so
642). The detailed route is called again while violations are left, up to
four times, and the script fails if any remain. The ECO's constraints
(``eco/lqm_top_eco.sdc``) are the base's with 555 ps on every port of both
channels, ready lines too.

Revision lqm_top_fix
--------------------

Revision ``lqm_top_fix`` answers a try-acquire that meets a core that is not
active with ``FAILED`` instead of ``ERR_DISABLED`` (interface specification,
Revisions). The RTL and bench changes are patches in ``eco/`` that make
applies to copies (``make fix-sources``). The patched RTL is laid out by the
base's flow in a folder of its own (``build/lqm_top_fix_base``), and the ECO
revision's script then moves the response pins and tightens the channel
budgets on that routed database, as it does on the base (section ECO
revision). The fix is therefore the ECO revision of the patched RTL. It is
proved equivalent to the patched RTL, and sign-off's frozen check holds its
logic, clock tree and outline to its own base.

Releases 1.2 and 1.3 made the fix in metal only, on spare cells of the ECO
revision's routed database (``eco/lqm_top_fix.tcl`` with
``eco/metal_patch.tcl``). The activation change of release 1.4 (section RTL
freeze) gives every top new base layers, so a metal-only fix would save no
mask, and on the 1.4 ECO layout that script stops anyway, because the net of
status bit 1, which the patch taps, reaches M4. Both scripts stay in
``eco/`` outside the build and CI. The spare islands stay in every level for
a later fix.

Speed grade at 1 GHz
--------------------

From release 1.4 the block is also delivered as a 1 GHz grade for chips
whose transaction pipeline runs faster. The grade is the base revision
built again with new base layers, as ``lqm_slice_1ghz`` and
``lqm_top_1ghz``. Its top is synthesized from the RTL with the fix's patch
applied (section Revision lqm_top_fix), so it answers as ``lqm_top_fix`` does,
and its bench is the fix's bench run with ``+period_ns=1.000``. The slice's
RTL is the frozen one. The outlines, floorplan, pin map, clock and scan
plans and spare map are the base's. What changes is the constraints'
period, the slice's port budgets and a few layout settings, which live in
``flow/settings_1ghz.tcl``. ``make grade-slice`` and ``make grade-top`` run
the base's scripts in build folders of their own.

Budgets
~~~~~~~

The period is 1000 ps with the base's uncertainties, derates and corners,
so 967 ps remain after setup uncertainty. The elbow-crossing paths keep one
stage and the 178 ps for skew and clock OCV, which do not scale with the
period, so the top side and the slice side share 789 ps. We split them by
what these paths use in the 1.3 layouts at SS:

========================================================= ============
1.3 path, at SS                                           Delay (ps)
========================================================= ============
top side: landing register to a far slice's credit input  487
top side: request crossbar to a far slice's request input 425
top side: a far slice's response output to its landing    444
slice side, reset feed-through, as the slice's own        298
timing counts it against its budget
slice side, request valid to the entry clock gates        271
slice side, response register to output pin               254
slice side, request data to the queue                     225
========================================================= ============

The top side is measured by flat timing from the launching clock pin to
the slice pin, and the slice side by the slice's own timing as the part of
its 350 ps that each path used. The largest on each side add up to
785 ps, which leaves 4 ps, so the slice side gets 300 ps and the top side
489 ps. The slice's port delays are 1000 - 33 - 300 = 667 ps. The top side
is not a constraint of its own: the top is timed against the slice's
timing views, and flat timing checks the sum on every elbow-crossing path.
The channel pins keep 445 ps outside, which leaves 1000 - 445 - 33 = 522 ps
inside.

Every 1.3 slice path that lay within 61 ps of the worst after placement
gets a placement budget of its own 1.3 placed delay less 61 ps. Only the
allocator's candidate loop qualifies (938 ps placed, 139.9 ps of slack at
1111 ps), so its budget is 877 ps, or 90 ps of slack at 1000 ps. Synthesis
against the faster clock brings it to 884 ps, and the grade's placement
step repairs setup to a 90 ps margin by sizes and threshold swaps alone,
which move no cell. The successor read and the same-lock update, the risks
of section Pipeline, use 529 and 588 ps after placement in 1.3 and stand
over 350 ps from the worst, so they keep the placement of section
Floorplan and get no budget. From the tree on, setup repair aims at 20 ps
of slack.

Layout settings
~~~~~~~~~~~~~~~

The grade's netlist left 14 cells of landing buffers 6 and 7 up to 31 um
inside the notch after global placement, which stops at 10% overflow.
The grade therefore moves every cell that overlaps the notch straight out
over its nearer edge right after global placement, before the scan chains
are stitched and before any repair.

The top's 1,283 ungated ``core_clk`` registers get leaves of our own before
the tree is built, where the base lets the tree builder cluster them. On
the base the builder made 52 to 109 leaves from the same registers when
the placement moved by under a micron. We cut the registers in halves
across the longer side of their box, each cut at the widest gap over 5 um
where both halves fit and at the proportional share where there is none,
until each cluster holds at most 24. The number of clusters is fixed
beforehand at 1.25 times the register count over 24, which gives 67. So a
placement change can move registers between leaves but never change their
count. Each leaf buffer stands at its cluster's centre, clear of the
strips along the notch that the tree keeps free, and is sized from its
load for 40 ps of slew at SS (BUFx2 to BUFx16f). The builder keeps the
buffers and leaves their nets alone. A full leaf carries 12 to 23 fF.
``make grade-leaf-swap`` swaps two legal registers under two leaves and
checks that the count stays at 67.

The grade's slice repairs hold once more after detailed routing, on its
extracted wires and with the constraints read again there, to 8 ps, as the
top does. Sign-off counts the port delays from the register nearest the
mean arrival on its own extraction, and without this step it read the
slice's request inputs 2.2 ps under the router.

Verification
------------

The reference model is not cycle-exact. It keeps each lock's owner and FIFO of
waiters and the waiter halves of each slice, and predicts ownership order and
grant contents. The self-checking top testbench is written from the interface
specification, checks every response against the model, and runs random
acquire, try-acquire and release streams piled onto a few locks, the directed
cases of the design review, and the reset cases. Its workload run measures
throughput and latency and gives the activity for power. Two small Murphi
models, one of the messages and one of the slice pipeline cycle by cycle,
check ownership, data, order and deadlock, and run with ``make model``.

Neither model reaches its full size in five minutes, so each runs at several
smaller sizes, and no single run has two locks with two records per half.

================================ ================================================================
Model                            Left out
================================ ================================================================
messages (``lqm_protocol.m``)    APB, enable and ``ERR_DISABLED``, ingress errors, reset, the
                                 hash, several slices and channel capacity. Reordering between
                                 channels is checked with at most three requests outstanding and
                                 one record per half, and ``ERR_BUSY`` with two records per half
                                 on one channel only. That every queued acquire is granted rests
                                 on an invariant of quiescent states, not on a liveness run.
pipeline (``lqm_pipeline.m``)    the request queue and credit loop, the response queue's contents
                                 (only its fill is kept), reset and the lock-word clear, and the
                                 SRAM banks. The response queue rule is checked with one lock and
                                 one record per half. The index compares are made in P3 rather
                                 than a cycle early. That the pipeline drains rests on the hold
                                 lasting at most one cycle, which is asserted.
================================ ================================================================

What the models found is in the design review (rows C2, M1, M2 and M3), and
each pipeline counterexample is a directed case of the bench.
