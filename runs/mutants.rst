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
