.. ----------------------------------------------------------------------------
.. r08_region_tie_break.rst: region assignment ties follow the output's loads
.. ----------------------------------------------------------------------------

===========================================
R08 Region ties follow the output's loads
===========================================

R07b failed sign-off setup by 0.498 ns on seven dphi_is bits of pair units 4
and 5 of engine 5. The gates that select engine 4's candidates for those
units stood in the top row: the region refinement moves a gate only where it
cuts fewer nets, and for these gates both regions cut two, so the gate stayed
where the vote had put it. Engine 5's slot select then ran up the middle
channel to them and came back, about 1.2 mm.

1. Change
=========

On a tie, a gate now joins the region that holds most loads of its output
(2111075, flow/floorplan.tcl). The refinement moved 1,543 gates in four
passes (752 before), and the nets that span regions fell from 4,403 to
4,083. The gate of the R07b path now stands in engine 5.

2. Results
==========

The whole flow ran again from the floorplan, 20 minutes on 8 threads, and
was reproduced in a fresh clone by CI.

=====================================  ==================  ==================
Figure                                 R07b (7ad524c)      R08 (2111075)
=====================================  ==================  ==================
Placed WNS, ideal clocks (ns)          --                  +0.332
Placed utilization, core / engines     56.2 % / 46-61 %    56.2 % / 46-61.5 %
Setup after the tree, slow (ns)        -0.277              +0.329
Hold after the tree, fast (ns)         +0.033              +0.100
Global-route overflow (route stage)    2,533 tracks        1,461 tracks
Detailed route, first to last markers  3,377 to 0          2,695 to 0
Routed setup, own extraction (ns)      +0.280              +0.166
Sign-off parasitics before ECO 1 (ns)  -0.163              -0.284
Sign-off parasitics before ECO 2 (ns)  -0.076              +0.134
=====================================  ==================  ==================

Overflow counts tracks over the capacity that global routing leaves to the
detailed router; every overflowing edge still has free physical tracks.

3. Whole sign-off run
=====================

R08 (2111075, runs/excerpts/r08_signoff.txt, 2,271 s, written to
runs/signoff.csv with ``--record``):

::

    PASS  lock design bench coverage size placement structure grid antenna macros
          crossings equiv mutants parasitics electrical slack corners gatesim power
          exceptions constrained clocks sdc rtl ir routing lvs drc goals
    N/A   frozen rebuilt levels faults record
    SIGNOFF PASS drizzly_ptd: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

=========================  =============  =============  =============
Slack (ns)                 slow           typical        fast
=========================  =============  =============  =============
``func`` setup             +0.135         +1.719         +2.439
``func`` hold              +0.205         +0.131         +0.059
``shift`` setup            +2.412         +4.636         +5.885
``shift`` hold             +0.068         +0.046         +0.033
=========================  =============  =============  =============

TNS is 0 in every mode at every corner. Other figures: 112,707 synthesized
cells (103,329 logic, 20,807 flops), 145,863 placed cells of 2.504 mm2,
wire 15.2 m with 1.34 million vias, no router or DRC marker (kit main rules;
the extra rules are left out, as at a release of this size), power 88.7 mW at
127.2 MHz on the bench workload (clock 18.6 mW, SRAMs 2.1 mW), IR drop
0.043 % (0.52 mV) with the block fed over its TopMetal1 pins, clock latency
2.70 ns, skew 0.43 ns and slew 63 ps at slow, port skew 0.26 ns. The record
check was not compared in this run, since ``--record`` wrote the figures.

4. Own checks
=============

=====================================  ==========================================================
Check                                  Result (R08 layout)
=====================================  ==========================================================
make equiv-routed                      routed netlist equivalent to the RTL
make reset-x-final                     RESET PASS: 146 core and 98 AHB control outputs checked,
                                       none unknown after either reset
make clock-report-final                CLOCK REPORT PASS: SRAM clocks lead the engine flops by
                                       0.36 ns on average at slow (least 0.310), at least 0.108 ns
                                       at fast; port registers within 0.03 ns of the mean
DR-9 rule on the routed netlist        dr9:sram_input_reset PASS, 552 registers, none on a reset
                                       net
make sram-timing                       read path +0.626 ns at slow, +5.013 ns at fast; SRAM-input
                                       hold +0.309 ns at slow, +0.098 ns at fast
Utilization after tree and ECO         core 58.7 %, engines 49.4 to 65.8 % (floorplan check on
                                       the final database; its bounds are for placement)
=====================================  ==========================================================

Excerpts are in runs/excerpts/r08_*.txt.
