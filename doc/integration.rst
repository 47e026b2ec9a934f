.. ----------------------------------------------------------------------------
.. integration.rst: block views and integration data
.. ----------------------------------------------------------------------------

=======================
Drizzly-PTD integration
=======================

Drizzly-PTD is delivered as one flat hard block on IHP SG13G2, with an
L-shaped outline, two asynchronous clocks (``clk_core`` at 127.2 MHz and
``hclk`` at 50 MHz) and one supply pair (``VDD``, ``VSS``) at 1.2 V
nominal. The block uses Metal1 to Metal5 for signals and TopMetal1 for its
supply straps, and leaves TopMetal2 and the notch to the chip. Function,
ports, registers and resets are specified in the Drizzly-PTD interface
specification, whose section numbers are used below.

The figures describe release 1.0, run R10d (commit c28be00), where the
release 1.1 ECO leaves them as they were: outline, pins, supply, resets,
port budgets and table loading. Unless noted otherwise, they come from the
record run R10d, the whole sign-off run on that layout, which passed.
Figures marked as view figures come from ``make handoff`` on the same layout.
Release 1.1 (run R12f, commit 639220b) adds SECTOR_MASK at 0x014 (interface
specification, section 2.1) and changes the figures that sections 6 and 10
give for it: one scan chain is 12 flops longer, and its views are built from
the 1.1 layout by ``make eco-handoff``.

1. Outline
==========

The outline is the bounding box less a north-east notch, which is kept free
on every layer for the link receiver. Its corners are listed below
counter-clockwise from the origin, in um.

======  ========  ========
Corner  x         y
======  ========  ========
1          0.00      0.00
2       3374.40      0.00
3       3374.40   1517.40
4       2249.60   1517.40
5       2249.60   2529.00
6          0.00   2529.00
======  ========  ========

The bounding box is 3374.4 x 2529.0 um (8.534 mm2). The notch spans
x >= 2249.6 and y >= 1517.4 (1124.8 x 1011.6 um), so the block covers
7.396 mm2. The abstract gives the outline as two OVERLAP boxes and obstructs
GatPoly to TopMetal1 over the L only.

2. Pins
=======

Signal pins are 0.2 um wide and 1.0 um deep, on Metal2 on horizontal edges and
on Metal3 on vertical edges. Pins on the notch stand back 0.21 um from its
edges, the least Metal2 and Metal3 spacing, so that no shape of the block
touches the notch. The pins are listed below by edge, with the range of
their centres along the edge in um.

===========  ============================================  =======  ==================
Edge         Ports, in order                               Layer    Position (um)
===========  ============================================  =======  ==================
South        ``trk_valid``, ``trk_first``,                 Metal2   x 974.88 to 1115.04
             ``trk_data[0:23]``
South        ``clk_core``                                  Metal2   x 1119.84
South        ``rst_core_n``                                Metal2   x 1129.92
South        ``trk_data[24:47]``                           Metal2   x 1134.72 to 1274.88
South        ``trk_data[48:95]``                           Metal2   x 2099.52 to 2400.00
West         ``scan_in[0:15]``, ``scan_en``,               Metal3   y 220.92 to 2146.62
             ``test_mode``, ``scan_out[0:15]``
West         ``hclk``, ``hresetn``, ``hsel``,              Metal3   y 2166.78 to 2519.16
             ``haddr[0:16]``, ``htrans[0:1]``,
             ``hwrite``, ``hsize[0:2]``,
             ``hwdata[0:31]``, ``hready``,
             ``hrdata[0:31]``, ``hreadyout``, ``hresp``
Notch south  ``seg_data[0:219]`` (lane 0)                  Metal2   x 2259.84 to 2805.12
Notch south  ``seg_data[220:439]`` (lane 1)                Metal2   x 2815.20 to 3364.32
Notch west   ``seg_data[440:659]`` (lane 2)                Metal3   y 1525.02 to 1745.10
Notch west   ``seg_frame``                                 Metal3   y 1750.14
===========  ============================================  =======  ==================

Every port has a buffer next to its pin, and the port registers stand near
their pins.

3. Supply
=========

