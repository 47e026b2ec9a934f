.. ----------------------------------------------------------------------------
.. r05_strip_lane2_adjustments.rst: input strip, lane 2 and route adjustments
.. ----------------------------------------------------------------------------

===========================================
R05 Input strip, lane 2 and adjustments
===========================================

After R03 the global route still overflowed by about 9,000 tracks in three
places: the corner of the input strip under the notch, the corner by the east
channel of the lower SRAM row, and the top row east of the middle channel.
Each run went from the grid through global placement to the global route in
two to four minutes.

1. Bands and fences
===================

Eight placements tried wider mouth bands at the east channels, a fence of its
own for the lane 2 registers, lanes 0 and 1 in separate halves of the strip,
and a denser top row. None brought the total below about 9,000 tracks: each
moved the overflow between hot spots, and placed WNS swung from -1.0 to
+0.26 ns on the same pair-unit paths. The nets in the hot spots showed that the
strip corner is short of horizontal tracks, because the 110 um strip carried
the 440 register outputs of lanes 0 and 1 and their pin nets to the west, and
that about 260 lane 2 nets ran the length of the top row and down the middle
channel to E5. The legalizer was also seen to treat a density-limited
blockage as a full one, so the mouth bands stay empty of cells.

2. Changes
==========

The sector 5 bank was lowered to y = 950 um in the east column, whose E2
region was 34 % full, so the input strip is 361 um tall. Lane 2 was moved to
the lowest 230 um of the notch's west edge, with its input registers at the
east end of R2: it reaches E5 along R2 and E4 through the east channel of the
upper SRAM row. The share of tracks that global routing leaves to the detailed
router was then lowered on Metal3 to Metal5 and on Metal2 inside the region
boxes, since no gcell edge was short of physical tracks any more. The runs
compare as below. Overflow counts tracks beyond the adjusted capacity, and
WNS is placed slow-corner ``func`` with ideal clocks.

===========================================  ========  ========  ==================
Run                                          Overflow  WNS (ns)  Adjustments M2/M3/M4/M5
===========================================  ========  ========  ==================
R03 end                                      9,058     +0.228    0.65/0.50/0.15/0.15
Sector 5 bank lowered                        8,236     +0.165    0.65/0.50/0.15/0.15
Metal3 0.40                                  3,036     +0.211    0.65/0.40/0.15/0.15
Metal3 0.40, lane 2 at the notch foot        2,966     +0.295    0.65/0.40/0.15/0.15
Same, Metal4 0.10                            1,469     +0.208    0.65/0.40/0.10/0.15
Same, Metal2 0.55 in the regions             892       +0.187    0.55/0.40/0.10/0.15
Same, pin-edge bands removed after placing   1,582     +0.092    0.55/0.40/0.10/0.15
Same, Metal3 0.35, Metal5 0.10               416       +0.109    0.55/0.35/0.10/0.10
Same, Metal3 0.30, Metal4 0.05               348       +0.044    0.55/0.30/0.05/0.10
Same as the 416 run, Metal2 0.45             1,098     +0.025    0.45/0.35/0.10/0.10
===========================================  ========  ========  ==================

Below about 1,500 tracks the figure moves by several hundred tracks between
runs that differ in one setting, because the global router sometimes routes
the upper layers off their tracks and so changes their capacity. The flow
keeps the 416-track settings. Their remaining overflow lies at the mouths of
the middle and east channels of the lower SRAM row and in R1 east of the
middle channel, about two tracks over on each of some 300 gcell edges, with no
edge short of physical tracks. Detailed routing was not started, because the
global route does not yet reach zero.
