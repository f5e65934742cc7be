Clean run of release 1.4
========================

One ``make signoff`` on a fresh checkout of commit 21415ce, with an empty
build folder, rebuilt every level and ran the whole sign-off of each,
recording the figures in runs/signoff.csv:

.. code-block:: text

   git clone <main> clean && cd clean
   make signoff NUM_CORES=10 SIGNOFF_FLAGS=--record

It synthesized and laid out the slice and the base top, built the ECO on
the base's routed database, laid out the fix's patched RTL
(``build/lqm_top_fix_base``) and built the ECO on that, laid out both grade
levels, wrote the views and the pictures, and then ran the whole sign-off
of ``lqm_slice``, ``lqm_top``, ``lqm_top_eco``, ``lqm_top_fix``,
``lqm_slice_1ghz`` and ``lqm_top_1ghz`` in turn, one at a time. The layout
took 21 min and the six sign-offs 2 h 44 min of wall time.
The machine's memory in use peaked at 31.7 GB with our own checks running
beside it, and the build folder at 21.5 GB.

The layouts came out byte for byte as in the working build (DEF and GDS by
sha256), which is where our own checks ran; the 900 MHz slice is also
release 1.3's byte for byte:

.. code-block:: text

   019ee9d13ed14f1d3cda75c21ea751a6167983e76ff525c46c1f1981156a1eef  lqm_slice/6_final.def
   46cf783ff47dc99a788991aa63eabaa53c95bb201be270ac795afd7a7e6f262e  lqm_slice/6_final.gds
   16c32e76934c9b71374aaab9183c484abf02eca61c78e214d266487bc726aad1  lqm_top/6_final.def
   859c42b44c0bc36832ac139dcfe9974e2e119d98070223ed8cb81d2a90ad5eb9  lqm_top/6_final.gds
   944206be4ddf2d8e57467b27b4e07a6e400d54877abcfd97db85388e04805323  lqm_top_eco/6_final.def
   5e868e898b3a2cbaac5519aee7a000a7d6b72838016b988299e79c0e68a49004  lqm_top_eco/6_final.gds
   b1966816b381b425fb23a93a0358bb32336d8d41ea70d11e038e0333e34a8b82  lqm_top_fix_base/6_final.def
   9e1eb9a2193ed96761293e9a55fde66943645013aef786f9e6bf65a82ba04e39  lqm_top_fix_base/6_final.gds
   19128f14c4c0cc1b85c6e4e1777e693551f66ddbbf1c9b226b98dfe291bddbad  lqm_top_fix/6_final.def
   324e58dc3f334c66d56b9eeb44bb6fd46b0a8b5541a57c647985d0be7e57c50c  lqm_top_fix/6_final.gds
   4cf6de7bbb0f2e43838a5ea3a70e4b38a6cf2aaf5dfb589b8fa1e9d7c65c89ad  lqm_slice_1ghz/6_final.def
   e0f22f78c2928de368a43c5f2d79b66616cbe88b48d1716d14ab56c9cb0e085e  lqm_slice_1ghz/6_final.gds
   a68b453e50d677587c7b0e66419d5ab290129d337bc0d692bd40d04569149da6  lqm_top_1ghz/6_final.def
   370a2dd5a8f1d689c4f16baa2fa438705061ef673a8078273b821ce300878ebe  lqm_top_1ghz/6_final.gds

Verdicts and figures
--------------------

.. code-block:: text

   SIGNOFF PASS lqm_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS lqm_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS lqm_top_eco: 30 passed; not applicable: antenna, rebuilt, faults, record
   SIGNOFF PASS lqm_top_fix: 30 passed; not applicable: antenna, rebuilt, faults, record
   SIGNOFF PASS lqm_slice_1ghz: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS lqm_top_1ghz: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

