Itapua-LQM interface
====================

Itapua-LQM keeps 4096 MCS-style queue locks for the NIC. Requests come in on
two 128-bit valid/ready channels, each answer goes out on one of two 128-bit
valid/ready channels, and software sets the block up over APB. This page
gives everything that can be seen at the ports and registers. The testbench
and the reference model are written from it.

Ports
-----

A transfer happens at a rising edge of ``core_clk`` at which both valid and
ready are high. Data is held stable while valid is high and ready is low, and
valid does not fall before the transfer. Ready may depend on nothing but the
block's own state.

=================== ===== ======= ================================================
Port                Dir   Width   Use
=================== ===== ======= ================================================
``core_clk``        in    1       core clock, 900 MHz
``core_rst_n``      in    1       core reset, active low, asynchronous assertion
``apb_clk``         in    1       APB clock, 100 MHz, asynchronous to the core
``apb_rst_n``       in    1       APB reset, active low, asynchronous assertion
``req0_valid``      in    1       request channel 0
``req0_ready``      out   1
``req0_data``       in    128     request word
``req1_valid``      in    1       request channel 1
``req1_ready``      out   1
``req1_data``       in    128
``rsp0_valid``      out   1       response channel 0
``rsp0_ready``      in    1
``rsp0_data``       out   128     response word
``rsp1_valid``      out   1       response channel 1
``rsp1_ready``      in    1
``rsp1_data``       out   128
``apb_psel``        in    1       APB slave, AMBA APB protocol
``apb_penable``     in    1
``apb_pwrite``      in    1
``apb_paddr``       in    12      byte address, bits 1:0 ignored
``apb_pwdata``      in    32
``apb_prdata``      out   32
``apb_pready``      out   1
``apb_pslverr``     out   1
``scan_en``         in    1       scan shift enable, held low in functional mode
``scan_in``         in    10      scan chain inputs
``scan_out``        out   10      scan chain outputs
=================== ===== ======= ================================================

Scan chains 0 to 7 run through slices 0 to 7, chain 8 through the top's
``core_clk`` registers and chain 9 through the ``apb_clk`` registers. In the
RTL the scan outputs are tied low. The chains are stitched in the layout.

Request word
------------

========== ============ ==========================================================
Bits       Field        Meaning
========== ============ ==========================================================
63:0       ``addr``     lock address
79:64      ``endpoint`` requester endpoint, which alone identifies an owner
95:80      ``tag``      requester's tag, returned in the response and never compared
99:96      ``opcode``   1 acquire, 2 try-acquire, 3 release, every other value unknown
127:100    reserved     ignored
========== ============ ==========================================================

A lock address is valid when ``addr[63:15]`` equals ``base[63:15]`` of the
lock region (register ``BASE_LO``, ``BASE_HI``) and ``addr[2:0]`` is zero. The
lock number is then ``addr[14:3]``, from 0 to 4095.

Response word
-------------

========== ============ ==========================================================
Bits       Field        Meaning
========== ============ ==========================================================
63:0       ``addr``     lock address of the request answered, as it was sent
79:64      ``endpoint`` endpoint that the response is for
95:80      ``tag``      that endpoint's tag from the request answered
99:96      ``status``   see below
103:100    ``opcode``   opcode of the request answered, as it was sent
127:104    zero
========== ============ ==========================================================

A grant that ends a wait answers the waiter's acquire, so its endpoint, tag
and opcode (1) are the waiter's.

====== ================= ==============================================================
Code   Name              Meaning
====== ================= ==============================================================
0      ``GRANTED``       acquire or try-acquire on a free lock: the requester owns it now
1      ``HANDOFF``       a queued acquire is granted, because the owner released
2      ``FAILED``        try-acquire on a held lock; nothing changed (see also Revisions)
3      ``RELEASED``      release by the owner; the lock is free or handed to the next waiter
8      ``ERR_REGION``    address outside the lock region
9      ``ERR_ALIGN``     address not 8-byte aligned
10     ``ERR_OPCODE``    unknown opcode
11     ``ERR_DISABLED``  acquire or try-acquire while the block is not active (see Revisions)
12     ``ERR_OWNER``     acquire or try-acquire from the endpoint that owns the lock
13     ``ERR_NOT_HELD``  release of a free lock
14     ``ERR_NOT_OWNER`` release from an endpoint that does not own the lock
15     ``ERR_BUSY``      acquire that must queue, and no waiter record can take it
====== ================= ==============================================================

