.. ----------------------------------------------------------------------------
.. design_review.rst: review findings, fixes and covering tests
.. ----------------------------------------------------------------------------

=========================
Drizzly-PTD design review
=========================

The plan was reviewed against the block implementation specification before
design work, by working concrete cases through it: area and pin counts against
the floorplan, timing budgets across corners, the clock and reset plans, and the
design's own hazards. Only faults shown with a failing case were kept. A second
reading of the plan added DR-18 to DR-23. Each finding is listed with its
severity, the fix now in the specification, and the test or run that covers it.
Test names are the testbench runs (``+test=NAME``) of doc/verification.rst.

1. Findings
===========

The findings are listed below.

======  ========  ==============================================  ==============================================  ==================================
ID      Severity  Failing case                                    Fix                                             Covered by
======  ========  ==============================================  ==============================================  ==================================
DR-1    serious   Metal1 rails and Metal5 straps both run         Metal1 rails join vertical TopMetal1 straps     sign-off grid and ir checks on the
                  horizontally, so a rail between two straps      through via stacks at every crossing. Metal5    routed layout (R07a, R07b)
                  never reaches the grid.                         straps run only over the SRAMs and tie up to
                                                                  TopMetal1.
DR-2    serious   Dphi taken as outer minus inner, the reverse    Dphi = phi_seed - (phi_outer + offset), track   ``band``
                  of the manual. Seed phi 1000, outer 980, both   phi = 2 phi_seed - dphi.
                  slopes +20, D = 16, tol = 3 is rejected.
DR-3    serious   The exact test abs(16 dphi - D s) <= D tol      Correlated slope round(16 dphi / D), half up,   ``band``
                  never matches D = 20, tol = 0, s = 1.           tested as D(2s - 2tol - 1) <= 32 dphi <
                                                                  D(2s + 2tol + 1).
DR-4    serious   A configuration snapshot reloaded at edge 6     RATIO and TOL are captured once per frame at    ``config``
                  while slot 3 still matches, so a TOL change     edge 2 (see DR-20).
                  reaches 6 of the previous frame's 24 seeds.
DR-5    serious   With ``hresetn`` through a synchronizer, a      ``hresetn`` resets the slave directly, and its  ``ahb_reset``; recovery and
                  write in the first cycle after reset is         release is timed against ``hclk``.              removal in sign-off slack (R07)
                  answered OKAY by a slave still in reset.
DR-6    serious   A core reset between a read's acknowledge and   Read data register without reset, core-ready    ``core_reset``
                  its sampling in ``hclk`` leaves a stale         rises only after the request is seen low, an
                  acknowledge for the next read.                  access ends with ERROR where the slave sees
                                                                  core-ready fall before the acknowledge
                                                                  (interface specification, section 6).
DR-7    serious   A transfer taken while core-ready still read    As DR-6. Such a register access ends with       ``core_reset``
                  1 was performed after the core reset.           ERROR and is not performed.
DR-8    serious   An ``hresetn`` pulse during a table read lets   No request is raised after the AHB reset until  ``ahb_reset``
                  the late acknowledge complete the next read     the acknowledge has read low for 8 ``hclk``
                  with old data.                                  cycles.
DR-9    serious   A core reset 0.4 ns after a table write edge    Registers driving macro inputs have no          floorplan and scan target check
                  clears the grant, so A_ADDR moves inside its    asynchronous reset. Enables are cleared         (``make check``, ``check-final``),
                  hold window and another row is written.         synchronously.                                  seen to fail on a planted reset
                                                                                                                  pin in the placed database and,
                                                                                                                  as a sign-off fault entry, in the
                                                                                                                  final database of R08
DR-10   serious   The plan gave 12 cycles of latency where 14     Exactly 14 cycles, with a bank-select stage     assertion on every frame in every
                  are fixed.                                      (WS) and a third rank stage (R3).               run, goal ``bench_latency_cycles``
