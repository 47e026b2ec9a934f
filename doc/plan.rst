.. ----------------------------------------------------------------------------
.. plan.rst: Drizzly-PTD block specification and plan
.. ----------------------------------------------------------------------------

=============================================
Drizzly-PTD transverse-momentum discriminator
=============================================

Drizzly-PTD pairs inner seeds with outer segments for the twelve azimuthal sectors
of the drift-chamber Level-1 track trigger. For every sector it reports how many
seeds pass each of four momentum thresholds, together with the sector's best
track. It is one flat block on IHP SG13G2, clocked at 127.2 MHz (7.861 ns), with
twelve RM_IHPSG13_1P_512x64_c2_bm_bist banks holding the momentum windows. The
pairing arithmetic follows the Track Correlator User Manual, sections 4.5 and
4.6. Ports, registers and the outcome of colliding requests are given in the
interface specification (doc/interface.rst). The findings of the plan's design
review and their fixes are listed in doc/design_review.rst.

1. Targets
==========

The block is built to the targets below, which are those of the block
implementation specification.

================================  ==============================================
Item                              Target
================================  ==============================================
Core clock ``clk_core``           127.2 MHz (7.861 ns) at slow, 1.08 V, 125 C
Fabric clock ``hclk``             50 MHz (20 ns), asynchronous to ``clk_core``
Uncertainty, setup / hold         0.24 / 0.05 ns (core), 0.6 / 0.05 ns (fabric)
Scan shift                        both clocks at 25 MHz (40 ns)
Segment input delay               2.75 ns
Sector output delay               3.9 ns (serializer across the die)
AHB-Lite input and output delay   9 ns of 20 ns
Latency                           exactly 14 core cycles, every frame
Throughput                        one frame every four core cycles
Outline                           L-shaped, 4:3 less a north-east notch of a
                                  third of the width and 40 % of the height,
                                  56 % starting utilization
Routing layers                    signals Metal1 to Metal5, grid Metal5 and
                                  TopMetal1, TopMetal2 left to the chip
Static IR drop                    3 % of the supply on each rail
================================  ==============================================

2. Function
===========

2.1 Frames
----------

A frame is four consecutive core cycles of ``seg_data[659:0]``, with
``seg_frame`` high on word 0. Word k (0 to 3) carries three sector lanes of 220
bits, and lane j (bits 220j+219 to 220j) holds sector 4j+k. A lane holds ten
22-bit segments: seed 0 in bits 21 to 0, seed 1, then outer segments 0 to 7,
which the receiver sends in ascending phi. The block does not check the order,
and sections 2.2 to 2.4 go by slot. A segment is {valid, quality[1:0],
phi[10:0], slope[7:0]}. Phi is local to its sector (2048 counts across it) and
the slope is signed. Quality 2 and 3 count as high, 0 and 1 as low.

A frame starts on a word with ``seg_frame`` high while processing is enabled
(CTRL.ENABLE). The three words that follow are words 1 to 3. A strobe in word 1,
2 or 3 abandons the frame in progress and counts one framing error, whatever
ENABLE is, and starts a new frame at that word only if processing is enabled.
Words without a strobe outside a frame are ignored, so frames may follow back to
back or with gaps. The enable is sampled with the strobe only, so clearing it
does not end a frame that has started.

2.2 Candidates
--------------

Engine e (0 to 5) serves sectors 2e and 2e+1. In slot s (0 to 3) it takes seed
(s mod 2) of sector 2e + s/2. A seed in sector S is paired with ``CANDIDATES``
outer segments: its own sector's eight and, from the left neighbour (S+11) mod 12
and the right neighbour (S+1) mod 12, those nearest the shared sector edge.
With K_L = (CANDIDATES - 8)/2 (integer division) and K_R = CANDIDATES - 8 - K_L,
the left list holds the K_L valid segments of the left neighbour with the
highest slot numbers and the right list the K_R valid segments of the right
neighbour with the lowest slot numbers, each in ascending slot order and filled
with invalid entries where the neighbour has fewer valid segments. The
candidate index runs through the left list, the own sector's slots 0 to 7, and
the right list. At ``CANDIDATES`` = 24 this is all 24 segments in slot order.

Choosing the nearest valid segments, rather than fixed slots, keeps a lone
segment next to the sector edge in reach whichever slot it was sent in. Fewer
candidates narrow the low-momentum reach only, and throughput stays at 24 seeds
per frame.

2.3 Pair arithmetic
-------------------

Following the Track Correlator User Manual, section 4.5, the phi difference is
inner minus outer:

    dphi = phi_seed - (phi_outer + offset)

with offset -2048 for the left neighbour, 0 for the own sector and +2048 for the
right neighbour. Dphi is a 13-bit signed value. The spacing ratio D is 16, 18 or
20 (CONFIG.RATIO 0, 1, 2; code 3 acts as 20) and the tolerance tol is 0 to 3
(CONFIG.TOL). The correlated slope is round(16 dphi / D), rounded half up. A
pair matches when both segments are valid and the correlated slope lies within
tol of the seed slope and of the outer slope. For a slope s this is

    D (2s - 2 tol - 1) <= 32 dphi < D (2s + 2 tol + 1)

which needs no divider and makes tol 0 an equality test as in the manual. The
pair's class is 0 when both qualities are high, 2 when both are low and 1
otherwise. Threshold t (0 to 3) passes when lo_t <= dphi <= hi_t, with 8-bit
signed bounds from the row of the seed sector's table addressed by seed
phi[10:2].

2.4 Ranking and sector summary
------------------------------

The best pair of a seed is the matched pair with the lowest class, then the
smallest abs(dphi), then the lowest candidate index. Between the two seeds of a
sector the best track is chosen by class, then abs(dphi), and seed 0 wins a full
tie. The candidate index takes no part in that choice.

