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

The figures describe release 2.1, run R24c (flow of commit cc842e4), which
is laid out from RTL on the 1.0 outline, pins, supply and constraints.
Unless noted otherwise, they come from the record run R28, the whole
sign-off run on that layout in a fresh clone of commit 3a68706, which ended
SIGNOFF PASS (runs/r24_release_2_1.rst, section 6). Figures marked
as view figures come from ``make handoff`` on the same layout. Outline,
pins, supply straps, resets, port budgets and table loading are those of
1.0 and 1.1. Release 2.1 reads ID as 0x50544404, carries SECTOR_MASK in its
RTL (interface specification, section 2.1) and has spare cells for a
metal-only ECO (section 12). Releases 1.0 (77b3d4c), 1.1 (ec1dc48) and 2.0 (2fd2957) are
rebuilt from their own commits; their figures are in the document at those
commits.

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

The static IR drop of the record run R28 is 0.055 % (0.66 mV) on ``VDD``
and 0.046 % (0.56 mV) on ``VSS``, at 89.2 mW (section 8). The sign-off
command feeds the block over its TopMetal1 supply pins along their whole
length as ideal sources, so the figure holds only where the chip feeds every
strap closely along its length. The drop in the chip grid, and any drop along a strap
between the chip's feed points, comes on top of it and has not been analysed
here.

4. Clocks
=========

Both clocks enter on their own pins and drive the block's own trees, which
end at 20,819 register clock pins, the 132 spare flops and the twelve SRAM
clock pins. Each SRAM clock pin hangs on a tap of its own, early in the tree,
and each SRAM capture clock gate stands at its capture registers. At the slow
corner the SRAMs are clocked 0.49 ns ahead of the engine registers on
average, at least 0.32 ns and at most 0.57 ns ahead (0.22 ns on average and
at least 0.12 ns at the fast corner), inside the window of 0.15 to 1.00 ns
that the SRAM timing allows (block plan, section 12.5). The lead is taken
out of the setup of the SRAM inputs, which keep +3.49 ns at slow. These
figures come from the clock report of run R24c on the flow's extraction.

The insertion delays below are the mean arrival at the registers from
sign-off (record run R28), and the least and greatest insertion delay of the
tree in the timing views (view figures of run R24c, at an input slew of
0.097 ns), in ns, with the skew of the port registers about the mean.

========  ======  ============  =============  =============  ===============
Clock     Corner  Mean arrival  View, least    View, most     Port registers,
                                                              skew
========  ======  ============  =============  =============  ===============
clk_core  slow    2.525         1.855          2.694          0.189
clk_core  typ     1.642         1.214          1.749          0.113
clk_core  fast    1.143         0.851          1.248          0.069
hclk      slow    0.426         0.347          0.359          0.007
hclk      typ     0.272         0.241          0.253          0.006
hclk      fast    0.185         0.176          0.189          0.007
========  ======  ============  =============  =============  ===============

The mean arrival of sign-off counts from the input of the sg13g2_buf_4
driver that the constraints place on every input, clocks included, while
the views count from the pin. The least insertion delay of ``clk_core`` is
that of an SRAM branch. The skew over all registers of ``clk_core`` is
0.36 ns at the slow corner (sign-off; 2.0 0.40 ns, 1.0 0.29 ns), and the
port register skew is measured from the mean arrival over the 762 port
registers of ``clk_core`` and the 94 of ``hclk`` in mode ``func`` (sign-off
bounds 0.5 and 0.6 ns); in mode ``shift``, over the 1,123 registers that
the scan ports add, it is 0.224 ns at slow (bound 1.2 ns). Clock slew at the register pins is at most 64 ps at
the typical corner. The chip's tree must balance its leaf at
each clock pin against the insertion delay of the view for the corner,
because the port budgets of section 7 count from the mean arrival inside
the block.

5. Resets
=========

The block has one reset for each clock, and each acts on its own domain only
(interface specification, section 6).

===============  ========  =================================================
Reset            Polarity  Synchronization
===============  ========  =================================================
``rst_core_n``   low       Asynchronous at the pin. A two-stage synchronizer
                           on ``clk_core`` inside the block asserts and
                           releases the core reset at the edges that the
                           interface specification, section 6, gives. The
                           wire to the first stage is bounded by one core
                           period. Its hold is declared false in mode
                           ``func``, but mode ``shift`` checks it, and the
                           layout is repaired for it. With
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
0 to 9        clk_core  1,382   ``scan_in[n]`` to ``scan_out[n]``
10 to 14      clk_core  1,381   ``scan_in[n]`` to ``scan_out[n]``
15            hclk      94      ``scan_in[15]`` to ``scan_out[15]``
============  ========  ======  =================================

The 20,819 flops of 2.1, the 12 SECTOR_MASK flops among them, are stitched by
location. The 132 spare flops (section 12) are on no chain: their data, scan
and reset inputs are tied, so they hold no state to test. In mode ``shift``,
``scan_en`` and ``test_mode`` are 1, both clocks run at 25 MHz (40 ns) from
their pins, and the clock gates are open through their test enable. The
longest chain then shifts in 55.3 us. In mode ``func`` both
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
Internal              55.83
Switching             33.32
Leakage               0.04
Total                 89.19
Clock network         18.27
Registers             48.29
Combinational         20.58
SRAMs                 2.05
====================  =======

