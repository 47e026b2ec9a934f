.. ----------------------------------------------------------------------------
.. r04_first_clock_tree.rst: first clock tree on the resized die
.. ----------------------------------------------------------------------------

=========================
R04 First clock tree
=========================

The clock tree stage ran on the placement of the resized die (commit
9b95ecc) with both corners loaded, cluster size 8 and a skew bound
of 0.15 ns. The twelve SRAM clock pins were taken off ``clk_core`` before the
tree and each hung on its own buffer from the tap that lands nearest 0.3 ns
ahead of the mean register arrival. The constraints were then read again with
the tree built, and setup and hold were repaired. The clock report gives the
arrivals below (ns).

========  ======  ===========  ======  ======  ======  =========
Clock     Corner  Group        Pins    Mean    Skew    Mean off
========  ======  ===========  ======  ======  ======  =========
clk_core  slow    SRAM clock   12      2.340   0.106   -0.303
clk_core  slow    seg inputs   635     2.709   0.146   +0.065
clk_core  slow    trk outputs  98      2.653   0.023   +0.010
clk_core  slow    engines      18,144  2.639   0.201   -0.004
clk_core  fast    SRAM clock   12      1.218   0.118   -0.140
clk_core  fast    engines      18,144  1.356   0.244   -0.001
hclk      slow    AHB          87      0.391   0.005   0.000
========  ======  ===========  ======  ======  ======  =========

The SRAM branch leads the engine flops by 0.24 to 0.31 ns at the slow corner,
as the plan asks. Timing after repair did not close: setup WNS -0.718 ns
(TNS -1.8 ns) at slow, hold WNS -0.217 ns (TNS -39.5 ns) at fast. Hold repair
inserted 784 buffers and then found no free row space for more, and the
misses lie on the A_DIN and A_ADDR pins of the SRAMs, whose rows are held
sparse by the halo and the channel-mouth bands. Space for hold cells beside the
SRAM pin edges is the next change to the placement.