DR-11   minor     The read-path budget used too small a setup     Budget restated (0.61 ns left), hold delay      placed timing of the read path at
                  time and ignored the hold of about 1 ns on      cells counted in the area.                      the slow corner (R02); read path
                  1,700 SRAM inputs.                                                                              and SRAM-input hold on sign-off
                                                                                                                  parasitics at both corners
                                                                                                                  (``make sram-timing``, R07)
DR-12   minor     Engine regions started near 58 % and reached    Rows rederived with a 10 um halo, engine        floorplan check of macro overlap
                  68 % after the tree, while the input hub was    regions 0.59 to 0.64 mm2, the hub reduced to a  and region utilization; placement
                  a third full.                                   strip along the notch.                          density map (R07, R08)
DR-13   minor     After a core reset the configuration is         No output until processing is enabled and a     ``core_reset``
                  disabled, yet an output was promised 12 cycles  frame is then taken.
                  after the first frame.
DR-14   minor     Two seeds pairing the same candidate can tie    Seed 0 wins a full tie.                         ``ring``
                  on class, abs(dphi) and index.
DR-15   minor     An odd ``CANDIDATES`` (13) gave 2.5             (CANDIDATES - 8)/2 from the left neighbour,     bench runs at 12 and 13
                  candidates per neighbour.                       the rest from the right.                        (``make candidates``)
DR-16   minor     Lane 0 runs about 4.5 mm from the notch to E0,  Longest wires budgeted at about 0.45 ns/mm.     placed timing of the lane and
                  although no sector data was said to cross the                                                   table-bus paths (runs/)
                  block.
DR-17   none      Keeping ``CANDIDATES`` at 24 up to 150,000      No change. The specification sizes the block    first synthesis count (runs/)
                  cells was proposed.                             at about 110,000 instances, and the parameter
                                                                  is the means.
DR-18   serious   With fewer than 24 candidates and fixed edge    The neighbours' nearest valid segments are      ``ring``, ``dense``, ``make candidates``
                  slots, a lone valid segment in slot 0 of the    taken: the highest-numbered valid ones of the
                  left neighbour (phi 2047) is never paired,      left neighbour and the lowest-numbered of the
                  and no fixed packing serves both sides.         right.
DR-19   serious   A core reset during a table write clears the    The core reset is asserted and released         reset synchronizer structure
                  request and arbiter state asynchronously, so    synchronously, so every register feeding the    (sign-off crossings, R07),
                  A_MEN and A_WEN can capture 1 while A_ADDR      macro input registers changes only at clock     ``core_reset``
                  bits capture another row.                       edges.
DR-20   serious   D and tol registered per slot at IS (edges 3    RATIO and TOL are captured once per frame at    ``config``
                  to 6) let a write at edge 4 split a frame       edge 2, with the hold copy, for all four
                  between two settings.                           slots.
DR-21   serious   After a short core reset, the slave still sees  Core-ready stays low for at least 16 core       ``short_reset``
                  core-ready high, raises a request, then sees    cycles after release, and then rises only once
                  it low and returns ERROR, while the core, now   the request is seen low.
                  ready, performs the access.
DR-22   minor     A table write that completed in the SRAM just   The interface states that a table write ended   ``core_reset`` (either value
                  before a core reset is reported with ERROR as   with ERROR by a core reset may have been        accepted on read-back)
                  never performed.                                performed, and the model accepts either value.
DR-23   minor     The candidate index that breaks ties has no     Index order: left neighbour, own sector, right  ``ring``
                  defined order, so two natural numberings give   neighbour, each by ascending slot. The index
                  different tracks.                               takes no part between the two seeds.
======  ========  ==============================================  ==============================================  ==================================

2. Layout findings after R08
============================

A reading of the R08 layout, its placement density map and its run records
gave the findings below. Each is listed with its fix and the run or check
that covers it.