The total draws about 74 mA from ``VDD`` at 1.2 V (record run R28).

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
R28 on the RTL and, in the sign-off gate-level check, on the synthesized and
the routed netlist.

10. Views
=========

The views are built by ``make handoff`` from the signed-off database in
``build/final`` into ``build/handoff/`` and are never committed. They are
listed below with the target that builds each.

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
``drizzly_ptd_spares.csv``      spare-cell map, one line a cluster            ``make build/handoff/drizzly_ptd_spares.csv``
                                (section 12)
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
late one off ``-min``. The arrivals that they give for run R24c are listed
below in ns, with the derating of the constraints applied, beside those of
2.0 (run R20e). Both modes use the same numbers.

========  ======  =======  =======  =========  =========
Clock     Corner  Early    Late     2.0 early  2.0 late
========  ======  =======  =======  =========  =========
clk_core  slow    2.397    2.649    2.352      2.600
clk_core  typ     1.559    1.723    1.514      1.673
clk_core  fast    1.085    1.199    1.035      1.144
hclk      slow    0.403    0.445    0.469      0.518
hclk      typ     0.258    0.285    0.297      0.328
hclk      fast    0.175    0.193    0.200      0.221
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
comparison on the layout of run R24c is given below in ns (view figures).

======  ======  ======  =======  =======  ===============  ===============
Mode    Corner  Check   Flow,    SDC,     Flow, outputs    SDC, outputs
                        worst    worst
======  ======  ======  =======  =======  ===============  ===============
func    slow    setup   +0.587   +0.587   +1.316           +1.243
func    slow    hold    +0.212   +0.212   +0.461           +0.422
func    typ     setup   +1.797   +1.797   +2.046           +2.019
func    typ     hold    +0.155   +0.155   +0.257           +0.225
func    fast    setup   +2.469   +2.469   +2.544           +2.493
func    fast    hold    +0.064   +0.064   +0.116           +0.097
shift   slow    setup   +3.505   +3.505   +27.386          +27.312
shift   slow    hold    +0.212   +0.212   +0.461           +0.422
shift   typ     setup   +5.281   +5.281   +28.115          +28.089
shift   typ     hold    +0.135   +0.135   +0.257           +0.225
shift   fast    setup   +6.251   +6.251   +28.614          +28.562
shift   fast    hold    +0.064   +0.064   +0.116           +0.097
======  ======  ======  =======  =======  ===============  ===============

Input slack is equal under both files in every case.
The worst slack of these sessions lies within 3 ps of the sign-off figures
of the record run R28 at every corner (``func`` setup +0.589 ns and hold
+0.212 ns at the slow corner), since they read the logic netlist where
sign-off reads the layout.

12. Spare cells and revision
============================

Release 2.1 carries the spare cells of 2.0 for a metal-only ECO (block plan,
sections 11.2 to 11.5 and 12). The map ``drizzly_ptd_spares.csv`` (section 10) gives, one
line a cluster, its name, region, centre, bounding box in um and its cells
by kind; it is written by ``flow/spare_map.py`` from the final DEF.

* 132 clusters of 16 cells on a grid over every standard-cell region
  (engine_0 18, engine_1 21, engine_2 21, engine_3 18, engine_5 18,
  input_strip 12, top_row 24): two ``sg13g2_nand2_1``, two
  ``sg13g2_nor2_1``, two ``sg13g2_inv_1``, one each of ``sg13g2_a22oi_1``,
  ``sg13g2_o21ai_1``, ``sg13g2_mux2_1``, ``sg13g2_buf_4`` and
  ``sg13g2_sdfrbpq_1``, and four ``sg13g2_tielo`` and one ``sg13g2_tiehi``
  that tie their inputs. 2,112 cells, about 25,400 um2.
* Every standard cell of the final layout stands within 139.5 um of a
  cluster's centre (bound 150 um, floorplan check of the routed layout).
* Inputs are tied low and outputs open. The spare flop's clock is a sink of
  the ungated ``clk_core`` tree, so a fix in that domain changes only its
  data, reset and scan wires; a fix under a clock gate or in the ``hclk``
  domain moves its clock to a leaf of that branch. Spare cells are fixed in
  place and named ``spare_<region>_b<box>_c<column>_r<row>_<cell>_<index>``.
* ID's revision byte (0x04) comes from eight tie cells,
  ``u_core_regs.u_revision.gen_bit[n]``, placed with the ID read path in the
  register block at the west end of the top row (about x 618 to 656 um,
  y 2215 to 2242 um). The revision cluster ``spare_revision`` beside them
  holds four ``sg13g2_tiehi`` and four ``sg13g2_tielo``. A metal-only
  revision change moves the net of each changed bit from its tie cell to a
  spare tie of the other value (0x04 to 0x05: bit 0 only).

13. Open items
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
* No metal-only ECO has been made on the 2.1 layout, so the spare cells and
  the revision cluster have been placed, tied and checked, not yet used.
* The 2.0 GDS fails the kit's extra DRC rules at two places (``pSD.b``),
  which 2.1 mends with every row end on the site grid (block plan, section
  12); 2.0 is not for a mask shop.
