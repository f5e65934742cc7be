First ECO run
=============

The ECO revision starts from the signed-off base top (layout of commit
e49c360) and is built by ``make eco-top`` from ``eco/lqm_top_eco.tcl``. The
first runs below are of commit 33f6d11, the last of the commit that lands
this record.

Pins and obstruction
--------------------

The first attempt placed the 260 response pins on the notch's inner edges
with their shapes touching the notch's obstruction. The detailed router then
left 575 violations, 130 shorts and 131 end-of-line faults on M4 and 136 and
134 on M5, one of each at every pin: it took the obstruction's edge as
metal of another net. The obstruction on those two layers now steps back
0.2 um along the pins, and the pins start 2 um from the notch's corner rather
than 1 um, where the two groups' buffers crowded each other. The router then
finished with no violation.

Repair
------

With only the pins and their 260 port buffers moved, the channel paths missed
on their extracted wires::

    rsp1_valid (output)                  1008.68 1140.05 -131.37 (VIOLATED)
    rsp1_data[100] (output)              1008.68 1086.43  -77.74 (VIOLATED)
    g_channel[0].u_egress.sent$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_L)  346.34  340.63   -5.71 (VIOLATED)

The worst setup path runs from the core reset synchronizer through the gate
that forces ``rsp1_valid`` low in reset, then 157 ps on an INVx1 that now
drives the wire up to the moved port buffer. The hold miss is the
``rsp0_ready`` input, whose buffer now sits beside the elbow's corner and
reaches the egress sooner.

A first repair on the global routes' estimates of the whole design resized
808 cells, added 532 and moved 499, since the estimates read misses on paths
that the base's extraction had met. Repair is now held to the cells and nets
in the fan-in and fan-out cones of the channel ports (2,999 cells), sizes
cells and adds buffers only, and moves no cell.

=========================== ================ ================
ECO run                     first attempt    commit 33f6d11
=========================== ================ ================
repair open to              whole design     channel cones
pins                        on obstruction   0.2 um clear
cells added                 532              30
cells moved                 499              352
cells resized               808              240
cells removed               1                0
changed, of 644 allowed     over             508
clock cells changed         0 of 881         0 of 881
channel setup slack at SS   not reached      +43.8 ps
channel hold slack at FF    not reached      +13.5 ps
router violations           28 shorts left   0
=========================== ================ ================

Of the 352 moved cells, 260 are the port buffers and 92 are resized cells
that legalization shifted within their rows.

First sign-off and flat timing
------------------------------

