.. ----------------------------------------------------------------------------
.. congestion.rst: congestion at the channel mouths, runs R09a to R09c
.. ----------------------------------------------------------------------------

==============================================
R09 Congestion at the channel mouths
==============================================

The R08 layout ends global routing 1,461 tracks over the capacity left to
the detailed router, on 1,116 gcell edges, two thirds of it on Metal2. The
placement density map shows why. The mouth bands were blockages with a 30 %
density limit, which global placement honours and the legalizer takes as
full, so every band came out empty with its cells packed at 100 % round its
edge. The engine rows between the SRAM rows ran at 65 to 71 % mean tile
density, with 8 to 11 % of their tiles at 90 % or more, while the top row was
near 50 % and the input strip under 10 %. The bands take up to a fifth of the
rows of an engine region, and the region assignment did not count them.

Each run below went from the floorplan (or from the grid for R09a) through
the clock tree on 4 to 6 threads, about 9 minutes, and was then routed
globally with ``make groute-cts``. That target routes the tree stage with the
route stage's settings and input diodes. On the R08 tree it gives the route
stage's figures exactly (1,461 tracks on 1,116 edges, the same tightest area
and +0.161 ns setup), so it stands for the route stage here. Detailed routing
was not started.

1. Attempts
===========

The three attempts changed the flow as listed below. R09a and R09c were run
from the working tree and not committed.

=====  ========  ==============================================================
Run    Commit    Change
=====  ========  ==============================================================
R09a   --        Mouth bands made of whole rows, about half of them blocked
                 outright, so that placement and legalization both see 30 %.
                 The dead band removal of the tree stage was dropped.
R09b   3285792   Bands at 10 % (five rows in six blocked), and outside the
                 Metal2 share of the region boxes, so that they keep the
                 layer's own share for the wires that turn there. The region
                 assignment counts the blocked rows against each region and
                 hands gates from regions more than 2 points above the mean to
                 emptier ones where no net gains a region. E1 reaches to the
                 east SRAM column (x = 2409.76 um).
R09c   --        As R09b, with a second E3 box in the west end of the input
                 strip (2244.48 to 2569.6 um, 1231.34 to 1420 um).
=====  ========  ==============================================================

R09a removed the rims, but filled the mouths at 30 % while the region boxes
still kept 55 % of Metal2 there for pin access, and the overflow grew to
6,491 tracks at the mouths of the east and middle channels. R09b keeps the
mouths nearly empty in both steps. R09c gave E3 room in the input strip,
which is the emptiest region and lies next to E3's crowded corners, but the
strip's rows carry lanes 0 and 1 westward, and horizontal overflow there rose
to 4,894 tracks.

2. Results
==========

The figures of R08 and the three attempts compare as below. Overflow counts
tracks beyond the adjusted capacity, and every overflowing edge has free
physical tracks in all runs. Tile density is that of the 20 um tiles of the
placement density map that lie inside an engine region, engines 0, 1, 3
and 5 (engine 2 stays below 1 % in every run). Setup is slow-corner ``func``
with the tree built.

=========================================  ===========  ===========  ===========  ===========
Figure                                     R08          R09a         R09b         R09c
=========================================  ===========  ===========  ===========  ===========
Overflow, tracks                           1,461        6,491        1,577        4,894
Overflow, gcell edges                      1,116        2,949        1,119        2,520
Overflow on Metal2, tracks                 968          4,432        1,076        2,179
Tightest area, fill of detailed capacity   116 %        135 %        116 %        143 %
Die area above 100 %                       1.1 %        1.5 %        0.8 %        2.6 %
Engine tiles at 90 % or more               7.8-11.2 %   0-0.3 %      0.3-0.7 %    0.1-0.8 %
Engine tile density, mean                  65-71 %      56-61 %      55-60 %      55-60 %
Engine tile density, 90th percentile       85-94 %      70-75 %      70-78 %      70-77 %
Placed utilization of the engine regions   46-61.5 %    46-61.5 %    52-60 %      52-59.5 %
Setup after the tree (ns)                  +0.329       +0.389       +0.475       +0.481
Setup on global routes (ns)                +0.161       -0.181       +0.084       -0.076
Hold on global routes, fast (ns)           -0.147       -0.645       -0.057       -0.281
=========================================  ===========  ===========  ===========  ===========

The worst 100 um areas by tracks over (``congestion_summary.txt``) were
these.

=====  ==============================  ======  ==========  ============================
Run    Area x, y (um)                  Tracks  Direction   Place
=====  ==============================  ======  ==========  ============================
R08    2300-2400, 1100-1200            158     vertical    top of the east channel of
                                                           the lower SRAM row
R08    2100-2300, 1200-1300            249     vertical    E3 at that channel's mouth
R09a   2300-2500, 1100-1200            908     both        same channel and strip corner
R09a   900-1300, 1700-1800             1,289   vertical    mouths of the middle channel
                                                           of the upper SRAM row
R09b   2000-2200, 1600-1700            374     vertical    E3 at the lane 2 pins
R09b   2300-2400, 1200-1300            122     vertical    strip above the east channel
R09c   2000-2200, 1600-1800            1,663   both        E3 at the lane 2 pins
R09c   2400-2500, 1100-1200            493     horizontal  strip corner, lanes 0 and 1
=====  ==============================  ======  ==========  ============================

The router's own overflow lines of each run are kept in
tools/excerpts/congestion_r09.txt. The R09b summary reads as follows
(``make groute-cts``).

::

    congested gcells 918, tracks over 1577
    area (um)                tracks gcells  horiz   vert
    2100-2200, 1600-1700        213    105      2    211
    2000-2100, 1600-1700        161     85     55    106
    2300-2400, 1200-1300        122     64      0    122

R09b is kept, and a run of ``make cts groute-cts`` from the floorplan at
182ac11 gave the same figures. Its density map (doc/images/density_mouth_rows.png, drawn by
flow/layout_image.tcl from the R09b placement) shows the mouths at 6 to 19 %
and no rim. The floorplan check passes all 32 items on that placement, and
the region fill at the floorplan, blocked rows counted, runs from 45.1 % (top
row) to 56.6 % (E0), with the input strip at 5.8 %. The balance moved 276
gates, and the nets that span regions went from 4,083 to 4,087.

.. image:: ../doc/images/density_mouth_rows.png

3. What remains
===============

R09b does not reach zero overflow. Its total is that of R08 within the few
hundred tracks by which runs differing in one setting have been seen to move
(R05), so the change removed the rims and the cause of the R08 hot spot
without lowering the count. The overflow now lies at the north-east corner
of E3, where the 220 pins of lane 2 enter on the notch's west edge beside
the mouth band of the east channel of the upper SRAM row. The lane 2 input
buffers, registers, hold delay cells and input diodes stand there with E3's
own logic, and the ``seg_data`` port nets alone are about one in seven of
the nets listed in those gcells. The rest lies in the input strip above the east
channel of the lower SRAM row.

The engine rows still average 55 to 60 % tile density. E0, E3 and E5 have
no emptier neighbour that a gate can join without adding a net that spans
regions, so the balance moved only 276 gates, and the input strip is no
spare room, as R09c showed. Setup on global routes is 0.077 ns below R08's,
within the 0.1 ns allowed, and 0.146 ns above it after the tree.

Not run: detailed routing, the ECO stages, GDS and any sign-off check of
R09b. The route stage starts detailed routing from an overflowing global
route as it did for R08.
