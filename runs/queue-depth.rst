Smallest QUEUE_DEPTH for one request a cycle
============================================

The plan review predicted that a depth of 4 cannot carry one request a cycle
into one slice, because the credit loops across the elbow and the response
queue's admission rule each need more room than that. We ran the workload of
the top testbench at depths 4, 5 and 6, each from a copy of the RTL with only
the package changed (``scripts/queue_depth_run.sh DEPTH``).

=========== ============================ ======================= ==============
QUEUE_DEPTH single_lock_ops_per_kcycle   spread_ops_per_kcycle   acquire, hand-off
=========== ============================ ======================= ==============
4           800                          2000                    8, 8
5           1000                         2000                    8, 8
6           1000                         2000                    8, 8
12          1000                         2000                    8, 8
=========== ============================ ======================= ==============

At depth 4 a single lock loses one cycle in five, as predicted. From depth 5
on the goal holds, which matches the bound in the plan (section Queue depth):
three releases in flight reserve six response entries, which fit in five plus
the one that leaves. The design uses 12, chosen for size, well above that.

A slice-level run at depth 5 with hand-offs every cycle reached 999 per 1000
cycles, because the response credit loop then has no slack when a hand-off
writes two responses at once. The top-level workload above does not show it.
