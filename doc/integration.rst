Itapua-LQM integration
======================

Itapua-LQM reaches the chip as one hard block, ``lqm_top``, an L-shaped
macro of 355.64 x 639.90 um in ASAP7 with eight hardened ``lqm_slice``
partitions inside it. The vertical leg runs up the west side and the
horizontal leg along the south side. The notch, the north-east rectangle
from (86.83, 138.24) um to the die's corner, belongs to the transmit
scheduler and is blocked in the block for cells, wires and pins on every
layer up to Pad. The block routes signals up to M7 and carries its power mesh
on M8 and M9.

There are three revisions with one outline. The ECO revision moves both
response channels to the notch's inner edges and meets 555 ps channel
budgets. It is made from the base's routed database by a script, with the
clock tree, the slices and the APB logic unchanged. Revision
``lqm_top_fix`` is the ECO revision of the RTL with one late functional
change, and is the one that the chip takes. Its patched RTL is laid out by
the base's flow and the ECO's script is run on that, so it has the ECO
revision's outline, pins and budgets on layers of its own.
The 1 GHz grade is the base built again for a 1.000 ns core clock, with
the fix's answer in its RTL (section 1 GHz grade).

Source of the figures
---------------------

Every figure on this page comes from the clean rebuild of commit 21415ce
(``make signoff`` on a fresh checkout, recorded in runs/ as the clean run of
release 1.4), which built the slice, the three revisions of the top, the
1 GHz grade and their hand-off with ``make handoff``, ``make eco-report``
and ``make fix-report``. Release 1.4 changes the core control of the top
(Itapua-LQM interface, section Configuration), so every top has new layouts,
netlists and views, while the 900 MHz slice is release 1.3's byte for byte.
The ports, budgets, resets and pin map are those of 1.3.

Pins
----

The pin maps below were written by ``flow/common/pin_map.py`` from each
revision's routed DEF. ``make handoff`` writes the same table as ``pins.rst``
in each revision's folder. Positions are the pins' centres along the edge.
The supply pins are listed under Supplies.

============== ===== ========================= ===== ===========================
Group          Ports Edge                      Layer Along the edge (um)
============== ===== ========================= ===== ===========================
``apb``        46    north end of the west leg M5    x 2.75 to 67.55 at y 639.90
``apb``        37    north end of the west leg M7    x 2.77 to 67.54 at y 639.90
``core_rst_n`` 1     west                      M4    y 137.55 at x 0.00
``core_clk``   1     west                      M6    y 137.81 at x 0.00
``req0``       82    west                      M4    y 4.38 to 136.86 at x 0.00
``req0``       48    west                      M6    y 4.43 to 136.91 at x 0.00
``req1``       73    west                      M4    y 2.84 to 113.05 at x 0.00
``req1``       57    west                      M6    y 2.90 to 111.82 at x 0.00
``rsp0``       78    south                     M5    x 86.84 to 105.37 at y 0.00
``rsp0``       52    south                     M7    x 86.86 to 105.17 at y 0.00
``rsp1``       56    south                     M7    x 92.62 to 105.55 at y 0.00
``rsp1``       74    south                     M5    x 92.70 to 105.47 at y 0.00
``scan``       13    west                      M4    y 2.75 to 138.20 at x 0.00
``scan``       8     west                      M6    y 2.77 to 138.19 at x 0.00
============== ===== ========================= ===== ===========================

The ECO revision, and the fix with it, keeps every other pin in place and
moves the 260 response pins (``valid``, ``ready`` and 128 data bits of each
channel) onto the notch's inner edges beside the elbow, every ninth track
over 57 um from 6 um beside the notch's corner. Each pin's shape touches the
notch's edge from the outside, where the scheduler's wires arrive.

============== ===== ========================= ===== =============================
Group          Ports Edge                      Layer Along the edge (um)
============== ===== ========================= ===== =============================
``rsp0``       130   notch, south edge         M5    x 92.84 to 148.57 at y 138.24
``rsp1``       130   notch, west edge          M4    y 144.25 to 199.98 at x 86.83
============== ===== ========================= ===== =============================

Port budgets
------------

The constraints give the chip's share of each port path as the delay
outside the block. Every minimum is 0. The delays count from the mean clock
arrival at the block's own registers, and the written SDC names the register
clock pin nearest that mean as ``-reference_pin``. The inside budget from a
channel pin to its register is therefore 1111 - 445 - 33 = 633 ps in the
base and 523 ps in the ECO.