Bit 3 of the status marks an error. An error changes no lock. Where one
request has several faults, the first in this order is reported:
``ERR_OPCODE``, ``ERR_ALIGN``, ``ERR_REGION``, ``ERR_DISABLED``, then the
lock's own checks.

Operations
----------

Each lock has an owner or is free, and has a FIFO of waiting acquires.

============ =============================== ========================================================
Opcode       Lock free                       Lock held
============ =============================== ========================================================
acquire      owner := requester, ``GRANTED`` from the owner: ``ERR_OWNER``. Otherwise the acquire joins
                                             the end of the FIFO and gets no response yet, or
                                             ``ERR_BUSY`` if no waiter record can take it
try-acquire  owner := requester, ``GRANTED`` from the owner: ``ERR_OWNER``. Otherwise ``FAILED``
release      ``ERR_NOT_HELD``                from the owner: ``RELEASED``. If the FIFO is empty the lock
                                             becomes free. Otherwise its first waiter becomes the owner
                                             and gets ``HANDOFF``, leaving the FIFO.
                                             From another endpoint: ``ERR_NOT_OWNER``
============ =============================== ========================================================

Every request gets exactly one response: a queued acquire gets its
``HANDOFF`` when it reaches the owner, and every other request is answered at
once. An endpoint that already waits on a lock and acquires it again queues a
second time, and will be granted twice in turn.

An endpoint must wait for its grant before it releases. A release sent while
its own acquire still waits gets ``ERR_NOT_OWNER``, or ``RELEASED`` if the
hand-off took effect first, and in that case the lock is free again when the
``HANDOFF`` arrives. The block answers such traffic by the rules above but
cannot help the endpoint tell the two cases apart. The ``RELEASED`` and
``HANDOFF`` of one release may leave in either order.

Waiter records
~~~~~~~~~~~~~~

Each slice has 256 waiter records in two halves of 128. A queued acquire takes
a record from the half that does not hold the lock's current last waiter. When
that half has no free record the acquire gets ``ERR_BUSY``, even if the other
half has one. An acquire that becomes the first waiter of a lock takes a record
from half 0, or from half 1 when half 0 is full, and gets ``ERR_BUSY`` only when
both are full. A record is
freed when its waiter is granted. Which slice a lock lives in is given under
Hash below, so software that wants to see ``ERR_BUSY`` can fill one slice.

Order
~~~~~

* Requests accepted on one channel take effect in the order in which they
  were accepted.
* Between the two channels the order is free, whatever the acceptance cycles,
  until the response to the earlier request has left the block. A request
  accepted after the response to another has left takes effect after it.
* Waiters are granted in the order in which their acquires took effect.
* Responses may leave on either response channel, whatever channel the
  request came on, and responses to different requests may leave in any
  order. Grants of one lock leave in ownership order. This follows from the
  rules above, because a new owner is made only by a release, and a legal
  owner releases only after its grant has left.

Latency and throughput
~~~~~~~~~~~~~~~~~~~~~~

Latency is counted in ``core_clk`` edges after the edge that completes the
request transfer, up to the edge after which the response's valid is high,
with response ready held high and no other traffic.

================================================== ======= =====
Path                                               Typical Limit
================================================== ======= =====
acquire of a free lock, to ``GRANTED``             8       12
release with a waiter, to the waiter's ``HANDOFF`` 8 or 9  16
================================================== ======= =====

With response ready held high and ``QUEUE_DEPTH`` 5 or more (12 as
delivered), the block accepts a request on each channel in every cycle when in
every cycle the two requests go to locks in different slices, and one request
per cycle in all when both go to one lock.

Requests held back
~~~~~~~~~~~~~~~~~~