======  ==============================================  ==============================================  ==================================
ID      Finding                                         Fix                                             Covered by
======  ==============================================  ==============================================  ==================================
LF-1    The flow's extraction read routed setup 0.45    Via resistance, corner factors and layer RC     ``make rc-compare``,
        ns kinder than the sign-off parasitics, so      fitted on the sign-off extraction               runs/rc_correlation.rst (R08,
        placement, tree and repair worked on wrong      (flow/rc.tcl)                                   R10)
        delays and two ECO rounds made up the rest
LF-2    The legalizer emptied the density-limited       Mouth bands of whole rows, five in six          ``make groute-cts``, density map,
        mouth bands and packed their edges at 100 %,    blocked, left out of the Metal2 reserve,        runs/congestion.rst (R09a to R09c,
        and the engine rows ran at 70 to 85 %           region fill balanced with the blocked rows      R10)
                                                        counted
LF-3    The sign-off DRC ran the kit's main rules only  A run with the extra rules on the final GDS     runs/r10_final_layout.rst
LF-4    The floorplan check could not read wires in a   The check decodes every routed wire and via     ``make check-final``,
        routed database                                                                                 ``floorplan_routed_topmetal2``
LF-5    FRAME_ERRORS saturation and the FRAMES carry    Directed runs ``error_limit`` and               coverage and mutant checks,
        were never reached                              ``frame_limit``                                 ``make limits-selftest``
======  ==============================================  ==============================================  ==================================

3. Release 1.1 review
=====================

The specification of SECTOR_MASK (interface specification, sections 2.1, 3,
5 and 6) and the ECO plan (block plan, section 10) were reviewed by working
concrete cases through them, after the RTL patch and the first patched layout
had been drafted, against that patch, the cone and patch scripts and the
patched database of that time. The findings are listed below with their
failing case, fix and covering check.

======  ========  ==============================================  ==============================================  ==================================
ID      Severity  Failing case                                    Fix                                             Covered by
======  ========  ==============================================  ==============================================  ==================================
DR-24   serious   Each patch gate was placed at the median of     A gate that drives a register is placed at      patch stage distance check (fails
                  every pin on its nets, so the mask net          that register and then legalized; other gates   above 100 um; it failed at 85 um
                  outvoted the gate's own path: engine 3's gate   take the median of their input drivers and      with a 60 um bound), route-stage
                  for ``hold_data[83]`` stood at (537, 2245) um   output loads, the mask registers left out.      hold met, sign-off slack of the
                  beside ``core_regs``, 5.06 mm from its hold     The farthest gate now stands 85 um from its     ECO layout
                  flop, and 57 of the 120 valid-bit paths grew    register (engine 3).
                  beyond 1 mm.
DR-25   minor     The plan bounded cells added and nets           The frozen-layout goals are set from the        goals of the 1.1 configuration
                  rerouted from the synthesized cone alone        patch and both repair rounds, with the margin   (cells_added, cells_moved,
                  (371 cells), but the patch misses setup by      stated in section 10.5 of the plan; the         nets_rerouted), checked against
                  13.8 ns on copied long wires, and the sweep     sweep's removal of 1.0 repeaters and hold       the patch and round logs
                  removes 57 repeaters and 5 hold cells of 1.0,   cells is stated in section 10.2.
                  which the repair rounds must add back. A
                  bound on the cone fails at the first repair
                  buffer.
======  ========  ==============================================  ==============================================  ==================================

The cases below were also worked and showed no fault: the wrap with sector 0
and with sector 11 masked at 24 candidates, and a masked neighbour at 12 and
13 candidates (a mask covers a whole sector, so the list is the same whether
it is chosen before or after the mask); the unmasked fill copy and seed-0
table row, whose result the stored valid bit gates; a mask write in mid-frame
and between back-to-back frames (all six hold copies take it on edge 2, as
RATIO and TOL); a core reset in mid-traffic and an access to 0x014 just after
it (ERROR while core-ready is low); an AHB reset alone (the mask is kept);
the mask fan-out (longest 3.82 mm to engine 2, a full-cycle path with no
exception, since a false or multicycle path would let engines take a write on
different edges); scan chain 11 with the new registers; the register details
(reset, bits 31 to 12, ID, the 0x018 ERROR, FRAMES and FRAME_ERRORS); and the
cone method (no wrong reuse found, and the patched netlist proved equal to the
patched RTL).

