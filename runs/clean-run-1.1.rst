Clean run of release 1.1
========================

One ``make signoff`` on a fresh checkout of commit 5e7759e, with an empty
build folder, rebuilt every level and ran every check, recording the
figures in runs/signoff.csv:

.. code-block:: text

   git clone <main> clean && cd clean
   make signoff NUM_CORES=12 SIGNOFF_FLAGS=--record

It synthesized and laid out the slice and the base top, built the ECO on
the base's routed database, wrote the views and the pictures, and then ran
the whole sign-off of ``lqm_slice``, ``lqm_top`` and ``lqm_top_eco``, flat
timing of both revisions, both equivalence proofs, the ECO's change report,
the hand-off of both revisions, our own checks on both revisions, the two
RTL proofs and the cell figures of both tops. It took 72 min 12 s of wall
time, and its largest process peaked at 13.7 GB of resident memory (by
``/usr/bin/time -v``). The layouts came out byte for byte as in the working
build of `the scan recovery <scan-recovery.rst>`_ (DEF and GDS of both tops
by md5), and the slice's DEF and GDS byte for byte as in release 1.0.

Verdicts and figures
--------------------

.. code-block:: text

   SIGNOFF PASS lqm_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS lqm_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS lqm_top_eco: 30 passed; not applicable: antenna, rebuilt, faults, record

================================= ============ ============ ============
Figure                            lqm_slice    lqm_top      lqm_top_eco
================================= ============ ============ ============
setup slack, SS (ps)              +62.4        +126.9       +38.9
hold slack, FF (ps)               +6.5         +11.7        +11.7
static IR drop                    0.33%        1.52% VDD,   1.52% VDD,
                                               1.80% VSS    1.80% VSS
power on the workload (mW)        45.96        372.3        372.4
cell area (um2)                   1,232.3      4,160.8      4,173.9
DRC violations judged             0            0            0
flat skew at SS / FF (ps)         --           62.2 / 42.9  58.5 / 40.6
flat insertion at SS (ps)         --           497.5        497.8
================================= ============ ============ ============

The top's goal on its own cell area (at most 4,250 um2) passed on both
revisions.

Our own checks and the rest of the run:

.. code-block:: text

   build/lqm_top/6_final.v: equivalent, 8 s
   build/lqm_top_eco/6_final.v: equivalent, 7 s
   verdict: PASS, no clock cell or clock net changed, 517 cells changed against 644.1 allowed (4% of 16103)
   PASS check-scan: scan: all 10 chains shift
   PASS check-reset-x: reset x: control outputs known in all 3604 samples
   PASS check-hierarchy: hierarchy: within limits (insertion 595.0 ps, skew 100.0 ps)
   PASS slvt share lqm_slice: slvt share: 62 of 7954 cells, 0.8% (limit 35.0%); LVT 7892, RVT 0
   PASS slvt share lqm_top: slvt share: 444 of 22154 cells, 2.0% (limit 35.0%); LVT 21710, RVT 0
   PASS slice utilization: utilization 53.3% of 5526.6 um2 (cells and taps 1260.6, macros 1685.4)
   PASS check-scan: scan: all 10 chains shift                                            (ECO)
   PASS check-hierarchy: hierarchy: within limits (insertion 595.0 ps, skew 100.0 ps)    (ECO)
   PASS slvt share lqm_top_eco: slvt share: 495 of 22322 cells, 2.2% (limit 35.0%); LVT 21827, RVT 0
   PASS cdc_held_count_reset: Elapsed clock time [H:MM:SS (secs)]: 0:01:10 (70)
   PASS rsp_queue_second_write: Elapsed clock time [H:MM:SS (secs)]: 0:01:23 (83)
   hold buffers 1080 (85.1 um2): SI 230, D 403, another hold buffer 326, lock-up latch 0, other 118, mixed 3   (base)
   hold buffers 1196 (94.0 um2): SI 230, D 458, another hold buffer 373, lock-up latch 0, other 132, mixed 3   (ECO)

Against release 1.0 the base's setup slack moved from +127.8 to +126.9 ps at
SS, from +266.9 to +254.2 ps at TT and from +330.9 to +322.0 ps at FF in the
``func`` mode. The flow repairs setup at SS only, and the ECO's moved the
other way at TT and FF (+163.9 to +177.4 and +238.2 to +251.0 ps), so we
take these as the spread of the layout rather than a loss. In the ``shift``
mode setup slack fell from 5.06 to 4.81 ns at SS, because each lock-up
latch gives its hop half of the 10 ns period. Hold rose at every corner in
both modes.

Not run here: further DRC draws on these layouts beyond sign-off's own. One
more draw on each revision is recorded with release 1.1 (runs/release.rst);
the draws of `DRC on further windows <drc-seeds.rst>`_ were on release 1.0's.