=================================== ========== ========== ========== ========== ========== ==========
Figure                              slice      top        top ECO    top fix    slice 1GHz top 1GHz
=================================== ========== ========== ========== ========== ========== ==========
setup slack, SS (ps)                +50.6      +96.8      +34.8      +26.0      +45.1      +89.4
hold slack, FF (ps)                 +10.1      +7.8       +8.2       +4.0       +7.9       +2.7
cell area, spares included (um2)    1,190.1    4,090.7    4,091.5    4,066.4    1,217.0    4,050.9
port registers from the mean (ps)   8.5        13.5       10.9       13.6       9.0        12.6
power on the workload (mW)          45.95      372.24     372.28     372.29     51.03      413.23
static IR drop, worst rail          0.321%     1.801%     1.801%     1.801%     0.366%     2.000%
DRC violations judged               0          0          0          0          0          0
flat skew at SS / FF (ps)           --         52.1/36.5  50.5/35.0  55.5/39.9  --         73.7/48.6
flat insertion at SS (ps)           --         518.7      519.1      473.2      --         515.4
hold cells (on ``SI``)              403 (36)   512 (69)   512 (69)   316 (14)   473 (32)   258 (16)
clock tree cells                    179        844        844        707        197        824
SLVT share                          0.7%       4.7%       4.9%       3.5%       8.3%       6.9%
=================================== ========== ========== ========== ========== ========== ==========

The first six rows are sign-off's, from ``build/signoff/*/report.json`` of
this run; the others are from our own scripts in the working build on the
same layouts (``make flat-top``, ``flat-eco``, ``flat-fix``,
``grade-flat``, ``cell-figures``, ``grade-cell-figures`` and the SLVT
count of the own checks). The top's power counts each slice with its own
run, and the IR drop each register file at about 7.3 mW (2.78 mW at 1 GHz
with the grade's activity), so both are estimates.

Port skew is sign-off's distance of the port registers' clock from the
mean arrival at SS. The base's worst setup path at SS is a lock-up latch of
scan chain 8 into the next flop's scan input, which has half a period; its
worst register path keeps +105.0 ps. The base and the ECO hold 512 hold
cells against 226 in 1.3, and the fix 316; the cause was not traced.

Sign-off's mutant check keeps the two survivors of earlier releases on each
top (the CDC's held count reset value and one response queue write
select), each covered by an SBY proof (runs/mutants.rst).

Our own checks
--------------

Run in the working build, whose layouts are this run's byte for byte:

.. code-block:: text

   own-checks (base):   PASS check-scan (all 10 chains shift), check-reset-x and
                        check-reset-x-netlist (3604 samples), check-hierarchy,
                        SLVT share, slice utilization 52.5%
   own-checks-eco:      PASS check-scan, check-reset-x-netlist, check-hierarchy, SLVT share
   own-checks-fix:      PASS check-scan, check-reset-x (patched RTL), check-reset-x-netlist,
                        check-hierarchy, SLVT share
   grade-own-checks:    PASS the same five, slice utilization 53.0%
   equiv-top, equiv-eco, equiv-fix: equivalent (13 s each); grade-equiv: placed
                        slice and routed top equivalent
   eco-report:          PASS, no clock cell or clock net changed, 299 cells changed
                        against 645.8 allowed (4% of 16146)
   fix-report:          PASS, no clock cell or clock net changed, 295 cells changed
                        against 645.7 allowed (4% of 16143)
   cell-figures, grade-cell-figures: every top under 4,210 um2
   grade-leaf-swap:     67 leaves before and after a legal swap; the bad case fails
                        (the swap changed the leaf count from 67 to 70)

Not run or open
---------------

- After the six sign-offs the run passed flat timing of the three
  revisions, the three equivalence proofs (equivalent, 7 to 8 s each), the
  ECO's and the fix's change reports (the verdicts above), the hand-off of
  the base, the ECO and the fix, and our own checks of the base (scan shift
  through all 10 chains, four-state reset on RTL and netlists, hierarchy,
  SLVT, slice utilization 52.5%). It was cut during the ECO's own checks
  when the session closed. The grade's hand-off views (``make
  grade-handoff``), the two RTL proofs (``make formal``) and the grade's
  bench in our simulator (``make grade-bench``) therefore did not run on
  release 1.4 at all. The RTL that the proofs cover (the CDC's held count
  and the response queue) did not change.
- No release run of release 1.4 yet.
- No DRC draw beyond sign-off's own 461 windows per top was made on the
  1.4 layouts.
