.. ----------------------------------------------------------------------------
.. r24_release_2_1.rst: the 2.1 layouts, runs R24a to R24c
.. ----------------------------------------------------------------------------

======================================
R24 Release 2.1 laid out from RTL
======================================

R24 lays out the 2.1 RTL (ID revision 0x04) with the full flow on the 2.0
outline, pins, power grid, constraints, spare clusters and revision cells,
with every channel edge on the site grid (block plan, section 12). R24c, on
commit cc842e4, is the layout of release 2.1. The runs before it are listed
with what stopped each. Every run used 8 threads for synthesis and layout,
in one build folder, one run at a time.

1. Runs
=======

Setup and hold are the flow's ``func`` figures after the second ECO round,
on the sign-off parasitics of the first. Overflow is that of the route
stage's global route, counted against the capacity that it leaves to the
detailed router. Skew is the clock report's over every ``clk_core``
register at the slow corner on the routed layout (flow extraction).

=====  ========  ================  ================  ==========  ===========================================
Run    Commit    Setup / hold      Overflow          Skew (ns)   Stopped by
                 (ns)              (tracks, edges)
=====  ========  ================  ================  ==========  ===========================================
R20e   ea61ff9   +0.392 / +0.079   2,641 on 1,589    0.392       the layout of release 2.0, for comparison
R24a   14a560b   +0.051 / +0.052   2,236 on 1,471    --          overflow at 2.0's corner, and the worst
                                                                 ``shift`` path of 2.0 unchanged (sections
                                                                 3 and 4)
R24b   f5631e5   +0.270 / +0.078   1,070 on 774      0.266       lane 0 and 1 input buffers still in
                                                                 engine 3's corner (section 3)
R24c   cc842e4   +0.584 / +0.063   716 on 584        0.362       --; the layout of release 2.1
=====  ========  ================  ================  ==========  ===========================================

R24a's worst ``func`` path is the 2.0 one, ``rst_core_n`` to the first
reset synchronizer stage, which the hold repair of ``shift`` pads; it was at
+0.05 ns there and at +0.27 ns in R24b. R24a's clock report was not kept: a
later ``make`` in the same folder redid its tree stage after a settings
change and was stopped. Every run ended detailed routing with no router
marker and no antenna violation. The repair stages added 5,889 hold buffers
in R24b and 5,750 in R24c, against 4,921 in R20e; the cause was not traced.

2. Row ends
===========

