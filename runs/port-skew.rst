Port skew of the ECO revision, release 1.2
==========================================

The clean run of a1e67d0 signed off the slice and the base top, but
sign-off's clock check failed the ECO revision and the fix on one item:
the port registers of the channel 1 ingress sat 56.5 ps (fix 56.9 ps) from
the mean clock arrival at SS, against 55.6 ps (5% of the period). This
record traces the cause and gives the change that closed it. Figures marked
"sign-off" come from ``signoff run ... --only timing,clocks,placement`` on
the working build of the commit that brought the change, before its clean
run; the figures of the release are those of its clean run (README).

Cause
-----

Read from the routed base and ECO databases of a1e67d0 (clock paths at SS
in the router's timer, with their SPEF; coupling summed per clock net from
both SPEF files):

* In the base the channel 1 ingress registers were already the latest port
  registers, 38.0 ps after the mean at SS (sign-off). Their gate, the skid
  register's ``ICGx1``, stood 36 um from the first buffer of its branch,
  which the tree builder put in the middle of its 101 registers. It drove
  6.1 fF with 80.5 ps of slew at SS (every other clock gate of the top:
  45 ps or less), and gate and buffer together took 99 ps where the channel
  0 gate's, with its buffer beside it, took 63 ps.
* That gate had not been placed there: it stood beside its buffer when the
  tree was built, and legalizing after the tree and repair moved it 18 um,
  into a column of gates at the elbow's east side. Clock gates are left out
  of repair, so nothing sized them afterwards.
* In the ECO, 104 of the 659 clock nets gained coupling from the rerouted
  response wires (190 fF in all, up to 8.7 fF on the gated roots beside the
  elbow). On the channel 1 ingress path the trunk buffers two to six levels
  up gained 4.7, 2.1 and 8.7 ps and the gate 3.2 ps; the branch came 30 ps
  later and the mean 11 ps.

Attempts
--------

1. Clock wires on M4 to M7 held one spacing wider during the ECO's route,
   to keep the new wires off them: 9,761 violations, no route (a1e67d0's
   session). Not kept.
2. Clock gates sized in the tree step right after the tree is built: no
   gate was resized, since until the constraints are read again the gates'
   outputs carry ideal slews. Read with propagated clocks, two gates were
   resized (the channel 1 skid gate from 80.5 to 31.6 ps), but legalizing
   after repair then moved the channel 1 gate 18 um, and it read 81.1 ps on
   the stage's database. Not kept.
3. The cells legalized once the tree stands, then each gate whose output
   slew at SS passes 40 ps stepped up a size, then repair (flow/lqm_top/
   cts.tcl). Two gates resized: the channel 1 skid gate to ``ICGx3``
   (31.6 ps) and one landing entry's gate to ``ICGx2`` (24.3 ps). The tree
   step's hold repair took 3 buffers in place of 487, and its skew at SS
   read 30.3 ps in place of 55.6 ps. Kept.

With the gates sized, sign-off read on the working build:

============================== ============ ============ ============ ============
Figure                         base a1e67d0 ECO a1e67d0  base, sized  ECO, sized
============================== ============ ============ ============ ============
port skew at SS (ps)           38.0         56.5         14.5         23.6
flat skew at SS (ps, own)      69.8         92.2         60.5         63.1
flat insertion at SS (ps, own) 553.3        584.7        541.6        553.7
top's own cell area (um2)      4,231.6      4,241.1      4,236.2      4,244.7
setup slack at SS (ps)         +127.3       +29.9        +26.4        +24.6
hold slack at FF (ps)          +11.1        +4.8         +8.1         +6.6
============================== ============ ============ ============ ============

The first build with the sized gates came to 4,254.8 um2 in the base and
4,263.4 um2 in the ECO, over the goal of 4,250 um2: the routed repair held
1,712 hold cells against 1,490, more of them on the channel 0 request
inputs (438 against 295). That repair, a step of the router's own, aimed at
8 ps of hold slack beyond the constraints' uncertainty, where the route
script and the plan give the top 2 ps. With the route script's margin
passed to it, its third hold round took 131 buffers in place of 454, and
the areas are those in the table.

The base's setup slack fell from +127 ps to +26 ps: the worst path now runs
from the channel 1 ingress's read slot register, behind two hold cells on
its output, through about 1 ns of logic to the channel 1 egress output
register, whose branch is 84 ps earlier. It is met with 26 ps.

Legalizing right after the tree, before repair, moved cells by 23.9 um at
most; legalizing after repair, as before, moved some by up to 398 um. Those
moves were not traced further.

The fix on the new ECO revision
-------------------------------

The fix's router left violations at the patch of channel 1 with the
nearest island, the channel 0 ingress island (26 with the new nets up to M3,
and still with M4 and M5), and with the next, the channel 1 ingress island
(4), both beside that column of clock gates. The script now names the island
where the router leaves a violation, and make runs it again with that island
passed over (three runs at most). The third run took the channel 1 egress
island and routed clean, with the new nets on M2 and M3; channel 0 took the
channel 1 hash island, as before.
