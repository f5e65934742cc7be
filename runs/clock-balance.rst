Clock balance through the hierarchy and the ECO's room
======================================================

The first ECO layout read 100.9 ps of skew through the hierarchy at SS,
against 100 ps, from a base that read 85.7 ps. Two causes were found in the
base's tree, and both were fixed there before the ECO was built again.

First, the top's own registers spread by only 30.2 ps after routing, but
the slices' clock pins arrived 20 to 50 ps earlier than their views ask for.
The tree builder lines up the latest of a slice's flops (the max clock tree
path of its view, 183 ps at SS) with the top's registers, so the slice's
earliest flops (139 ps) sat up to 44 ps ahead of them, and the eight pins
spread over another 46 ps. Second, the trunk stages behind
``clknet_2_0_0_core_clk`` and ``clknet_6_0__f_core_clk`` stood on the notch's
edges (``clkbuf_2_0_0_core_clk`` at x = 86.0 um, 0.8 um from the notch's west
edge, and ``clkbuf_3_0_0_core_clk`` at y = 137.7 um on its south edge), inside
the 5.4 um strip where the ECO puts its 260 pins and buffers. The ECO's
wires beside them added 5 to 8 ps to two trunk stages.

The fix is in ``flow/lqm_top/cts.tcl`` and ``flow/common/block_clock.tcl``.
While the tree is built, strips 12 um deep and 66 um long along both notch
edges are closed to its cells. After it is built, each slice's clock pin gets
a chain of buffers, chosen out of six sizes and one to three stages at SS and
FF together, that puts the middle of the slice's view insertion on the mean
latency of the top's registers. The log of the clock tree step shows the
choice:

.. code-block:: text

   clock: u_slice2 flops -16.3/-4.7 ps from the mean register latency at slow/fast, +3.1/+5.7 with 1 x BUFx6f_ASAP7_75t_L
   clock: u_slice5 flops -7.4/+1.3 ps from the mean register latency at slow/fast, -7.4/+1.3 with 0 x -
   clock: u_slice6 flops -19.0/-7.4 ps from the mean register latency at slow/fast, +1.0/+3.2 with 1 x BUFx3_ASAP7_75t_L

Seven slices took one buffer and one took none. The trunk's buffers now
stand at x <= 74.8 um and y <= 126.2 um, clear of the strips
(``clkbuf_2_0_0_core_clk`` at 74.0, 173.1 and ``clkbuf_3_0_0_core_clk`` at
119.4, 126.1).

Flat timing of the routed hierarchy (``make flat-top`` and ``make
flat-eco``), before on the layouts of commits e49c360 and 846c47f, after on
those of the clean run in the runs table:

======================================= ============== ==============
Figure                                  Before         After
======================================= ============== ==============
base skew at SS / FF (ps)               85.7 / 55.3    74.7 / 36.0
base insertion at SS / FF (ps)          526.0 / 329.2  515.6 / 314.8
ECO skew at SS / FF (ps)                100.9 / --     65.0 / 32.7
ECO insertion at SS / FF (ps)           550.8 / --     515.6 / 321.3
top's own tree after routing, SS (ps)   30.2           39.2
slice clock pins after routing, SS (ps) 240.6 to 286.5 252.9 to 296.5
ECO cells changed (limit 644)           482            503
ECO channel slack, setup / hold (ps)    +16.9 / +19.6  +16.8 / +24.0
======================================= ============== ==============

The base meets the 75 ps that the plan (Clock tree) asks of it, by 0.3 ps,
and the ECO keeps 35 ps of margin against 100 ps. The ECO changed no clock
cell or clock wire, by both its own report and ``make eco-report``.

The first routing of the rebalanced base read 72.8 ps, and sign-off's
slack and electrical checks then missed by 1.4 ps of hold on
``apb_pwdata[9]`` and 9 ps of slew on one pin, both met by the router's own
estimate. The port delays count from the register pin nearest the mean
clock arrival, which the flow had picked on estimated wires. The route now
reads the constraints again on extracted wires, repairs against them with
300 ps as its slew aim, and routes the changes again. That added about
2,300 hold buffers, moved the base to 74.7 ps, and both checks passed. The
ECO needed the same slew aim for one moved port buffer (320.2 ps against
320).

What is left or unexplained:

* The slice pins spread from 16 ps at the clock tree step to 44 ps after
  routing, and the top's own tree from 18 to 40 ps. The chains are chosen on
  placement estimates, and routing moves the pins by different amounts. A
  second balance on global routes was not tried.
* The ECO reads less skew than its base (65.0 against 74.7 ps at SS) because
  its earliest flop latency is 9.8 ps later (412.7 against 402.9 ps). The
  clock cells and wires are the same, so this comes from the changed
  neighbours of the clock nets in extraction. We did not trace which flops
  moved.
