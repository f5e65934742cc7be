Clean run of release 1.2
========================

One ``make signoff`` on a fresh checkout of commit 7738444, with an empty
build folder, rebuilt every level and ran every check, recording the
figures in runs/signoff.csv:

.. code-block:: text

   git clone <main> clean && cd clean
   make signoff NUM_CORES=12 SIGNOFF_FLAGS=--record

It synthesized and laid out the slice and the base top, built the ECO on
the base's routed database and the metal-only fix on the ECO's (three runs
of the fix's script, the first two passing over an island), synthesized
the fix's patched RTL, wrote the views and the pictures, and then ran the
whole sign-off of ``lqm_slice``, ``lqm_top``, ``lqm_top_eco`` and
``lqm_top_fix``, flat timing of the three revisions, the three equivalence
proofs, the ECO's and the fix's change reports, the hand-off of the three
revisions, our own checks on every revision, the two RTL proofs and the
cell figures. It took 98 min of wall time, and its largest process peaked
at 14.2 GB of resident memory (by ``/usr/bin/time -v``). The layouts came
out byte for byte as in the working build of the same commit (DEF of the
slice and the three tops by md5).

Verdicts and figures
--------------------

.. code-block:: text

   SIGNOFF PASS lqm_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS lqm_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS lqm_top_eco: 30 passed; not applicable: antenna, rebuilt, faults, record
   SIGNOFF PASS lqm_top_fix: 30 passed; not applicable: antenna, rebuilt, faults, record

================================= ============ ============ ============ ============
Figure                            lqm_slice    lqm_top      lqm_top_eco  lqm_top_fix
================================= ============ ============ ============ ============
setup slack, SS (ps)              +51.1        +26.4        +24.6        +24.8
hold slack, FF (ps)               +7.9         +8.1         +6.6         +6.6
cell area, spares included (um2)  1,243.4      4,236.2      4,244.7      4,244.7
port registers from the mean, SS  6.4          14.5         23.6         23.6
top's own power, TT (mW)          --           4.777        4.838        4.839
DRC violations judged             0            0            0            0
flat skew at SS / FF (ps)         --           60.5 / 35.7  63.1 / 45.0  63.4 / 46.0
flat insertion at SS (ps)         --           541.6        553.7        553.9
================================= ============ ============ ============ ============

Static IR drop: slice 0.32%; base, ECO and fix 1.52% VDD, 1.80% VSS.
The top's goal on its own cell area (at most 4,250 um2) passed on every
revision, with 13.8 um2 left in the base and 5.3 um2 in the ECO and the fix.
The port registers' figure is sign-off's clock check (at most 55.6 ps).

The rest of the run:

.. code-block:: text

   build/lqm_top/6_final.v: equivalent, 7 s
   build/lqm_top_eco/6_final.v: equivalent, 7 s
   build/lqm_top_fix/6_final.v: equivalent, 7 s
   verdict: PASS, no clock cell or clock net changed, 496 cells changed against 642.8 allowed (4% of 16070)
   verdict: PASS, no clock cell or clock net changed, 0 cells changed against 0.0 allowed (0% of 16070)
   FAIL check-scan: see build/own/check-scan.log
   PASS check-reset-x: reset x: control outputs known in all 3604 samples
   PASS check-hierarchy: hierarchy: within limits (insertion 595.0 ps, skew 100.0 ps)
   PASS slvt share lqm_slice: slvt share: 19 of 7928 cells, 0.2% (limit 35.0%); LVT 7909, RVT 0
   PASS slvt share lqm_top: slvt share: 388 of 22358 cells, 1.7% (limit 35.0%); LVT 21970, RVT 0
   PASS slice utilization: utilization 53.5% of 5526.6 um2 (cells and taps 1263.0, spares 8.7, macros 1685.4)
   FAIL check-scan: see build/own/eco/check-scan.log
   PASS check-hierarchy: hierarchy: within limits (insertion 595.0 ps, skew 100.0 ps)
   PASS slvt share lqm_top_eco: slvt share: 506 of 22467 cells, 2.3% (limit 35.0%); LVT 21961, RVT 0
   FAIL check-scan: see build/own/fix/check-scan.log
   PASS check-reset-x: reset x: control outputs known in all 3604 samples
   PASS check-hierarchy: hierarchy: within limits (insertion 595.0 ps, skew 100.0 ps)
   PASS slvt share lqm_top_fix: slvt share: 506 of 22467 cells, 2.3% (limit 35.0%); LVT 21961, RVT 0
   PASS cdc_held_count_reset: Elapsed clock time [H:MM:SS (secs)]: 0:01:13 (73)
   PASS rsp_queue_second_write: Elapsed clock time [H:MM:SS (secs)]: 0:00:58 (58)

Our scan check failed on all three revisions before it simulated anything:
its cell models held only the bench's ``ICGx1`` model, and the tree step
now puts an ``ICGx2`` and an ``ICGx3`` into the top
(``error: no module ... named ICGx3_ASAP7_75t_L``). The larger gates' models
were added in tests/models/asap7_clock_gates.v, and the check, run again on
the same layouts (the working build, byte for byte the clean run's), shifted
all ten chains on each revision:

.. code-block:: text

   scan: all 10 chains shift    (base, ECO, fix)

So the run exits with status 2 on those three steps, and everything else
passed. The release run of the next commit repeats every step.

The hold buffers of the base (by ``make cell-figures``): 1,389 (65 on
``SI`` pins); the ECO and the fix the same. Sign-off's DRC judges 461 of the
top's 2,304 windows in a run; no further draw was run on these layouts.

First clean run, a1e67d0
------------------------

The first clean run, of commit a1e67d0 with the same command, ran before
the clock gates were sized (`port skew of the ECO revision
<port-skew.rst>`_). It synthesized and laid out the slice and the base top, built the ECO on
the base's routed database and the metal-only fix on the ECO's, synthesized
the fix's patched RTL, wrote the views and the pictures, and then ran the
whole sign-off of ``lqm_slice``, ``lqm_top``, ``lqm_top_eco`` and
``lqm_top_fix``, flat timing of the three revisions, the three equivalence
proofs, the ECO's and the fix's change reports, the hand-off of the three
revisions, our own checks on every revision, the two RTL proofs and the
cell figures. It took 104 min of wall time, and its largest process
peaked at 14.1 GB of resident memory (by ``/usr/bin/time -v``). The
layouts came out byte for byte as in the working build of the same commit
(DEF of the three tops by md5).

Its verdicts and figures:

.. code-block:: text

   SIGNOFF PASS lqm_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS lqm_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF FAIL lqm_top_eco (not signed off): 29 passed; failed: clocks; not applicable: antenna, rebuilt, faults, record
   SIGNOFF FAIL lqm_top_fix (not signed off): 29 passed; failed: clocks; not applicable: antenna, rebuilt, faults, record

The ECO revision and the fix fail one item of the clock check, which stands
in signoff/pending:

.. code-block:: text

   fail port_skew/func/SS/core_clk: 0.056474 ns (at most 0.05555), g_channel[1].u_ingress.skid_q[45]$_SDFF_PP0_/CLK at 0.5569, mean 0.5004; 32 of 629 port registers over   (ECO)
   fail port_skew/func/SS/core_clk: 0.056868 ns (at most 0.05555), g_channel[1].u_ingress.skid_q[45]$_SDFF_PP0_/CLK at 0.5578, mean 0.5009; 42 of 629 port registers over   (fix)

The channel 1 ingress branch is about 30 ps later in the ECO than in the
base, through the ECO's wires beside the clock trunk above it (runs record
of the fix). Every other check of both passed, the fix's frozen check
among them.

================================= ============ ============ ============ ============
Figure                            lqm_slice    lqm_top      lqm_top_eco  lqm_top_fix
================================= ============ ============ ============ ============
setup slack, SS (ps)              +51.1        +127.3       +29.9        +29.4
hold slack, FF (ps)               +7.9         +11.1        +4.8         +4.1
cell area, spares included (um2)  1,243.4      4,231.6      4,241.1      4,241.1
top's own power, TT (mW)          --           4.737        4.801        4.802
DRC violations judged             0            0            0            0
flat skew at SS / FF (ps)         --           69.8 / 38.3  92.2 / 52.3  92.2 / 52.3
flat insertion at SS (ps)         --           553.3        584.7        585.3
================================= ============ ============ ============ ============

Static IR drop: slice 0.32%; base 1.52% VDD, 1.80% VSS; ECO 1.52% VDD, 1.80% VSS; fix 1.52% VDD, 1.80% VSS.
The top's goal on its own cell area (at most 4,250 um2) passed on every
revision, with 18.4 um2 left in the base and 8.9 um2 in the ECO and the fix.

Our own checks and the rest of the run:

.. code-block:: text

   build/lqm_top/6_final.v: equivalent, 7 s
   build/lqm_top_eco/6_final.v: equivalent, 7 s
   build/lqm_top_fix/6_final.v: equivalent, 7 s
   verdict: PASS, no clock cell or clock net changed, 487 cells changed against 642.8 allowed (4% of 16070)
   verdict: PASS, no clock cell or clock net changed, 0 cells changed against 0.0 allowed (0% of 16070)
   PASS check-scan: scan: all 10 chains shift
   PASS check-reset-x: reset x: control outputs known in all 3604 samples
   PASS check-hierarchy: hierarchy: within limits (insertion 595.0 ps, skew 100.0 ps)
   PASS slvt share lqm_slice: slvt share: 19 of 7928 cells, 0.2% (limit 35.0%); LVT 7909, RVT 0
   PASS slvt share lqm_top: slvt share: 539 of 22441 cells, 2.4% (limit 35.0%); LVT 21902, RVT 0
   PASS slice utilization: utilization 53.5% of 5526.6 um2 (cells and taps 1263.0, spares 8.7, macros 1685.4)
   PASS check-scan: scan: all 10 chains shift
   PASS check-hierarchy: hierarchy: within limits (insertion 595.0 ps, skew 100.0 ps)
   PASS slvt share lqm_top_eco: slvt share: 646 of 22558 cells, 2.9% (limit 35.0%); LVT 21912, RVT 0
   PASS check-scan: scan: all 10 chains shift
   PASS check-reset-x: reset x: control outputs known in all 3604 samples
   PASS check-hierarchy: hierarchy: within limits (insertion 595.0 ps, skew 100.0 ps)
   PASS slvt share lqm_top_fix: slvt share: 646 of 22558 cells, 2.9% (limit 35.0%); LVT 21912, RVT 0
   PASS cdc_held_count_reset: Elapsed clock time [H:MM:SS (secs)]: 0:00:45 (45)
   PASS rsp_queue_second_write: Elapsed clock time [H:MM:SS (secs)]: 0:01:29 (89)

The hold buffers of the base (by ``make cell-figures``): 1,490 (244) on ``SI`` pins in brackets; the ECO 1,490 (244).

Not run here: the release run of a fresh checkout with ``--release``, and
further DRC draws beyond sign-off's own on these layouts. Sign-off's DRC
judges 461 of the top's 2,304 windows in a run.
