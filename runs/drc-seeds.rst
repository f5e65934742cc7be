DRC on further windows of the top
=================================

Sign-off's DRC of the top runs the kit's deck on 461 of the die's 2,304
windows, drawn by its seed. To judge more of the die, the drc check was run
again on the final base and ECO layouts with two further seeds, each in a
run of its own:

.. code-block:: text

   signoff run signoff/lqm_top.toml --only drc --seed 2 -j 3 --out build/signoff/drc_base_seed2
   signoff run signoff/lqm_top.toml --only drc --seed 3 -j 3 --out build/signoff/drc_base_seed3
   signoff run signoff/lqm_top_eco.toml --only drc --seed 2 -j 3 --out build/signoff/drc_eco_seed2
   signoff run signoff/lqm_top_eco.toml --only drc --seed 3 -j 3 --out build/signoff/drc_eco_seed3

The layouts were those that the clean run rebuilt byte for byte (base DEF
``0154d11b``, GDS ``aa7cd0ec``; ECO DEF ``0bc8bbde``, GDS ``6062e98e``, by
md5).

======== ==== ======= ===================== ============ =========
Revision Seed Windows Violations judged     Stock-class  Wall time
                                            markers
======== ==== ======= ===================== ============ =========
base     2    461     0                     242,705      64 min
base     3    461     0                     242,886      67 min
ECO      2    461     0                     244,433      66 min
ECO      3    461     0                     243,602      68 min
======== ==== ======= ===================== ============ =========

