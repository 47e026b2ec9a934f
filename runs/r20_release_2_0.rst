.. ----------------------------------------------------------------------------
.. r20_release_2_0.rst: the 2.0 layouts, runs R20nc and R20a to R20e
.. ----------------------------------------------------------------------------

=======================================
R20 Release 2.0 laid out from RTL
=======================================

R20 lays out the 2.0 RTL (sector mask rolled in, revision tie cells, spare
cells; block plan, section 11) with the full flow on the 1.0 outline,
floorplan, pins, power grid and constraints. R20e, on commit ea61ff9, is the
layout of release 2.0. The runs before it are listed with what stopped each.
Every run used 8 threads for synthesis and layout. R20a and R20b ran on one
machine, R20c to R20e on its replacement; R20c was run on both, with the same
figures up to the stage where the first was stopped.

1. Runs
=======

Setup and hold are the flow's ``func`` figures at the stage named: ``route``
on the flow's own extraction, ``eco`` after the two rounds on the sign-off
parasitics (the flow's last timing). Overflow is that of the route stage's
global route, counted against the capacity that it leaves to the detailed
router. Skew is the clock report's over every ``clk_core`` register at the
slow corner (``all``), at the tree stage and on the routed layout.

=====  ===========  ==========  ================  ================  ============  =======================================
Run    Commit       Stage       Setup / hold      Overflow          Skew (ns)     Stopped by
                                (ns)              (tracks, edges)   tree, routed
=====  ===========  ==========  ================  ================  ============  =======================================
R20nc  --           groute-cts  --                2,319 on 1,164    --            engine 3's north-east corner without
                                                  (tree stage)                    its blocked rows (section 3)
R20a   76e6a51      sign-off    +0.117 / +0.090   1,750 on 949      --, 0.433     floorplan check on the routed layout:
                    subset      (sign-off)                          (sign-off)    spares:reach 155.0 um (section 2)
R20b   b625a86      route       +0.312 / +0.085   2,130 on 1,294    --, 0.617     clock report: bank 10's SRAM lead
                                                                                  0.109 ns, under 0.15 (section 4)
R20c   030c6f2      eco         +0.290 / +0.090   2,264 on 1,380    0.405, 0.500  bank 1's capture branch 0.35 ns late
                                                                                  (section 4); kept as the fallback
R20d   --           cts         --                --                0.489, --     every far clock gate moved: the whole
                                                                                  tree rebalanced for the worse
R20e   ea61ff9      eco         +0.392 / +0.079   2,641 on 1,589    0.281, 0.392  --; the layout of release 2.0
=====  ===========  ==========  ================  ================  ============  =======================================

R20nc and R20d were not committed: R20nc is 76e6a51 with
``port_corner_bands`` set empty, R20d is 030c6f2 with every clock gate
farther than 100 um from its registers moved to them (75 of 89). Every
routed run ended detailed routing with no router marker and no antenna
violation.

2. Spare cells
==============

The spare-cell stage (block plan, section 11.3) placed 132 clusters and the
revision cluster in every run: 2,120 cells, 25,445 um2, by region engine_0
18, engine_1 21, engine_2 21, engine_3 18, engine_5 18, input_strip 12 and
top_row 24 clusters. By kind: 264 ``sg13g2_nand2_1``, 264 ``sg13g2_nor2_1``,
264 ``sg13g2_inv_1``, 132 each of ``sg13g2_a22oi_1``, ``sg13g2_o21ai_1``,
``sg13g2_mux2_1``, ``sg13g2_buf_4`` and ``sg13g2_sdfrbpq_1``, 528
``sg13g2_tielo`` and 132 ``sg13g2_tiehi`` in the grid clusters, and four of
each tie in the revision cluster. The floorplan check on the placed layout
gave a largest distance from a standard cell to its nearest cluster of
138.3 um on R20a and 135.5 um on R20e.

On R20a the check on the routed layout failed (spares:reach 155.0 um, at
``input270``): the legalizations after placement (tree, repair, ECO rounds)
had moved engine 3's north-east cluster 19 um west out of its crowded
corner. From b625a86 on the spare cells are fixed once placement ends, and
the routed check read 135.5 um on R20b and 136.0 um on R20e. With one
cluster removed (the planted fault of the floorplan check's self-test and of
the sign-off fault entry) the check fails at 188.3 um.

3. Overflow at engine 3's north-east corner
===========================================

The one further attempt at the 1.0 overflow (block plan, section 11.6) blocks
one row in three of engine 3's port corner (x 2089 to 2244 um, y 1520 to
1675 um) for placement and legalization, so that E3's own gates move west
and the 220 lane 2 port nets with their buffers, hold cells and diodes stand
at about 60 % there. On the same commit, the tree stage routed globally with
the route stage's settings (``make groute-cts``) gave:

========================  ====================  =========================================
Run                       Overflow (tracks)     Worst areas
========================  ====================  =========================================
R20nc, no blocked rows    2,319 (1,164 gcells)  x 2100-2200, y 1600-1700 vertical first
R20a, one row in three    1,983                 x 2100-2200, y 1600-1700 vertical 464;
                                                x 2000-2100, y 1700-1800 horizontal 389
========================  ====================  =========================================

The blocked rows took 336 tracks (14 %) off that stage's overflow. The route
stage's global route then varied with the tree from run to run (1,750 to
2,641 tracks, table of section 1), always above 1.0's 1,277. On R20e its
worst areas are still that corner: Metal2 vertical at x 2100 to 2200, y
1600 to 1700 um (495 tracks), x 2000 to 2100 (369) and x 2200 to 2300 (262),
and horizontal at x 2000 to 2100, y 1700 to 1800 (221); Metal2 holds 1,758
of the 2,641 tracks. The tightest area, (2030, 1728) to (2059, 1757) um, is
at 124 % of what detailed routing can fill, and 1.2 % of the die is above
100 %; every edge over its adjusted capacity has free physical tracks.
Detailed routing converged from it to no marker in every run. What remains
is the vertical demand of the lane 2 port nets through the mouth of the
upper row's east channel, which blocked rows below the mouth band do not
change; the rule of starting detailed routing only at zero overflow is not
met.

4. Clock tree
=============

The mask registers are sinks of the ``clk_core`` tree like every other
register in 2.0, so 1.1's six registers on an early leaf are gone. Two tree
faults were found and fixed on the way:

- R20b: the SRAM clock pins are hung on taps of the built tree at the tree
  stage. Legalization then moved the tap buffer of bank 10's 774 um branch,
  which arrived 0.3 ns later than judged, and its lead fell to 0.109 ns at
  slow, under the clock report's 0.15 ns. From 030c6f2 each candidate tap
  is judged after legalization, and a branch that misses its target by more
  than 0.10 ns is hung again: on R20c bank 10 went from 1.994 to 1.705 ns.
- R20c: bank 1's capture clock gate stood at x 190 um, by its enable logic,
  with its 64 capture registers, fixed along the SRAM edge, about x 820 um;
  the gated branch under it arrived 0.35 ns after the mean register, and the
  skew over all registers was 0.405 ns at the tree stage and 0.500 ns
  routed. From ea61ff9, a clock gate whose registers are all fixed is moved
  to their centre before the tree is built when it stands over 100 um away
  (7 of the 12 capture gates on R20e). Moving every gate over 100 um from its
  registers (R20d, 75 of 89) made the tree builder rebalance the whole tree,
  and the skew rose to 0.489 ns.

On R20e the clock report gives, at the tree stage and routed:

=====================  ========  ========  ========  ========
Figure (ns)            Tree,     Routed,   Tree,     Routed,
                       slow      slow      fast      fast