While no response can leave, the block goes on taking requests until every
place on their way is full, and then holds ``req0_ready`` and ``req1_ready``
low until a response leaves. Each place holds one request or one response:

=============================================== ==========
Place                                           Entries
=============================================== ==========
input and skid registers and hash stage         3 for each request channel
request queue of the slice                      12
response queue of the slice                     12
landing buffer of the slice in the top          12
output and skid registers of the response ports 2 for each response channel
=============================================== ==========

The queues are ``QUEUE_DEPTH`` deep. A slice starts a release only when its
response queue has room for two responses, because a release may hand the
lock on, so a release never takes the last entry of that queue.

For example, with ``rsp0_ready`` and ``rsp1_ready`` held low and nothing in
the block, try-acquires of a lock that another endpoint holds, all sent to
one slice, are each answered with ``FAILED`` and fill every place. The block
accepts exactly 43 of them on one request channel and 46 when both channels
send. Releases of free locks sent to one slice on one channel are accepted
42 times. Requests that fail the opcode, alignment, region or enable checks
never reach a slice, and an acquire that queues takes no place at all.

Hash
----

The lock number ``n`` selects slice
``s = n[2:0] ^ f`` and word ``i = n[11:3]`` in it, with

    ``x = n[11:3] ^ seed[8:0]``,
    ``f = x[2:0] ^ x[5:3] ^ x[8:6]``.

For any seed this maps the 4096 locks one to one onto the 8 x 512 lock words.

Registers
---------

APB transfers follow the AMBA APB protocol on ``apb_clk``. ``apb_pready`` is
high in the access phase of every transfer with two exceptions. An
``ERR_COUNT`` read waits for its snapshot. A transfer whose setup phase ends at
the first or second ``apb_clk`` edge after ``apb_rst_n`` rises is decoded late
and completes at the fourth edge (for example, setup at the second edge, one
wait state). Bits not listed read as zero and ignore writes. From the first
``apb_clk`` edge at which ``apb_rst_n`` is low, ``apb_prdata`` is zero in every
cycle outside the access phase of a read, so that the APB fabric can OR
together the read data of its slaves.

====== ============= ====== ======= ==================================================
Offset Name          Access Reset   Fields
====== ============= ====== ======= ==================================================
0x000  ``CTRL``      RW     0       [0] ``enable``
0x004  ``STATUS``    RO     0       [0] ``idle``: no lock held and no request in the core,
                                    0 while the core is in reset;
                                    [1] ``core_reset``: the core is in reset;
                                    [2] ``active``: the core holds its copies and serves acquires
0x008  ``SEED``      RW*    0       [8:0] hash seed
0x00C  ``BASE_LO``   RW*    0       [31:15] lock region base, bits 31:15
0x010  ``BASE_HI``   RW*    0       [31:0] lock region base, bits 63:32
0x014  ``ERR_COUNT`` RO     0       [31:0] error responses sent, wrapping at 2^32
====== ============= ====== ======= ==================================================

``STATUS`` bits are synchronized from the core, so they lag it by at most
four ``apb_clk`` and eight ``core_clk`` cycles.

A write to a register marked RW* is refused, with ``apb_pslverr`` high and
the register unchanged, unless ``CTRL.enable`` is 0 and ``STATUS.idle`` is 1.
A write to ``STATUS`` or ``ERR_COUNT``, and any access to another offset,
completes with ``apb_pslverr`` high, reads as zero and changes nothing.

Configuration
~~~~~~~~~~~~~

The core uses its own copies of the seed and base. A change to them while a
lock is held would move that lock to another word, so the core takes copies
only when it is idle.

* The core is active when it holds copies and the synchronized ``enable`` is
  high. Then every request is served.
* While the core is not active, acquire and try-acquire get ``ERR_DISABLED``
  (a try-acquire gets ``FAILED`` in revision ``lqm_top_fix``, see Revisions),
  and releases and the region check use the old copies, so that owners can
  still release.
* When the core sees ``enable`` high and is not active, it waits with ready
  high until every slice is idle, which means that no lock is held and no
  request is inside a slice, so owners can still release. It then drops
  ``req0_ready`` and ``req1_ready`` and drains, answering every request that
  it accepted before. Once no request is left in the core, it takes the
  copies over a request and acknowledge handshake, becomes active and raises
  ready again.