The channel edges of the block plan, section 12.2, put every blockage edge
that ends a row on the 0.48 um site grid. The floorplan check's ``rows``
items give, on the 2.0 layout of R21 (the CI clone of d1c599c, whose final
DEF is R21's) and on the 2.1 layouts:

==============  ============================  ========================  ========================
Item            2.0 (R21, placed and final)   R24a to R24c, placed      R24a to R24c, final
==============  ============================  ========================  ========================
``rows:grid``   FAIL, 421 row ends at 6       PASS, 1,318 rows          PASS
                edges off the grid
``rows:ends``   FAIL, 12 pairs, 964.80 below  PASS, 679 open runs       PASS
                and 964.32 above
``rows:rails``  FAIL, 8 gaps 964.32 to        PASS, 334 VSS rails       PASS
                964.80 on VSS rails
``rows:fill``   N/A placed; PASS final        N/A                       PASS
==============  ============================  ========================  ========================

The eight VSS-rail gaps of 2.0 lie at y 260.82, 283.50, 306.18, 328.86,
1236.06, 1258.74, 1281.42 and 1304.10 um; the last two are the places of
R23's ``pSD.b`` markers. The four other pairs of ``rows:ends`` are on VDD
rails (y 2207.52 to 2275.56 um), where the implants stand 0.36 um apart
(DR-38). The planted fault that moves the busy channel's 30 mouth-band
blockages back to 964.64 um gives ``rows:grid`` 42 row ends at 1 edge,
the same 12 pairs and, on the final copy, ``rows:fill`` 42 rows.

3. Overflow at engine 3's north-east corner
===========================================

1.0 (77b3d4c, rebuilt to the tree stage), 2.0 (R20e's tree stage) and R24a
were routed globally at the tree stage with the route stage's settings
(``flow/groute_cts.tcl``); 1.0 and 2.0 gave the route-stage totals of their
records. The Metal2 vertical guide edges in x 2000 to 2300, y 1600 to
1800 um were counted by what the net serves:

=================================================  ======  ======  ======
Nets in the corner                                 1.0     2.0     R24a
=================================================  ======  ======  ======
Engine 3's own logic                               2,676   2,921   2,737
Lane 0 and 1 port nets (pins on the notch's south  5       489     504
edge)
Lane 2 port nets, buffer chains, register outputs  830     1,338   860
Other (ring links, top row and strip into E3)      1,512   1,539   1,546
Clock                                              225     160     205
Mask logic                                         0       59      38
Scan                                               20      17      28
Spare-cluster tie nets                             0       5       7
Total                                              5,268   6,528   5,925
=================================================  ======  ======  ======

What 2.0 added in the corner is small: the spare cluster there holds 192 um2
and its tie nets cross 5 edges, the mask logic 34 to 73, and the clock
less than 1.0's. With every port-corner row open again (R24a's commit) the
corner read 980 tracks against 892, so the blocked rows do not cause it
either. The addition common to every 2.x run is the lane 0 and 1 port nets:
53 to 62 of their input buffers stood at x 2150 to 2244, y 1665 to 1745 um,
in engine 3's corner (2 in 1.0). Their pins are at x 2680 to 2900 um on the
notch's south edge and their registers at the west end of the input strip,
but global placement left the buffers over engine 3's box, so they joined
engine 3's fence and legalization took them up into its free top rows. Each
port net then climbed 150 to 230 um into the corner and back. Since cc842e4
an input port's buffer joins the fence of the cells that it drives; in R24c
none of the lane 0 and 1 port nets has a cell in the corner (44 in R24b, 53
in R20e).

R24b's change (section 4) also took cross-die wires out of the corner: the
region refinement had left read-mux gates of the register block in the
input strip, and their wires ran from the top row down through the corner.
The route stage's worst areas were:

=====  ===========  ===============================================================
Run    Overflow     Worst areas (um), tracks (vertical)
=====  ===========  ===============================================================
R20e   2,641        x 2100-2200, y 1600-1700: 501 (492); x 2000-2100, y 1600-1700:
                    447 (353); x 2000-2100, y 1700-1800: 330 (85)
R24a   2,236        x 2100-2200, y 1600-1700: 353 (343); x 2000-2100, y 1600-1700:
                    206 (142); x 2200-2300, y 1600-1700: 176 (176)
R24b   1,070        x 2100-2200, y 1600-1700: 195 (194); x 2000-2100, y 1600-1700:
                    105 (90); x 2200-2300, y 1600-1700: 88 (88)
R24c   716          x 2000-2100, y 1600-1700: 46 (42); x 2100-2200, y 1100-1200: 39
                    (39); x 2300-2400, y 1200-1300: 39 (39)
=====  ===========  ===============================================================

R24c's global route is under 1.0's (1,277) with Metal2 holding 500 of the
716 tracks; its tightest area, (2044.8, 1195.2) to (2073.6, 1224.0) um, is
at 114 % of what detailed routing can fill, and 0.7 % of the die is above
100 %. Every edge over its adjusted capacity has free physical tracks. What
is left lies in the input strip above the east channel of the lower SRAM
row, which was already 1.0's second area. Zero overflow is not reached, so
the rule of starting detailed routing at zero overflow is still not met.

4. Worst ``shift`` path
=======================

The worst ``shift`` setup path of 2.0, ``u_ahb_slave.req_addr[2]`` through
the read mux to ``u_core_regs.rdata[0]`` under the one-core-period bound,
took 6.825 ns at slow on sign-off parasitics (+0.696 ns). The bound is in
both modes' constraints, so placement and repair saw it. Two read-mux gates
(``_136307_`` o21ai_1 and its feeder ``_135942_``) stood at (2256, 1506) um
in the input strip, 2.5 mm from their other inputs and load in the top row:
the o21ai has one input from a register of the strip, the region vote put it
there, its feeder followed, and refinement moved one gate at a time, so
neither gained alone. The estimates read those wires 0.9 to 1.2 ns fast, the
tree stage's sizing then took the inverters on them down (inv_16 to inv_8,
inv_4 to inv_2) on 1.6 ns of estimated slack, and the ECO rounds saw 0.70 ns
and left them.