The first repair rounds on the patched layout gave two more findings, listed
below in the same form.

======  ========  ==============================================  ==============================================  ==================================
ID      Severity  Failing case                                    Fix                                             Covered by
======  ========  ==============================================  ==============================================  ==================================
DR-26   serious   With the copied cones at their registers, new   A 1.0 net whose new load stands more than 60    sign-off slack of the ECO layout,
                  loads hung on 1.0 nets far from their drivers   um from its driver gives that load a buffer of  ``u_core_regs.rdata[31:12]``
                  (a bank's read enable at 0.23 pF), whose cells  its own beside the driver (block plan, section  among the worst ends
                  the rounds hold in size: the 1.0 read paths of  10.3). Gates placed at the median of their
                  ``rdata[31:12]`` missed setup by up to 0.99 ns  input drivers instead moved the miss to the
                  on sign-off parasitics, and the rounds could    copied paths (-2.9 ns after round 1) and
                  not repair them.                                loaded ``read_wait_2`` with 0.65 pF.
DR-27   minor     The cone copy joined new gates straight to the  A net of one leaf is never withheld from         sign-off electrical check
                  input ports ``haddr[3]`` and ``haddr[4]``,      reuse, and an input port is reused only where   (``port_buffers``)
                  since their port buffers read the changed       no buffer of it is left.
                  decode's leaves and were withheld from reuse;
                  sign-off's port-buffer rule failed.
======  ========  ==============================================  ==============================================  ==================================


4. Release 2.0 review
=====================

Section 11 of the block plan (roll-in, revision cells, spare cells and
layout) was reviewed at commit 8f8e189, before the 2.0 RTL and scripts were
written, by working cases through it on the routed 1.0 layout (R10d): a
metal-only change of one gate in engine 3's north-east corner and one in the
register block, the revision bump, the spares' effect on region fill and
congestion, and scan and the clock tree with spare flops present. The
findings are listed below.

======  ========  ==============================================  ==============================================  ==================================
ID      Severity  Failing case                                    Fix                                             Covered by
======  ========  ==============================================  ==============================================  ==================================
DR-28   serious   20 of the 132 grid points fall in the busy      A point in a mouth band stays in it and takes   floorplan check ``spares:reach``
                  mouth bands. Moved to the nearest rows outside  its nearest open row, with the whole cluster    on the placed and routed layout,
                  the band (43.6 to 48.5 um), they leave 561      on that one row (block plan, section 11.3).     fault ``spare_cluster_removed``
                  cells of R10d more than 150 um from a cluster,
                  at most 166.1 um (``gen_bank[7]`` capture
                  register at (1305.8, 1752.0) um).
DR-29   serious   The spare-flop rule took the nearest free       The domain of the changed logic decides the     block plan, section 11.5
                  leaf and chain. At the register block's west    flop's leaf, reset and chain (block plan,
                  end those are ``hclk`` leaves and chain 15      section 11.5).
                  within 10 um, so a ``core_regs`` fix would
                  take ``hclk`` and cross domains in a chain.
DR-30   serious   2,009 of R10d's 2,826 clock leaves drive 8      Spare flops are sinks of the ungated            floorplan check ``spares:tied``
                  flops. The nearest ungated ``clk_core`` leaf    ``clk_core`` tree from the start (block plan,   (every spare clock on the
                  with a free pin stood 131.5 um from engine      section 11.5).                                  ``clk_core`` tree), clock report
                  3's north-east cluster and 152.1 um from the
                  register block's, through the overflow area.
