.. ----------------------------------------------------------------------------
.. release_notes.rst: releases 2.1, 2.0, 1.1 and 1.0 of the block
.. ----------------------------------------------------------------------------

========================================
Drizzly-PTD releases 2.1, 2.0, 1.1, 1.0
========================================

Drizzly-PTD is delivered as one flat hard block on IHP SG13G2, at 127.2 MHz
with twelve 512x64 SRAMs, for chip integration. Release 1.1 added the sector
mask register to release 1.0 as a functional ECO on the 1.0 layout. Release
2.0 takes that register into the RTL, adds spare cells and a revision code
that a metal-only ECO can change, and is laid out again from RTL. Release
2.1 is the corrected base-layer tape-out of 2.0: the same function with ID
revision 0x04, laid out again from RTL with every row end on the site grid,
so that its GDS is clean under the kit's extra DRC rules, which 2.0's fails.
The main line builds 2.1; 1.0 (77b3d4c), 1.1 (ec1dc48) and 2.0 (2fd2957)
are rebuilt from their own commits (README, section "Earlier releases").

1. Release 2.1
==============

1.1 Release
-----------

Release 2.1 is described below.

====================  ==========================================================
Item                  Value
====================  ==========================================================
Release commit        6aa480e
Change                every row end on the 0.48 um site grid (block plan,
                      section 12), ID revision 0x04
Layout                run R24c, built from RTL by the flow of commit cc842e4
RTL                   frozen for 2.1 at 14a560b (interface specification,
                      model and bench at a4dcdaa)
Sign-off              ``signoff/drizzly_ptd.toml``, the same locked limits
Record run            SIGNOFF PASS drizzly_ptd, 30 passed; not applicable:
                      frozen, rebuilt, levels, record
                      (R28, fresh clone of 3a68706, ``make signoff
                      SIGNOFF_FLAGS=--record``); R25 before it failed one
                      fault entry's build, mended in 952c9eb