=====================  ========  ========  ========  ========
Mean register arrival  2.456     2.465     1.059     1.084
Skew, all registers    0.281     0.392     0.128     0.191
Skew, engine group     0.281     0.392     0.120     0.150
SRAM lead, least       0.475     0.463     0.193     0.162
SRAM lead, mean        0.529     0.529     0.226     0.224
SRAM lead, most        0.564     0.603     0.260     0.273
=====================  ========  ========  ========  ========

The SRAM lead is reported against the plan's 0.3 ns (block plan, section
6): it is 0.16 to 0.30 ns more at slow, as in 1.0 (0.41 to 0.84 ns), and
the clock report's least lead of 0.15 ns at slow and 0.05 ns at fast is
met. The latest registers of the routed layout are engine 0's fill copy
(``gen_fill_b``, 2.748 ns at slow against the mean of 2.465), behind its
own clock gate, whose registers are not fixed and which therefore stays by
its enable logic. Sign-off's clock check reads a skew of 0.399 ns over all
registers (record run R21), against 0.287 in 1.0 and 1.116 in 1.1.

5. Sign-off figures
===================

R20e was rebuilt in a fresh clone of ea61ff9 with an empty build folder by
``make -j4 signoff SIGNOFF_FLAGS=--record PNR_THREADS=8 SYNTH_THREADS=8``
(record run R21; 2 h 1 min for flow, own checks and the whole run; largest
process 17.8 GB). Its routed and final DEFs are byte-equal to those of the
working build. Every own check passed (floorplan check on the placed and
the routed database with the spare figures, scan shift of 16 chains and
20,819 flops, four-state reset, clock report, equivalence of the routed
netlist with the RTL, SRAM timing), and the whole run ended ``SIGNOFF PASS
drizzly_ptd: 30 passed; not applicable: frozen, rebuilt, levels, record``
(runs/excerpts/r21_signoff.txt). Its figures against those of 1.1 (R13):

======================================  ==========================  ==========================
Figure                                  2.0 (R21)                   1.1 (R13)
======================================  ==========================  ==========================
``func`` setup, slow / typ / fast (ns)  +0.394 / +1.766 / +2.469    +0.119 / +1.470 / +2.260
``func`` hold, slow / typ / fast (ns)   +0.305 / +0.190 / +0.079    +0.264 / +0.167 / +0.097
``shift`` setup, slow / typ / fast      +0.700 / +3.229 / +4.704    +3.199 / +5.135 / +6.169
``shift`` hold, slow / typ / fast       +0.305 / +0.178 / +0.079    +0.264 / +0.145 / +0.068
TNS, every mode and corner              0                           0
Standard-cell area (um2)                2,539,449                   2,531,658
Cells placed                            147,847                     --
Power on the bench workload (mW)        93.2                        91.9
Static IR drop                          0.047 % (0.57 mV, VDD)      0.042 %
Clock skew, all registers (ns)          0.399                       1.116
Clock latency, mean at slow (ns)        2.478                       --
Port register skew (ns)                 0.136 (shift, slow)         0.924 (shift)
DRC (main rules, 590), router, LVS      0, 0, pass                  0, 0, pass
Coverage, lines / branches (%)          98.98 / 98.72               99.0 / 98.7
Mutants, all / control                  29 of 30, 19 of 20          29 of 30, 19 of 20
Faults check                            8 of 8                      not applicable
======================================  ==========================  ==========================

