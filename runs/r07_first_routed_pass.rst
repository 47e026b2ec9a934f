.. ----------------------------------------------------------------------------
.. r07_first_routed_pass.rst: first pass to GDS and whole sign-off runs
.. ----------------------------------------------------------------------------

===========================================
R07 First routed pass and sign-off runs
===========================================

The placed design of R05 and the tree of R06 went through detailed routing,
the ECO on sign-off parasitics, fill and the GDS merge, and through whole
``signoff run`` passes in ``func`` and ``shift`` at every corner. The flow
runs from synthesis to GDS in about 25 minutes on 8 threads, of which the
two extractions of the sign-off command take 10 (detailed routing itself
takes under a minute).

1. Routing
==========

The first detailed route (R07-1, e94bfea with the route stage's first
version) left 661 router markers, every one a short between a notch pin and
the notch, which the router takes for an obstruction. The notch pins now
stand 0.21 um back from it (7a8ac99), and every later route has no marker.

Repair on the global routes had resized the clock-tree stage's hold cells
away for setup (2,809 ends then missed hold, and 3,182 hold cells later
failed to legalize), which left -3.27 ns after routing. The stage now repairs
only slew, load and fanout on global routes, and setup and hold on the
extracted routes after detailed routing, with the fences removed first, since
the repair's cells join none (one round had failed on four hold cells that
found no room, DPL-0036).

SRAM inputs and the gates that SRAM outputs drive get antenna diodes, since
the SRAM abstract carries no antenna values. Placed before the global-route
repair, 721 of them were buffered away from their pins; they now go in after
it, and again after each later repair, and the stage reports the SRAM inputs
left without one (0 in every run since).

The global route is not clean: the router stops once every gcell edge has
free physical tracks, and at that point 2,533 tracks on 1,913 edges lie over
the adjusted capacity (the share kept for the detailed router), most near the
input strip's port buffers and the channel mouths (R07b; 416 before every port
got a buffer). Detailed routing then converged from 3,377 markers to none in
14 rounds, in 48 s. Lower adjustments, 100 congestion rounds, keeping to the
tracks, wider or harder mouth bands and bands removed before legalization all
left 173 to 500 tracks over; the density map below shows the rims of full
rows that legalization leaves round the emptied mouth bands.

.. image:: ../doc/images/density_placed.png

2. Sign-off parasitics and the ECO
==================================

A partial sign-off (``make route-checks``) of the first clean route passed
placement, grid, antenna, macros, routing, corners, constraints, exceptions,
clocks and sdc, and failed:

::

    FAIL  electrical   14 of 19 items passed
            fail port_buffers: 198 ports meet logic with no buffer or pad between
    FAIL  slack        37 of 42 items passed
            fail setup/func/slow_1p08V_125C: -0.45689 ns, gen_engine[4].u_frame_buffer.hold_data[409]
                 to gen_engine[5]...dphi_is[10]; 9 of 43283 endpoints miss
            fail hold/func/fast_1p32V_m40C: -0.05878 ns, seg_data[604] to u_seg_input.word_data[604]

The router's own extraction had read that path at +0.043 ns. Sign-off
extracts with the kit's rules and couplings and scales capacitance by 1.12 at
the slow corner and 0.88 at the fast one; on its parasitics the layout tool
reads -0.458 ns, as sign-off does. Every port now gets a buffer before global
placement, and an ECO stage repairs limits, setup and hold on the sign-off
command's SPEF of each corner, lays and routes what changed, and mends
antennas.

3. Whole sign-off runs
======================

R07a (673a0c4, one ECO round) was the first whole run:

::

    PASS  lock design bench coverage size placement structure grid antenna macros
          crossings equiv mutants gatesim parasitics corners power rtl ir
          exceptions constrained clocks sdc routing lvs drc goals
    FAIL  electrical   18 of 19 items passed
            fail port_buffers: 5 ports meet logic with no buffer or pad between:
                 scan_in[13], scan_in[15], scan_in[3], scan_in[7], scan_in[8]
    FAIL  slack        41 of 42 items passed
            fail setup/func/slow_1p08V_125C: -0.62127 ns, gen_engine[5].u_pair_engine.slot[3]
                 to gen_engine[5]...gen_pair[5]...dphi_is[9]; 6 of 43283 endpoints miss, by 3.076 ns in all
    SIGNOFF FAIL drizzly_ptd (not signed off): 27 passed; failed: slack, electrical
    (2275 s)

