.. ----------------------------------------------------------------------------
.. r10_final_layout.rst: correlated RC and mouth rows, the final layout
.. ----------------------------------------------------------------------------

=============================================
R10 Correlated RC and mouth rows
=============================================

R10b is the layout of release 1.0. R10a joined the two changes that came out of
the findings on R08 (doc/design_review.rst, section 2): the flow's wire and
via RC fitted on the sign-off extraction (runs/rc_correlation.rst) and the
mouth bands made of blocked rows with the region fill balanced
(runs/congestion.rst, R09b). Neither change touched the RTL, the
constraints or the floorplan outline.

1. Flow
=======

R10a ran the whole flow from synthesis to GDS at commit aeb735a on 6
threads, and a fresh clone on 6 threads built the same routed DEF. Every stage after synthesis now times with parasitics that
agree with sign-off, so placement and the tree stage see about 0.4 ns less
slack than before and repair for it. Placement ended at +0.526 ns with ideal
clocks (R08 +0.332 on the old estimates), after resizing 4,316 cells.

The figures of R08, R10a and the final R10d compare as below. Setup and hold
are the worst ``func`` slack at the slow and the fast corner. R10d has the
placement of R10a (the placed DEF is equal), and differs from the tree stage
on (sections 2 and 3).

=========================================  ==============  ==============  ==============
Figure                                     R08 (2111075)   R10a (aeb735a)  R10d (c28be00)
=========================================  ==============  ==============  ==============
Placed utilization, core                   56.2 %          56.4 %          56.4 %
Placed utilization, engine regions         46.0-61.5 %     52.0-59.9 %     52.0-59.9 %
Engine tiles at 90 % or more (place)       7.8-11.2 %      below 1 %       below 1 %
Setup after the tree (ns)                  +0.329          +0.323          +0.056
Hold after the tree (ns)                   +0.100          +0.100          +0.100
Global-route overflow, tracks              1,461           1,313           1,277
Global-route overflow, gcell edges         1,116           988             975
Detailed route, first to last markers      2,695 to 0      3,533 to 0      3,120 to 0
Routed setup, flow's extraction (ns)       +0.166          +0.287          +0.014
Routed setup, sign-off parasitics (ns)     -0.284          +0.271          -0.001
Routed hold, flow's extraction (ns)        +0.069          +0.047          +0.046
Routed hold, sign-off parasitics (ns)      +0.046          +0.044          +0.046
ECO round 1, cells resized / buffers       34 / 1,923      109 / 1,683     40 / 1,420
ECO round 2, cells resized / buffers       12 / 224        23 / 195        47 / 267
Setup after both rounds, sign-off (ns)     +0.134          +0.269          +0.111
Hold after both rounds, sign-off (ns)      +0.060          +0.083          +0.059
=========================================  ==============  ==============  ==============

The worst setup of R10d before the ECO is the bound of one core period on
rst_core_n into the first synchroniser stage (section 2), which the first
ECO round met. Its worst register-to-register path is +0.22 ns on the flow's
extraction.

The density map of the R10a and R10d placement (doc/images/density_r10.png) shows the
channel mouths at low density with no full rim, and the engine rows at 60
to 80 %.

2. Shift hold on rst_core_n
===========================

The integration views' timing of R10a (``make handoff-checks``, on the
sign-off parasitics of the final layout) read shift-mode hold at -0.041 ns
at the fast corner and -0.018 ns at the typical one, on one endpoint:

::

    min_delay/hold group clk_core
    u_reset_sync.stage_1$_DFF_P_/D (sg13g2_sdfrbpq_2)    1.35    1.31   -0.04 (VIOLATED)

Shift mode times rst_core_n into the first synchroniser stage from the same
port budget as the functional mode (minimum input delay 0) with no hold
exception, while the functional constraints, which the flow repairs with,
declare hold on that port false. On R08 the path met shift hold by
0.033 ns by chance. The flow's view of the functional constraints now keeps
that hold check (5dd7bb1), and sign-off's functional mode keeps its
exception. R10b is the whole flow again from placement with that change.
Its hold repair put two buffers on the path, whose setup bound (one core
period from the port) then read -0.007 ns on the sign-off parasitics of the
routed layout, and +0.033 ns after the first ECO round.

3. SRAM clock lead
==================

CI on commit aeb735a failed the clock report of the routed R10a layout
(``make clock-report-final``), which wants every SRAM clock pin at least
0.15 ns (slow) and 0.05 ns (fast) ahead of the mean engine flop arrival:

::

    FAIL sram/slow   gen_bank[1].u_table_bank.u_table_sram.u_macro leads by 0.065 ns, less than 0.150
    FAIL sram/slow   gen_bank[9].u_table_bank.u_table_sram.u_macro leads by 0.059 ns, less than 0.150
    FAIL sram/fast   gen_bank[11].u_table_bank.u_table_sram.u_macro leads by -0.011 ns, less than 0.050
    CLOCK REPORT FAIL (5 items)