Release run           SIGNOFF PASS drizzly_ptd, 31 passed; not applicable:
                      frozen, rebuilt, levels (R29, ``signoff run --release``
                      on 6aa480e in R28's clone, no stage rebuilt)
Extra DRC rules       no marker of 862 rules (R26, ``make drc-extra``,
                      2 h 57 min, largest process 7.8 GB)
====================  ==========================================================

1.2 Contents
------------

The release commit holds the 2.1 RTL (2.0's with ``revision_code`` at
0x04), the model, testbench and cases, the layout flow from synthesis to GDS
with the channel edges on the site grid, the port buffers in the fence of
their loads and the grouped region refinement, the sign-off configuration
with the locked limits and its fault entries (the row-end fault among them),
the own checks and the documents. The views for integration, the spare-cell
map among them, are built by ``make handoff`` and checked by ``make
handoff-checks`` in ``make signoff``; none is committed. The spare clusters
and revision cells are those of 2.0 (block plan, sections 11.2 and 11.3;
doc/integration.rst, section 12).

1.3 Results
-----------

The figures of release 2.1 are given below against those of 2.0, from the
record runs R28 and R21. Setup and hold are the worst slack of each mode at
each corner; TNS is 0 in every mode and corner of both.

======================================  ==========================  ==========================
Figure                                  2.1 (R24c, record run R28)  2.0 (R20e, record run R21)
======================================  ==========================  ==========================
``func`` setup, slow / typ / fast (ns)  +0.589 / +1.794 / +2.467    +0.394 / +1.766 / +2.469
``func`` hold, slow / typ / fast (ns)   +0.212 / +0.155 / +0.064    +0.305 / +0.190 / +0.079
``shift`` setup, slow / typ / fast      +3.505 / +5.281 / +6.251    +0.700 / +3.229 / +4.704
``shift`` hold, slow / typ / fast       +0.212 / +0.137 / +0.064    +0.305 / +0.178 / +0.079
Cells synthesized (logic, all)          103,274 / 112,562           103,406 / 112,554
Cells placed                            148,634                     147,847
Standard-cell area (um2)                2,521,660                   2,539,449
Spare cells, farthest cell (um)         2,120, 139.5                2,120, 136.0
Power on the bench workload (mW)        89.2                        93.2
Static IR drop                          0.055 % (0.66 mV)           0.047 % (0.57 mV)
Clock skew, all registers (ns)          0.358                       0.399
Clock latency, mean (ns)                2.525                       2.478
SRAM clock lead at slow (ns)            0.32 to 0.57, mean 0.49     0.46 to 0.60, mean 0.53
Global-route overflow (tracks)          716 on 584 edges            2,641 on 1,589 edges
Row ends (``rows`` items)               pass                        421 off the grid, 12 pairs
Coverage, lines / branches (%)          98.98 / 98.72               98.98 / 98.72
Mutants caught, all / control           29 of 30, 19 of 20          29 of 30, 19 of 20
DRC markers (main rules), router        0, 0                        0, 0
DRC markers, extra rules (862)          0 (run R26)                 2 (``pSD.b``, run R23)
======================================  ==========================  ==========================

1.4 Open and listed items of 2.1
--------------------------------

The items below are open for 2.1, or were checked only in part, each with
its reason.

* CI took 30 min 39 s alone in a fresh clone of 6aa480e (run R30; its
  test step 1,839 s), 39 s over the aim of 30 minutes (2.0: 50.4 minutes).
  Three sign-off extractions of the layout, two in the ECO rounds and one
  in the routed checks, take about 15 minutes of it, and the router DRC
  check ends 7 minutes after the routed checks' extraction
  (doc/verification.rst, section 6).
* Global route ends 716 tracks over the capacity that it leaves to the
  detailed router, in the input strip above the east channel of the lower
  SRAM row; the rule of starting detailed routing only at zero overflow is
  not met (runs/r24_release_2_1.rst, section 3).
* The repair stages add 5,750 hold buffers against 4,921 in 2.0, and
  fast-corner hold is +0.064 ns (2.0: +0.079). The buffers follow clock
  skew between the fill and hold copies of engines 1, 3 and 4, from a
  clock tree of inverters 17 to 21 deep (2.0: buffers, 12 to 14 deep),
  which first comes with cc842e4; why the tree builder chooses it there was
  not found (runs/r24_release_2_1.rst, section 5).
* In the release commit the ``rows:rails`` item was seen to fail on gaps
  only. Its one-site-piece branch got a planted case after the release
  (``make check-selftest`` and ``check-final-selftest``), on which it fails
  with three one-site pieces on the placed and the routed layout of 2.1;
  the layout and the sign-off configuration are unchanged by it.
* The mask taken late is caught by the hold-copy mask check in ``make
  signoff``, not by the sign-off bench or CI; the two surviving mutants are
  1.0 logic (doc/verification.rst, section 5.2).
* The sign-off rtl check leaves 136 of 65,997 compare points to 20,000
  random cycles.
* No metal-only ECO has been made with the spare cells.
* The items of 1.0 that stand (section 4.4): IR drop with the block fed
  along its whole straps, the extraction correlation tails, the unreachable
  counter limits, the bench check running the twelve slots only, the timing
  views without the clock-to-clock exceptions and not read by a chip-level
  flow, and build stamps with absolute paths.

2. Release 2.0
==============

2.1 Release
-----------

Release 2.0 is described below.

====================  ==========================================================
Item                  Value
====================  ==========================================================
Release commit        2fd2957
Change                SECTOR_MASK in the RTL (interface specification, section
                      2.1), ID revision 0x03 from eight tie cells, spare cells
Layout                run R20e, built from RTL by the flow of commit ea61ff9
RTL                   frozen for 2.0 at 0b23c41 (bench and cases at fb148c0)
Sign-off              ``signoff/drizzly_ptd.toml``, the same locked limits
Record run            SIGNOFF PASS drizzly_ptd, 30 passed; not applicable:
                      frozen, rebuilt, levels, record (R21, fresh clone of
                      ea61ff9 with an empty build folder, ``make signoff
                      SIGNOFF_FLAGS=--record``)
Release run           SIGNOFF PASS drizzly_ptd, 31 passed; not applicable:
                      frozen, rebuilt, levels; record 17 of 17 (R22,
                      ``signoff run --release`` on 2fd2957 in the clone of
                      R21, no stage rebuilt)
Extra DRC rules       FAIL: 2 ``pSD.b`` markers of 862 rules (R23, alone on the
                      machine; section 2.4); not part of the release run
====================  ==========================================================

2.2 Contents
------------

The release commit holds the 2.0 RTL (the mask in ``core_regs``,
``ahb_slave``, ``frame_buffer`` and the top level; the wrapper
``revision_code``), the model, testbench and cases with the mask runs in the
bench's slots and the directed run ``mask_write_reset``, the hold-copy mask
check and its self-test, the layout flow from synthesis to GDS with the
spare-cell stage, the sign-off configuration with the locked limits and its
fault entries, the own checks and the documents. Release 1.1's patches, its
sign-off configuration and the mask ECO stages are not on the main line; they
stay at ec1dc48. The views for integration, the spare-cell map among them,
are built by ``make handoff`` and checked by ``make handoff-checks``, which CI
runs; none is committed.

For a metal-only ECO the block carries 132 spare clusters on a grid over
every standard-cell region and a revision cluster beside the ID read path
(block plan, sections 11.2 and 11.3; doc/integration.rst, section 12).

2.3 Results
-----------

The figures of release 2.0 are given below against those of 1.1, from the
record runs R21 and R13. Setup and hold are the worst slack of each mode at
each corner; TNS is 0 in every mode and corner of both.

======================================  ==========================  ==========================
Figure                                  2.0 (R20e, record run R21)  1.1 (R12f, record run R13)
======================================  ==========================  ==========================
``func`` setup, slow / typ / fast (ns)  +0.394 / +1.766 / +2.469    +0.119 / +1.470 / +2.260
``func`` hold, slow / typ / fast (ns)   +0.305 / +0.190 / +0.079    +0.264 / +0.167 / +0.097
``shift`` setup, slow / typ / fast      +0.700 / +3.229 / +4.704    +3.199 / +5.135 / +6.169
``shift`` hold, slow / typ / fast       +0.305 / +0.178 / +0.079    +0.264 / +0.145 / +0.068
Cells synthesized (logic, all)          103,406 / 112,554           103,329 / 112,707 (1.0)
Cells placed                            147,847                     147,580 (1.0 with the ECO)
Standard-cell area (um2)                2,539,449                   2,531,658
Spare cells                             2,120 (132 clusters and     none
                                        the revision cluster),
                                        farthest cell 136.0 um
Power on the bench workload (mW)        93.2                        91.9
Static IR drop                          0.047 % (0.57 mV)           0.042 %
Clock skew, all registers (ns)          0.399                       1.116
Clock latency, mean (ns)                2.478                       2.869 (1.0)
SRAM clock lead at slow (ns)            0.46 to 0.60, mean 0.53     0.41 to 0.84, mean 0.53
                                        (flow extraction)           (1.0)
Global-route overflow (tracks)          2,641 on 1,589 edges        1,277 (1.0)
Coverage, lines / branches (%)          98.98 / 98.72               99.0 / 98.7
Mutants caught, all / control           29 of 30, 19 of 20          29 of 30, 19 of 20
Scan chains, longest                    1,382                       1,393 (chain 11)
DRC markers (main rules), router        0, 0                        0, 0
DRC markers, extra rules (862)          2 (``pSD.b``, run R23)      not run (1.0: 0)
======================================  ==========================  ==========================

The shift setup figure at slow is the bound of one core period between the
clocks, from ``u_ahb_slave.req_addr[2]`` through the register read mux to
``u_core_regs.rdata[0]``, which takes 6.8 ns of the 7.861 ns bound at slow.
In 2.0 the read mux is synthesized and placed anew with the rest of the
design, and repair leaves a path with positive slack alone: this one keeps
weak cells on long wires (an ``o21ai_1`` and an ``inv_2`` of about 1.5 ns
each). In 1.1 the worst shift path also started at ``req_addr`` and kept
3.2 ns. The same bound holds in ``func``, where a path inside the core
clock binds first.

2.4 Open and listed items of 2.0
--------------------------------

The items below are open for 2.0, or were checked only in part, each with
its reason.

* Global route ends 2,641 tracks over the capacity that it leaves to the
  detailed router, on 1,589 gcell edges, every one with free physical
  tracks, against 1,277 in 1.0; detailed routing converges from it to no
  marker. The one further attempt at engine 3's north-east corner (one row
  in three blocked for placement there) took 14 % off the tree stage's
  overflow on the same commit (2,319 to 1,983 tracks), but the route
  stage's overflow varied with the tree from 1,750 to 2,641 tracks over
  the 2.0 runs and stays at that corner, mostly vertical on Metal2
  (runs/r20_release_2_0.rst, section 3). The rule of starting detailed
  routing only at zero overflow is not met.
