Releases
========

Release 1.3
-----------

Release 1.3 is commit b51c722, which records the clean run of e4e7e92
(`clean run of release 1.3 <clean-run-1.3.rst>`_) and the further DRC draws
on its layouts. The commits after e4e7e92 change the ECO's legalization
report and the records, not a layout. Every earlier sign-off folder was
deleted from the disk first. A fresh checkout of b51c722, with an empty
build folder, then ran every level with the release bars, under which
nothing may be open and every figure must lie within 2% of
runs/signoff.csv, from start to end with nothing done by hand:

.. code-block:: text

   git clone <main> release && cd release
   /usr/bin/time -v make signoff NUM_CORES=12 SIGNOFF_FLAGS=--release

It synthesized and laid out the slice and the base top, built the ECO on
the base's routed database and the fix on the ECO's, and wrote the views
and pictures (6 min in all). It then ran the whole sign-off of
``lqm_slice``, ``lqm_top``, ``lqm_top_eco`` and ``lqm_top_fix`` (71 min,
most of it in the three tops' DRC and IR drop), flat timing of the three
revisions, the three equivalence proofs, the ECO's and the fix's change
reports and the hand-off of the three revisions (2 min), our own checks on
every revision (43 min), the two RTL proofs and the cell figures. Nothing
else ran beside it.

============================== ===================================
Figure                         release run of b51c722
============================== ===================================
wall time                      2 h 05 min 38 s (``/usr/bin/time -v``)
largest process, resident      15,365,612 kB (``/usr/bin/time -v``)
build folder, peak size        20,928,420 kB (``du -sk``, every 30 s)
exit status                    0
============================== ===================================

.. code-block:: text

   SIGNOFF PASS lqm_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS lqm_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS lqm_top_eco: 31 passed; not applicable: antenna, rebuilt, faults
   SIGNOFF PASS lqm_top_fix: 31 passed; not applicable: antenna, rebuilt, faults
   build/lqm_top/6_final.v: equivalent, 7 s
   build/lqm_top_eco/6_final.v: equivalent, 6 s
   build/lqm_top_fix/6_final.v: equivalent, 6 s
   verdict: PASS, no clock cell or clock net changed, 340 cells changed against 647.0 allowed (4% of 16174)
   verdict: PASS, no clock cell or clock net changed, 0 cells changed against 0.0 allowed (0% of 16174)
   PASS check-scan: scan: all 10 chains shift
   PASS check-reset-x: reset x: control outputs known in all 3604 samples
   PASS check-reset-x-netlist: reset x: control outputs known in all 3604 samples
   PASS check-hierarchy: hierarchy: within limits (insertion 595.0 ps, skew 100.0 ps)
   PASS slvt share lqm_slice: slvt share: 50 of 7297 cells, 0.7% (limit 35.0%); LVT 7247, RVT 0
   PASS slvt share lqm_top: slvt share: 1144 of 20007 cells, 5.7% (limit 35.0%); LVT 18863, RVT 0
   PASS slice utilization: utilization 52.5% of 5526.6 um2 (cells and taps 1209.7, spares 8.7, macros 1685.4)
   PASS check-scan: scan: all 10 chains shift                                          (ECO)
   PASS check-reset-x-netlist: reset x: control outputs known in all 3604 samples      (ECO)
   PASS check-hierarchy: hierarchy: within limits (insertion 595.0 ps, skew 100.0 ps)  (ECO)
   PASS slvt share lqm_top_eco: slvt share: 1217 of 20013 cells, 6.1% (limit 35.0%); LVT 18796, RVT 0
   PASS check-scan: scan: all 10 chains shift                                          (fix)
   PASS check-reset-x: reset x: control outputs known in all 3604 samples              (fix)
   PASS check-reset-x-netlist: reset x: control outputs known in all 3604 samples      (fix)
   PASS check-hierarchy: hierarchy: within limits (insertion 595.0 ps, skew 100.0 ps)  (fix)
   PASS slvt share lqm_top_fix: slvt share: 1217 of 20013 cells, 6.1% (limit 35.0%); LVT 18796, RVT 0
   PASS cdc_held_count_reset: Elapsed clock time [H:MM:SS (secs)]: 0:00:42 (42)
   PASS rsp_queue_second_write: Elapsed clock time [H:MM:SS (secs)]: 0:01:59 (119)
   cell area 1190.1 um2, spares included     (slice)
   cell area 4060.7 um2, spares included     (base)
   cell area 4062.1 um2, spares included     (ECO, and the same for the fix)

Checksums (sha256) of every level's routed DEF and merged GDS from the
release run. They are byte for byte those of the clean run of e4e7e92, so
every figure of that run holds for the release.

.. code-block:: text

   019ee9d13ed14f1d3cda75c21ea751a6167983e76ff525c46c1f1981156a1eef  lqm_slice/6_final.def
   46cf783ff47dc99a788991aa63eabaa53c95bb201be270ac795afd7a7e6f262e  lqm_slice/6_final.gds
   8c08034216779d9a9ac6bf7f8386ec2f5a6710f25b045dec21c70c99ee217fd6  lqm_top/6_final.def
   cdb540bee5f621a262b86e374d2d4b4c151ade3c239d5ebb0296c57e9b9b6115  lqm_top/6_final.gds
   c9e2316f36f059f95581ec0a7efe9b7d80d2aec091851a1c180d369b5f8a0f21  lqm_top_eco/6_final.def
   8290c4f92887d853eb03effd2b0d876b83ca7cc50e3d756fd6848ad410a97899  lqm_top_eco/6_final.gds
   311fe7068a5e2f23cb5f1f9f864796ef003bfbe16017744285c260a43e9094ee  lqm_top_fix/6_final.def
   2a19d2a0f81b4d5e8b99135a027bcb0d0b1dd93b0f706003be21281a086e60aa  lqm_top_fix/6_final.gds

The paths are below ``build/``. The fix applies to this ECO revision alone:
its base layers, and the spares in them, are the ECO's above, and sign-off's
frozen check holds them against it.

Release 1.2
-----------

Release 1.2 is commit 8f894df, which records the clean run of 7738444
(`clean run of release 1.2 <clean-run-1.2.rst>`_) and adds the models of the
larger clock gates that our scan check needs. A fresh checkout of it, with
an empty build folder, ran every level with the release bars, under which
nothing may be open and every figure must lie within 2% of
runs/signoff.csv:

.. code-block:: text

   git clone <main> release && cd release
   make signoff NUM_CORES=12 SIGNOFF_FLAGS=--release

It rebuilt the slice, the base top, the ECO revision and the metal-only fix
to GDS with their views and pictures, and signed off ``lqm_slice``,
``lqm_top`` and ``lqm_top_eco`` under the release bars. During the fix's
sign-off, 76 min in, the disk filled (the working build beside it had grown
to 62 GB, 40 GB of it old sign-off folders): sign-off's DRC could not write its
window GDS (errno 28), and the steps after it failed on their first write.
The run's own time and memory figures were lost with it. Once old folders
were deleted, the remaining steps ran in the same checkout and build folder:
the fix's whole sign-off with ``--release``,
then flat timing of the three revisions, the three equivalence proofs, the
ECO's and the fix's change reports, the hand-off of the three revisions, our
own checks on every revision, the two RTL proofs and the cell figures, as
``make signoff`` runs them:

.. code-block:: text

   signoff run signoff/lqm_top_fix.toml -j 12 --release
   make NUM_CORES=12 TARGET      (each of flat-top flat-eco flat-fix equiv-top equiv-eco
                                  equiv-fix eco-report fix-report handoff own-checks
                                  own-checks-eco own-checks-fix formal cell-figures)

That part took 44 min of wall time and its
largest process peaked at 14.0 GB of resident memory (by ``/usr/bin/time
-v``); a CI run of a clean clone ran beside the first part for its first 13
minutes. The layouts of the release run are byte for byte those of the
clean run (sha256 below), so every figure of that run holds for the
release.

.. code-block:: text

   SIGNOFF PASS lqm_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS lqm_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS lqm_top_eco: 31 passed; not applicable: antenna, rebuilt, faults
   SIGNOFF PASS lqm_top_fix: 31 passed; not applicable: antenna, rebuilt, faults
   build/lqm_top/6_final.v: equivalent, 7 s
   build/lqm_top_eco/6_final.v: equivalent, 7 s
   build/lqm_top_fix/6_final.v: equivalent, 7 s
   verdict: PASS, no clock cell or clock net changed, 496 cells changed against 642.8 allowed (4% of 16070)
   verdict: PASS, no clock cell or clock net changed, 0 cells changed against 0.0 allowed (0% of 16070)
   PASS check-scan: scan: all 10 chains shift
   PASS check-reset-x: reset x: control outputs known in all 3604 samples
   PASS check-hierarchy: hierarchy: within limits (insertion 595.0 ps, skew 100.0 ps)
   PASS slvt share lqm_slice: slvt share: 19 of 7928 cells, 0.2% (limit 35.0%); LVT 7909, RVT 0
   PASS slvt share lqm_top: slvt share: 388 of 22358 cells, 1.7% (limit 35.0%); LVT 21970, RVT 0
   PASS slice utilization: utilization 53.5% of 5526.6 um2 (cells and taps 1263.0, spares 8.7, macros 1685.4)
   PASS check-scan: scan: all 10 chains shift   (ECO)
   PASS check-hierarchy: hierarchy: within limits (insertion 595.0 ps, skew 100.0 ps)   (ECO)
   PASS slvt share lqm_top_eco: slvt share: 506 of 22467 cells, 2.3% (limit 35.0%); LVT 21961, RVT 0
   PASS check-scan: scan: all 10 chains shift   (fix)
   PASS check-reset-x: reset x: control outputs known in all 3604 samples   (fix)
   PASS check-hierarchy: hierarchy: within limits (insertion 595.0 ps, skew 100.0 ps)   (fix)
   PASS slvt share lqm_top_fix: slvt share: 506 of 22467 cells, 2.3% (limit 35.0%); LVT 21961, RVT 0
   PASS cdc_held_count_reset: Elapsed clock time [H:MM:SS (secs)]: 0:00:56 (56)
   PASS rsp_queue_second_write: Elapsed clock time [H:MM:SS (secs)]: 0:01:38 (98)

Checksums (sha256) of the release's routed DEF and merged GDS, the same in
the clean run and the release run. A later rebuild can be compared with
them byte for byte.

.. code-block:: text

   f1262a69cbcef30c218d396e8bf729312b44ee4a0ac543365bbf2a26df83f276  lqm_slice/6_final.def
   a989aefcc23c207e21fdc147ec37a98e2456c3fef50d47c60efb565bfbf370e3  lqm_slice/6_final.gds
   9a368e4145b730078db9f879182361115df45e33df89813743cfbbcb37b35bd7  lqm_top/6_final.def
   9d9f42e92fc483899cf2fa7cad39abbffda73b280b77dec41e560e408e577c9a  lqm_top/6_final.gds
   c5c26581a5058b50322f22e08aeb09b49dff10b33e174e4d478bafdafa42a341  lqm_top_eco/6_final.def
   3b8b1a995b2924ebd575300b6883ce585c6b5163011a16760d604aea278b200f  lqm_top_eco/6_final.gds
   6fb47307b1ed3a0a6acd53d6d05960ed87a813cc06720bd66c5dfd49e93a1d5e  lqm_top_fix/6_final.def
   5ed5254dc0b7218c7baf917aaae1c41a5fa2ed2fb00a1b1baf304f66d86c977e  lqm_top_fix/6_final.gds

The paths are below ``build/``. The fix applies to this ECO revision alone:
its base layers, and the spares in them, are the ECO's above, and sign-off's
frozen check holds them against it.

Release 1.1
-----------

Release 1.1 is commit e1c7bef, which records the clean run of 5e7759e
(`clean run of release 1.1 <clean-run-1.1.rst>`_). A fresh checkout of it,
with an empty build folder, ran every level with the release bars, under
which nothing may be open and every figure must lie within 2% of
runs/signoff.csv:

.. code-block:: text

   git clone <main> release && cd release
   make signoff NUM_CORES=12 SIGNOFF_FLAGS=--release

It rebuilt the slice, the base top and the ECO top to GDS, their views,
pictures and both hand-off folders, and ran the whole sign-off of each
level, flat timing of both revisions, both equivalence proofs, the ECO's
change report, our own checks on both revisions, the two RTL proofs and the
cell figures. It took 74 min of wall time, with one DRC run of three threads
beside it for most of that time, and its largest process peaked at 13.8 GB
of resident memory (by ``/usr/bin/time -v``). The layouts are byte for byte
those of the clean run, so every figure of that run holds for the release.

.. code-block:: text

   SIGNOFF PASS lqm_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS lqm_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS lqm_top_eco: 31 passed; not applicable: antenna, rebuilt, faults
   build/lqm_top/6_final.v: equivalent, 7 s
   build/lqm_top_eco/6_final.v: equivalent, 8 s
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
   PASS cdc_held_count_reset: Elapsed clock time [H:MM:SS (secs)]: 0:00:40 (40)
   PASS rsp_queue_second_write: Elapsed clock time [H:MM:SS (secs)]: 0:02:19 (139)

Checksums (sha256) of the release's layouts, the same in the clean run and
the release run. A later rebuild can be compared with them byte for byte.

.. code-block:: text

   a2c184883c819b10470e18c9ab461f9fc660c500640f9377020715d824274416  lqm_top/6_final.def
   e6f810eab8472156917aaf3e89fed1e2301343f434f4779bc1644d64316b62c5  lqm_top/6_final.gds
   e3e3f9fcdb17e7ae2720f700277919a89d743ea4dedd969002752cbc1a674b97  lqm_top_eco/6_final.def
   d6c7f628bce5665ca994b406ca9cb77738509a54ff4f216ea853492cd88e35f4  lqm_top_eco/6_final.gds
   435a4ba19af7d7b619197611ceb24001f351c4d6cb1e20d8210ac9f74f5cfb1b  lqm_slice/6_final.def
   6c82e265d7087deec55446eb5c7c899f69826c055d1093df52ba106f372fbd52  lqm_slice/6_final.gds

The paths are below ``build/``. The slice's files are those of release 1.0.

One more DRC draw ran on each revision's layout (``--only drc --seed 2``,
60 min on 3 threads for the base, 19 min on 12 for the ECO), and each judged
no violation in 461 windows. They found 247,872 (base) and 247,506 (ECO)
markers in 16 rules that stock blocks break too, one more rule than the
draws on release 1.0: 11 ``GATE.S.1`` markers in each, at x = 111.4 um,
y = 137.7 um, where an LVT inverter, a half-width filler and an SLVT AO32
abut. Sign-off does not judge that class, and it was left as it is.

What it covers and what it leaves out is as for release 1.0 below, with the
scan chains of `the scan recovery <scan-recovery.rst>`_.

Release 1.0
-----------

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
`the clean run <clean-run.rst>`_ holds for the release. Their sha256:

.. code-block:: text

   f8e51924ece37954bb1ece772e6e49a1505a67a368d61a69655e0bfb519901e6  lqm_top/6_final.def
   41443090258a32c2106f51b30a4eda0db0a4b2f596a45cd59abcad8f2956faae  lqm_top/6_final.gds
   74e151342363e830151ab210540644cc06211fb0d1a6866ff85959ee21cfa34a  lqm_top_eco/6_final.def
   cc58a67ba0c039cb014f679103033b774943e6b66ccdf9ced7759e81e0566b91  lqm_top_eco/6_final.gds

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