Since f5631e5 a gate that gains nothing alone is tried with the gates that
feed it alone. The nets spanning regions fell from 4,088 to 4,028, both
gates stand in the top row, and the path needs no repeater. On a copy of
2.0's flow with the change, routed and on sign-off parasitics, the path took
2.992 ns (+4.527 ns). R24b and R24c have the change.

5. Clock tree and SRAM lead
===========================

The clock report on the routed layout of R24c (flow extraction) gives, by
group at slow:

=====================  ========  ========  ========  ========
Group (slow)           Min (ns)  Mean      Max       Skew
=====================  ========  ========  ========  ========
all ``clk_core``       2.417     2.517     2.778     0.362
sram                   1.935     2.022     2.185     0.250
engine                 2.417     2.509     2.751     0.334
seg_in, trk_out        2.477     2.606     2.704     0.195
=====================  ========  ========  ========  ========

The SRAM lead is 0.324 / 0.487 / 0.574 ns at slow (least, mean, most) and
0.120 / 0.217 / 0.272 ns at fast, inside the window of the block plan,
section 12.5 (0.15 to 1.00 ns at slow, at least 0.05 ns at fast). SRAM
timing on R24c's sign-off parasitics: read path +0.650 ns slow and +5.030
ns fast, SRAM input setup +3.488 ns at slow, SRAM input hold +0.284 ns slow
and +0.102 ns fast.

The floorplan check on R24c passes on the placed and on the final database,
with the farthest standard cell 139.5 um from a spare cluster (bound 150 um).

The repair stages of R24c insert 5,750 hold buffers, against 4,921 in 2.0.
To find why, 2.0 was built again from 2fd2957 in a fresh clone up to its
final database (4 threads), which gave R20e's count exactly, and the two
builds were compared stage by stage, by endpoint and on the fast-corner
paths of the second ECO round's sign-off parasitics. The counts by stage
are given below.

==============================  ======  ======
Stage                           2.0     2.1
==============================  ======  ======
Clock tree, repair              687     970
Route, repair                   3,397   3,331
ECO round 1                     692     1,253
ECO round 2                     145     196
Total                           4,921   5,750
==============================  ======  ======