``VDD`` and ``VSS`` are brought out as vertical TopMetal1 straps, which are
the supply pins of the abstract. Metal1 rails reach them through via stacks
at every crossing, and Metal5 straps over the SRAMs tie up to them. The
straps are listed below, with the left edge of the westernmost strap.

=====  ======  =========  =======  ========  ========  ===================================
Net    Straps  Layer      Width    First     Pitch     Length
=====  ======  =========  =======  ========  ========  ===================================
VDD    44      TopMetal1  6.0 um   59.6 um   75.6 um   y 3.56 to 2521.48 west of the
                                                       notch, to 1515.76 below it
VSS    45      TopMetal1  6.0 um   21.8 um   75.6 um   y 3.15 to 2521.89 west of the
                                                       notch, to 1515.76 below it
=====  ======  =========  =======  ========  ========  ===================================

The chip connects to the block from its own TopMetal2 grid, which crosses
the straps and drops TopVia2 onto each of them. TopMetal2 is free over the
whole block for that grid.

The static IR drop of the record run R10d is 0.042 % (0.50 mV) on ``VDD``
and 0.040 % (0.49 mV) on ``VSS``, at 91.5 mW (section 8). The sign-off
command feeds the block over its TopMetal1 supply pins along their whole
length as ideal sources, so the figure holds only where the chip feeds every
strap closely along its length. The drop in the chip grid, and any drop along a strap
between the chip's feed points, comes on top of it and has not been analysed
here.

4. Clocks
=========

Both clocks enter on their own pins and drive the block's own trees, which
end at 20,807 register clock pins and the twelve SRAM clock pins. Each SRAM
clock pin hangs on a tap of its own, early in the tree. At the slow corner
the SRAMs are clocked 0.53 ns ahead of the engine registers on average and
at least 0.41 ns ahead (0.22 and 0.14 ns at the fast corner), against about
0.3 ns planned. The lead is taken out of the setup of the SRAM inputs, which
the layout meets, and the SRAM read paths keep 0.793 ns of setup slack at
the slow corner. These figures come from the clock report and the SRAM
timing check of run R10d (commit c28be00).

The insertion delays below are the mean arrival at the registers from
sign-off, and the least and greatest insertion delay of the tree in the
timing views (view figures of run R10d, at an input slew of 0.097 ns), in
ns.

========  ======  ============  =============  =============  ===============
Clock     Corner  Mean arrival  View, least    View, most     Port registers,
                                                              skew
========  ======  ============  =============  =============  ===============
clk_core  slow    2.869         1.971          3.014          0.184
clk_core  typ     1.866         1.312          2.025          0.158
clk_core  fast    1.283         0.930          1.434          0.131
hclk      slow    0.513         0.423          0.435          0.006
hclk      typ     0.322         0.285          0.297          0.006
hclk      fast    0.214         0.203          0.215          0.006
========  ======  ============  =============  =============  ===============

The mean arrival of sign-off counts from the input of the sg13g2_buf_4
driver that the constraints place on every input, clocks included, while
the views count from the pin. The least insertion delay of ``clk_core`` is
that of an SRAM branch. The skew over all registers of ``clk_core`` is
0.29 ns at the slow corner, and the port register skew is measured from the
mean arrival. Clock slew at the register pins is at most 54 ps at the
typical corner. The chip's tree must balance its leaf at each clock pin against the insertion
delay of the view for the corner, because the port budgets of section 7
count from the mean arrival inside the block.

5. Resets
=========

The block has one reset for each clock, and each acts on its own domain only
(interface specification, section 6).

===============  ========  =================================================
Reset            Polarity  Synchronization
===============  ========  =================================================
``rst_core_n``   low       Asynchronous at the pin. A two-stage synchronizer
                           on ``clk_core`` inside the block asserts and
                           releases the core reset at the second edge that
                           sees the pin. The wire to the first stage is
                           bounded by one core period. Its hold is declared
                           false in mode ``func``, but mode ``shift`` checks
                           it, and the layout is repaired for it. With
                           ``test_mode`` = 1 the synchronizer is bypassed
                           and the pin acts at once.