DR-31   serious   Lane 2 registers in pin order do not fit: 71    The attempt lowers the cell density of the      run record of the 2.0 layout,
                  pins lie level with the east mouth band, whose  corner below the band instead (block plan,      overflow by area and direction
                  3 open rows hold 465 um of row against the      section 11.6).
                  1,193 um that the 71 registers need.
DR-32   minor     The interface specification still gave ID       ID 0x50544403 and the tie cells are stated in   ``mask_regs`` read of ID
                  0x50544402, so a register test written from     the interface specification, section 2.
                  it fails on 2.0.
======  ========  ==============================================  ==============================================  ==================================

The cases below showed no fault: the north-east corner of engine 3 lies
132.9 um from its cluster, which has every kind; the register block's cells
lie within 117.2 um of a cluster, and the ID read registers within 25 um of
one; the revision bump to 0x04 reconnects three nets to the revision
cluster's ties, and a dont-touch wrapper kept each tie on one read-mux gate
in synthesis; 132 clusters, 25,387 um2 and a fill rise of 0.54 to 0.57 points;
tie fanout of at most 8; spares stitched into no chain; and the AHB reset
outcome for a cut-off mask write against the interface specification,
section 6.

Four faults were found in the 2.0 layout runs (runs/r20_release_2_0.rst),
after the review; they are listed below with the same columns. The fix of
DR-36 is written here but not made in 2.0.

======  ========  ==============================================  ==============================================  ==================================
ID      Severity  Failing case                                    Fix                                             Covered by
======  ========  ==============================================  ==============================================  ==================================
DR-33   serious   R20a: legalizations after placement (tree,      Spare cells are fixed once placement ends       floorplan check ``spares:reach``
                  repair, ECO rounds) moved engine 3's            (b625a86); the routed check read 136.0 um on    on the routed layout (``make
                  north-east cluster 19 um west, and the routed   R20e.                                           check-final``), fault
                  check failed ``spares:reach`` at 155.0 um.                                                      ``floorplan_routed_spare_``
                                                                                                                  ``cluster_removed``
DR-34   serious   R20b: the tap buffer of bank 10's 774 um SRAM   Each candidate tap is judged after              clock report (SRAM least lead),
                  clock branch moved in legalization; the branch  legalization, and a branch that misses its      fault
                  arrived 0.3 ns late and its lead fell to 0.109  target by over 0.10 ns is hung again            ``clock_report_sram_branch_late``
                  ns at slow, under 0.15.                         (030c6f2).
DR-35   minor     R20c: bank 1's capture clock gate stood at x    A clock gate whose registers are all fixed      clock report, group ``all``
                  190 um by its enable logic, 630 um from its     moves to their centre before the tree is        (skew over every ``clk_core``
                  fixed capture registers; the branch arrived     built when over 100 um away (ea61ff9); skew     register) and sign-off's clock
                  0.35 ns late and the skew over all registers    0.281 ns at the tree stage, 0.399 ns at         skew figure
                  was 0.405 ns at the tree stage.                 sign-off.
DR-36   serious   R23: the kit's extra DRC rules give 2 markers   Not made in 2.0. Channel and band edges on the  the deck with the extra rules
                  of ``pSD.b`` (0.31 um) on the 2.0 GDS at x      0.48 um site grid, or the side bands' open      (``-D decks=extra``), run alone;
                  964.64 um. That band edge is off the site       rows in phase with the mouth band's, so that    not part of ``make signoff`` or
                  grid, and the side band west of it keeps        no row end meets another row's start            CI
                  other rows open than the mouth band east of     diagonally. The implant is a base layer: the
                  it, so 12 row ends stand one site from the      fix needs a new layout.
                  next row's start; a ``buf_8`` and an
                  ``slgcp_1`` at two of them carry their tap
                  implant 0.24 and 0.30 um past their edge.
======  ========  ==============================================  ==============================================  ==================================


5. Release 2.1 review
=====================