* Clock skew over all ``clk_core`` registers is 0.399 ns at sign-off, down
  from 1.116 ns in 1.1 but above 1.0's 0.287 ns. The latest registers are
  engine 0's fill copy (``gen_fill_b``), a gated branch 0.28 ns after the
  mean in the clock report; sign-off's clock, port-skew and slack checks
  pass.
* The SRAM clock branch leads the engine flops by 0.46 to 0.60 ns at slow
  (mean 0.53 ns), more than the plan's 0.3 ns; sign-off setup and the SRAM
  timing check are met with it.
* Fast-corner hold is +0.079 ns (1.1: +0.097), at scan inputs of engine
  registers; it is met at sign-off.
* The mask taken late is caught by the hold-copy mask check in CI, not by
  the sign-off bench, whose mutant check builds the bench without it
  (doc/verification.rst, section 7.4). The two surviving mutants are 1.0
  logic that the ports cannot show (section 5.2 there).
* The sign-off rtl check leaves 135 of 65,997 compare points to 20,000
  random cycles.
* The items of 1.0 that stand for 2.0 (section 4.4): IR drop with the block
  fed along its whole straps, the extraction correlation tails, the
  unreachable counter limits, the bench check running the twelve slots
  only, the timing views without the clock-to-clock exceptions and not read
  by a chip-level flow, and build stamps with absolute paths.