``hresetn``      low       Synchronous to ``hclk``. It resets the AHB slave
                           directly and is timed as an AHB input (9 ns), so
                           the chip must release it on an ``hclk`` edge.
===============  ========  =================================================

SRAM contents are kept through both resets.

6. Test
=======

Full scan uses the 16 chains listed below, stitched by location. No chain
crosses a clock domain or ends on a synchronizer's first stage.

============  ========  ======  =================================
Chains        Clock     Flops   Ports
============  ========  ======  =================================
0 to 10, 12   clk_core  1,381   ``scan_in[n]`` to ``scan_out[n]``
11            clk_core  1,393   ``scan_in[11]`` to ``scan_out[11]``
13, 14        clk_core  1,380   ``scan_in[n]`` to ``scan_out[n]``
15            hclk      94      ``scan_in[15]`` to ``scan_out[15]``
============  ========  ======  =================================

Release 1.1 adds the 12 SECTOR_MASK flops to chain 11, ahead of CONFIG bit
0, which had 1,381 flops in 1.0. In mode ``shift``, ``scan_en`` and
``test_mode`` are 1, both clocks run at 25 MHz (40 ns) from their pins, and
the clock gates are open through their test enable. The longest chain then
shifts in 55.7 us (55.2 us in 1.0). In mode ``func`` both
test pins must be held at 0. ``scan_en`` reaches about 20,000 pins through
its own buffer tree.

7. Port budgets
===============

The budgets below count from the mean clock arrival at the block's
registers (section 4). Every input is specified with an sg13g2_buf_4 driver,
``trk_`` outputs with 30 fF and all other outputs with 10 fF. Minimum delays
are 0 ns throughout. Times are in ns.

==================================================  ========  ======  =======
Ports                                               Clock     func    shift
==================================================  ========  ======  =======
``seg_frame``, ``seg_data`` (input)                 clk_core  2.75    10.0
``trk_valid``, ``trk_first``, ``trk_data``          clk_core  3.90    10.0
(output)
``hresetn``, ``hsel``, ``haddr``, ``htrans``,       hclk      9.00    10.0
``hwrite``, ``hsize``, ``hwdata``, ``hready``
(input)
``hrdata``, ``hreadyout``, ``hresp`` (output)       hclk      9.00    10.0
``rst_core_n`` (input)                              clk_core  3.93    10.0
``scan_in[0:14]``, ``scan_out[0:14]``               clk_core  3.93    10.0
``scan_in[15]``, ``scan_out[15]``                   hclk      10.0    10.0
``scan_en``, ``test_mode`` (input)                  clk_core  held    10.0
==================================================  ========  ======  =======

``rst_core_n`` also has a bound of one core period (7.861 ns) to its
synchronizer, which replaces the setup check. Paths between the two clocks
are bounded by one core period and have no hold check.

8. Power
========

Power was computed at the typical corner (1.2 V, 25 C) on the bench's
workload run, 256 back-to-back frames of random segments at 127.2 MHz with
``hclk`` at 50 MHz, over 30.99 us. The activity comes from a simulation
without cell delays, so glitch power is left out. The results are listed
below in mW.

====================  =======
Part                  Power
====================  =======
Internal              59.33
Switching             32.14
Leakage               0.04
Total                 91.51
Clock network         20.60
Registers             47.87
Combinational         20.98
SRAMs                 2.05
====================  =======

The total draws about 76 mA from ``VDD`` at 1.2 V.

9. Table loading
================

The twelve window banks are loaded over AHB at the unchanged address map of
the earlier 1024-deep plan (interface specification, section 3). Table t
(0 to 5) starts at 0x1_0000 + t x 0x2000, and entry i (0 to 1023) takes two
words at +8i, low word first. A full load is 12,288 word writes. The contents
are not initialized and are kept through both resets, so software loads them
once after power-up, with ENABLE = 0 where a frame must not see a half-written
row. Every access crosses to ``clk_core`` as one handshake and takes a
variable number of cycles.

The bench run ``tables`` writes and reads back entries 0, 1, 511, 512, 513
and 1023 of all six tables at these addresses. It passed in the record run
R10d on the RTL and, in the sign-off gate-level check, on the synthesized and
the routed netlist.