================================================================= ========== ========= ========
Ports                                                             Clock      Base (ps) ECO (ps)
================================================================= ========== ========= ========
``req*_valid``, ``req*_data``, ``rsp*_ready`` (in)                core_clk   445       555
``req*_ready``, ``rsp*_valid``, ``rsp*_data`` (out)               core_clk   445       555
``core_rst_n``, ``scan_in[8:0]`` (in), ``scan_out[8:0]`` (out)    core_clk   445       445
``scan_en`` (in)                                                  each clock 445       445
APB inputs, ``apb_rst_n``, ``scan_in[9]`` (in)                    apb_clk    4000      4000
``apb_prdata``, ``apb_pready``, ``apb_pslverr``, ``scan_out[9]``  apb_clk    4000      4000
================================================================= ========== ========= ========

The ``func`` mode runs ``core_clk`` at 1111 ps and ``apb_clk`` at 10 ns with
``scan_en`` held at 0. The ``shift`` mode runs both clocks at 10 ns with
``scan_en`` held at 1 and keeps the same port delays. In both modes the
setup uncertainty is 33 ps and the hold uncertainty 8 ps, cells and wires
carry a 5% derate, inputs are driven by ``BUFx2_ASAP7_75t_L`` and every
output drives 10 fF. Paths between the two clocks go through synchronizers
or held registers and get one core period with no hold check, so the chip
needs no relation between the clocks.

Clocks
------

``core_clk`` reaches 21,030 flops, those of the slices included, and
``apb_clk`` 202. Latency is the middle of a flop's early and late arrival
from the port, skew the spread of latency, and insertion the latest late
arrival. The figures are from our flat timing through the hierarchy (``make
flat-top``, ``make flat-eco`` and ``make flat-fix``, each writing
``reports/flat.rpt`` in its build folder). The limits are 595 ps of
insertion and 100 ps of skew.

========= ======== ====== ================ ===== =========
Revision  Clock    Corner Latency          Skew  Insertion
========= ======== ====== ================ ===== =========
Base      core_clk SS     432.6 to 484.7   52.1  518.7
Base      core_clk TT     325.9 to 365.6   39.7  390.6
Base      core_clk FF     265.5 to 302.0   36.5  322.1
Base      apb_clk  SS     192.7 to 213.3   20.6  227.6
Base      apb_clk  TT     154.1 to 173.0   18.9  184.3
Base      apb_clk  FF     128.9 to 151.9   23.1  161.8
ECO       core_clk SS     434.5 to 485.0   50.5  519.1
ECO       core_clk TT     327.5 to 365.8   38.3  390.9
ECO       core_clk FF     267.1 to 302.1   35.0  322.3
ECO       apb_clk  SS     192.7 to 213.3   20.6  227.6
ECO       apb_clk  TT     154.1 to 173.0   18.9  184.3
ECO       apb_clk  FF     128.9 to 151.9   23.1  161.8
Fix       core_clk SS     381.7 to 437.2   55.5  473.2
Fix       core_clk TT     296.4 to 340.5   44.1  368.4
Fix       core_clk FF     249.0 to 288.9   39.9  312.5
Fix       apb_clk  SS     206.0 to 221.3   15.3  235.5
Fix       apb_clk  TT     159.9 to 178.5   18.7  189.9
Fix       apb_clk  FF     133.5 to 155.9   22.4  165.8
========= ======== ====== ================ ===== =========

All figures are in ps. The ECO changes no clock cell or clock wire; its
``core_clk`` figures differ from the base's through the changed neighbours
of the clock nets in extraction. The fix's tree is that of its own base,
built from the patched RTL. The
lock-up latches of the scan chains hang on their flops' leaf nets and are
not counted as flops here. The base's tree keeps its cells out of 12 um
strips along the notch's edges, where the ECO's pins and buffers go,
balances each slice's clock pin against the slice's own insertion delay,
and sizes each clock gate for the wire that it drives (Itapua-LQM plan,
section Clock tree). Sign-off's clock check puts every port register
within 13.5 ps (base), 10.9 ps (ECO) and 13.6 ps (fix) of the mean clock arrival at SS,
against 55.6 ps.

Resets and configuration
------------------------

Both resets are active low, asserted asynchronously and released through a
synchronizer in their own domain. The sequences below are the ones that the
interface specification gives in full (Itapua-LQM interface, sections
Resets, Registers and Configuration). A start from power-up runs like this:

1. Start ``core_clk`` and ``apb_clk``. Both must run while either reset is
   low.
2. Hold ``core_rst_n`` and ``apb_rst_n`` low for at least 40 ns, which at
   the rated clocks is four ``apb_clk`` cycles and 36 ``core_clk`` cycles.
   ``req0_ready``, ``req1_ready``, ``rsp0_valid`` and ``rsp1_valid`` fall as
   soon as ``core_rst_n`` falls, and ``apb_pready`` as soon as ``apb_rst_n``
   falls.