The whole sign-off of that ECO layout (``signoff/lqm_top_eco.toml``) passed
frozen (logic, clock tree and outline against the base's DEF), equivalence
with the base's synthesized netlist and with the RTL, slack in both modes at
every corner, gate-level simulation, IR drop, routing and LVS, but failed
electrical::

    FAIL  electrical   7 of 13 items passed, 367 s
            fail slew/func/SS: 45 pins over; worst _25038_/A 0.4231 ns (at most 0.32), _25037_/A 0.4231 ns (at most 0.32)

The 48 constant response bits (127:104 of each channel) each have a buffer,
fed by one tie net, and the moved buffers stretched that net along both
notch edges. Repair had run only for timing, which has no path there. It now
also runs the slew and capacitance repair on the channel cones, and it always
runs, not only when the channel paths miss. The run was stopped during DRC.

Our flat timing of the ECO top with the slices (``make flat-eco``) then found
the hierarchy's skew over its limit::

    core_clk at slow: 21027 flops, latency 405.1 to 508.4 ps, skew 103.3 ps, insertion 548.6 ps
    FAULT: core_clk at slow: skew 103.3 ps over 100

No clock cell had changed, but twelve clock nets had new wires, among them
the trunk levels ``clknet_2_0_0_core_clk`` (69 to 90 path steps) and
``clknet_6_0__f_core_clk`` (55 to 89), which run along both corridors past
the notch's corner, where the new pins and buffers stand. The detailed router
had ripped them up to make room, and the top's registers came 13 to 21 ps
later. The ECO now holds every clock net as special wires of its own shapes
while the router works and then draws its routed wire again step for step,
and it fails if any clock wire differs from the base's. Holding and drawing
again all 883 clock wires of the base gave a DEF identical to the base's.

Repair on extracted wires
-------------------------

With the clock wires held and slew repair open to the whole channel cones,
repair on the global routes' estimates found 92 slew misses, added 159
buffers and resized 157 cells: 712 changes, over the 644 allowed. On the
extracted wires of the same layout the slew check found 62 nets over
(constant bits and the nets from the egress to the moved buffers), and repair
there added 48 buffers and resized 60 cells. All repair now runs on the
extracted wires. Setup repair then left the channel paths at +0.4 ps, so it
now keeps 15 ps in hand.

=========================== ============== ============== ==============
ECO run                     estimates      extracted      extracted,
                                                          15 ps in hand
=========================== ============== ============== ==============
cells added                 179            132            132
cells moved                 334            262            264
cells resized               306            80             89
changed, of 644 allowed     709            473            482
clock cells changed         0 of 881       0 of 881       0 of 881
clock wires changed         0 of 883       0 of 883       0 of 883
channel setup slack at SS   +49.4 ps       +0.4 ps        +16.9 ps
channel hold slack at FF    +13.3 ps       +19.6 ps       +19.6 ps
=========================== ============== ============== ==============

The added cells are 48 slew buffers and 84 hold buffers. Of the moved cells,
260 are the port buffers.

Flat skew
---------

With every clock cell and clock wire as in the base, flat timing of the last
layout still reads the hierarchy's skew over its limit::

    core_clk at slow: 21027 flops, latency 410.1 to 511.0 ps, skew 100.9 ps, insertion 550.8 ps
    FAULT: core_clk at slow: skew 100.9 ps over 100

The top's registers arrive 18 to 23 ps later than in the base. Stage by stage
along the clock path to a landing register, the trunk inverter
``clkbuf_3_0_0_core_clk`` takes 41.5 ps against 36.4, and the buffer
``clkbuf_7_0_0_core_clk`` 57.7 ps against 49.9: both are driven by the trunk
nets that run past the notch's corner. Their wires are unchanged, so the
extra delay is coupling to the ECO's new wires beside them. While the clock
wires stand as special wires, the router keeps only the default spacing from
them, not the double spacing of the trunk's non-default rule that the base's
routes kept.

A trial that widened the held shapes by the rule's extra spacing (24 nm on
M4 and M5, 32 nm on M6 and M7) failed: the router ended with 1,009
violations, width-table faults on the widened special wires themselves and
shorts with neighbours that the base had routed closer than the rule's
spacing. A second trial kept the held shapes as they are and put routing
obstructions of the widened size around them while the router worked. The
router came down to 5 violations but ended its run with 632, shorts on every
layer from M2 to M7 between the obstructions and wires that the base had
routed inside them, and extraction refused the layout. Neither trial is
kept. Next to try is keeping the ECO's wires out of the corridors next to
the trunk near the corner, by routing guides or by the places of the moved
buffers. The miss stands in ``signoff/pending``.

Whole sign-off
--------------

The whole sign-off of this layout (commit 846c47f, 12 cores, 33 minutes)
passed and was recorded in ``runs/signoff.csv``::

    PASS  frozen       3 of 3 items passed, 239 s
    PASS  electrical   13 of 13 items passed, 417 s
    PASS  slack        48 of 48 items passed, 421 s
    PASS  drc          3 of 3 items passed, 1972 s
    figures: ... setup_slack_ns=0.014051 hold_slack_ns=0.006339 ...
    SIGNOFF PASS lqm_top_eco: 30 passed; not applicable: antenna, rebuilt, faults, record

Its frozen figures agree with the ECO's own report: 132 cells added, 264
moved, 89 resized and none removed, 1,191 nets rerouted. Setup slack at SS
is +14.1 ps over the whole top (the channel paths' +16.9 ps in the flow's
extraction), hold at FF +6.3 ps, and IR drop 1.80%. The revision as a whole
stays open on the flat skew above.
