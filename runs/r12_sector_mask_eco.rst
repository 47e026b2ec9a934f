.. ----------------------------------------------------------------------------
.. r12_sector_mask_eco.rst: the sector mask patched into the 1.0 layout
.. ----------------------------------------------------------------------------

=========================================
R12 Sector mask ECO on the 1.0 layout
=========================================

R12 patches SECTOR_MASK (interface specification, section 2.1) into the
routed 1.0 database, R10d, without rebuilding it (block plan, section 10).
R12f, on commit 639220b, is the layout of release 1.1. R12a to R12e are the
attempts that led to it; each was stopped by the finding named in its row.

1. Cones
========

The patched RTL (``make eco-src``) was synthesized with the 1.0 script. It
differs from 1.0 in the registers below, found by comparing each register's
next state in both netlists on 8,192 random patterns (``make eco-cones``,
build/r11/cones/report.txt). The 18 registers whose change only a rare
address shows are named from the RTL change.

=======================================  =========  ======================
Registers                                Count      How found
=======================================  =========  ======================
Hold copy valid bits                     120        by value
``u_core_regs.rdata[11:0]``              12         named
``u_ahb_slave`` state, ``req``,          6          named
``hreadyout``, ``hresp``
``u_core_regs.sector_mask[11:0]``        12         added
=======================================  =========  ======================

Their cones need 356 gates that no 1.0 net carries, 124 of them ``nor2b``
cells of the hold copies. 356 1.0 nets are reused, and 68 nets of the old
cones that read address bits 4 to 2 are withheld from reuse. The patched
netlist, before and after the repair rounds, is proved equal to the patched
RTL (equivalence checker, scan held off).

2. Attempts
===========

The attempts are listed below. Setup is the worst ``func`` slack at the slow
corner on sign-off parasitics, read by the repair round that follows (round 2
reads round 1's result).

=====  ========  ==================================================  ===============  =========================
Run    Commit    Placement of the copied gates                       Setup (ns)       Stopped by
=====  ========  ==================================================  ===============  =========================
R12a   d8e6136   median of every pin on their nets                   not repaired     DR-24 (a hold gate 5.06
                                                                                      mm from its flop); 30
                                                                                      nets with partial
                                                                                      parasitics (new names
                                                                                      without escapes)
R12b   bb1ac2b   beside the register driven, else median of          -1.78 after      copied read mux at
                 drivers and loads                                   both rounds      medians, repair stuck
R12c   5bd98da   median of the registers reached                     +0.118           DR-27 (``haddr[3]``,
                                                                     (sign-off)       ``haddr[4]`` without
                                                                                      port buffer)
R12d   --        as R12c, ports not reused                           -0.985 after     DR-26 (1.0 read paths
                                                                     round 1          of bits 31 to 12)
R12e   --        median of input drivers, isolation buffers          -2.89 after      copied paths slow
                                                                     round 1
R12f   639220b   median of the registers reached, isolation          +0.114 after     --
                 buffers                                             round 1
=====  ========  ==================================================  ===============  =========================

R12d and R12e were not committed. In R12d the cone copy no longer joined
logic to the ports, and the read-enable nets of the banks then took new loads
far from their drivers, which the rounds may not resize. R12f gives every
such load a buffer beside the 1.0 driver (216 buffers) and keeps the copied
cones at their registers.

3. Result
=========

The figures of R12f are given below against the 1.0 layout, R10d. Slack is
from the sign-off command on the final layouts, R10d from its record run.
The 1.1 figures are those of ``signoff run --only`` on the routed 1.1 layout
of commit 639220b, run before the record run of section 5.

=========================================  ==========================  ==========================
Figure                                     R10d (1.0)                  R12f (1.1)
=========================================  ==========================  ==========================
``func`` setup, slow / typ / fast (ns)     +0.124 / +1.473 / +2.261    +0.119 / +1.470 / +2.260
``func`` hold, slow / typ / fast (ns)      +0.263 / +0.166 / +0.096    +0.264 / +0.167 / +0.097
``shift`` setup, slow / typ / fast (ns)    +3.639 / +5.394 / +6.333    +3.199 / +5.135 / +6.169
``shift`` hold, slow / typ / fast (ns)     +0.263 / +0.143 / +0.066    +0.264 / +0.145 / +0.068
TNS, every mode and corner                 0                           0
Cells added / removed / moved              --                          907 / 199 / 0
Cells resized                              --                          0
Nets rerouted (sign-off frozen check)      --                          2,622
Router markers, antenna violations         0, 0                        0, 0
=========================================  ==========================  ==========================

The ``shift`` setup falls because the new read-mux cones of ``rdata[11:0]``
start at ``u_ahb_slave.req_addr``, which shift times at 25 MHz on both
clocks. The patch took about 1.5 minutes on 8 threads, and each round under
half a minute after its sign-off extraction of about 6 minutes.

The cells were added as below.

=====================================================  ======
Cells                                                  Count
=====================================================  ======
Cone gates                                             356
Mask registers                                         12
Buffers beside 1.0 drivers                             216
Repair round 1 (repeaters, resizing of new cells,      258
hold buffers)
Repair round 2                                         65
Total                                                  907
=====================================================  ======

4. What the router changed
==========================

``make eco-reroutes`` compares every net's wires in the final DEFs of R10d
and R12f (build/r11/final/reroutes.txt):

::

    cause                                      nets
    new net                                     907
    pins changed by the patch                   451
    pins changed by the repair rounds           215
    same pins, rerouted (clock)                  35
    same pins, rerouted (signal)                827
    removed with the swept cells                199
    changed in all                             2435

The patch changed the pins of 1,035 nets (451 of them 1.0 nets, the rest
new). Beyond them and the rounds' nets, the detailed router laid 827 1.0
signal nets and 35 clock nets anew with their pins unchanged, around the new
cells and wires, as it does on any incremental route. The clock tree keeps
its cells, places and sinks, apart from the 12 new sinks (frozen check,
clock_tree). The sign-off frozen check counts 2,622 rerouted nets, which
includes the nets of the swept cells.

5. Clock of the mask registers
==============================

Each mask register took the nearest ``clknet_leaf_*_clk_core`` net with
fewer than 8 sinks. Six of them went to ``clknet_leaf_23_clk_core``, which
also drives further buffers of the tree and arrives 0.92 ns before the mean
register arrival at the slow corner (1.949 against 2.873 ns). The clock skew
over all registers that sign-off reports rose from 0.287 ns (R10d) to 1.116
ns, and the ``shift`` port skew of ``clk_core`` is 0.924 ns, within its bound
of 1.2 ns; every slack check passes, and the early clock only gives the mask
paths to the hold copies more time. Choosing leaves that drive registers
alone, at the mean arrival, is the fix. It was not made, because the ECO
and its sign-off runs would have had to be repeated.

6. Sign-off
===========

The whole sign-off run of the 1.1 configuration on R12f (R13, the record
run) and the release runs from a fresh clone (R14) are in
runs/clean_rebuilds.rst, section 5.