Section 12 of the block plan was reviewed at commit 44691a9, before any 2.1
script change, by working cases through it on the 2.0 layout of R21 (its
final DEF with 1,318 row segments, 166 blockages and 318,716 placed cells).
A model of the bands and blockages of the placement stage gives back the 166
blockages of the DEF, and the open sites that rows and blockages leave
(2,258,399) are exactly the sites that cells and fill take. On 2.0 the model
gives the twelve diagonal corners of section 12.1 and the two R23 gaps
(0.17 and 0.11 um). Row-end cases were also run through the kit cells' pSD
shapes with a 0.31 um space check and an area check. The three findings
below were kept.

======  ========  ==============================================  ==============================================  ==================================
ID      Severity  Failing case                                    Fix                                             Covered by
======  ========  ==============================================  ==============================================  ==================================
DR-37   serious   The plan left the kit's extra rules to the      The deck with the extra rules on the 2.1 GDS,   the run of ``make drc-extra`` on
                  sign-off command's DRC, which runs the main     with no marker, is a release condition of its   the 2.1 GDS, recorded before the
                  deck only: the configuration names ``decks =    own (``make drc-extra``), recorded before the   release
                  "main"``, and a release of a block this size    release run, and the README and release notes
                  leaves the extra rules out. R22 passed on the   give its result.
                  2.0 GDS that R23 later failed at 2 places.
DR-38   minor     The 0.96 um distance was set for any two        The rule is stated per VSS rail: along each     floorplan check item ``rows`` on
                  neighbouring rows, but pSD meets across VSS     VSS rail the union of the two rows' open        the placed and routed layout;
                  rails only. Every master's tap implant spans    spans has no gap under 0.96 um and no piece     fault ``floorplan_routed_row_``
                  0.18 um either side of its VSS edge, and its    under two sites. VDD rails are left out.        ``end_offgrid``; the deck with the
                  PMOS implant stops 0.18 um short of its VDD                                                     extra rules
                  edge, so across a VDD rail the implants stand
                  0.36 um apart at any x. Of 2.0's twelve
                  corners the four on VDD rails (y 2207.52 to
                  2275.56) cannot fail, and both R23 markers
                  lie on VSS rails (1281.42 and 1304.10). The
                  rule as written also passes a one-site open
                  piece, where ``fill_1`` alone leaves a tap
                  implant of 0.62 x 0.36 = 0.223 um2, under
                  ``pSD.k`` (0.25 um2).
DR-39   minor     The plan said CI runs the specification's       The bench-side checks and their self-tests      CI log (``.ci/run``)
                  list and no more, then kept the bench-side      move to ``make signoff``, which runs the
                  checks (candidate values, hold copy, counter    command and the project's own scripts.
                  limits, reset, scan) and their self-tests in
                  CI, which the specification's list does not
                  name.
======  ========  ==============================================  ==============================================  ==================================

The cases below were also worked and showed no fault on the 2.1 edges of
section 12.2: each channel edge is its nearest site boundary; the busy
channel's side bands (844.80 to 964.80 and 1284.96 to 1404.96 um, 250 sites)
and its mouth band now end and start at 964.80 um, where the kit cells'
implants overlap by at least 0.13 um; the two channels at 2249.76 um, whose
bands' open rows are never neighbours; the core's notch corners (2244.48,
1512.00 and 3369.60, 1512.00 um), on the grid and on a VDD rail; the SRAM
halos, which ``cut_rows`` rounds outward to whole sites (159.84, 964.80,
2409.60 and 3214.56 um) and whose cut rows lie inside their channels; the
pin-edge bands, which are density blockages removed before legalization and
end no row; engine 3's port-corner rows (2089.44 to 2244.48 um); the spare
clusters, all on open sites; the region fences and fixed capture registers,
which end no row; and fill at row ends (the kit has no tap master, and every
master, ``fill_1`` included, carries its own substrate and well ties). The
SRAM lead window of section 12.5 was recomputed (1.068 ns, taken as 1.00),
with +0.475 ns left on the read path at the least lead of 0.15 ns.

