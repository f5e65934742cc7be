Clean run of both revisions
===========================

One ``make signoff`` on a fresh checkout of commit 068d491, with an empty
build folder, rebuilt every level and ran every check:

.. code-block:: text

   git clone <main> clean && cd clean
   make signoff NUM_CORES=12 SIGNOFF_FLAGS=--record

It synthesized and laid out the slice and the base top, built the ECO on
the base's routed database, wrote the views, and then ran the whole sign-off
of ``lqm_slice``, ``lqm_top`` and ``lqm_top_eco``, flat timing of both
revisions, both equivalence proofs, the ECO's change report, the hand-off of
both revisions, our own checks on both revisions and the two RTL proofs.
It took 63 min 48 s of wall time and its largest process peaked at 13.8 GB of resident memory (by
``/usr/bin/time -v``). The layouts came out byte for byte as in the working
build (DEF and GDS of both tops by md5), so the DRC draws of
`DRC on further windows <drc-seeds.rst>`_ stand for them too.

Verdicts and figures
--------------------

.. code-block:: text

   SIGNOFF PASS lqm_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS lqm_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS lqm_top_eco: 30 passed; not applicable: antenna, rebuilt, faults, record

================================= ============ ============ ============
Figure                            lqm_slice    lqm_top      lqm_top_eco
================================= ============ ============ ============
setup slack, SS (ps)              +62.4        +127.8       +26.1
hold slack, FF (ps)               +6.5         +7.4         +6.9
static IR drop                    0.33%        1.52% VDD,   1.52% VDD,
                                               1.80% VSS    1.80% VSS
power on the workload (mW)        45.96        372.3        372.4
DRC violations judged             0            0            0
flat skew at SS / FF (ps)         --           74.7 / 36.0  65.0 / 32.7
flat insertion at SS (ps)         --           515.6        515.6
================================= ============ ============ ============

Our own checks and the rest of the run:

.. code-block:: text

   build/lqm_top/6_final.v: equivalent, 4 s
   build/lqm_top_eco/6_final.v: equivalent, 5 s
   verdict: PASS, no clock cell or clock net changed, 503 cells changed against 644.1 allowed (4% of 16103)
   PASS check-scan: scan: all 10 chains shift
   PASS check-reset-x: reset x: control outputs known in all 3604 samples
   PASS check-hierarchy: hierarchy: within limits (insertion 595.0 ps, skew 100.0 ps)
   PASS slvt share lqm_slice: slvt share: 62 of 7954 cells, 0.8% (limit 35.0%); LVT 7892, RVT 0
   PASS slvt share lqm_top: slvt share: 552 of 26850 cells, 2.1% (limit 35.0%); LVT 26298, RVT 0
   PASS slice utilization: utilization 53.3% of 5526.6 um2 (cells and taps 1260.6, macros 1685.4)
   PASS check-scan: scan: all 10 chains shift                          (ECO)
   PASS check-hierarchy: hierarchy: within limits (insertion 595.0 ps, skew 100.0 ps)   (ECO)
   PASS slvt share lqm_top_eco: slvt share: 648 of 26993 cells, 2.4% (limit 35.0%); LVT 26345, RVT 0
   PASS cdc_held_count_reset: Elapsed clock time [H:MM:SS (secs)]: 0:00:54 (54)
   PASS rsp_queue_second_write: Elapsed clock time [H:MM:SS (secs)]: 0:00:44 (44)

The ECO's change report (``make eco-report``, head of
``build/lqm_top_eco/reports/eco_compare.rpt``; the full report names every
changed cell):

.. code-block:: text

   top's own cells                16103 (16111 at synthesis less 8 slices)
   limit, 4% of them              644.1
   clock cells changed                0 of 685
   clock net pins changed             0 of 687 nets
   clock net wires changed            0 of 687 nets
   cells added                      143
   cells moved                      261
   cells resized                    100
   cells removed                      0
   cells changed in all             503 (3.12% of the top's own)

Sign-off's own ``frozen`` check of the ECO agreed: logic, clock tree and
outline with 0 changes, 143 cells added, 261 moved, 100 resized. The
hand-off folders hold 22 files for the base and 25 for the ECO, each listed
with its sha256 in its ``MANIFEST``.

What failed before this run
---------------------------

Two earlier clean runs did not get this far, and each found a fault that
the working build had hidden:

* At 1e323ef, with ``SIGNOFF_FLAGS="--release --record"``, the sign-off
  command refused all three levels ("CI and releases compare figures with
  the record; write it in a run of your own"), and ``make own-checks``
  failed its three base checks because ``build/own`` did not exist in a
  fresh checkout. The layouts, flat timing, equivalence, change report,
  hand-off, ECO checks and proofs all passed in that run. ``own-checks`` now
  makes its folder (57759e3), and the record is written first.
* At 57759e3 the slice's whole sign-off failed its power and IR checks,
  because the new slice-port copy in the bench stood with its clock still in
  the workload run (`mutants <mutants.rst>`_). That copy's clock now runs
  through every test (3befcbf), and the run was stopped and started again.

What was not run
----------------

* The release bars (``signoff run --release``). They compare against the
  record, so they need a run of their own after this one.
* The ECO's own DRC draw beyond the sign-off's: see
  `DRC on further windows <drc-seeds.rst>`_, run on the same layouts.