3. Release both resets. The slices then clear their lock words over 128
   ``core_clk`` cycles and accept no request until that is done.
4. Over APB, while ``CTRL.enable`` is 0 and ``STATUS.idle`` is 1, write
   ``SEED``, ``BASE_LO`` and ``BASE_HI``. A write at any other time is
   refused with ``apb_pslverr``.
5. Write 1 to ``CTRL.enable``. The core takes its copies of the seed and
   base and sets ``STATUS.active`` as the interface specification describes
   (Itapua-LQM interface, section Configuration), which also bounds the time
   to active and how long ``req0_ready`` and ``req1_ready`` stay low.

Until ``STATUS.active`` is set, acquires and try-acquires get
``ERR_DISABLED`` (a try-acquire gets ``FAILED`` in revision ``lqm_top_fix``
and the 1 GHz grade) and releases are served. To change the seed or base later,
software clears ``CTRL.enable``, waits for ``STATUS.idle`` and repeats steps
4 and 5. ``apb_rst_n`` alone clears the registers, and with them
``CTRL.enable``, so the core stops being active but keeps its locks, waiters
and copies (the old or the new ones when a copy handshake is under way). ``core_rst_n`` alone drops every request and response in flight
without an answer. ``scan_en`` must be held low in functional operation.

Supplies
--------

The block has one supply, ``VDD``, and one ground, ``VSS``. Its supply pins
are the vertical M9 straps of its mesh, 1.9 um wide and 6 um apart on each
rail, with the two rails interleaved over the whole L. Inside it, each slice
takes its supply on M6 through M7 straps centred on its pins. Sign-off feeds
the top from the bump map that the plan assumes (Itapua-LQM plan, section
Power grid and IR drop). Its 16 um pads sit on a 50 um grid in columns from
25 um across, with ``VDD`` rows from 25 um and ``VSS`` rows from 50 um up,
which puts 41 ``VDD`` and 34 ``VSS`` bumps on the L. Bumps over the notch
belong to the scheduler.

The Liberty views are characterized at SS 0.63 V and 100 C, TT 0.70 V and
25 C, and FF 0.77 V and 0 C. The chip's 3% static drop per rail is shared
between the levels, since their drops add.

========== ========== ==================================
Level      Share      Static drop
========== ========== ==================================
slice      0.5%       0.32%
base top   2.5%       1.52% ``VDD``, 1.80% ``VSS``
ECO top    2.5%       1.52% ``VDD``, 1.80% ``VSS``
fix        2.5%       1.52% ``VDD``, 1.80% ``VSS``
========== ========== ==================================

Scan
----

The block has ten scan chains with no compression. ``scan_en`` high selects
shift, and in the ``shift`` mode both clocks run at 100 MHz. Each chain
shifts on one clock only, and all ten shift together, so a load takes 7019
shift cycles, the length of chain 8. The lengths come from the layouts'
chain reports (``build/lqm_top/reports/scan_scan_out_8.txt`` and ``_9.txt``,
and ``build/lqm_slice/reports/scan_scan_out.txt``), which list the flops in
shift order and the lock-up latches where they stand.

===== ================================ ========== ===== ============ ====================
Chain Through                          Clock      Flops Latches      ``scan_out`` shows
===== ================================ ========== ===== ============ ====================
0-7   ``u_slice0`` to ``u_slice7``     core_clk   1744  none         ``scan_in`` true
8     the top's core registers         core_clk   7019  108          ``scan_in`` inverted
9     the top's APB registers          apb_clk    190   none         ``scan_in`` true
===== ================================ ========== ===== ============ ====================

