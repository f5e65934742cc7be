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