10. Views
=========

The views are built by ``make handoff`` from the signed-off database in
``build/final`` into ``build/handoff/`` and are never committed. The views of
release 1.1 have the same files, built by ``make eco-handoff`` from the 1.1
database in ``build/r11/final`` into ``build/r11/handoff/``, and ``make
eco-handoff-checks`` runs the checks of section 11 on them. They are listed
below with the target that builds each.

==============================  ============================================  ==================================
File                            Contents                                      Target
==============================  ============================================  ==================================
``drizzly_ptd.gds``             merged layout, a copy of the final GDS        ``make build/handoff/drizzly_ptd.gds``
``drizzly_ptd.lef``             abstract with the L outline                   ``make build/handoff/drizzly_ptd.lef``
``drizzly_ptd_slow.lib``        timing view, 1.08 V, 125 C                    ``make build/handoff/drizzly_ptd_slow.lib``
``drizzly_ptd_typ.lib``         timing view, 1.2 V, 25 C                      ``make build/handoff/drizzly_ptd_typ.lib``
``drizzly_ptd_fast.lib``        timing view, 1.32 V, -40 C                    ``make build/handoff/drizzly_ptd_fast.lib``
``drizzly_ptd.v``               logic netlist                                 ``make build/handoff/drizzly_ptd.v``
``drizzly_ptd_physical.v``      netlist with supply pins, fill and diodes     ``make build/handoff/drizzly_ptd_physical.v``
``drizzly_ptd_slow.spef``,      parasitics of the sign-off extraction, one    ``make build/handoff/drizzly_ptd_slow.spef``
``_typ.spef``, ``_fast.spef``   file a corner
``drizzly_ptd_func.sdc``        functional constraints, stand-alone           ``make build/handoff/drizzly_ptd_func.sdc``
``drizzly_ptd_shift.sdc``       scan shift constraints, stand-alone           ``make build/handoff/drizzly_ptd_shift.sdc``
==============================  ============================================  ==================================

The abstract is written by the router, whose obstructions cover the whole
bounding box, TopMetal2 included. A committed script (``flow/lef_outline.py``)
draws them again over the L and leaves TopMetal2 out.

Each timing view is written in a session of its own with only that corner's
libraries loaded, because with several corners loaded the fast view takes the
slow clock-to-output and hides hold misses at the top. It is written in mode
``func`` on the sign-off parasitics of its corner, from a copy of the
functional constraints without ``set_driving_cell``, which would otherwise be
counted into every arc. ``scan_en`` and ``test_mode`` are held at 0 there, and
the 31 inputs that the logic does not read (quality bit 0 of every segment and
``htrans[0]``) have no arc. Shift timing is given by the shift SDC only.

The SPEF files are copies of the sign-off command's extraction of the final
layout (``make final-rc``), which also serves the SRAM timing check. The
files name the antenna diodes at the ports (``input_diode_*``), which only
the netlist with supply pins holds.

The hand-off SDC files stand alone. Where the flow's constraints take the
mean register arrival from a procedure of the sign-off command, they give it as
numbers for each corner, each with a comment naming the register it was
measured at. The variable ``sdc_corner`` (slow, typ or fast, slow by
default) must be set before the file is read, one corner a session. Input
delays add the late arrival to the budget for ``-max`` and the early arrival
for ``-min``, and output delays take the early arrival off ``-max`` and the
late one off ``-min``. The arrivals that they give for run R10d (commit
c28be00) and for run R12f (release 1.1, commit 639220b) are listed below in
ns, with the derating of the constraints applied. Both modes use the same
numbers.

========  ======  =======  =======  =========  =========
Clock     Corner  Early    Late     1.1 early  1.1 late
========  ======  =======  =======  =========  =========
clk_core  slow    2.724    3.011    2.728      3.015
clk_core  typ     1.771    1.958    1.773      1.960
clk_core  fast    1.218    1.346    1.218      1.347
hclk      slow    0.485    0.536    0.488      0.539
hclk      typ     0.305    0.337    0.306      0.338
hclk      fast    0.204    0.225    0.204      0.226
========  ======  =======  =======  =========  =========

