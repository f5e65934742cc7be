Mutants of the top's RTL
========================

The first draw on the top (commit e86fd18) caught 25 of 30 mutants over all
modules, one short of the bar, and 17 of 20 in control logic. The survivors
showed where the bench was thin. Most of them sat in the waiter-record
allocator of one slice (lowest-free search, a free-map bit, freeing a record,
the first waiter's half when half 0 is full), and the busy run exercised only
one slice. A mutant sits in one instance, so the other seven slices' allocators
went untested.

The busy run now takes every slice through the same sequence: fill half 0 with
first waiters, the first waiter with half 0 full, fill half 1, each
``ERR_BUSY`` case, free and retake records at the bottom, middle and top of
each half, and hand every waiter the lock while both response ready lines are
held low in stretches of 24 to 63 cycles. Each new check was seen to fail on
its mutant applied by hand to a scratch copy of the RTL.

======================= =========== ============ ===============
Run                     all modules control      bench wall time
======================= =========== ============ ===============
first draw              25 of 30    17 of 20     15.7 s
busy run in all slices  28 of 30    19 of 20     16.5 to 19 s
======================= =========== ============ ===============

Three survivors remain, and none can be seen at the ports:

* ``u_cdc.held_count_q`` reset value. The core side clears its snapshot
  holding register in reset, but the acknowledge rises only in the cycle that
  reloads it, so no read can return the cleared value.
* ``apb_prdata`` reset value. The interface specification defines read data
  only in a read's access phase, and the RTL reloads it before ``apb_pready``
  rises, so the reset value is never sampled.
* ``u_slice0`` response queue, entry 3's write select for a second response.
  The mutated branch only counts when nothing is stored, so the extra write
  never lands on live data. Simulation counters over all runs saw 253
  hand-offs written with three or more entries stored and no write over live
  data. This rests on that reasoning and those counters, not on a proof.

The slice's own draw (``signoff/lqm_slice.toml``) passed at the first try,
with four survivors. One was the release's one-cycle hold, which only a new
owner that releases before its grant has left can reach. The directed run now
drives such early releases back to back on one lock, including both model
counterexamples, and a fault that disables the hold fails it. The other three
cannot be seen at the ports from what the interface specification states:

* the request queue's empty term in the slice's ``idle``, and the queue's own
  empty flag, because the top's count of unanswered requests already covers
  every request in a slice queue;
* the initial credit count (8 instead of 12), which changes only how many
  requests the block takes in while responses are held back, and the
  specification states no queue depth at the ports.

Answering the six survivors
---------------------------

The survivors above were argued away with reasoning and counters, which no
check repeats. Each now has a test or, where the ports cannot show it, a
proof. One of the arguments did not hold up, and another holds only within
the specification's clocks and reset lengths.

The initial credit count (8 instead of 12) changes how many requests one
slice takes in while its responses are held. The interface specification
now gives that number (section Requests held back): 3 places in each request
channel, 12 in the slice's request queue, 12 in its response queue, 12 in its
landing buffer and 2 in each response port, so 43 try-acquires on one
channel, 46 on both, and 42 releases, because a release is started only with
room for two responses. The config run checks all four counts exactly.

The slice's ``idle`` cannot be seen through the top, because the top also
counts every unanswered request. The specification now describes the slice's
ports and its ``idle`` (section Slice ports), and the bench drives a ninth
copy of the slice at its own ports (``tb/lqm_slice_ports.sv``, in the config
run). It checks ``idle`` in every cycle against the requests and locks that
it has seen, and the 12 request credits after a reset. Both design files
list the new bench file. At first the copy's clock ran only during that
check, and the slice's whole sign-off then failed its power check, which
times every instance of the slice in the workload run and found this one's
clock standing still. The copy's clock now runs through every test, with the
copy held in reset outside its check, and power passed at the same 45.96 mW.

The ``apb_prdata`` reset value is in fact visible: the register drives the
port from the reset until the first read. The specification now says that
``apb_prdata`` is zero outside the access phase of a read, and the bench
checks that at every ``apb_clk`` edge.

The other two are proved with SBY (``make formal``, ``formal/formal.mk``).
Each proof puts the RTL module beside a copy with the mutant applied by a sed
script and shows that the two drive the same outputs:

* ``u_cdc.held_count_q`` reset value (``formal/cdc_held_count_reset.sby``).
  Property: from a start of zeros, for any inputs and any order of edges of
  the two clocks, the two copies of ``lqm_cdc`` drive the same value on every
  output at every step, as long as ``core_clk`` rises 8 to 10 times in each
  ``apb_clk`` cycle and each reset, once low, stays low for at least 36
  ``core_clk`` or 4 ``apb_clk`` edges. Without those limits the proof fails:
  a core reset of a few cycles, right after an APB reset has cut a snapshot
  handshake short, lets a stale acknowledge through, and the next
  ``ERR_COUNT`` read returns the register's reset value. Within the
  specification's clocks and reset lengths this cannot happen.
* ``u_slice0`` response queue, entry 3's write select for a second response
  (``formal/rsp_queue_second_write.sby``). Property: from a reset, for every
  input sequence that keeps the queue's write rule (never more responses
  written than free entries plus the one leaving, which the pipeline's
  admission rule guarantees and the queue asserts in every bench run), the
  two copies of ``lqm_slice_rsp_queue`` drive the same outputs in every
  cycle. Only bit 0 of the data is compared: every data bit goes through the
  same logic and nothing looks at the data, and all 47 bits did not finish
  in 15 minutes. The entries start from any contents.