Each sector gives one 32-bit word, {count3, count2, count1, count0, code[2:0],
phi[11:0], bend[8:0]}. Count t (2 bits) is the number of seeds whose best pair
passes threshold t. The code is the best track's class (0 HH, 1 HL, 2 LL), or 7
when no seed has a match. Track phi is 2 phi_seed - dphi, which is the sum of
inner phi and outer phi with its offset, saturated to 0 to 4095. Bend is dphi
saturated to -256 to 255. Phi and bend are 0 with code 7.

The four output words of a frame follow on consecutive cycles. Word k carries
sectors 3k, 3k+1 and 3k+2 in ``trk_data`` bits 31 to 0, 63 to 32 and 95 to 64.
``trk_valid`` is high for the four words and ``trk_first`` on word 0.

3. Units and pipeline
=====================

3.1 Units
---------

The RTL has one module per file. SRAMs, clock gates, synchronizers and the reset
synchronizer are used only through wrappers. The units are listed below.

=================  =====  =====================================================
Unit               Count  Contents
=================  =====  =====================================================
``seg_input``      1      input registers at the notch, word tracking,
                          framing-error count
``frame_buffer``   6      fill and hold copies of the engine's two sectors
``pair_engine``    6      candidate select, bank requests, pair units, ranker,
                          sector summary
``pair_unit``      6 x C  dphi, slope match, four window tests, rank key
``seed_ranker``    6      C to 1 selection in three register stages
``table_bank``     12     macro input registers, read-data capture register
``track_output``   1      result registers, four-word serializer
``ahb_slave``      1      AHB-Lite front end on ``hclk``, holding registers
``core_regs``      1      configuration and status, table access requests
``table_sram``     12     wrapper of RM_IHPSG13_1P_512x64_c2_bm_bist
``clock_gate``     --     wrapper of sg13g2_slgcp_1
``sync_2ff``       --     two-flop synchronizer
``reset_sync``     1      core reset synchronizer
=================  =====  =====================================================

3.2 Pipeline
------------

The pipeline is fixed. Edges are counted from the edge that samples word 3 of a
frame (edge 1), and slot s adds s to every engine edge. The stages are given
below.

====  =====  ==================================================================
Edge  Stage  Work
====  =====  ==================================================================
1     IN     input registers take word 3 (words 0 to 2 at edges -2 to 0)
2     FB     hold copy loads the frame (words 0 to 2 from the fill copy, word 3
             from the input registers), RATIO and TOL are captured for the
             frame, bank A's address register takes seed 0's row
3     IS     SRAM samples the seed's row, pair units register dphi and the
             candidate fields
4     PM     slope match registered, bank read data captured beside the macro
5     WS     bank select registered next to the pair units
6     WN     four window compares
7     R1     rank 24 to 6
8     R2     rank 6 to 2
9     R3     rank 2 to 1, seed result
10    SC     sector summary (sector 2e final at edge 11, 2e+1 at edge 13)
14    OUT    output word 0, words 1 to 3 at edges 15 to 17
====  =====  ==================================================================

The latency from the cycle of word 3 at the pins to the cycle of output word 0
at the pins is therefore exactly 14 core cycles for every frame. The hold copy
is read in cycles 2 to 5 and reloaded at edge 6 at the earliest, so back-to-back
frames never collide.

RATIO and TOL are captured once per frame at edge 2, with the hold copy, and
feed all four slots. A configuration write can therefore never split a frame
between two settings, and a change between back-to-back frames applies from the
first seed of the next frame.

4. Memories
===========

Each engine has bank A (sector 2e) and bank B (sector 2e+1), one
``table_sram`` each. A row is {hi3, lo3, hi2, lo2, hi1, lo1, hi0, lo0}, 8 bits
each, addressed by seed phi[10:2]. Bank A is read by slots 0 and 1 and bank B by
slots 2 and 3. The bank select sits after the capture register, so the SRAM read
path ends in a register with no logic in front of it. A_DLY is tied high and the
BIST pins are tied inactive. A_MEN is held low while ``scan_en`` is high.

Registers that drive macro inputs (A_MEN, A_WEN, A_REN, A_ADDR, A_DIN, A_BM and
the grant) have no asynchronous reset. Their enables are cleared synchronously,
and the core reset itself is synchronized on both edges (section 6), so a reset
never moves a macro input inside its hold window.

A table access uses a cycle in which its bank is not read by the engine, so it
waits at most two core cycles and never delays a frame. The 1024-deep address
map of the earlier plan is kept, so existing table images load unchanged.

5. Floorplan
============

5.1 Outline
-----------

The die is a 4:3 bounding box less a north-east notch of a third of its width
and 40 % of its height, which is left for the link receiver. It is sized so
that the block as first placed fills 56 % of the core. That block covers
4.14 mm2 (runs R02 and R03): 1.80 mm2 of SRAMs (12 x 784.48 x 191.34 um) and 2.34 mm2 of standard
cells, which is more than the 2.0 mm2 of the first estimate because of the
20,775 flops, their scan versions and the repair buffers (section 8.3). An
L-shaped core of 0.8667 W H at 56 % needs W H = 8.53 mm2, so the bounding box
is 3374.4 x 2529 um, the notch 1124.8 x 1011.6 um (x >= 2249.6, y >= 1517.4),
and the die 7.40 mm2. The core sits on the site grid inside a margin of about
5 um.

5.2 Regions
-----------

The SRAMs stand in three columns, each centred in a third of the width, with
left edges at x = 170.16, 1294.96 and 2419.76 um. Every pin edge faces the
engine that reads it, and a back-to-back pair is 382.68 um tall. Row boundaries
allow a 10 um halo. The channels are 320 um wide between the columns and
160 um at the west and east edges. After global placement they hold no cells,
so that their Metal2 and Metal4 tracks carry the ring links, the input lanes
and the result paths across the SRAM rows. The rows around each channel mouth
are held near 10 % density for the wires that turn out of it. Five rows in six
there are blocked outright, which placement and legalization honour alike,
and global routing leaves these bands out of the larger Metal2 reserve of
the regions (R09). A band behind the capture registers of every SRAM is held
to 45 % to leave room for the hold delay cells of its inputs (section 8.1).
The regions are listed below.