The growth is in data inputs (1,974 to 2,922 cells, all stages with the
clock tree's delay pads), while scan inputs (3,129 to 3,029) and SRAM pins
(525 to 510) hardly change. It sits in the frame buffers of engines 1, 3
and 4 (362 to 894, 230 to 559 and 922 to 1,588) and in the lane 0 and 1
segment inputs (608 to 895), and the frame buffers of engines 0, 2 and 5
need fewer. Data delay does not explain it: the hold-copy paths take about
0.14 ns without their buffers in both builds, and the segment inputs' port
to register delays are unchanged. The skew between launch and capture
does. At the fast corner the clock of the hold copy (``u_gate_hold``) now
arrives 0.090 to 0.124 ns after that of the fill copy (``u_gate_fill``) in
engines 1, 3 and 4, against -0.007 to +0.079 ns in 2.0, and the buffers per
hold-copy endpoint follow that skew (engine 4's upper half: 0.037 to 0.152
ns, 0.58 to 3.09 cells). Over the whole design, the register paths with
more than 0.10 ns of skew rose from 1,652 to 2,623.

The 2.1 clock tree is built of a different kind from the same settings and
layout tool version: 4,121 cells, 3,621 of them inverters, 17 to 21 deep, where
2.0's has 3,778 buffers and no inverter, 12 to 14 deep; the clock-tree
stage also warns that the paths to two registers differ by 18 cells. To
find the change that brought it, the flow of the commits between the two
releases was run to the clock-tree stage in fresh clones (4 threads each).
The clock-tree cells and the hold buffers of that stage's repair are given
below.

==========  ===============================================  ===============  =====
Commit      Change                                           Tree cells       Hold
==========  ===============================================  ===============  =====
2fd2957     release 2.0                                      3,797 buffers    687
0e78828     channel edges on the site grid                   3,766 buffers    847
14a560b     revision 0x04 (R24a)                             3,616 buffers    1,748
f5631e5     grouped region refinement (R24b)                 3,649 buffers    867
cc842e4     port buffers in their loads' fence (R24c)        516 buffers,     970
                                                             3,621 inverters
==========  ===============================================  ===============  =====

Only cc842e4 gives the inverter tree. It changes the fence of the lane 0
and 1 input buffers, and so the placement around them, while the tree
stage's script and settings are unchanged. Why the tree builder then
chooses inverters was not found. Slack before the
clock-tree repair was not measured, since no database is saved there.

6. Sign-off figures
===================

R24c was rebuilt three times in a fresh clone with an empty build folder by
``make -j4 signoff SIGNOFF_FLAGS=--record PNR_THREADS=8 SYNTH_THREADS=8``,
nothing else running on the machine but where noted:

=====  ========  =====================================================================
Run    Commit    Outcome
=====  ========  =====================================================================
R25    cc842e4   SIGNOFF FAIL, 29 passed; failed: faults (one entry's build, below).
                 The first attempt was stopped by the kernel for memory with the
                 deck run R26 beside it (the two took about 47 GB); the whole run
                 was run again in the same clone with ``SIGNOFF_FLAGS="--record -j
                 2"`` (2 h 53 min, largest process 15.3 GB)
R27    3a68706   SIGNOFF PASS, 29 passed; not applicable: lock, frozen, rebuilt,
                 levels, record. The clone stood where the locked limits were not
                 beside it, so the lock check compared nothing and was not
                 applicable; 53 min 53 s in all, largest process 17.2 GB
R28    3a68706   SIGNOFF PASS, 30 passed; not applicable: frozen, rebuilt, levels,
                 record; the lock check compared the locked limits; 52 min 12 s
                 in all, largest process 17.5 GB
=====  ========  =====================================================================

In R27 and R28 every own check passed (floorplan check on the placed and
the routed database with the row ends and spare figures, scan shift of 16
chains and 20,819 flops, four-state reset, clock report, equivalence of the
routed netlist with the RTL, SRAM timing, the bench-side checks, the view
checks and every self-test), and the faults check caught all 9 entries
(570 s in R27, 538 s in R28). The final DEF of R27 and R28 is byte-equal,
with the sha256 (98ca920ce62d...) of R25's and of the layout that the deck
run R26 checked,
their merged GDS differs only in the time stamps of its library and
structure records, and
their runs/signoff.csv is the same, figure for figure, as R25's
(runs/excerpts/r28_signoff.txt). The figures below are R28's, against those
of 2.0 (R21):

======================================  ==========================  ==========================
Figure                                  2.1 (R28)                   2.0 (R21)
======================================  ==========================  ==========================
``func`` setup, slow / typ / fast (ns)  +0.589 / +1.794 / +2.467    +0.394 / +1.766 / +2.469
``func`` hold, slow / typ / fast (ns)   +0.212 / +0.155 / +0.064    +0.305 / +0.190 / +0.079
``shift`` setup, slow / typ / fast      +3.505 / +5.281 / +6.251    +0.700 / +3.229 / +4.704
``shift`` hold, slow / typ / fast       +0.212 / +0.137 / +0.064    +0.305 / +0.178 / +0.079
TNS, every mode and corner              0                           0
Standard-cell area (um2)                2,521,660                   2,539,449
Cells placed                            148,634                     147,847
Power on the bench workload (mW)        89.2                        93.2
Static IR drop                          0.055 % (0.66 mV, VDD)      0.047 % (0.57 mV, VDD)
Clock skew, all registers (ns)          0.358                       0.399
Clock latency, mean at slow (ns)        2.525                       2.478
Port register skew, slow (ns)           0.189 ``func``, 0.224       0.136 (shift)
                                        ``shift``
DRC (main rules, 590), router, LVS      0, 0, pass                  0, 0, pass
Coverage, lines / branches (%)          98.98 / 98.72               98.98 / 98.72
Mutants, all / control                  29 of 30, 19 of 20          29 of 30, 19 of 20
Faults check                            9 of 9                      8 of 8
======================================  ==========================  ==========================

Synthesis gave 112,562 cells (103,274 logic cells, 9,278 buffers, 10 ties;
20,819 flops, 89 clock gates). The worst ``func`` setup at slow is +0.589 ns and the worst ``shift`` setup
+3.505 ns: the crossing path from ``req_addr`` to ``rdata[0]`` of 2.0
(+0.700 ns) is gone with the read-mux gates back in the top row. The worst
fast-corner hold is +0.064 ns (2.0: +0.079). The rtl check leaves 136 of
65,997 compare points to random cycles.

R25 failed one item of the faults check: the build of the entry
``reset_x_unreset_output`` (``tests/reset_x/untie_reset.py``) followed the
port ``trk_valid`` back through one buffer only, and in R24c a hold buffer
stands behind the output buffer, so no fault was planted and the entry
counted as an error. The script now follows the whole buffer chain (commit
952c9eb), and in R27 and R28 the entry is caught with X on ``trk_valid``.
runs/signoff.csv holds R28's figures, written by a record run of main's
configuration.

7. Extra-rule DRC, release run and CI
=====================================

The deck with the kit's extra rules ran on R24c's GDS (``make drc-extra``,
run R26, with the record run R25 beside it): 862 rules, no marker, ``pSD.b`` and
``pSD.k`` included, in 2 h 57 min, largest process 7.8 GB
(runs/excerpts/r26_drc_extra.txt). The group that holds the implant rules
took 9,484 s, against 9,069 s alone on the 2.0 GDS.

The release run R29 ran ``signoff run signoff/drizzly_ptd.toml --release``
in R28's clone, advanced to the release commit 6aa480e (documents only), so
that no stage was rebuilt. It ended ``SIGNOFF PASS drizzly_ptd: 31 passed;
not applicable: frozen, rebuilt, levels``, with the record check passing 17
of 17 against runs/signoff.csv and the faults check catching 9 of 9, in 34
min 46 s, largest process 17.8 GB; a placement run of another clone ran
beside its first 9 minutes (runs/excerpts/r29_release.txt).

CI was then timed alone (run R30): a fresh clone of 6aa480e with an empty
build folder ran ``.ci/run`` with an empty ``HOME`` and nothing else on the
machine. Its step ``make -j4 -Otarget test`` passed in 1,839 s; the whole
script took 30 min 39 s (largest process 6.7 GB), 39 s over the aim of 30
minutes, against 50.4 minutes for 2.0 alone. The layout reached its final
database after 958 s, about 9 minutes of it in the two ECO rounds' sign-off
extractions, and the routed sign-off checks took 878 s after it, of which
383 s went to their own extraction and the router DRC check ended 420 s
later (doc/verification.rst, section 6). The landing CI run of 3a68706,
on the landing machine, passed in 3,678 s.