Both run with ``abc pdr``, the entries' clock gates turned into enables for
the second. A proof that fails, times out or stays undecided fails the
target. ``make formal-cases`` runs each proof once on a bad change under
``tests/cases``, where it must find a counterexample: the holding register
cleared on every core reset (``cdc_held_count_unguarded.sed``), and entry 3
written with every second response behind a stored first one
(``rsp_queue_first_write.sed``).

Every new check was seen to fail on its mutant, applied by hand to a copy of
the RTL (``make formal-cases`` for the proofs)::

  MISMATCH: 38 releases accepted into slice 0 with the responses held, expected 42
  MISMATCH: one channel: 39 try-acquires accepted with the responses held, expected 43
  MISMATCH: both channels: 42 try-acquires accepted with the responses held, expected 46
  MISMATCH: slice idle 1 at edge 195, expected 0: 1 requests in the slice, 0 locks held
  MISMATCH: apb_prdata 04000000 outside the access phase of a read
  PASS cdc_held_count_reset on cdc_held_count_unguarded: failed assertion ... step 182
  PASS rsp_queue_second_write on rsp_queue_first_write: failed assertion ... step 7
  PASS rsp_queue_second_write: Elapsed clock time [H:MM:SS (secs)]: 0:01:01 (61)
  PASS cdc_held_count_reset: Elapsed clock time [H:MM:SS (secs)]: 0:01:17 (77)

Sign-off drew the same mutants before and after. Its mutant check knows
nothing of the proofs, so it still lists the top's mutants 9 and 108 as
survivors.

============= ====== =========== ========== ================
Level         Run    all modules control    bench simulation
============= ====== =========== ========== ================
``lqm_top``   before 28 of 30    19 of 20   12.5 s
``lqm_top``   after  29 of 30    19 of 20   13.2 s
``lqm_slice`` before 30 of 30    17 of 20   13.7 s
``lqm_slice`` after  30 of 30    20 of 20   14.8 s
============= ====== =========== ========== ================

Of the top's two survivors, 9 is covered by the first proof and 108 by the
second. The bench time is the sign-off's own ``rtl_simulation_s`` over all
ten runs, and the config run went from 0.17 to 0.21 s of it.

The runs, on the bench and proofs of commit 514a002, with the frozen RTL::

  signoff run signoff/lqm_slice.toml --only bench,mutants -j 4 --out build/mut/slice
  signoff run signoff/lqm_top.toml --only bench,mutants -j 4 --out build/mut/top
  signoff run signoff/lqm_top.toml --only lock,design,bench --out build/mut/ci_top
  signoff run signoff/lqm_slice.toml --only lock,design,bench --out build/mut/ci_slice
  signoff run signoff/lqm_top.toml --only coverage -j 4 --out build/mut/cov_top
  signoff run signoff/lqm_slice.toml --only coverage -j 4 --out build/mut/cov_slice
  make formal formal-cases FORMAL_DIR=build/mut/formal_make -j 4

Each ended in SIGNOFF PARTIAL with every check that ran passed. The
"before" rows come from the same commands on the bench before these
changes (``build/mut/slice_before``, ``build/mut/top_before``). Not run here:
the gate-level simulation of the new bench on the netlists, which needs the
layouts that are being rebuilt. ``make formal`` is not yet part of
``make ci``.
