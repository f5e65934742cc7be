Top IR drop with the bump map
=============================

The first top grid passed the sign-off's IR check only because that run fed
the grid over every top strap and counted the slices at no power. Fed at the
plan's bump sites (each rail on a 50 um grid, 16 um pad-sized sources on the
M9 straps) and with each slice at its own signed-off 46 mW, a trial on the
layout of commit e6adba0 dropped 2.67% on VDD (at ``u_slice5``) and 3.25% on
VSS (at ``u_slice7``), over the top's 2.5% share.

The drop maps showed three causes. The rails' bumps sat side by side in each
row, so the 87 um wide vertical leg held two VDD columns and one VSS column:
28 VSS bumps in the L against 41 VDD. The M8/M9 straps, 1.9 um every 8 um, were
thin for slices drawing 66 mA. And the analysis draws each slice's current at
the middle of its M6 supply pins, while the top's M7 pairs fell up to 5 um
beside that line, so current ran sideways through the thin M6 pins.

================================================ ========= =========
Step (trial, layout from the grid on)            VDD       VSS
================================================ ========= =========
first grid and bump map                          2.67%     3.25%
rails alternating along shared columns           2.67%     2.53%
and M8/M9 straps every 6 um                      2.01%     2.29%
and M7 pairs centred on each slice's pins        1.52%     1.80%
================================================ ========= =========

The slices' power was counted from the slice's own passing run, through the
``report`` of the top's ``[[macro]] lqm_slice``, which gave 45.96 mW each. The
top rerouted with no overflow and no router violations. Setup slack moved from
+135.7 to +123.9 ps and hold from +3.3 to +3.9 ps at sign-off.

Not checked in this round: DRC and LVS of the new grid (the M8/M9 straps at
1.1 um spacing, the denser V8 arrays and the M7 over the slices). The grid
generator left ten short V6 vias where a core M7 strap starts inside an M6
strap, which the router flagged as 20 cut-spacing faults, so the grid script
now deletes them. The router's list of markers that it does not count rose
from 63 to 83, the first a metal spacing on M8, which the DRC deck must judge.
Part of the gain, about 3.4 mV a rail, comes from centring the M7 on the point
where the analysis draws a slice's current, so it reflects the model as much
as the real spread of current.