The failing paths ran through cells that the ECO had added, whose new nets it
had timed on estimates; the scan inputs had no loads when the ports were
buffered, and stitching joined five of them straight to their first flops.
The ECO now buffers such inputs, keeps 0.10 ns of setup in hand and runs a
second round on the sign-off parasitics of the first (7ad524c). On the second
round's input, sign-off parasitics read -0.076 ns, which the first round had
estimated.

R07b (7ad524c, two ECO rounds) is the run of record:

::

    PASS  lock design bench coverage size placement structure grid antenna macros
          crossings equiv mutants gatesim parasitics electrical corners power rtl ir
          exceptions clocks constrained sdc routing lvs drc goals
    FAIL  slack        41 of 42 items passed
            fail setup/func/slow_1p08V_125C: -0.49846 ns, gen_engine[5].u_pair_engine.slot[2]
                 to gen_engine[5]...gen_pair[5]...dphi_is[10]; 7 of 43283 endpoints miss, by 2.23 ns in all
    SIGNOFF FAIL drizzly_ptd (not signed off): 28 passed; failed: slack
    (2320 s, written to runs/signoff.csv with --record)

=========================  =============  =============  =============
Slack (ns)                 slow           typical        fast
=========================  =============  =============  =============
``func`` setup             -0.498         +1.820         +2.504
``func`` hold              +0.161         +0.132         +0.072
``shift`` setup            +1.305         +3.778         +5.083
``shift`` hold             +0.161         +0.132         +0.072
=========================  =============  =============  =============

Other figures of the run: 112,707 synthesized cells (103,329 logic, 20,807
flops), 146,823 placed cells of 2.497 mm2, wire 15.8 m with 1.39 million
vias, no router or DRC marker, power 89.1 mW at 127.2 MHz on the bench
workload (clock 18.1 mW, SRAMs 2.1 mW), IR drop 0.048 % (0.57 mV) with the
block fed over its TopMetal1 pins, clock latency 2.49 ns and skew 0.42 ns at
slow, port skew 0.25 ns.

The seven failing ends are dphi_is bits of pair units 4 and 5 of engine 5.
Their path starts at the engine's slot select, which runs up the middle
channel to gates that the region assignment put in the top row, beside
engine 4's candidates that they select, and comes back down, about 1.2 mm in
all; the assignment counts cut nets and leaves out nets of over 16 pins, so
the select's net does not count. A third ECO round on R07b's parasitics,
tried outside the flow, gained 0.07 ns by its own estimate with the flow's
0.10 ns of margin and a higher price put on area, and 0.13 ns with 0.7 ns of
margin; the layout tool judged further steps not worth their area. The
item stands in signoff/pending. R07c (0a01b9e) is the same layout run again
with that list (runs/excerpts/r07c_signoff.txt, 2,216 s):

::

    OPEN  slack        41 of 42 items passed
    PASS  record       17 of 17 items passed
    SIGNOFF OPEN drizzly_ptd (not signed off): 29 passed; open: slack;
          not applicable: frozen, rebuilt, levels, faults

R08 (runs/r08_region_tie_break.rst) removes the cause in the region
assignment, and the pending row with it.

4. Own checks of the routed design
==================================

R07b's layout, with the commands of the Makefile (excerpts in
runs/excerpts/):

=====================================  ==========================================================
Check                                  Result
=====================================  ==========================================================
make equiv-routed                      routed netlist equivalent to the RTL (scan_en held at 0,
                                       scan_out left out), 38 s
make reset-x-final                     RESET PASS: 146 core and 98 AHB control outputs checked,
                                       none unknown after either reset
make clock-report-final                CLOCK REPORT PASS: SRAM clocks lead the engine flops by
                                       0.31 ns on average at slow (least 0.225), at least 0.126 ns
                                       at fast; port registers within 0.12 ns of the mean
DR-9 rule on the routed netlist        dr9:sram_input_reset PASS, 552 registers, none on a reset
                                       net (floorplan check run on the final database)
make sram-timing                       read path +0.638 ns at slow, +5.066 ns at fast; SRAM-input
                                       hold +0.280 ns at slow, +0.079 ns at fast (sign-off
                                       parasitics of R07b)
=====================================  ==========================================================

The floorplan check's placement items do not apply to the routed database:
its region bounds are for the placed design (the engines reach 62.9 to
65.6 % after the tree and the ECO, core 58.7 %), the fences are removed
before repair on extracted routes, and its wire-layer item fails there,
because this session cannot read wire shapes.
