.. ----------------------------------------------------------------------------
.. r03_die_and_congestion.rst: region vote, channel capacity and die size
.. ----------------------------------------------------------------------------

=========================================
R03 Congestion and the size of the die
=========================================

The global route of R02 overflowed by about 146,000 tracks, mostly vertically
through the channels of the upper SRAM row (B2) and horizontally along the top
row R3. All runs used 8 threads and took under two minutes from the grid to
the global route.

1. Causes
=========

Three causes were read from the congestion map and the nets in the worst
gcells.

* Twice as many nets crossed B2 as the data flow needs (2,067 against about
  1,000). Gates were given to regions by a vote over their neighbours, which
  put many of the selects between E4's and E5's frame buffers on the side that
  does not use their output, so their inputs crossed the row one way and their
  outputs the other.
* The channel Metal2 was mostly unused. The 0.65 adjustment that keeps room for
  pin access in the rows also took two thirds of the vertical tracks in the
  channels, which hold no cells.
* Every wire leaving a channel turns within about 80 um of its mouth, through
  rows that were as dense as the rest.

2. Fixes and results
====================

Gates now move to the region where the fewest of their nets span two regions,
which cut the nets across B2 to 1,496. Metal2 keeps its full capacity outside
the region boxes, and 80 um bands at 30 % density surround each channel mouth.
That left 49,372 tracks, two thirds of them horizontal in R3, a strip of
2,145 x 302 um that held E4 at 65 % together with the ring links to E3 and E5,
lane 2 and the ``scan_en`` tree.

The die had been sized from the plan's estimate of 3.8 mm2 as placed. The
block places at 4.14 mm2, so the core started at 61 % instead of the
specification's 56 %. The outline was therefore derived again from the placed
area (plan, section 5.1): 3374.4 x 2529 um less the notch, with the SRAM
columns centred in their thirds, channels of 320 um and 160 um, and a top row
365 um tall. The runs compare as below.

=================================  ========  ======  ======  ======  ======  ========
Run                                Overflow  Metal2  Metal3  Metal4  Metal5  WNS (ns)
=================================  ========  ======  ======  ======  ======  ========
R02 end                            145,785   77,749  31,723  26,293  10,020  +0.061
Region vote by net span            103,707   52,718  28,048  14,223  8,718   +0.467
Channel Metal2 kept                83,163    25,302  31,893  15,717  10,251  +0.467
Mouth bands 80 um, 30 %            49,372    7,967   24,303  9,171   7,931   +0.529
Die 3374.4 x 2529 um               26,352    3,182   13,748  5,055   4,367   -0.258
=================================  ========  ======  ======  ======  ======  ========

WNS is the placed slow-corner ``func`` figure with ``scan_en`` held low and
ideal clocks. With the larger die the core is at 56.5 %, the engine regions at
57 to 62 % and R3 at 52 %, so the floorplan check passes every utilization
bound. The remaining overflow lies at the mouths of the middle channels and
in R1 below the middle channel, where ``track_output`` gathers the sector
words of all six engines. Detailed routing was not started.