============  ==================  =================  ============================
Region        x (um)              y (um)             Contents
============  ==================  =================  ============================
S0 row        three columns       10 to 201.34       MX, pins up: sectors 0, 2, 4
R1            0 to 1124.8,        211 to 781         engines E0, E1,
              1124.8 to 2409.76                      ``track_output``
East column   2409.76 to 3374.4   211 to 940         engine E2, also 2249.6
                                                     to 2409.76 above 781
B1 row        west and middle     791 to 1173.68     lower R0, pins down: sectors
                                                     1, 3; upper MX, pins up:
                                                     sectors 10 (west), 6
B1 east       2419.76 to 3204.24  950 to 1141.34     R0, pins down: sector 5
Input strip   2249.6 to 3374.4    1151.34 to 1512    ``seg_input`` lanes 0 and 1
R2            0 to 1124.8,        1183.68 to 1754    engines E5, E3, lane 2
              1124.8 to 2244.48                      input registers at the
                                                     notch
B2 row        west and middle     1764 to 2146.68    lower R0, pins down: sectors
                                                     11 (west), 7; upper MX, pins
                                                     up: sectors 9 (west), 8
R3            0 to 2244.48        2156.68 to 2521.3  engine E4, ``ahb_slave`` and
                                                     ``core_regs`` west
============  ==================  =================  ============================

The ring E0, E1, E2, E3, E4, E5 runs through neighbouring regions, so every
link between sector neighbours, the wrap from sector 11 to sector 0 included,
crosses at most one SRAM row through a channel. The sector 5 bank stands low
in the east column, because E2 needs little of its 1.1 mm2 while lanes 0 and 1
need horizontal tracks under the notch on their way west, so the input strip
is 361 um tall. The top row R3 is 365 um tall,
because it carries the ring links to E3 and E5 along its length as well as E4.
Lane 2 enters on the lowest part of the notch's west edge, and its input
registers stand at the east end of R2, so that it reaches E5 along R2 and E4
through the east channel of the upper SRAM row. The longest wires are lane 0 from the notch to E0 (about 4.7 mm)
and the table write bus from ``core_regs`` to the sector 4 bank (about
5.1 mm). At about 0.45 ns/mm with repeaters at the slow corner both fit one
cycle.

5.3 Ports
---------

Segment inputs enter on the notch's two edges (``seg_frame`` and lane 2 on the
lowest 230 um of the west edge, lanes 0 and 1 on the south edge), sector outputs leave on the south
edge in the SRAM gaps, and AHB and scan ports are on the west edge. Port
registers sit next to their pins.

6. Clocks and resets
====================

``clk_core`` clocks everything but the AHB front end, and ``hclk`` clocks
``ahb_slave`` only. Every access from AHB to registers or tables crosses as one
four-phase handshake (interface specification, section 4). Crossing paths are
bounded by one core period with ``set_max_delay -ignore_clock_latency`` and have
no hold check.

``rst_core_n`` enters the reset synchronizer as data, so the core reset is
asserted and released synchronously to ``clk_core``, at the edges that the
interface specification, section 6, gives. Control registers feeding the macro
input registers (framing, slot control, table requests) therefore never change
between clock edges because of a reset. In ``shift`` the synchronizer passes the
pin. ``hresetn`` resets ``ahb_slave`` directly, and its release is timed against
``hclk`` within the AHB input budget, so the slave takes a transfer in the first
cycle after the reset.

The block is signed off as one flat level with no hardened partitions, so flat
timing across a hierarchy does not apply.

The SRAM clock pins hang on an early branch of the ``clk_core`` tree, 0.15 to
1.00 ns ahead of the engine flops at slow (section 12.5), which buys back
read-path margin and reduces hold buffering on the SRAM inputs. Port registers are clocked near the mean
arrival, since the port budgets count from it.

7. Test and clock gating
========================

Full scan uses 16 chains (``scan_in[15:0]``, ``scan_out[15:0]``). Chains 0 to 14
hold the ``clk_core`` flops and chain 15 the ``hclk`` flops. No chain crosses a
domain or ends on a synchronizer's first stage. Scan flops are swapped in after
the floorplan and stitched by location after global placement. In ``shift``,
``scan_en`` and ``test_mode`` are 1, both clocks run at 25 MHz from their pins,
and the clock gates are open through their test enable. In ``func`` both are 0.

Clock gates serve the fill copy (one per lane word), the hold copy (one per
engine), the engine stages (by slot valid), the capture registers (by read
issued) and the output registers.

8. Budgets
==========

8.1 SRAM read path
------------------

The slow-corner read path is budgeted below at 0.2 ns clock slew and 20 fF on
A_DOUT.

=====================================  ========
Item                                   ns
=====================================  ========
Period                                 7.861
Setup uncertainty                      0.240
A_DOUT delay (6.52) with 5 % derate    6.846
Capture setup (sg13g2_sdfrbpq_1)       0.31
Early SRAM clock after derates         +0.15
Left for A_DOUT wire and skew          0.61
=====================================  ========

Capture flops therefore sit within 100 um of their A_DOUT pins. At the slow
corner, with 0.1 to 0.2 ns of clock slew, A_ADDR needs 0.94 to 1.02 ns of hold
and A_DIN and A_BM 1.03 to 1.11 ns. That costs about 0.6 ns of delay on each of
about 1,700 macro inputs.

8.2 Size
--------

Each pair unit was planned at about 400 gates and 64 flops, and may come nearer
600 gates because the kit has no adder cells. ``CANDIDATES`` is set at the first
synthesis, within 12 to 24, to come nearest the specification's 110,000
instances, and the planned size is corrected, rather than the function cut, if 12
still leaves the block above it. The count and the choice are recorded in
section 8.3.

8.3 First synthesis
-------------------

The first full synthesis at the slow corner gave the counts below (run R01 in
runs/). Logic cells leave buffers and ties aside.

==========  ===========  ======  ===============
CANDIDATES  Logic cells  Flops   Cell area (mm2)
==========  ===========  ======  ===============
12          65,585       14,895  1.259
16          82,339       16,935  1.517
20          97,628       18,855  1.757
24          100,501      20,775  1.880
==========  ===========  ======  ===============