Each run ended ``PASS drc 3 of 3 items passed`` with 258 rules run. The
stock-class markers lie in the 15 rules that the kit's stock blocks break
too, which sign-off does not judge. Their counts differ between seeds, so
each seed drew other windows, but we did not measure how far the draws
overlap, so the share of the die judged over the three draws of each
revision (the whole sign-off's own and these two) is not known. It is at
most 1,383 of 2,304 windows.

Release 1.3
-----------

The same two further draws were started on each 1.3 top revision, on the
layouts that the clean run of e4e7e92 built byte for byte (sha256 in
runs/clean-run-1.3.rst), each with ``--only drc --seed N -j 3`` and a
folder of its own. The base's two ran one after the other beside the clean
run:

======== ==== ======= ===================== ============ =========
Revision Seed Windows Violations judged     Stock-class  Wall time
                                            markers
======== ==== ======= ===================== ============ =========
base     1    461     0                     236,575      24 min
base     2    461     0                     252,394      62 min
base     3    461     0                     240,900      61 min
======== ==== ======= ===================== ============ =========

Seed 1 is the clean run's own sign-off draw (with ``-j 12``). Each run
ended ``PASS drc 3 of 3 items passed`` with 258 rules run. The stock-class
markers by rule, seed 2 (seeds 1 and 3 alike within 10% on each rule):
``V7.M8.AUX.2`` 136,890, ``V4.M5.AUX.2`` 44,742, ``V5.M6.AUX.2`` 22,145,
``V2.M3.AUX.2`` 18,401, ``M1.S.2`` 9,228, ``LIG.S.4-5`` 9,063,
``V6.M7.AUX.2`` 5,732, ``M4.S.5`` 2,803, ``LIG.LISD.S.7`` 1,766, ``M5.S.5``
794, ``V0.S.1`` 608, ``GATE.S.1`` 77, ``M4.S.3`` 61, ``V1.S.4`` 48,
``M4.S.4`` 32 and ``LIG.SDT.S.8`` 4.

The ECO revision's and the fix's draws ran four side by side after the
clean run:

======== ==== ======= ===================== ============ =========
Revision Seed Windows Violations judged     Stock-class  Wall time
                                            markers
======== ==== ======= ===================== ============ =========
ECO      1    461     0                     240,272      --
ECO      2    461     0                     253,037      61 min
ECO      3    461     0                     242,467      60 min
fix      1    461     0                     240,272      --
fix      2    461     0                     253,037      61 min
fix      3    461     0                     242,467      60 min
======== ==== ======= ===================== ============ =========

Seed 1 is again the clean run's own draw. Every run passed with 258 rules
run and its stock-class markers in the same 16 rules. The fix's counts equal
the ECO's at each seed; why they are equal was not looked into.

How far the draws overlap was measured on the base, after the release run of
b51c722 (runs/release.rst), whose layouts are those above. Seeds 2 and 3
were drawn again on the release's layout, side by side with ``-j 6`` each
(33 min), and gave the same marker counts as above (252,394 and 240,900),
as a repeatable draw would. The clips carry no coordinates, so
``scripts/drc_windows.py`` knows a window by the box and shape count of
every drawn layer and compares the three draws (seed 1 is the release
run's own draw; folder names are shortened to the seed below):

.. code-block:: text

   $PYTHON_EXE scripts/drc_windows.py SEED1/drc SEED2/drc SEED3/drc

   seed 1: 461 windows, 264 with layout, 197 near empty
   seed 2: 461 windows, 277 with layout, 184 near empty
   seed 3: 461 windows, 258 with layout, 203 near empty
   both seed 1 and seed 2: 146
   both seed 1 and seed 3: 132
   both seed 2 and seed 3: 142
   in every draw: 114
   in any draw: 493

The windows are drawn over the die's whole box, and the notch fills 59% of
it. Each near-empty clip holds only the notch's blockage and one object of
0.11 x 0.31 um at the notch's edge, so it judges almost nothing. Each draw
therefore judges 258 to 277 windows with layout, and the three draws
together 493 distinct ones. At 2,304 windows over the 227,577 um2 box, a
window covers about 99 um2, and the L's 92,700 um2 hold about 940 of
them, so the three draws judged about half of the L. The overlap on
the other two revisions was not measured. Their own draws at seed 1 hold
194 near-empty windows each, as the base's 197.

Release 1.4: the 1.3 base over more draws
-----------------------------------------

``scripts/drc_windows.py`` now places each window on the die's grid: a
clip holds, in the die's own coordinates, the whole shapes that touch its
window, and the middle of its shapes under 2 um across falls in the
window's cell. The grid is 36 x 64 cells of 9.879 x 9.998 um, and 954 cells
reach into the L. Near-empty clips (under 200 shapes) lie in the notch and
are left out. The placed counts agree with the earlier keys (264, 277 and
258 windows with layout in draws 1 to 3). A draw's placed windows are kept
in ``windows.txt`` beside its clips, so the clips could then be deleted.

Further draws on the release 1.3 base layout (the release run's build of
b51c722), two at a time with ``-j 3`` each, beside the grade's work:

======== ======= ===================== ============ ========= =============
Seed     Windows Violations judged     Stock-class  Wall time Windows with
                                       markers                layout in
                                                              the L
======== ======= ===================== ============ ========= =============
4        461     0                     250,202      61 min    267
5        461     0                     249,066      60 min    270
6        461     0                     246,733      64 min    263
7        461     0                     243,491      66 min    263
8        461     0                     248,509      64 min    273
9        461     0                     252,825      65 min    266
10       461     0                     241,523      59 min    264
======== ======= ===================== ============ ========= =============

Every run ended ``PASS drc 3 of 3 items passed``. Over the ten draws
(seed 1 is the release run's own):

.. code-block:: text

   $PYTHON_EXE scripts/drc_windows.py SEED1/drc SEED2/drc ... SEED10/drc

   grid: 36 x 64 windows of 9.879 x 9.998 um, 954 in the L
   in every draw: 77
   in any draw: 826 of the L's 954 windows, 86.6%

After seven draws 730 windows (76.5%) had been judged. The ten draws, the
most that we planned, judge 86.6% of the L, short of the 90% we aimed at;
128 windows of the L were judged by no draw. 77 windows lie in all ten
draws, far more than independent draws would give, so the draws are not
uniform over the die. In seed order the draws added 264, 131, 98, 82, 71,
42, 42, 39, 31 and 26 new windows of the L.

Release 1.4: the 1 GHz grade's top
----------------------------------

The grade's top, on the layouts of commit e72c056: sign-off's own draw
(seed 1, in its whole sign-off with ``-j 8``) and further draws with
``--only drc --seed N`` and a folder of their own.

======== ======= ===================== ============ ========= =============
Seed     Windows Violations judged     Stock-class  Wall time Windows with
                                       markers                layout in
                                                              the L
======== ======= ===================== ============ ========= =============
1        461     0                     243,525      --        271
2        461     0                     252,735      62 min    276
3        461     0                     243,337      55 min    263
======== ======= ===================== ============ ========= =============

Each ended ``PASS drc 3 of 3 items passed``; the three together judged 490
of the L's 954 windows (51.4%), 120 of them in every draw. The stock-class markers by rule, seed 2
(seed 1 within 10% on each rule): ``V7.M8.AUX.2`` 136,531,
``V4.M5.AUX.2`` 44,246, ``V5.M6.AUX.2`` 22,916, ``V2.M3.AUX.2`` 18,348,
``M1.S.2`` 9,492, ``LIG.S.4-5`` 9,171, ``V6.M7.AUX.2`` 5,741, ``M4.S.5``
3,052, ``LIG.LISD.S.7`` 1,626, ``M5.S.5`` 876, ``V0.S.1`` 562, ``M4.S.3``
62, ``GATE.S.1`` 44, ``V1.S.4`` 38 and ``M4.S.4`` 30, the same 15 rules as
the base's.
