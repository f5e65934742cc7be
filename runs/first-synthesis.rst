First synthesis and the choice of QUEUE_DEPTH
=============================================

The first synthesis of the whole RTL at the slow corner (LVT and SLVT, RVT
left out) counted far fewer slice cells than the plan's estimate. The slice
keeps its lock words and waiter records in SRAM, so what remains in cells is
the queues, the 256-bit free map with its allocator, and the pipeline.

=========== ======================= ======================= =====================
QUEUE_DEPTH slice cells (registers) top's own cells         run
=========== ======================= ======================= =====================
8           5,243 (1,364)           13,993                  first synthesis
12          5,988 (1,744)           16,111 (7,229)          synthesis of commit e86fd18
=========== ======================= ======================= =====================

The accepted range is 4 to 12. Depth 12 comes nearest both estimates: the top
meets its 16,000, and the slice stays about four times below its 24,000.
Nothing was added to close the slice's gap.

The slice outline then follows from the measured area rather than the
estimate (synthesis report ``floorplan_derivation``):

=================================== ===========
Item                                um2
=================================== ===========
standard cells from synthesis       945.5
scan growth (1,744 flops)           127.1
repair and tree growth (15%)        141.8
taps and end caps (1%)              26.3
register files (6)                  1,685.4
placed area                         2,926.1
core at 53%                         5,521.0
=================================== ===========

The height is set by three stacked register files, their keep-out and a strip
for the pins, 104.22 um, so the core is 53.03 x 104.22 um and the die
54.11 x 105.30 um. The L around the notch shrinks with it to 355.64 x
639.90 um, with channels of 11.88 um.