Note that chain 8 inverts, so its expected data must be the complement of
what was shifted in. From release 1.1, chain 8 runs through its flops one
clock gate at a time and passes from one gate's branch to the next through
a lock-up latch (``scan_out_8_lockup_N``, transparent while the launching
flop's clock is low). The latches add no shift stage and do not invert, so
the lengths and polarities are those of release 1.0. Chain 9 has no gated
flops and no latch. The ECO changes only cells of the response paths, so
its chains are the base's, and the fix's are those of its own base. The spare flops are on no
chain. ``make check-scan`` shifts a pattern through all ten chains of the
routed base, and ``make own-checks-eco`` and ``make own-checks-fix`` do the
same on the ECO's and the fix's netlists.

Revision lqm_top_fix
--------------------

The fix answers a try-acquire that meets a disabled core with ``FAILED``
instead of ``ERR_DISABLED``, so it is not counted as an error (Itapua-LQM
interface, section Revisions). Outline, pins, port budgets, supplies and the
scan plan are the ECO revision's. The patched RTL is laid out by the base's
flow in ``build/lqm_top_fix_base``, and the ECO's script is run on that
routed database (Itapua-LQM plan, section Revision lqm_top_fix). Its clock
tree and cells are therefore its own, and its views replace the ECO
revision's as a whole. ``make fix-report`` compares it with its own base,
as ``make eco-report`` compares the ECO revision with the base.

The RTL and bench of the revision are the released ones with the patches in
``eco/`` applied (``make fix-sources`` writes them to
``build/lqm_top_fix/src``). The fix's script and patches go into the
hand-off's ``eco/`` folder with the views.

1 GHz grade
-----------

The 1 GHz grade, ``lqm_top_1ghz`` with the slice ``lqm_slice_1ghz``, is
for chips whose transaction pipeline runs ``core_clk`` at 1.000 ns. It has
the base's outline, notch, pin map (response pins on the south edge),
supplies, scan chains and spare map, and answers as ``lqm_top_fix``
(Itapua-LQM interface, section Revisions). Its layers are its own, so its
GDS and views replace the 900 MHz ones as a whole; the slice inside it is
still the module ``lqm_slice``. ``make grade-handoff`` writes its views to
``build/handoff/1ghz/base`` with the same files and notes as the base's.

The port delays outside the block are the base's, 445 ps on the channels,
``core_rst_n`` and the core scan pins and 4.0 ns on APB, with the same
drivers, loads and uncertainties, so 1000 - 445 - 33 = 522 ps remain inside
a channel path. In the grade's routed top at SS, by the router's
extraction (``make grade-endpoints``), the worst paths use:

================================================= =========== ==========
Path                                              Inside (ps) Slack (ps)
================================================= =========== ==========
``req0_valid`` to channel 0's head clock gate     360         +161.5
``req1_valid`` to channel 1's head clock gate     344         +177.8
channel 1's egress register to ``rsp1_data``      363         +159.2
core reset synchronizer to ``rsp1_valid``         363         +159.3
================================================= =========== ==========

"Inside" is 522 ps less the slack, so a later ECO revision of the grade
keeps these paths with at most 606 ps outside on the request inputs and
604 ps on the response outputs, before its own changes. The 900 MHz ECO's
555 ps would leave 412 ps inside, 52 ps more than the request valid path
uses as routed.

========= ====== ============== ====== ==========
Clock     Corner Latency        Skew   Insertion
========= ====== ============== ====== ==========
core_clk  SS     406.9 to 480.7 73.7   515.4
core_clk  TT     306.7 to 362.9 56.2   387.8
core_clk  FF     250.7 to 299.3 48.6   319.5
apb_clk   SS     211.1 to 226.9 15.8   241.1
apb_clk   TT     164.6 to 181.8 17.2   193.1
apb_clk   FF     138.2 to 157.9 19.7   167.6
========= ====== ============== ====== ==========

All in ps, by flat timing through the hierarchy (``make grade-flat``); the
limits are 595 ps of insertion and 100 ps of skew, as for the base.
Sign-off's clock check puts every port register within 12.6 ps of
the mean arrival at SS, against 50 ps. The top's ungated registers hang on
67 leaves of our own (Itapua-LQM plan, section Speed grade at 1 GHz).
Static IR drop is 2.000% at the top and 0.366% in a slice, on the grade's own workload run with each
register file at 2.78 mW.

Views
-----

``make handoff`` builds each revision's views into ``build/handoff/base``,
``build/handoff/eco`` and ``build/handoff/fix`` from the finished layouts,
building any that are missing first. Each folder holds a ``MANIFEST`` with
the sha256 of every file.

========================= ===============================================================
File                      Contents
========================= ===============================================================
``gds/lqm_top.gds``       the top with the slices' layouts merged in (the register file
                          has no layout)
``lef/lqm_top.lef``       abstract of the whole block
``lib/lqm_top_*.lib``     timing model of the whole block at each corner
``lef/lqm_slice.lef``     abstract of the slice
``lib/lqm_slice_*.lib``   timing models of the slice, for timing through the hierarchy
``netlist/lqm_top.v``     routed netlist of the top, with the slices as instances of
                          ``lqm_slice``