* A drain that has not emptied the core 64 ``core_clk`` cycles after ready
  fell ends with ready high again, and the core waits as above. This happens
  only when a response port holds responses back, or when an acquire accepted
  while the core was still active has taken a lock.
* Acquires and try-acquires that arrive while the core is not active never
  reach a slice. With no lock held and every response taken in the cycle in
  which it is offered, ``STATUS.active`` reads 1 within 20 ``apb_clk`` cycles
  after the APB edge that completes the write of 1 to ``CTRL.enable``,
  whatever acquires and try-acquires arrive. If locks are held, the same
  bound counts from the edge at which the response to the last release
  leaves. Releases do reach the slices, so releases that arrive four or
  fewer ``core_clk`` cycles apart, on either channel, delay activation until
  they stop; the same bound then counts from the edge at which the response
  to the last release leaves.
* Ready is low for at most 70 ``core_clk`` cycles and three ``apb_clk``
  cycles in each drain and copy handshake.
* When the core sees ``enable`` low it stops being active and keeps its copies.
  The core stops being active within 16 ``core_clk`` cycles after the APB
  edge that completes a write of 0 to ``CTRL.enable``.

After a core reset the core holds no lock, so with ``enable`` high it takes
its copies at once, keeping ready low until they have landed, and
``STATUS.active`` reads 1 within 30 ``apb_clk`` cycles after ``core_rst_n``
rises.

Error count
~~~~~~~~~~~

The core counts every response with an error status when it leaves at a
response port, up to two in a cycle. A read of ``ERR_COUNT`` takes a snapshot
of the count over a four-phase handshake, and returns a value that the count
had during the read. While the core is in reset, such a read completes in its
first access cycle with the last snapshot (0 after an APB reset) and
``apb_pslverr`` high. A read under way when the core reset asserts completes
either way.

Resets
------

Each reset is asserted asynchronously and released through a synchronizer in
its own domain. Both clocks must run while either reset is low. The minimum
length of each reset is 40 ns, which at the rated clocks is four ``apb_clk``
cycles and 36 ``core_clk`` cycles. It covers two synchronizer stages in each
domain, the synchronous clear of every pipeline, and one step of each
handshake between the clocks.

No port accepts a transfer while the logic behind it is in reset:
``req0_ready``, ``req1_ready``, ``rsp0_valid`` and ``rsp1_valid`` fall as soon
as ``core_rst_n`` falls, and ``apb_pready`` as soon as ``apb_rst_n`` falls, not
at the next edge.

=============== ===========================================================================
Reset           Effect
=============== ===========================================================================
``core_rst_n``  Drops every request and response in flight without an answer. Every lock
                becomes free and every waiter record free. The error count becomes 0. The
                core's copies clear and the core is not active. After release, the slices
                clear their lock words over 128 cycles and take no request until that is
                done. Ready stays low while the copies are taken, if ``enable`` is high.
                The APB registers keep their values. ``STATUS.core_reset`` is 1 while the
                reset lasts.
``apb_rst_n``   The APB registers return to their reset values, so ``enable`` becomes 0 and
                the core stops being active, but keeps its locks, waiters, copies (the old
                or the new ones when a copy handshake is under way) and count. An APB
                transfer in progress is abandoned.
both            Both of the above.
=============== ===========================================================================

A request accepted in the first cycle after a reset ends is served like any
other. After a core reset it waits for the lock words to clear before it
takes effect.

Revisions
---------

The base and the ECO revision behave alike at every port and register.
Revision ``lqm_top_fix`` is the ECO revision with one answer changed, and
behaves as described above in every other case.

In ``lqm_top_fix``, a try-acquire that passes the opcode, alignment and region
checks while the core is not active gets ``FAILED`` (2) instead of
``ERR_DISABLED`` (11). Like every answer, it carries the request's address,
endpoint, tag and opcode. It changes no lock, and since bit 3 of its status is
clear it is not counted in ``ERR_COUNT``. The host's lock library retries a
try-acquire that fails and reports every error as a fault, so it can now poll
locks while the block is disabled to drain it or to change the seed. Note
that ``FAILED`` then no longer tells that the lock is held: the disabled
check comes before the lock's own checks, so a try-acquire of a free lock,
or from the lock's owner, also gets ``FAILED`` while the core is not active.

