.. ----------------------------------------------------------------------------
.. release_notes.rst: releases 1.1 and 1.0 of the block
.. ----------------------------------------------------------------------------

==============================
Drizzly-PTD releases 1.1, 1.0
==============================

Drizzly-PTD is delivered as one flat hard block on IHP SG13G2, at 127.2 MHz
with twelve 512x64 SRAMs, for chip integration. Release 1.1 adds the sector
mask register to release 1.0 as a functional ECO on the 1.0 layout. Release
1.0 stays buildable from the same commit (``make gds``, ``make handoff``,
``signoff/drizzly_ptd.toml``).

1. Release 1.1
==============

1.1 Release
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

1.2 Contents
------------

The release commit adds to release 1.0 the patch of the RTL (eco/rtl.patch),
the patch of the model, testbench and case generator (eco/bench.patch), the
design description of the patched copy (eco/design.json), the ECO flow
(flow/mask_eco.mk and flow/mask_eco_*), the 1.1 sign-off configuration, and
the documents. The 1.0 sources, flow scripts and configuration are unchanged,
and ``make`` rebuilds the 1.0 database byte for byte. The 1.1 views are built
by ``make eco-handoff`` into build/r11/handoff/ and checked by ``make
eco-handoff-checks``, which CI runs.

1.3 Results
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
Clock skew, all registers (ns)          0.287                       1.116 (section 1.4)
Cells added / removed / moved           --                          907 / 199 / 0
Nets rerouted                           --                          2,622
Coverage, lines / branches (%)          98.95 / 98.69               99.0 / 98.7
Mutants caught, all / control           29 of 30, 19 of 20          29 of 30, 19 of 20
Scan chains, longest                    1,381                       1,393 (chain 11)
DRC markers (main rules), router        0, 0                        0, 0
DRC markers, extra rules                0 (on the 1.0 GDS, alone)   not run
======================================  ==========================  ==========================

1.4 Open and listed items of 1.1
--------------------------------

The items below are open for 1.1, or were checked only in part, each with
its reason. The items of release 1.0 (section 2.4) hold for 1.1 as well,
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

2. Release 1.0
==============

2.1 Release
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

2.2 Contents
------------

The release commit holds the RTL, the testbench and its cases, the
constraints of the functional and the shift mode, the layout flow from
synthesis to GDS with its settings, the sign-off configuration with the
locked limits, the own checks, and the documents. The views for
integration are built from it by make (README, section "Hand-off views")
and are not committed.

2.3 Results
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

2.4 Open and listed items
------------------------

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
