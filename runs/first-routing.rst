First routing of both levels
============================

Both levels went from placement through the clock tree and routing to a GDS
and hand-off views at commit e6adba0, and the sign-off's timing and layout
groups were run on each (``signoff run ... --only timing,layout``). Every one
of the fourteen checks passed at both levels, antennas aside (the kit has no
antenna rules).

==================================== ============ ============
Figure (sign-off)                    slice        top
==================================== ============ ============
setup slack, SS                      +62.4 ps     +135.7 ps
hold slack, FF                       +6.5 ps      +3.3 ps
clock latency, SS                    167 ps       458 ps
clock skew                           12.7 ps      38.2 ps
clock slew at TT                     22.7 ps      26.4 ps
utilization                          53.3%        22.6%
router violations                    0            0
power on the workload                45.96 mW     4.74 mW
static IR drop                       0.33%        0.99%
==================================== ============ ============

The slice's worst setup path runs from ``core_rst_n`` to ``req_credit``,
which carries the reset's bounded feed-through (1806 ps, two core periods
across the top), then ``req_valid`` into the request queue's clock-gate
enables::

    output_setup/func/SS  0.062434 ns (at least 0), core_rst_n to req_credit
    setup/func/SS         0.067219 ns (at least 0), req_valid to u_req_queue.g_entry[2].u_gate.u_icg/ENA

The first slice grid at depth 8 failed its 0.5% IR share, with 0.79% on VDD
and 0.63% on VSS at clock buffers at the row ends beside the register files.
M2 rails next to the M1 rails brought it to 0.33%.

Flat timing of the top with the routed slices (the flow's ``flat-top``, our
own script) gave an insertion delay of 511 ps at SS against 595, skew of
55.8 ps at SS, 43.0 at TT and 37.2 at FF against 100, and clock slew at TT of
at most 38.6 ps. All elbow crossings had positive slack in both directions.
The tightest path of the whole hierarchy is hold at FF, +5.7 ps.

What failed or went unchecked:

* The top's own IR check passed at 0.99% because that run fed its grid over
  every top strap and did not count the slices' power. With the plan's bump
  map (each rail on a 50 um grid, pad-sized sources on the M9 straps) and each
  slice at its signed-off 46 mW, a trial gave 2.67% on VDD and 3.25% on VSS,
  over the top's 2.5% share. Each register file draws about 7.4 mW there: 4.84
  mW from its Liberty at the workload plus the 2.5 mW that the limits add per
  instance, against the plan's 2.5 mW in all.
* The top's global route reached zero overflow only with no routing reserve.
  The cells at the notch corner are about 115% full by the router's estimate,
  and with a 10% reserve the overflow moved between 0 and 4 tracks from run to
  run.
* Hold at the top is thin: +3.3 ps at sign-off against +8.1 ps in the flow.
  About 6,500 hold buffers went in, mostly on scan hops between clock branches
  behind different gates.
* DRC and LVS of the top, and the whole sign-off of either level, were not run
  in this round. The slice's GDS passed ``drc,lvs`` in a separate run.
