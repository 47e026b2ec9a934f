.. ----------------------------------------------------------------------------
.. r06_hold_closure.rst: hold at the SRAM inputs after the clock tree
.. ----------------------------------------------------------------------------

==============================
R06 Hold after the clock tree
==============================

After the first tree (R04) setup was nearly met but hold was not: -0.24 ns at
the fast corner and -0.50 ns at the slow one, on the A_DIN, A_ADDR and A_BM
pins of the SRAMs. Hold repair inserted fewer than 100 cells and stopped for
want of row space, also with setup violations allowed.

1. Cause
========

The band at 45 % density that placement keeps behind each SRAM's capture rows
held no cells at all, because the legalizer treats a density-limited blockage
as a full one. The six capture rows beside each pin edge were about 100 %
full, and hold repair only looks for room in the rows at the pins. About 580
segment input registers also missed hold by up to 0.30 ns at slow, since their
inputs may change at the mean clock arrival (input delay -min 0).

2. Fix
======

The tree stage opens the pin-edge bands, and placement now removes them once
global placement has spread the cells there. After setup repair, one delay
cell (sg13g2_dlygate4sd1, sd2 or sd3) per net, sized by the slow-corner need,
is inserted in up to three rounds on the SRAM inputs, the segment input
registers and the capture registers' scan inputs: after the driver when every
load misses, else in front of the missing pins. The ordinary hold and setup
repair follow. The trials on one placement compare as below (ns).

=====================================  ==========  ===========  ===========  ======
Run                                    Setup slow  Hold fast    Hold slow    Cells
=====================================  ==========  ===========  ===========  ======
Hold repair, setup violations allowed  +0.049      -0.187       -0.458       196
Bands opened, tree and setup only      +0.324      -0.235       -0.625       0
One round of SRAM delay cells, placed  -0.570      +0.016       -0.019       1,158
Three rounds, capture scan inputs too  +0.307      +0.047       +0.117       2,975
=====================================  ==========  ===========  ===========  ======

The full stage on the placement of commit 81dc12f then gave setup +0.235 ns at
slow and hold +0.093 ns at fast and +0.121 ns at slow, TNS 0. On the placement
with the final route adjustments (commit 9b487ed) it gave setup +0.261 ns,
hold +0.083 ns at fast and +0.116 ns at slow, TNS 0, with the SRAM branch
leading the engine flops by 0.30 ns at slow. Routed timing is not known yet.
