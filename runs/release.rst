Release 1.0
===========

Release 1.0 is commit 2c4cb38. A fresh checkout of it, with an empty build
folder, ran every level with the release bars, under which nothing may be
open and every figure must lie within 2% of runs/signoff.csv:

.. code-block:: text

   git clone <main> release && cd release
   make signoff NUM_CORES=12 SIGNOFF_FLAGS=--release

It rebuilt the slice, the base top and the ECO top to GDS, their views and
both hand-off folders, and ran the whole sign-off of each level, flat timing
of both revisions, both equivalence proofs, the ECO's change report, our own
checks on both revisions and the two RTL proofs. It took 60 min of wall time,
and its largest process peaked at 14.1 GB of resident memory (by
``/usr/bin/time -v``). The layouts are byte for byte those of the clean run
of 068d491 (DEF and GDS of both tops by md5), so every figure of
`the clean run <clean-run.rst>`_ holds for the release.

.. code-block:: text

   SIGNOFF PASS lqm_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS lqm_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS lqm_top_eco: 31 passed; not applicable: antenna, rebuilt, faults
   build/lqm_top/6_final.v: equivalent, 4 s
   build/lqm_top_eco/6_final.v: equivalent, 5 s
   verdict: PASS, no clock cell or clock net changed, 503 cells changed against 644.1 allowed (4% of 16103)
   PASS check-scan: scan: all 10 chains shift
   PASS check-reset-x: reset x: control outputs known in all 3604 samples
   PASS check-hierarchy: hierarchy: within limits (insertion 595.0 ps, skew 100.0 ps)
   PASS slvt share lqm_slice: slvt share: 62 of 7954 cells, 0.8% (limit 35.0%); LVT 7892, RVT 0
   PASS slvt share lqm_top: slvt share: 552 of 26850 cells, 2.1% (limit 35.0%); LVT 26298, RVT 0
   PASS slice utilization: utilization 53.3% of 5526.6 um2 (cells and taps 1260.6, macros 1685.4)
   PASS check-scan: scan: all 10 chains shift                                            (ECO)
   PASS check-hierarchy: hierarchy: within limits (insertion 595.0 ps, skew 100.0 ps)    (ECO)
   PASS slvt share lqm_top_eco: slvt share: 648 of 26993 cells, 2.4% (limit 35.0%); LVT 26345, RVT 0
   PASS cdc_held_count_reset: Elapsed clock time [H:MM:SS (secs)]: 0:01:05 (65)
   PASS rsp_queue_second_write: Elapsed clock time [H:MM:SS (secs)]: 0:01:52 (112)

What it covers and what it leaves out:

* Both revisions, base and ECO, with the hand-off of each in
  ``build/handoff/base`` and ``build/handoff/eco`` (file lists and sha256 in
  each ``MANIFEST``), described for chip integration in doc/integration.rst.
* Power and IR drop rest on the register file's typical-only view and are
  estimates. The kit's single extraction corner stands in for all three
  SPEF corners.
* Sign-off's DRC judges 461 of the top's 2,304 windows a run. Two further
  draws per revision are in `DRC on further windows <drc-seeds.rst>`_.