``CANDIDATES`` is therefore 24, the planned value, which comes nearest 110,000
instances. The pair units keep 71 flops each, so the block has 20,775 flops
rather than 18,000. With the SRAMs the synthesized block covers 3.68 mm2, which
is 50 % of the core at the floorplan. The scan flops (64 um2 in place of 49 um2)
add about 0.30 mm2 when they are swapped in after the floorplan, and placement
and repair bring the block to 4.14 mm2, the 56 % from which the outline of
section 5.1 is derived.

9. RTL freeze
=============

The RTL is frozen at commit 4f4d5df, its last change, which returned table
reads on one 32-bit bus. The first full pass to a routed layout (runs R07 and
R08) called for no further RTL change: its setup misses lay on long wires
that the ECO on sign-off parasitics closed, and on a path that the region
assignment sent out to the top row and back, which a change to the
assignment removed (R08, signed off). A later change to ``rtl/`` needs a
reason from a report, a review finding or a failing test, named in its
commit message.

Release 2.0 changes the RTL for two reasons. The 1.1 change (SECTOR_MASK,
interface specification, section 2.1) was made as an ECO on the 1.0
database and now enters the RTL, so that the next base layers carry it
without patched cones. And the review of 1.1 found that the base has no
spare cells and that ID's revision is fixed in logic, so a metal-only fix
could neither add a gate nor show its own revision: the revision byte now
comes from tie cells (section 11.2), and spares are added by the layout
(section 11.3). The RTL is frozen again for 2.0 at commit 0b23c41, which
took the mask in and added ``revision_code``; the bench and cases that
close the two 1.1 weaknesses followed at fb148c0 without an RTL change. The
2.0 layouts (runs R20a to R20e) called for no further RTL change.

Release 2.1 changes the RTL for one reason: a new set of base-layer masks
must read a new revision, so that a part built from it can be told from a
2.0 part. ID's revision byte goes from 0x03 to 0x04 in ``revision_code``
(section 12.3); nothing else in ``rtl/`` changes. The RTL is frozen for 2.1
at commit 14a560b, which made that change; the interface specification,
model, bench cases and testbench followed at aed6d1b and a4dcdaa without an
RTL change.

10. Release 1.1: sector mask ECO
================================

Release 1.1 adds SECTOR_MASK (interface specification, section 2.1) as a
functional ECO on the routed 1.0 database (layout R10d, release commit
77b3d4c). The 1.0 RTL, testbench and flow stay as they are, so that the 1.0
database still rebuilds byte for byte. The change is a patch in eco/ that is
applied to a copy (``make eco-src``, build/r11/src), and the layout is
patched from the 1.0 final database by the stages of flow/mask_eco.mk.

10.1 Where the mask acts
------------------------

The mask clears the valid bit of every segment of a masked sector as the
segment is written into the hold copy (``frame_buffer``, edge 2 of section
3.2). This is the edge at which RATIO and TOL are captured, so a frame takes
the mask that was set when it entered the hold copy, and frames already in the
hold copy keep theirs. Every later use of a segment reads its stored valid bit:
the seed's match enable, the candidate's match enable and the choice of the
left and right lists, which takes only valid segments. One gate a segment
therefore takes the sector out of its own seeds, its own candidates and both
neighbours' lists, across the wrap too, without a gate on the pair units'
paths. The fill copy and the table row of seed 0, which is read before the
hold copy loads, are left as they are, because a masked seed's table row is
never used.

10.2 Logic added and cones changed
----------------------------------

The change adds 12 registers (SECTOR_MASK, core domain, reset by the core
reset only, written like CONFIG) and changes the next state of the registers
below. The gate counts are those of the patched RTL's synthesis, copied into
the 1.0 netlist where no 1.0 net carries the same function
(build/r11/cones/report.txt).

==================================  =========  ========================================
Registers                           Count      Change
==================================  =========  ========================================
Hold copy valid bits                120        AND with the inverted mask bit (6
                                               engines, 2 sectors, 10 segments)
``u_core_regs.rdata[11:0]``         12         read mux gains 0x014, ID revision 0x02
``u_ahb_slave`` state, ``req``,     6          register window up to 0x017
``hreadyout``, ``hresp``
``u_core_regs.sector_mask[11:0]``   12 (new)   write decode of 0x014
==================================  =========  ========================================

The synthesized cones of these registers hold 356 gates that no 1.0 net
replaces: 120 of them are the hold copy gates, with the inverters of the mask
bits, and most of the rest rebuild the read mux of
bits 11 to 0, whose 1.0 version also merged the table read bus of all twelve
banks. The 1.0 gates that then drive nothing (199 cells) are removed. Among
them are 57 repeaters and 5 hold delay cells of 1.0, so the copied cones start
with long unbuffered wires (setup 13.8 ns short at the patch) and some of
1.0's hold repair gone, which the repair rounds of section 10.3 put back. A 1.0 net is reused for
a new one only if both carry the same values on 8,192 random patterns and read
the same registers and ports, and not at all where it reads address bits 4 to
2, whose decode the change alters, because a difference on a rare pattern can
hide from random values. The patched netlist is proved equal to the patched
RTL before it is routed, and again after the repair rounds.

10.3 Placement and timing
-------------------------

Each new gate is placed at the median of the registers that its output
reaches through new gates, so a gate that drives a register stands beside
it and a copied cone stands compact at its registers, with only its leaves
running long. Where a 1.0 net gets a new load more than 60 um from its
driver, that load hangs on a buffer of its own beside the driver, so the 1.0
net gains one short load. The 1.0 drivers are held in size, and without
these buffers a long new load on ``read_wait_2`` or on a bank's read enable
slowed the 1.0 read paths of bits 31 to 12 by up to 1 ns on sign-off
parasitics (DR-26). The gates are then legalized with every 1.0 cell
locked, so no 1.0 cell moves. The hold copy gates therefore stand beside the
hold copies in each engine's area, clear of the pair units, and the mask
registers stand beside CONFIG at the west end of the top row. Engine 3's
region is the fullest (66.9 % in 1.0), and there the legalizer puts some
gates up to 86 um from their hold flops. The patch stage fails if any gate
stands more than 100 um from the register that it drives (DR-24).