Synthesis gave 112,554 cells (103,406 logic cells, 9,138 buffers, 10 ties;
20,819 flops, 89 clock gates). The worst ``func`` setup at slow is a core
path (``u_core_regs.tbl_req``), and at typical and fast the one-period
bound of ``rst_core_n`` to its synchronizer. The worst ``shift`` setup is
the one-period bound between the clocks from ``u_ahb_slave.req_addr[2]``
through the register read mux to ``u_core_regs.rdata[0]`` (6.8 ns of 7.861
at slow): the read mux is synthesized and placed anew with the rest of the
design, and repair leaves this path with positive slack alone, with weak
cells on long wires (an ``o21ai_1`` and an ``inv_2`` of about 1.5 ns each;
1.1's worst shift path also started at ``req_addr`` and kept 3.2 ns). The worst fast-corner hold is a scan input of engine 4's
fill copy. The rtl check leaves 135 of 65,997 compare points to random cycles.

6. Release run, extra-rule DRC and CI time
==========================================

The release run R22, ``signoff run signoff/drizzly_ptd.toml --release``,
ran on commit 2fd2957 (this record and runs/signoff.csv) in the clone of
R21, with no stage rebuilt, in 1 h 19 min (largest process 17.0 GB), with
CI's clone running beside its first 38 minutes. It ended ``SIGNOFF PASS
drizzly_ptd: 31 passed; not applicable: frozen, rebuilt, levels``, its record
check 17 of 17 against R21's figures and its faults check 8 of 8
(runs/excerpts/r22_release.txt).

CI: a fresh clone of a1fcad9 (flow of ea61ff9; later commits change documents
only) passed ``.ci/run`` with an empty ``HOME`` in 3,930 s (65.5 minutes),
against the aim of 30. It ran beside R21's fault check for its first 24
minutes and beside R22 from its 27th minute, so the figure is not CI's time
alone, which was not measured. The layout reached the merged GDS after 35
minutes of it. A second fresh clone, of d1c599c (flow of ea61ff9; later
commits change documents only), ran ``.ci/run`` with an empty ``HOME`` and
nothing else on the machine: it passed in 3,026 s (50.4 minutes, largest
process 6.8 GB), 20 minutes over the aim, with the merged GDS after 28
minutes and its final DEF byte-equal to R21's.

The deck with the kit's extra rules, ``signoff run signoff/drizzly_ptd.toml
--only drc -D decks=extra`` (run R23), ran on the 2.0 GDS as the CI clone of
d1c599c built it (final DEF byte-equal to R21's), with no other run on the
machine. It FAILED: 2 markers of ``pSD.b`` (pSD space or notch, 0.31 um) at
(964.64, 1281.42) and (964.67, 1304.10) um, and no marker of any other of
its 862 rules (groups extra1 to extra5 clean, extra0 194 rules with the two
markers). It took 2 h 44 min (the drc check 9,790 s; group extra0 alone
9,069 s against 5,755 s on the 1.0 GDS), largest process 8.0 GB
(runs/excerpts/r23_drc_extra.txt). The main rules (590) stay clean.

Cause. Both markers lie on the west edge of the busy channel's mouth band,
x 964.64 um, which is not on the site grid (sites every 0.48 um from x 4.80,
so 964.32 and 964.80). West of it, the side band of the channel keeps other
rows open than the mouth band east of it, since it starts a capture depth
further from the channel; so 12 rows end at 964.32 where the row above or
below starts at 964.80, one site apart diagonally. A cell carries its
substrate-tap implant along the VSS rail 0.07 um past its right edge in most
masters, which leaves 0.34 um to the next row's implant; ``sg13g2_buf_8``
carries it 0.24 um and ``sg13g2_slgcp_1`` 0.30 um past, which leaves 0.17
and 0.11 um. Of the 12 corners, these two have such a cell at the row end
(a clock tree buffer, ``clkbuf_0__000848_``, and engine 5's clock gate
``u_gate_ws``); the other ten end in masters with the usual 0.07 um. The
channel edges and bands are those of 1.0 (unchanged since 77b3d4c), whose
extra-rule run found no marker, so no such cell stood at a corner there.

The fix, not made in 2.0 (design review DR-36): put the channel and band
edges on the site grid, or keep the side bands' open rows in phase with the
mouth band's, so that no row end meets another row's start diagonally. The
implant is a base layer, so a metal-only change cannot repair it; the 2.0
GDS keeps the two markers, and the deck with the extra rules is not part of
``make signoff``, CI or the release run.