* The review of the 2.0 plan was made before the RTL, spares and layout
  were written (doc/design_review.rst, section 4).
* CI took 3,026 s (50.4 minutes) in a fresh clone of d1c599c with nothing
  else on the machine, against the aim of 30 (3,930 s in an earlier clone
  of a1fcad9 with sign-off runs beside it; doc/verification.rst, section 6).
* The deck with the kit's extra DRC rules FAILS on the 2.0 GDS (run R23,
  alone on the machine, 2 h 44 min, largest process 8.0 GB): 2 markers of
  ``pSD.b`` (pSD space 0.31 um) at (964.64, 1281.42) and (964.67, 1304.10)
  um, none of the other 861 rules. The busy channel's mouth band and its
  side band keep different rows open and meet at x 964.64 um, off the 0.48
  um site grid, so 12 row ends stand one site from another row's start
  diagonally; at two of them the row ends in a ``buf_8`` and an
  ``slgcp_1``, whose tap implant reaches 0.24 and 0.30 um past their edge.
  The fix (band edges on the site grid, or side bands in phase) changes
  base layers and needs a new layout; it is not made in 2.0
  (doc/design_review.rst, DR-36; runs/r20_release_2_0.rst, section 6).

3. Release 1.1
==============

3.1 Release
-----------

Release 1.1 is described below.

====================  ==========================================================
Item                  Value
====================  ==========================================================
Release commit        ec1dc48
Change                SECTOR_MASK at 0x014, ID revision 0x02 (interface
                      specification, section 2.1)
Layout                run R12f: the 1.0 layout R10d patched by the flow of
                      commit 639220b
Sources               the 1.0 files with eco/rtl.patch and eco/bench.patch
                      applied (``make eco-src``, build/r11/src)
Sign-off              ``signoff/drizzly_ptd_eco.toml`` (name drizzly_ptd-eco),
                      the same locked limits
Record run            SIGNOFF PASS drizzly_ptd-eco, 30 passed; not applicable:
                      rebuilt, levels, faults, record (R13, ``--record``)
Release run           SIGNOFF PASS, 31 passed; not applicable: rebuilt, levels, faults
                      (fresh clone R14, ``make signoff SIGNOFF_FLAGS=--release``,
                      with 1.0 in the same run)
====================  ==========================================================

3.2 Contents
------------

The release commit adds to release 1.0 the patch of the RTL (eco/rtl.patch),
the patch of the model, testbench and case generator (eco/bench.patch), the
design description of the patched copy (eco/design.json), the ECO flow
(flow/mask_eco.mk and flow/mask_eco_*), the 1.1 sign-off configuration, and
the documents. The 1.0 sources, flow scripts and configuration are unchanged,
and ``make`` rebuilds the 1.0 database byte for byte. The 1.1 views are built
by ``make eco-handoff`` into build/r11/handoff/ and checked by ``make
eco-handoff-checks``, which CI runs.

3.3 Results
-----------

The figures of release 1.1 are given below against those of 1.0, from the
record runs R13 and R10d. Setup and hold are the worst slack of each mode at
each corner.