The mask registers feed the hold copies of all six engines. The longest of
these paths runs from ``core_regs`` at (505, 2219) um to engine 2's hold copy
at (3025, 919) um, 3.8 mm Manhattan, which at 0.45 ns/mm with repeaters is
about 1.7 ns of the 7.621 ns left after the setup uncertainty. The mask is
static in use, but it is timed as a full-cycle path with no exception, since
the frame boundary of section 10.1 depends on it. The copied read-mux cones
carry the long table read wires of 1.0 again, which the patch leaves
unbuffered; the two repair rounds on sign-off parasitics of 1.0 (section
6 of the R10 record) then repair slew, load, setup and hold with every 1.0
cell held in place and size, and only new buffers added.

10.4 Clock and scan
-------------------

Each new register takes its clock from the nearest leaf of the ``clk_core``
tree that has room under the fanout limit of 8, so the tree's buffers are
unchanged. The 12 registers are stitched into scan chain 11 ahead of CONFIG
bit 0, which they stand beside, so chain 11 grows from 1,381 to 1,393 flops
and stays on ``clk_core``.

10.5 Sign-off configuration
---------------------------

Release 1.1 is signed off by its own configuration (signoff/drizzly_ptd_eco.toml,
name drizzly_ptd-eco), which includes the same locked limits. It judges the
patched copy's RTL and bench, the resynthesized netlist (equiv) and the ECO
layout, and keeps pins, outline, placement and clock tree frozen against the
1.0 final database, with the removed 1.0 cells and the added registers listed
as exceptions. Its goals bound the cells added, the cells moved (none) and
the nets rerouted. The cone alone cannot give them (DR-25), so they come from
the patch and both repair rounds, with 15 % above the figures for a changed
repair. The patch adds 368 cells of the cone, 12 registers among them, and
216 buffers that keep new loads off 1.0 nets (section 10.3).

================  =======  =======  =======  =======  =======
Figure            Patch    Round 1  Round 2  Total    Goal
================  =======  =======  =======  =======  =======
cells_added       584      258      65       907      1,050
cells_removed     199      0        0        199      230
cells_moved       0        0        0        0        0
nets_rerouted                                2,622    3,000
================  =======  =======  =======  =======  =======

The patch touches 1,035 nets, whose pins it changes, and the rounds add the
nets of their buffers; the router lays some 1.0 nets anew beside them
(runs/r12_sector_mask_eco.rst). The figures are those of the frozen check of the 1.1 configuration on the
final ECO layout.

11. Release 2.0: the mask in the RTL, revision cells and spare cells
====================================================================

Release 2.0 is the next base-layer tape-out of the block. It takes the 1.1
change into the RTL and is laid out again from RTL, with spare cells and a
revision code that a later metal-only ECO can change. Its function is that
of 1.1 with ID revision 0x03. Releases 1.0 (77b3d4c) and 1.1 (ec1dc48) stay
buildable from their own commits; the 1.1 patch, its sign-off
configuration and its ECO stages leave the main line once 2.0 builds
without them.

11.1 Roll-in
------------

The mask goes into ``core_regs`` (register 0x014, written like CONFIG,
reset by the core reset only), ``ahb_slave`` (register window up to
0x017), ``frame_buffer`` (one gate a segment at the hold-copy load, edge 2 of
section 3.2) and the top level, as the 1.1 patch wrote it (section 10.1). The
model and the testbench take the 1.1 additions, and the directed mask runs
(``mask_ring``, ``mask_inflight``, ``mask_regs``, ``mask_core_reset``,
``mask_ahb_reset``) join the bench's twelve slots. Two weaknesses that 1.1
listed are closed in the bench, not in the design:

- A mask taken some cycles late passed the bench, because the frame boundary
  was only exercised inside a window of about 14 cycles. The bench gains an
  assertion on every hold-copy load: the valid bits that the hold copy takes
  equal the fill copy's valid bits with the mask register's value at that
  edge cleared, sector by sector.
- An AHB reset that cuts off a SECTOR_MASK write gets a directed run with the
  outcome of the interface specification, section 6: a write that the core
  had not taken is not performed and the old mask stays in force; a write
  that the core had taken completes, and frames from the next hold-copy load
  use it. Both ends are driven and read back, and the frames after each are
  compared with the model.

Synthesis now maps the whole RTL, so the read mux, the decode and the hold
copy gates are optimized with the rest and none of the 1.1 isolation
buffers or copied cones remain.

11.2 Revision cells
-------------------

ID's revision byte (bits 7 to 0) comes from eight tie cells in a wrapper
module, ``revision_code``, one cell a bit: ``sg13g2_tiehi`` where the
revision has a 1 and ``sg13g2_tielo`` where it has a 0 (0x03: bits 1 and 0
high). The wrapper is instantiated in ``core_regs`` as ``u_revision``, its
cells are held through synthesis (dont-touch), and each cell drives only the
read-mux gate of its bit, so the value is not folded into the logic.
Bits 31 to 8 stay constants of the RTL (0x505444). Placement puts the eight
cells beside the read-mux gates that they drive, in the register block at
the west end of the top row, and a revision cluster of four ``sg13g2_tiehi``
and four ``sg13g2_tielo`` spares stands within 30 um of them. A metal-only
revision change moves the net of each changed bit from its own tie cell to a
spare of the other value: 0x03 to 0x04 changes bits 2, 1 and 0, three
reconnections inside the register block and no cell added.

11.3 Spare cells
----------------