11. View checks
===============

``make handoff-checks`` runs the checks below on the views, and
``make handoff-selftest`` plants a fault in a copy of one view for each and
requires its check to fail and name the item. A missing view or report, and
any line that a check cannot read, fails the check.

=======================  ====================================================  =================================
Check                    Rule                                                  Planted fault
=======================  ====================================================  =================================
Abstract                 SIZE is the bounding box, OVERLAP covers exactly the  ``seg_frame`` on the south edge,
(``check_lef.py``)       L, no obstruction enters the notch, no shape on       ``scan_out[3]`` left out, Metal4
                         TopMetal2, VDD and VSS on TopMetal1 inside the L,     in the notch, TopMetal2 over the
                         signal pins equal the netlist ports, each on the      bounding box
                         edge and layer of section 2 with its direction
Timing views             ``clk_core`` and ``hclk`` are clock pins, every       ``trk_valid`` without arcs,
(``check_liberty.py``)   netlist port is a pin, every signal port has an arc,  ``hclk`` not a clock pin
                         except the test pins held in ``func`` and the
                         inputs that sign-off lists as unread
Constraints              no file sourced and no procedure or environment        a port name that matches
(``check_sdc.py``)       variable used, no object query that matches           nothing, setup uncertainty
                         nothing, worst setup and hold slack equal to the      0.1 ns higher, the slow late
                         flow's within 2 ps in both modes at every corner      arrival of ``clk_core`` 0.1 ns
                                                                               early
=======================  ====================================================  =================================

For the constraints, the final netlist is read with the SPEF of each corner
and timed once under the flow's constraints, held as sign-off holds them, and
once under the hand-off SDC. The worst slack of paths from inputs and to
outputs is compared as well. Those of the hand-off SDC may lie lower, by at
most the spread between early and late arrival at the flow's reference
register, because the flow's reference pin shares part of its clock path with
each port register and earns clock reconvergence credit that a number cannot
give. They must never lie higher than the flow's by more than 2 ps. The
comparison on the layout of run R10d (commit c28be00) is given below in ns.

======  ======  ======  =======  =======  ===============  ===============
Mode    Corner  Check   Flow,    SDC,     Flow, outputs    SDC, outputs
                        worst    worst
======  ======  ======  =======  =======  ===============  ===============
func    slow    setup   +0.128   +0.128   +0.977           +0.909
func    slow    hold    +0.263   +0.263   +0.598           +0.468
func    typ     setup   +1.476   +1.476   +1.967           +1.872
func    typ     hold    +0.159   +0.159   +0.285           +0.240
func    fast    setup   +2.263   +2.263   +2.513           +2.447
func    fast    hold    +0.092   +0.092   +0.152           +0.120
shift   slow    setup   +3.638   +3.638   +27.047          +26.979
shift   slow    hold    +0.263   +0.263   +0.597           +0.468
shift   typ     setup   +5.394   +5.394   +28.037          +27.941
shift   typ     hold    +0.141   +0.141   +0.285           +0.240
shift   fast    setup   +6.333   +6.333   +28.582          +28.516
shift   fast    hold    +0.066   +0.066   +0.152           +0.120
======  ======  ======  =======  =======  ===============  ===============

Input slack is equal under both files in every case. The worst slack of
these sessions lies within 8 ps of the sign-off figures of the record run
R10d at every corner (``func`` setup +0.124 ns and hold +0.263 ns at the slow
corner), since they read the logic netlist where sign-off reads the layout.

12. Open items
==============

The items below are not closed for integration.

* The IR drop assumes that every supply strap is fed along its whole length
  (section 3). The chip's feed points are not known here.
* The timing model leaves out exceptions that name a clock or pin with
  ``-to``, which here are the bounds between ``clk_core`` and ``hclk``. A port
  path that crossed between the clocks would be tighter in the view than in
  the block. Every port is timed on one clock, but this was not checked arc
  by arc.
* The hand-off SDC holds the numbers of one corner per session and cannot be
  read once for several corners.
* The views have not been read by a chip-level flow, since there is no top
  level in this project.