======================================  ==========================  ==========================
Figure                                  1.0 (R10d)                  1.1 (R12f)
======================================  ==========================  ==========================
``func`` setup, slow / typ / fast (ns)  +0.124 / +1.473 / +2.261    +0.119 / +1.470 / +2.260
``func`` hold, slow / typ / fast (ns)   +0.263 / +0.166 / +0.096    +0.264 / +0.167 / +0.097
``shift`` setup, slow / typ / fast      +3.639 / +5.394 / +6.333    +3.199 / +5.135 / +6.169
``shift`` hold, slow / typ / fast       +0.263 / +0.143 / +0.066    +0.264 / +0.145 / +0.068
Standard-cell area (um2)                2,524,839                   2,531,658
Power on the bench workload (mW)        91.5                        91.9
Static IR drop                          0.042 %                     0.042 %
Clock skew, all registers (ns)          0.287                       1.116 (section 3.4)
Cells added / removed / moved           --                          907 / 199 / 0
Nets rerouted                           --                          2,622
Coverage, lines / branches (%)          98.95 / 98.69               99.0 / 98.7
Mutants caught, all / control           29 of 30, 19 of 20          29 of 30, 19 of 20
Scan chains, longest                    1,381                       1,393 (chain 11)
DRC markers (main rules), router        0, 0                        0, 0
DRC markers, extra rules                0 (on the 1.0 GDS, alone)   not run
======================================  ==========================  ==========================

3.4 Open and listed items of 1.1
--------------------------------

The items below are open for 1.1, or were checked only in part, each with
its reason. The items of release 1.0 (section 4.4) hold for 1.1 as well,
except the extra-rules DRC, which has now run on the 1.0 GDS.

* The review of the 1.1 plan was made after the RTL patch and a first
  patched layout had been drafted, not before (doc/design_review.rst,
  section 3).
* The bench ties a mask write to a frame only within the window that the
  access crossing allows (about 14 core cycles), so a mask taken 4 cycles
  late passes it; the exact edge rests on the RTL and its proved equivalence
  with the netlists (doc/verification.rst, section 7.3). The AHB reset that
  cuts off a mask write has no directed run.
* The sign-off rtl check proves all but 139 of 65,997 compare points of 1.1,
  which rest on 20,000 random cycles (137 of 65,961 in 1.0).
* The registers whose change shows only on rare addresses are named to the
  cone comparison from the RTL change, and a reused 1.0 net rests on equal
  values and leaves; the equivalence proof of the patched netlist covers both.
* The extra DRC rules were not run on the 1.1 GDS, for time; they ran on the
  1.0 GDS to no marker in 1 h 47 min.
* The 1.1 goals were set from the first layout that met them (block plan,
  section 10.5), since the cone alone cannot give them (DR-25).
* Six mask registers hang on a leaf of the core tree that arrives 0.92 ns
  before the mean register arrival, so the clock skew over all registers is
  1.116 ns (0.287 in 1.0); sign-off's clock, port-skew and slack checks pass
  (runs/r12_sector_mask_eco.rst, section 5). Leaves chosen by arrival are the
  fix, not made for time.
* The 1.1 configuration has no fault entries of its own: its own checks
  (floorplan, reset, clock report, SRAM timing, scan shift, equivalence) run
  before its whole run in ``make eco-signoff``, and the 1.0 entries plant
  their faults in the 1.0 stages only.
* The detailed router laid 827 1.0 signal nets and 35 clock nets anew with
  their pins unchanged, around the new cells (runs/r12_sector_mask_eco.rst,
  section 4).
* CI runs the 1.1 step (``make test-eco``) after the 1.0 step; its time at
  the release commit was not measured here. In the fresh clone of R14 the
  1.0 flow to GDS took 22 min 49 s and the 1.1 layout from the 1.0 final
  database to its final extraction about 24 min (synthesis, patch, three
  sign-off extractions of about 6 min each and the two rounds), so CI is
  expected to take about 25 minutes more than the 44 minutes of 1.0, against
  the aim of 30 for the whole. In that clone, with its stages built, ``make
  -j2 test-eco`` passed in 80 s (bench, equivalence, views and their checks).

4. Release 1.0
==============

4.1 Release
-----------

The release is described below.

====================  ==========================================================
Item                  Value
====================  ==========================================================
Release commit        77b3d4c
Layout                run R10d, built by the flow of commit c28be00
RTL                   frozen at 4f4d5df
Sign-off, release     SIGNOFF PASS, 31 passed; not applicable: frozen, rebuilt, levels (``make signoff SIGNOFF_FLAGS=--release``)
Sign-off, record      SIGNOFF PASS, 30 passed (fresh clone of c28be00, ``--record``)
====================  ==========================================================