The 1.1 ECO shows what a later change needs. Its cone held 356 gates: 124
two-input NOR with an inverted input, 51 AND-OR-INVERT (a22oi), 48
inverters, 24 OR-AND-INVERT (o21ai), 12 NAND2, 11 AND2, 10 a21oi, 9 NOR2 and
small counts of three- and four-input gates, besides 12 flops and 216
buffers that kept new loads off long nets (build/r11/cones/report.txt of
R12f). Most of it was the mask gate of each hold-copy valid bit (20 an
engine) and the rebuilt read mux; a metal-only change is a fix of a few
gates at one place. So each cluster holds a few gates of every kind that the
cone used most, one buffer to drive a long wire, and one flop:

====================  =====  ==================================================
Cell                  Count  Use
====================  =====  ==================================================
``sg13g2_nand2_1``    2      NAND, AND with an inverter
``sg13g2_nor2_1``     2      NOR, and with an inverter the NOR with an inverted
                             input that the 1.1 cone used most
``sg13g2_inv_1``      2      inversion
``sg13g2_a22oi_1``    1      mux and read-mux term
``sg13g2_o21ai_1``    1      OR-AND terms
``sg13g2_mux2_1``     1      select
``sg13g2_buf_4``      1      drive for a new long wire
``sg13g2_sdfrbpq_1``  1      register; scan type, so that an ECO that uses it
                             can also stitch it into a chain
``sg13g2_tielo``      4      ties the cluster's 26 inputs, at most 8 pins each
                             (Liberty's fanout limit)
``sg13g2_tiehi``      1      spare constant 1
====================  =====  ==================================================

That is 16 cells and 192.4 um2 a cluster. All inputs but the flop's clock
are tied low (the flop's D, scan data, scan enable and reset; the reset so
held keeps the flop still) and no output is connected. The flop's clock is
a sink of the ungated ``clk_core`` tree (DR-30). The gates and ties are
dont-touch, so repair neither sizes nor removes them. The flop is not,
since the tree builder stops on a dont-touch flop, and repair does not act
on cells whose outputs drive nothing.

Clusters stand on a grid over every fence region, which the stage finds by
querying the database's regions and their boxes, so the register block, the
input strip and every engine are covered. Each box gets n = ceil(width /
192 um) columns and m = ceil(height / 192 um) rows at the centres of equal
cells, so no point of a box lies further than 136 um from a grid point.
A grid point that falls in a mouth band, where one row in six is open, stays
in the band and takes its nearest open row, with the whole cluster (50.9 um)
on that row. Moving such a point out of the band moved it by up to 48.5 um
and left cells of R10d up to 166 um from a cluster (DR-28). All standard
cells of R10d stand inside the fence boxes (8 hold buffers stand up to
4.8 um outside them).

============  =================  ===========  ========
Region        Box (um)           Grid         Clusters
============  =================  ===========  ========
engine_0      1120.0 x 570.0     6 x 3        18
engine_1      1285.0 x 570.0     7 x 3        21
engine_2      959.8 x 729.0      5 x 4        20
              160.2 x 159.0      1 x 1        1
engine_3      1119.7 x 570.3     6 x 3        18
engine_5      1120.0 x 570.3     6 x 3        18
input_strip   1120.0 x 360.7     6 x 2        12
top_row       2239.7 x 364.6     12 x 2       24
============  =================  ===========  ========

That is 132 clusters, 2,112 cells and 25,400 um2, 1.0 % of 1.0's cell area
(2.525 mm2), plus the revision cluster's 8 cells. A region's fill rises by
0.4 to 0.6 points (engine 3, the fullest at 66.9 % routed in R10d, by 0.6).
A cluster's only wires are the tie nets inside it, on Metal1 and Metal2
within about 30 um, so it adds no wire across a region.

11.4 Placement stage and checks
-------------------------------

The spares are inserted by a scripted stage in placement, after global
placement and the scan stitching and before repair: the stage queries the
regions, computes the grid, creates each cluster's cells (named
``spare_<region>_b<box>_c<column>_r<row>_<cell>_<index>``), ties their
inputs, places them in two short rows centred on the grid point, or on one
open row in a mouth band, and lets legalization find their sites. Placement
and repair then work round them.

The floorplan check (``make check``, ``make check-final``) reports the
clusters and spare cells by kind and region, fails where a region has no
cluster, a cluster lacks a cell, a spare input is not tied or a spare output
drives a net, and reports the largest distance from a standard cell (its
centre) to the nearest cluster (the centre of its cells), failing above
150 um. The check is seen to fail once on a layout with one cluster removed
(a planted fault, also a sign-off fault entry).

11.5 Clock tree and scan with spares
------------------------------------

In R10d, 2,009 of the 2,826 clock leaves drive the fanout limit of 8 flops,
and the nearest ungated leaf with a free pin stood up to 152 um from a
cluster, through the vertical hot spot at engine 3's north-east corner
(DR-30). So the spare flops are sinks of the ungated ``clk_core`` tree from
the start: the tree builder gives each a leaf, and an ECO that puts one into
service changes only its data, reset and scan wires. The 132 sinks add
0.6 % to the tree's 20,819 flops.

The domain of the logic that a fix changes decides how a spare flop is
wired (DR-29). A ``clk_core`` fix under a clock gate moves the flop's clock
to a leaf behind that gate with a free pin, and takes the core reset and
the nearest chain of 0 to 14. An ``hclk`` fix (``ahb_slave`` only) moves the
clock to an ``hclk`` leaf, which beside the register block has free pins
within 10 um, and takes ``hresetn`` and chain 15. No chain may cross a
domain (section 7).

The spares are left out of the scan chains. Their data and scan inputs are
tied and their resets held, so they hold no state to test, and a chain
through them would only lengthen the shift. The chains stay those of
section 7 with the mask registers added by the stitching by location. An ECO
that uses a spare flop may stitch it into its domain's chain by metal (its
scan data and scan enable are pins of the cell).

11.6 Layout
-----------

The flow runs from the 2.0 RTL on the same outline (die goal 8,534,000 um2),
floorplan, pins, power grid and constraints, with every target of section 1
to be met again. The mask registers are sinks of the ``clk_core`` tree like
every other register, so the clock report's skew over all registers should
return near 1.0's 0.287 ns (1.1: 1.116 ns). The clock report gives the SRAM
clock lead at every corner against the 0.3 ns of section 6 (1.0: 0.41 to
0.84 ns at slow).