``netlist/lqm_slice.v``   routed netlist of the slice
``spef/lqm_top_*.spef``   parasitics of the top at each corner
``spef/lqm_slice_*.spef`` parasitics of the slice at each corner
``sdc/lqm_top_*.sdc``     constraints of the top in each mode
``sdc/lqm_slice_*.sdc``   constraints of the slice in each mode
``pins.rst``              the pin map above
``eco/`` (ECO, fix)       ECO: ``lqm_top_eco.tcl``, ``clock_wires.tcl`` and
                          ``lqm_top_eco.sdc``; fix: the same three and the RTL
                          and bench patches
========================= ===============================================================

The corners are ``ss``, ``tt`` and ``ff``, and the modes ``func`` and
``shift``. The kit's extraction rules hold a single process corner, so each
level is extracted once, and its three SPEF files are copies of that one
extraction (their checksums are equal). The SDC of each mode is the level's
constraints read by the router on the routed level with that mode selected
and written back, so it needs neither the sign-off helper that the
constraints source nor the mode variable. For timing through the hierarchy,
read both netlists and put the slice's SPEF on each of ``u_slice0`` to
``u_slice7``, as our flat timing does.

Rebuilding
----------

===================== ===================================================== ===============================
Command               Builds                                                Into
===================== ===================================================== ===============================
``make flow-all``     slice and base top to GDS, their views, flat timing   ``build/lqm_slice``,
                                                                            ``build/lqm_top``
``make eco-top``      the ECO revision on the base's routed database        ``build/lqm_top_eco``
``make views-eco``    the ECO's abstract and timing models                  ``build/lqm_top_eco``
``make flat-eco``     flat timing of the ECO                                ``build/lqm_top_eco``
``make eco-report``   the ECO's change report                               ``build/lqm_top_eco/reports``
``make fix-sources``  the fix's patched RTL and bench                       ``build/lqm_top_fix/src``
``make fix-top``      the fix on the ECO's routed database, and the         ``build/lqm_top_fix``
                      synthesis of the patched RTL
``make views-fix``    the fix's abstract and timing models                  ``build/lqm_top_fix``
``make flat-fix``     flat timing of the fix                                ``build/lqm_top_fix``
``make fix-report``   the fix's change report against the ECO               ``build/lqm_top_fix/reports``
``make handoff``      the views of the three revisions                      ``build/handoff``
``make signoff``      every level and revision to GDS with views and flat   every build folder
                      timing, then the whole sign-off of each and our own
                      checks
===================== ===================================================== ===============================

``make eco-report`` reads both routed DEFs and writes ``eco_compare.rpt``. It
names every clock cell (master, place and
orientation) and every clock net (pins and routed shapes) that differs from
the base, and every cell added, moved, resized or removed, with fill cells
left out. The top's own cells are taken from the base's synthesis report,
less the eight slices, and the target fails if a clock cell or net differs
or more than 4% of them changed. ``make eco-report-cases`` runs it once on a
moved clock buffer, once on a moved clock wire and once against a 2% share,
and passes only if each of these fails. Cells both moved and resized count
once.

================================ ================== ==================
Changes                          ECO against        fix against its
                                 the base           own base
================================ ================== ==================
clock cells changed              0 of 844           0 of 707
clock nets changed, pins, wires  0 of 846           0 of 709
cells added                      4                  10
cells moved                      260                259
cells resized                    38                 26
cells removed                    0                  0
cells changed in all             299 (1.85%)        295 (1.83%)
limit, 4% of the top's own cells 645.8 of 16,146    645.7 of 16,143
================================ ================== ==================

``make fix-report`` runs the same report on the fix against its own base,
the patched RTL laid out by the base's flow.

Estimates and open items
------------------------

* The register file has a typical Liberty view only, which stands in at
  every corner with a 10% derate. The SS and FF figures of paths through
  it, the power and the IR drop are therefore estimates, and the IR runs
  count each register file at about 7.3 mW, above the specification's
  2.5 mW.
* Each level's parasitics come from the one extraction described under
  Views, at every corner.
* The base's skew of 52.1 ps at SS is 22.9 ps inside the 75 ps that the
  plan asks of it so that the ECO keeps 25 ps (Itapua-LQM plan, section
  Clock tree). The ECO keeps 49.5 ps of the 100 ps limit and the fix
  44.5 ps.
* Hold at FF is met by thin margins at the request inputs (base +7.8 ps, ECO +8.2 ps, fix +4.0 ps at
  sign-off): the port delays count from the mean clock arrival while the
  ingress registers sit under clock gates, and the last hold stage pads
  each input only to 2 ps beyond the uncertainty.
* Sign-off's DRC judges 461 of the top's 2,304 windows in a run. The
  further draws of earlier releases are in runs/drc-seeds.rst; none was
  made on the 1.4 layouts.
