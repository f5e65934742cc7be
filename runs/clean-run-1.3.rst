Clean run of release 1.3
========================

One ``make signoff`` on a fresh checkout of commit e4e7e92, with an empty
build folder, rebuilt every level and ran every check, recording the
figures in runs/signoff.csv:

.. code-block:: text

   git clone <main> clean && cd clean
   make signoff NUM_CORES=12 SIGNOFF_FLAGS=--record

It synthesized and laid out the slice and the base top, built the ECO on
the base's routed database and the metal-only fix on the ECO's (one run of
the fix's script, no island passed over), synthesized the fix's patched
RTL, wrote the views and the pictures, and then ran the whole sign-off of
``lqm_slice``, ``lqm_top``, ``lqm_top_eco`` and ``lqm_top_fix``, flat
timing of the three revisions, the three equivalence proofs, the ECO's and
the fix's change reports, the hand-off of the three revisions, our own
checks on every revision, the two RTL proofs and the cell figures. It took
2 h 14 min of wall time, with a further DRC draw on the base running beside
it most of the way (runs/drc-seeds.rst), and its largest process peaked at
15.2 GB of resident memory (by ``/usr/bin/time -v``). The layouts came out
byte for byte as in the working build of the same commit (DEF and GDS of
the slice and the three tops by sha256):

.. code-block:: text

   019ee9d13ed14f1d3cda75c21ea751a6167983e76ff525c46c1f1981156a1eef  lqm_slice/6_final.def
   46cf783ff47dc99a788991aa63eabaa53c95bb201be270ac795afd7a7e6f262e  lqm_slice/6_final.gds
   8c08034216779d9a9ac6bf7f8386ec2f5a6710f25b045dec21c70c99ee217fd6  lqm_top/6_final.def
   cdb540bee5f621a262b86e374d2d4b4c151ade3c239d5ebb0296c57e9b9b6115  lqm_top/6_final.gds
   c9e2316f36f059f95581ec0a7efe9b7d80d2aec091851a1c180d369b5f8a0f21  lqm_top_eco/6_final.def
   8290c4f92887d853eb03effd2b0d876b83ca7cc50e3d756fd6848ad410a97899  lqm_top_eco/6_final.gds
   311fe7068a5e2f23cb5f1f9f864796ef003bfbe16017744285c260a43e9094ee  lqm_top_fix/6_final.def
   2a19d2a0f81b4d5e8b99135a027bcb0d0b1dd93b0f706003be21281a086e60aa  lqm_top_fix/6_final.gds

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
setup slack, SS (ps)              +50.6        +140.0       +43.6        +43.6
hold slack, FF (ps)               +10.1        +2.0         +2.1         +2.1
cell area, spares included (um2)  1,190.1      4,060.7      4,062.1      4,062.1
port registers from the mean, SS  8.5          15.2         12.3         12.3
top's own power, TT (mW)          --           4.774        4.828        4.829
DRC violations judged             0            0            0            0
flat skew at SS / FF (ps)         --           48.9 / 39.6  46.7 / 37.8  46.7 / 37.8
flat insertion at SS (ps)         --           518.9        518.9        518.9
hold cells (on ``SI``)            403 (36)     226 (49)     227 (49)     227 (49)
clock tree cells                  179          798          798          798
================================= ============ ============ ============ ============

Static IR drop: slice 0.32%; base, ECO and fix 1.52% VDD, 1.80% VSS.
The top's goal on its own cell area (at most 4,250 um2) passed on every
revision, with 189.3 um2 left in the base and 187.9 um2 in the ECO and the
fix; the cell figures held each to 4,210 um2. The port registers' figure is
sign-off's clock check (at most 55.6 ps). Flat hold at FF through the
hierarchy is +3.8 ps on all three revisions.

The rest of the run:

.. code-block:: text

   build/lqm_top/6_final.v: equivalent, 7 s
   build/lqm_top_eco/6_final.v: equivalent, 7 s
   build/lqm_top_fix/6_final.v: equivalent, 7 s
   verdict: PASS, no clock cell or clock net changed, 340 cells changed against 647.0 allowed (4% of 16174)
   verdict: PASS, no clock cell or clock net changed, 0 cells changed against 0.0 allowed (0% of 16174)
   PASS check-scan: scan: all 10 chains shift
   PASS check-reset-x: reset x: control outputs known in all 3604 samples
   PASS check-reset-x-netlist: reset x: control outputs known in all 3604 samples
   PASS check-hierarchy: hierarchy: within limits (insertion 595.0 ps, skew 100.0 ps)
   PASS slvt share lqm_slice: slvt share: 50 of 7297 cells, 0.7% (limit 35.0%); LVT 7247, RVT 0
   PASS slvt share lqm_top: slvt share: 1144 of 20007 cells, 5.7% (limit 35.0%); LVT 18863, RVT 0
   PASS slice utilization: utilization 52.5% of 5526.6 um2 (cells and taps 1209.7, spares 8.7, macros 1685.4)
   PASS check-scan: scan: all 10 chains shift                               (ECO)
   PASS check-reset-x-netlist: reset x: control outputs known in all 3604 samples
   PASS check-hierarchy: hierarchy: within limits (insertion 595.0 ps, skew 100.0 ps)
   PASS slvt share lqm_top_eco: slvt share: 1217 of 20013 cells, 6.1% (limit 35.0%); LVT 18796, RVT 0
   PASS check-scan: scan: all 10 chains shift                               (fix)
   PASS check-reset-x: reset x: control outputs known in all 3604 samples
   PASS check-reset-x-netlist: reset x: control outputs known in all 3604 samples
   PASS check-hierarchy: hierarchy: within limits (insertion 595.0 ps, skew 100.0 ps)
   PASS slvt share lqm_top_fix: slvt share: 1217 of 20013 cells, 6.1% (limit 35.0%); LVT 18796, RVT 0
   PASS cdc_held_count_reset: Elapsed clock time [H:MM:SS (secs)]: 0:01:11 (71)
   PASS rsp_queue_second_write: Elapsed clock time [H:MM:SS (secs)]: 0:01:33 (93)

The ECO's own checks now include the four-state reset simulation, on its
routed netlists (the ECO keeps the RTL as released). The cell figures:

.. code-block:: text

   == build/lqm_top
   hold buffers 226 (15.4 um2): SI 49, D 85, another hold buffer 2, lock-up latch 0, other 90, mixed 0
   buffers and inverters 5647, clock tree cells 798, lock-up latches 108, spare cells apart 289
   hold chains by length: 1:222, 2:2
   cell area 4060.7 um2, spares included
   == build/lqm_top_eco
   hold buffers 227 (15.5 um2): SI 49, D 86, another hold buffer 2, lock-up latch 0, other 90, mixed 0
   hold chains by length: 1:223, 2:2
   cell area 4062.1 um2, spares included

Nothing failed in this run, and nothing was done by hand in it. The sign-off
DRC of each top judged its own 461 of 2,304 windows; two further draws on
each, with no violation, are in runs/drc-seeds.rst. The release run of
b51c722 (``--release`` from a fresh checkout) rebuilt these layouts byte for
byte and passed every check again (runs/release.rst).