The global-route overflow of 1.0 (1,277 tracks) lies at engine 3's
north-east corner, where 220 ``seg_data`` pins of lane 2 enter on the
notch's west edge within 230 um, beside the mouth of the east channel of the
upper SRAM row. There each port net has an input buffer, may have hold delay
cells and has an input diode, and the lane 2 input registers sit with E3's
own logic. The overflow there is mostly vertical. In R10d the rows at x
2100 to 2244 um, y 1520 to 1674 um, below the mouth band, hold 90.5 % cells,
so pin access there takes the vertical tracks that the lane 2 wires into the
channel need. Placing the lane 2 registers in pin order, level with their
pins, does not fit: 71 of the pins lie level with the mouth band, whose 3
open rows hold 465 um of row against 1,193 um for the 71 registers (DR-31).
The further attempt at the cause therefore lowers the cell density of that
corner instead: one row in three there is blocked for placement and
legalization, as the mouth bands are, so E3's own gates move west and the
port cells stand at about 60 %. The run record gives the overflow before
and after, by area and direction, and what remains.

The outcome is in runs/r20_release_2_0.rst: the blocked rows took 14 % off
the tree stage's overflow on the same commit (2,319 to 1,983 tracks), but
the route stage of the release layout R20e still ends 2,641 tracks over, at
the same corner. Two tree faults found on the 2.0 layouts were fixed in the
tree stage: an SRAM branch whose tap moved in legalization is hung again,
and the SRAM capture clock gates move to their fixed registers before the
tree is built, which brought the skew over all registers from 0.405 to
0.281 ns at the tree stage.

11.7 Sign-off and release
-------------------------

signoff/drizzly_ptd.toml signs off 2.0 with the same locked limits and
its fault entries, one more for the spare check. The own checks of
``make signoff`` (scan shift through every chain, four-state reset, clock
report, SRAM timing, floorplan check with the spare figures, equivalence)
run ahead of the whole run. ``make handoff`` builds the 2.0 views and CI runs
the 2.0 flow and the view checks only. The README gives the commands that
rebuild 1.0 and 1.1 from their commits.

12. Release 2.1: every row end on the site grid
===============================================

Release 2.1 is the corrected base-layer tape-out of 2.0. Its GDS must be
clean under the kit's extra DRC rules, which the 2.0 GDS fails at two places
(run R23, DR-36). The function is that of 2.0 with ID revision 0x04, laid
out again from RTL on the same outline (die goal 8,534,000 um2) with the
same pins, power grid, constraints, spare clusters and revision cells, so
that the next job, a metal-only ECO on 2.1, finds the cells of section 11.
Releases 1.0 (77b3d4c), 1.1 (ec1dc48) and 2.0 (2fd2957) stay buildable from
their own commits.

12.1 Cause
----------

Every open site of a row holds a cell once fill is placed, so a row of cells
ends only where the row itself ends (core outline, SRAM halo) or where a hard
placement blockage starts: a channel, a blocked run of a mouth band or a
blocked row of engine 3's port corner. A blockage edge that lies off the
0.48 um site grid blocks the whole site that it cuts, so the cells end at
the site boundary beside it. In 2.0 the busy channel's west edge (964.64 um)
lies a third of a site off the grid, and its side band (844.64 to 964.64 um)
keeps other rows open than its mouth band (964.64 to 1284.96 um), because the
side band starts the depth of the capture rows further from the channel.
Where a row is open in the side band and its neighbour is open in the mouth
band, one row ends at 964.32 um and the next starts at 964.80 um, one site
apart diagonally.

Most masters carry their pSD implant 0.07 um past their left and right
edges, so two such row ends leave 0.34 um of the 0.31 um that ``pSD.b``
asks. Three masters carry it further. The overhangs below were measured on
the kit's cell GDS (layer pSD, 14/0) against each cell's LEF size by
flow/implant_overhang.py, which also prints the distance of section 12.2:

===========================  ==========  ==========  ===============================
Master                       Left (um)   Right (um)  Placed by the flow
===========================  ==========  ==========  ===============================
``sg13g2_slgcp_1``           0.30        0.30        clock gates (RTL instances)
``sg13g2_ebufn_2``           0.30        0.30        not in the netlist
``sg13g2_buf_8``             0.24        0.24        clock tree, scan enable tree
``sg13g2_buf_2``             0.07        0.16        repair
``sg13g2_decap_4``           0.16        0.07        not placed (no decap cells)
``sg13g2_a21o_2``            0.07        0.12        synthesis
every other master           0.07 to     0.07 to     fill, tie and spare cells
                             0.10        0.10        included
===========================  ==========  ==========  ===============================

