.. ----------------------------------------------------------------------------
.. release_notes.rst: release 1.0 of the block
.. ----------------------------------------------------------------------------

=========================
Drizzly-PTD release 1.0
=========================

Release 1.0 delivers Drizzly-PTD as one flat hard block on IHP SG13G2, at
127.2 MHz with twelve 512x64 SRAMs, for chip integration.

1. Release
==========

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

2. Contents
===========

The release commit holds the RTL, the testbench and its cases, the
constraints of the functional and the shift mode, the layout flow from
synthesis to GDS with its settings, the sign-off configuration with the
locked limits, the own checks, and the documents. The views for
integration are built from it by make (README, section "Hand-off views")
and are not committed.

3. Results
==========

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

4. Open and listed items
========================

The items below are open, or were checked only in part, each with its
reason.

* Global route ends 1,277 tracks over the capacity that it leaves to the
  detailed router, on 975 gcell edges, every one with free physical tracks;
  detailed routing converges from it to no marker (R10d). Three attempts on
  the placement (runs/congestion.rst) and the corrected RC brought it down
  from R08's 1,461, and the rest lies at the lane 2 input pins on the notch's
  west edge. The rule of starting detailed routing only at zero overflow is
  not met.
* The kit's extra DRC rules were not run to the end. Two runs of the deck with
  them (signoff run --only drc -D decks=extra, on the R08 and the R10d GDS)
  lost their sign-off process to the machine's memory limit while other runs
  shared it. Rule groups 1 to 4 (the latch-up rules LU.a, LU.c, LU.c1, LU.d,
  LU.d1) finished with no marker on both layouts; group 0 (Activ, contact,
  metal, via and fill rules) was stopped unfinished after 80 minutes, and
  group 5 never started. The signed configuration runs the main rules, as a
  release of this size does.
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
  release commit without any stage being rebuilt; a second clone from an empty
  build folder at the release commit was not run, for time.