4.2 Contents
------------

The release commit holds the RTL, the testbench and its cases, the
constraints of the functional and the shift mode, the layout flow from
synthesis to GDS with its settings, the sign-off configuration with the
locked limits, the own checks, and the documents. The views for
integration are built from it by make (README, section "Hand-off views")
and are not committed.

4.3 Results
-----------

The figures of the release run are given below. Setup and hold are the
worst slack of each mode at each corner.

======================================  ====================================
Figure                                  Release run
======================================  ====================================
``func`` setup, slow / typ / fast (ns)  +0.124 / +1.473 / +2.261
``func`` hold, slow / typ / fast (ns)   +0.263 / +0.166 / +0.096
``shift`` setup, slow / typ / fast      +3.639 / +5.394 / +6.333
``shift`` hold, slow / typ / fast       +0.263 / +0.143 / +0.066
Die area (um2)                          8,533,857.6
Standard-cell area (um2)                2,524,839
Placed cells                            146,872
Power on the bench workload (mW)        91.5
Static IR drop                          0.042 % (0.50 mV)
Clock skew, latency (ns)                0.287, 2.869
DRC markers (main rules), router        0, 0
Coverage, lines / branches (%)          98.95 / 98.69
======================================  ====================================

4.4 Open and listed items
-------------------------

The items below are open, or were checked only in part, each with its
reason.

* Global route ends 1,277 tracks over the capacity that it leaves to the
  detailed router, on 975 gcell edges, every one with free physical tracks;
  detailed routing converges from it to no marker (R10d). Three attempts on
  the placement (runs/congestion.rst) and the corrected RC brought it down
  from R08's 1,461, and the rest lies at the lane 2 input pins on the notch's
  west edge. The rule of starting detailed routing only at zero overflow is
  not met.
* The kit's extra DRC rules were not part of the release run, as at a release
  of this size. The deck with them ran later on the 1.0 GDS with no other
  sign-off run beside it and found no marker in any of its 862 rules, in
  1 h 47 min (runs/excerpts/r10d_drc_extra.txt); two earlier runs beside
  other runs had lost their process to the machine's memory limit.
* IR drop is computed with the block fed over its TopMetal1 supply pins along
  their whole length, which is how the sign-off command feeds a block; the
  chip's feed points are not known here.
* The flow's extraction matches sign-off on the mean of the worst 200
  endpoints, but 24 of them differ by 50 to 88 ps on R08's database
  (runs/rc_correlation.rst), and estimates before routing are coarse per net.
* The SRAM clock branch leads the engine flops by 0.41 to 0.84 ns at the slow
  corner (mean 0.53 ns), more than the plan's 0.3 ns; sign-off setup and the
  SRAM timing check are met with it.
* The FRAMES wrap at 2^32 frames and the bend saturation are out of reach in
  simulation, and two mutants survive (doc/verification.rst, section 5).
* The sign-off rtl check proves all but 137 of 65,961 compare points, which
  rest on 20,000 random cycles.
* The sign-off bench check runs the twelve runs of the design description
  only; the two counter-limit runs are run by its coverage and mutant checks.
* The timing views leave out the clock-to-clock exceptions, and no chip-level
  flow has read the views yet.
* CI took 44 minutes at c28be00 (with a deck run beside it), against the aim
  of 30; the layout flow alone takes 23 minutes of it. That run failed one
  self-test of the view checks, which a8391e9 mended and which then passed on
  its own.
* The content stamps of the build record absolute paths, so a build folder
  moved to another checkout redoes every stage; fresh clones are not affected.
* The whole sign-off run of R08 rebuilt in a fresh clone (R08r) was stopped
  twice by the machine's memory limit while a deck run shared it; its flow
  rebuilt R08 byte for byte and its own checks passed
  (runs/clean_rebuilds.rst).
* One CI run at c28be00 failed at its start in the sign-off command's mutant
  check ("Text file busy" while a bench run was being started); the same
  commit passed that check in the next CI run and in the record run.
* The release run was made in the record run's fresh clone, advanced to the
  release commit without any stage being rebuilt. A fresh clone of 155fc3d
  with an empty build folder later passed the release run in 4,586 s with the
  same figures (runs/clean_rebuilds.rst, section 4).