The branches themselves were not changed after the tree stage (same taps,
buffers and loads in the eco2 database), but their routed wires, timed on
the corrected extraction, arrived up to 0.21 ns (slow) and 0.13 ns (fast)
later than the placement estimate with which the taps were chosen. The same
report on the route stage of a layout with the corrected RC alone and R08's
floorplan failed bank 3 in the same way, so the loss comes with the
corrected extraction and not with the mouth rows. With the old extraction
(R08) the report read the routed leads close to those of the tree stage.
The tap target was raised to 0.5 ns at the tree stage for a lead of about
0.3 ns on the routed design (8189aa6), and R10c ran the flow again from the
tree. Its route stage still failed one bank:

::

    FAIL sram/slow   gen_bank[8].u_table_bank.u_table_sram.u_macro leads by 0.066 ns, less than 0.150
    FAIL sram/fast   gen_bank[8].u_table_bank.u_table_sram.u_macro leads by -0.045 ns, less than 0.050

Banks 6, 7 and 8 hung on one leaf net of the tree (clknet_leaf_37), which
then carried 1.5 mm of branch wire and three more buffer inputs. The
placement estimate gave bank 8 a lead of 0.365 ns at slow, the routed
extraction 0.066 ns. A tap now feeds one SRAM at most (c28be00), and R10d
ran the flow again from the tree.

With one SRAM a tap, the clock report of the routed R10d passes at both
stages (``make clock-report-final`` on eco2, and the same report on the
route stage). The leads at the slow corner run from 0.41 to 0.84 ns (mean
0.53 ns) and at the fast corner from 0.14 to 0.35 ns, more than the plan's
0.3 ns. The tree-stage repair met the setup of the SRAM inputs that the
larger lead takes away.

4. Global route
===============

Global routing of R10d still ends 1,277 tracks over the capacity that it
leaves to the detailed router, on 975 gcell edges, and detailed routing was
started from there, as in R08 (1,461 on 1,116). Every overflowing edge has
free physical tracks (0 edges short of tracks), and detailed routing
converged to no marker. The three attempts of runs/congestion.rst moved the
hot spot from the channel mouths to the lane 2 input pins on the notch's
west edge, where 220 pins on 220 um feed engine 3's north-east corner, and
the corrected RC took off another 140 to 300 tracks. The rule of starting
detailed routing only at zero overflow is not met.

::

    [INFO GRT-9038] Overflow: 1271 tracks on 969 gcell edges, 2 edges short of tracks.
    [INFO GRT-9038] Overflow: 1277 tracks on 975 gcell edges, 0 edges short of tracks.

5. Sign-off
===========

The record run of R10d (runs/clean_rebuilds.rst) ends as follows
(runs/excerpts/r10d_signoff.txt).

::

    SIGNOFF PASS drizzly_ptd: 30 passed; not applicable: frozen, rebuilt, levels, record

The worst slack of each mode and corner is given below in ns.

=========  ======  ==========  ==========
Mode       Corner  Setup       Hold
=========  ======  ==========  ==========
``func``   slow    +0.124      +0.263
``func``   typ     +1.473      +0.166
``func``   fast    +2.261      +0.096
``shift``  slow    +3.639      +0.263
``shift``  typ     +5.394      +0.143
``shift``  fast    +6.333      +0.066
=========  ======  ==========  ==========

TNS is 0 in every mode and corner. The static IR drop is 0.042 %
(0.50 mV) at 91.5 mW on the bench workload, the
standard-cell area 2.525 mm2 and the die 8,533,857.6 um2.

6. DRC with the extra rules
===========================

The deck with the kit's extra rules was run as a variant of its own
(``signoff run signoff/drizzly_ptd.toml --only drc -D decks=extra``), once
on the R08 GDS and once on the R10d GDS. The sign-off command splits the
extra rules into six groups of KLayout runs, each on one core. Both runs
lost their sign-off process to the machine's memory limit (47 GB), at 38
minutes on R08 and at 38 minutes on R10d, while a whole sign-off run and
layout runs shared the machine. Their KLayout runs went on and left the
results below, which the sign-off command never judged. Group 0 was then
stopped by hand after 80 minutes each time, to free memory for the next
whole sign-off run.

======  ==========================================  ================  ================
Group   Rules                                       R08               R10d
======  ==========================================  ================  ================
1       LU.a                                        0 markers         0 markers
2       LU.d                                        0 markers         0 markers
3       LU.d1                                       0 markers         0 markers
4       LU.c, LU.c1                                 0 markers         0 markers
0       Activ, contact, metal, via and fill rules   stopped after     stopped after
                                                    80 minutes        80 minutes
5       the rest                                    not started       not started
======  ==========================================  ================  ================

The extra rules are therefore not signed off. A run of its own, with the
machine to itself, needs more than 80 minutes for group 0 alone and about
20 GB. The signed configuration runs the main rules, as a release of over
10,000 cells does.