At two of the twelve diagonal corners of 2.0 a ``buf_8`` (tree buffer
``clkbuf_0__000848_``) and an ``slgcp_1`` (engine 5's ``u_gate_ws``) end the
row, and the gaps left are 0.17 and 0.11 um.

12.2 Floorplan rule
-------------------

Every blockage edge that starts or ends a row lies on the site grid (x =
4.80 + k x 0.48 um). Along every VSS rail, the union of the open spans of the
two rows that share it has no gap under 0.96 um and no piece under two sites.
Each master's tap implant spans 0.18 um either side of its VSS edge, so the
two rows' implants meet along that rail, while across a VDD rail the PMOS
implants stand 0.36 um apart at any x (DR-38). The distance is derived from
the rule and the largest overhang that any master can bring to a row end,
since fill places every master there in some layout:

  0.31 (``pSD.b``) + 0.30 + 0.30 = 0.91 um, rounded up to whole sites: 0.96 um

A piece of one site leaves a tap implant of 0.62 x 0.36 = 0.223 um2 with
``fill_1``, under the 0.25 um2 of ``pSD.k``. Rows that end and start at the
same site leave no gap, and the implants of the two cells overlap there. The rule is met by writing every channel edge on the site grid at its
nearest site boundary. The mouth bands, their side bands (120 um, 250
sites) and the port corner rows take their edges from the channels, so they
follow. Edges that two blockages share, such as the two channels that meet
at 2249.60 um beside the notch, then stay shared, so their bands, which keep
other rows open, end and start at the same site. The SRAM places and halos
are those of 1.0: rows cut at a halo end on whole sites by construction, and
a channel covers the rows beside each macro of its column.

A channel moves by at most 0.24 um, which leaves its tracks and the SRAM
rows as they are:

==================  ==========  ==========
Channel edge (um)   2.0         2.1
==================  ==========  ==========
West column, east   160.16      160.32
Busy channel, west  964.64      964.80
East channel, east  2409.76     2409.60
Notch, both sides   2249.60     2249.76
East column, west   3214.24     3214.08
==================  ==========  ==========

The floorplan check gets items for the rule, on the placed and on the
routed database, each with its count and places: ``rows:grid`` lists every
hard blockage edge off the site grid that ends a row, ``rows:rails`` every
gap under 0.96 um and piece under two sites along a VSS rail, and
``rows:ends`` every pair of ends or starts of neighbouring rows, on either
rail, that stand more than nothing and less than 0.96 um apart (stricter
than the rule on VDD rails, and the form in which all twelve corners of 2.0
show). On a filled layout ``rows:fill`` holds the cells of every row to the
open runs that the check derives from rows and blockages.
On the 2.0 placed and final databases of R21 the check fails with 421 row
ends at six edges off the grid (160.16, 844.64, 964.64, 2249.60, 2409.76 and
3214.24 um), the twelve corners of section 12.1 in ``rows:ends``, and the
eight of them on VSS rails in ``rows:rails``, both R23 markers among them. A
planted fault that moves the busy channel's mouth-band blockages back to
964.64 um is a self-test case and a fault entry of the sign-off
configuration. It checks the project's own rule. The kit's extra rules are
run by the sign-off command's deck with ``-D decks=extra`` (``make
drc-extra``), which a 2.1 release needs with no marker (DR-37), because the
whole run and the release run take the main deck only.

12.3 Revision
-------------

ID's revision byte reads 0x04 (bit 2 high, bits 1 and 0 low) in the tie
cells of ``revision_code`` (section 11.2). The revision cluster stays
beside them, so a later metal-only change can move any bit again.

12.4 Layout items
-----------------

The global-route overflow of 2.0 (1,750 to 2,641 tracks over the R20 runs)
is about twice 1.0's (1,277), at the same corner of engine 3. The 2.1
layout compares the demand in that corner on 1.0 and 2.0, by what 2.0
added there (spare clusters, blocked rows, mask logic, tree), and removes
what is found to add to it. Zero overflow stays open if it is not reached.

The worst ``shift`` setup path of 2.0 runs from ``u_ahb_slave.req_addr[2]``
through the read mux to ``u_core_regs.rdata[0]`` and uses 6.8 ns of its
7.861 ns bound at slow, through an ``o21ai_1`` and an ``inv_2`` of about
1.5 ns each on long wires. The 2.1 layout finds why placement and repair
leave weak cells on those wires and removes the cause.

The plan of section 6 asked for an SRAM clock lead of about 0.3 ns, which
no layout has had (1.0 and 2.0: a mean of 0.53 ns at slow). The lead is
derived from the SRAM's timing in section 12.5, and the clock report holds
the tree to it.

The outcome is in runs/r24_release_2_1.rst. Neither item was caused by what
2.0 added at the corner (spare cluster, blocked rows, mask logic, tree). The
regions left two kinds of cells far from their nets. Input buffers of lanes 0
and 1, whose pins and registers lie in and beside the input strip, were left
by global placement over engine 3's box and joined its fence, and each port
net climbed into the corner and back: an input port's buffer now joins the
fence of the cells that it drives. Region refinement moved one gate at a
time, so the read-mux pair of ``rdata[0]`` stayed in the input strip through
one input: a gate that gains nothing alone is now tried with the gates that
feed it alone. The route stage's overflow fell from 2,641 tracks (R20e) to
716 (R24c), under 1.0's 1,277, and the ``shift`` path no longer leaves the
top row.

12.5 SRAM clock lead
--------------------

The lead shortens the SRAM input paths and lengthens the read path by the
same amount. The read path budget of section 8.1 counts 0.15 ns of early
SRAM clock after derates, which is the least lead that the clock report
already asks at slow (0.05 ns at fast, where the read path has over 5 ns).
The inputs set the most: on 2.0 (R21, final layout, sign-off parasitics)
the worst SRAM input setup slack at slow is +2.779 ns at a lead near the
mean of 0.529 ns, and the read path keeps +0.854 ns. A lead above the
input slack less a margin of the setup uncertainty (0.24 ns) would turn the
input paths critical, so the window for every SRAM clock pin at slow is:

==========================  ==========  ===================================
Bound                       ns          From
==========================  ==========  ===================================
Least lead                  0.15        read path budget (section 8.1)
Most lead                   1.00        input setup, 2.779 + 0.529 less
                                        the uncertainty and 2 ns kept for
                                        repair and a metal-only change
==========================  ==========  ===================================

Within it a larger lead costs nothing that the flow measures and saves hold
delay on the SRAM inputs, so the tree keeps its target of 0.5 ns at the tree
stage. The clock report fails a pin outside the window and states the
window in place of the 0.3 ns of section 6.

12.6 Checks and CI
------------------

CI runs the list of the block implementation specification and no more:
lock, design and bench with mutants and coverage, the flow to the routed
layout with its router, timing, endpoint, constraint, macro and supply
checks against signoff/pending, equivalence of the flow's last netlist with
the RTL, ``signoff run --early`` and the floorplan check. The integration
views, their sign-off extraction and their checks move to ``make handoff``
and ``make signoff``, which also runs the own checks of section 11.7, the
bench-side checks (candidate values, hold copy, counter limits, reset and
scan) and every self-test (DR-39).
