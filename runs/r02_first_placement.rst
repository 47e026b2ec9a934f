.. ----------------------------------------------------------------------------
.. r02_first_placement.rst: first placements, repair and congestion
.. ----------------------------------------------------------------------------

======================================
R02 First placement and global route
======================================

The synthesized netlist was placed on the plan's floorplan: the L-shaped die
of 3232 x 2424 um less the north-east notch, the twelve SRAMs in their rows,
fences for the engine regions, the input strip and the top row, and the pins by
edge. Scan flops were swapped in after the floorplan. All runs used 8 threads
and took under 70 s each. Timing is at the slow corner with ideal clocks, scan
flops, clock gates, 5 % OCV and 0.24 ns of setup uncertainty, in ``func`` with
``scan_en`` held low.

1. Timing
=========

The first placement had no timing repair and missed by 2.96 ns. The worst
endpoints were pair units of E0 behind the high-fanout slot select, the table
bus from the register block to bank 1 (-1.79 ns) and the reset tree
(-1.13 ns). Adding ``repair_timing`` made it worse (-4.84 ns), because
timing-driven placement let late gates drift out of their fences: repair timed
them where they stood, and legalization then pulled hundreds of them back by up
to 2.5 mm. Legalizing right after global placement, before any repair, cured
that. The router's crosstalk cures strung about fifty repeaters in series on
the core reset and the SRAM inputs and were turned off, since no limit asks for
them. The last change gave a free ``scan_en`` the whole core period in the
flow instead of half of it. The runs are compared below.

===========================================  ==========  ==========
Run                                          WNS (ns)    TNS (ns)
===========================================  ==========  ==========
Placement only                               -2.96       -115.0
With repair, before legalizing first         -4.84       -311
Legalized first, repair, noise cures off     +0.121      0
Scan chains stitched before repair           -0.022      -0.022
``scan_en`` from the clock edge in the flow  +0.061      0
===========================================  ==========  ==========

The paths named in the design review came out as below in the last run.

=============================================  =========
Path                                           Slack (ns)
=============================================  =========
SRAM read, A_DOUT to capture flop (DR-11)      +0.53
Segment pins to input registers                +3.13
Input registers to frame buffers               +3.03
Lane 0, notch to E0 (DR-16)                    +3.59
Table bus to bank 0, 1, 4, 5 (DR-16)           +1.01 to +1.48
Write data into the macros                     +0.69
=============================================  =========

The capture flops stand at most 25 um from their A_DOUT pins, inside the
100 um that the read-path budget allows. Ideal-clock hold into A_DIN reads
-0.66 ns and is left to repair after the clock tree.

2. Utilization
==============

The utilization is cells over the free rows of each region, and cells and
SRAMs over the core for the whole block. It is above the plan, because the
block has 20,775 flops rather than 18,000 and each scan flop takes 64 um2
where the plain one took 49 um2. The figures of the last run are below.

============  ===========  ======
Region        Utilization  Bound
============  ===========  ======
Core          61.4 %       62 %
E0            64.4 %       62 %
E1            66.2 %       62 %
E2            38.4 %       62 %
E3            62.0 %       62 %
E5            62.2 %       62 %
Input strip   30.4 %       62 %
Top row       65.7 %       62 %
============  ===========  ======

The five misses stand in ``signoff/pending`` and the floorplan check reports
them as open.

3. Congestion
=============

A global route with layer adjustments of 0.65 on Metal2, 0.5 on Metal3 and
0.15 above first overflowed by 180,823 tracks, with 14.6 % of the die over
capacity. The channels between the SRAM columns were full of cells, and about
1,600 nets crossed the upper SRAM row through some 540 um of channels. A third
of them were the 64-bit capture registers of every bank running to the
register block, which the RTL now replaces by one 32-bit read bus (commit
4f4d5df). With the channels kept free of cells after global placement the
overflow fell to 129,903 tracks (Metal2 71,057, Metal3 26,999, Metal4 23,299,
Metal5 8,548), with 8.7 % of the die over capacity. What remains is the ring
links between E3, E4 and E5 and lane 2 into E5 across the upper row, and the
horizontal traffic along the top row. Detailed routing was not started.