The order of the checks is unchanged, and the region check still uses the
core's copy of the base. A try-acquire outside the copied region therefore
still gets ``ERR_REGION`` and is counted, while the core is not active too.
For example, after the host writes a new base with ``enable`` low, a
try-acquire at the new base's addresses gets ``ERR_REGION`` until the core
becomes active and takes the copy, and one at the old base's addresses gets
``FAILED``. After a core reset with ``enable`` low the copies are 0, so only
a try-acquire in the region at base 0 gets ``FAILED``.

================================================= ========================== ==========================
Request while the core is not active              Base and ECO revision      ``lqm_top_fix``
================================================= ========================== ==========================
try-acquire inside the copied region              ``ERR_DISABLED``, counted  ``FAILED``, not counted
acquire inside the copied region                  ``ERR_DISABLED``, counted  the same
acquire or try-acquire outside the copied region  ``ERR_REGION``, counted    the same
misaligned or unknown opcode                      ``ERR_ALIGN`` or           the same
                                                  ``ERR_OPCODE``, counted
release                                           served as when active      the same
================================================= ========================== ==========================

The 1 GHz grade, ``lqm_top_1ghz``, answers as ``lqm_top_fix`` does in every
case of the table above, since it is synthesized from the same patched RTL.
Its latencies and throughput in cycles are those of section Latency and
throughput, and its resets keep the minimum lengths of section Resets, in
ns.

Slice ports
-----------

Each slice (``lqm_slice``) is a hardened block that is signed off at its own
ports, so they are specified here too, although only the top's crossbars
drive them. Every slice port is registered on ``core_clk`` at both ends. A
request or a response moves at each rising edge at which its valid is high,
and credits return as one-cycle pulses, one credit a pulse.

================ ===== ===== =========================================================
Port             Dir   Width Use
================ ===== ===== =========================================================
``core_clk``     in    1     core clock
``core_rst_n``   in    1     core reset, registered once inside the slice
``req_valid``    in    1     a request arrives at this edge
``req_op``       in    2     1 acquire, 2 try-acquire, 3 release
``req_index``    in    9     lock word
``req_endpoint`` in    16    requester endpoint
``req_tag``      in    16    requester tag
``req_credit``   out   1     one request credit
``rsp_valid``    out   1     a response leaves at this edge
``rsp_status``   out   4     status code, as in the response word
``rsp_op``       out   2     op of the request answered
``rsp_index``    out   9     lock word of the request answered
``rsp_endpoint`` out   16    endpoint that the response is for
``rsp_tag``      out   16    that endpoint's tag
``rsp_credit``   in    1     one response credit
``idle``         out   1     nothing in the slice, one cycle late (see below)
``scan_en``      in    1     scan shift enable
``scan_in``      in    1     scan chain input
``scan_out``     out   1     scan chain output, tied low in the RTL
================ ===== ===== =========================================================

The top sends a request only while it holds a request credit. After a reset
the slice clears its lock words for 128 cycles and gives no credit, then
gives exactly 12 (``QUEUE_DEPTH``), and afterwards one for every request that
leaves its request queue. In the same way the slice sends a response only
while it holds a response credit. The top's landing buffer gives 12 after a
reset and one for every response that it passes on.

A request is in the slice from the edge at which it arrives until the edge
at which its response leaves. ``idle`` is high in the cycle after edge t+1
exactly when, after edge t, no request is in the slice and no lock is held.
It therefore falls at the edge after a request arrives at an idle slice, and
rises at the edge after the last response leaves with no lock held. It is
low from the second edge at which ``core_rst_n`` is low, and rises at the
second edge at which ``core_rst_n`` is high again, while the lock words are
still being cleared. The top takes its copies of the seed and base only when
every slice is idle and every accepted request has had its response.
