.. ----------------------------------------------------------------------------
.. verification.rst: testbench runs and their coverage
.. ----------------------------------------------------------------------------

========================
Drizzly-PTD verification
========================

1. Testbench
============

The block is verified by one self-checking top-level testbench,
``tb/drizzly_ptd_tb.sv``, which instantiates ``drizzly_ptd`` once as ``dut`` with
its default parameters and drives it only through its ports. The expected
results come from the reference model ``model/ptd_model.py``, which was written
from the block implementation specification and the Track Correlator User
Manual, sections 4.3 to 4.6, before any RTL was read. Running the model on its
own (``python3 model/ptd_model.py``) repeats its self-checks, among them the
manual's example and band edges worked out by hand.

``tests/gen_cases.py`` turns the model into case files under ``tests/cases/``.
Each run has a program of AHB steps (``.prog``), the segment words of every core
cycle it streams (``.seg``) and the expected output frames (``.exp``). The
expected frames for the default ``CANDIDATES`` of 24 are kept whole, and the
folders ``c12`` to ``c23`` hold only the frames that differ for that value. The
generator is seeded, so it writes the same files on every run. The bench reads
them with ``$readmemh`` and writes nothing.

A run is selected with ``+test=NAME``. ``+candidates=N`` selects the expected
frames for the ``CANDIDATES`` value that the RTL is built with (24 when absent),
and ``+cases=DIR`` reads the case files from another folder than
``tests/cases``.
``clk_core`` runs at ``+period_ns`` (7.861 ns unless given) and ``hclk`` at 20 ns,
started 3.7 ns late so that the two clocks are not in phase. Every run ends with
``BENCH PASS`` or ``BENCH FAIL``, and a failing run also raises ``$error``. A
watchdog in each program ends a hung run with ``BENCH FAIL``.

2. Checking rules
=================

The bench applies the rules below in every run.

============================  ===================================================
Item                          Rule
============================  ===================================================
Output frame                  Four words with ``trk_valid`` high and ``trk_first``
                              on word 0, equal to the model's frame in order. A
                              mismatch names the frame, the first differing
                              sector and both sector words decoded.
Idle outputs                  ``trk_first`` and ``trk_data`` are 0 whenever
                              ``trk_valid`` is low.
Latency                       Output word 0 is on the pins exactly 14 core cycles
                              after the cycle that carries word 3 of its frame.
Throughput                    The workload run measures the output spacing of
                              back-to-back frames.
AHB response                  OKAY completes with HREADYOUT high and HRESP low.
                              ERROR takes two cycles, HRESP high with HREADYOUT
                              low and then high. A transfer that is not done
                              after 400 ``hclk`` cycles fails the run.
Read data                     ``hrdata`` is compared on read completions only.
Missing frames                A frame expected and not seen within 64 core cycles
                              of the last output fails the run.
============================  ===================================================

The workload run prints ``FIGURE latency_cycles`` (the largest latency seen) and
``FIGURE cycles_per_frame`` (the largest spacing between consecutive output
frames of its sustained stream). Both are measured, and the latency is also
checked on every frame of every run.

Core resets need rules of their own. When ``rst_core_n`` is asserted, all
expected frames not yet on the pins are dropped. Through the reset synchronizer
the outputs are not checked until the second ``clk_core`` edge after the pin
falls, and from just after that edge they must be idle. With ``test_mode`` set
they must be idle at once. The outputs then stay idle until ENABLE is written
with OKAY and a new frame is streamed. A table write that ended with ERROR
because of a core reset may have been performed, so its read-back accepts the
old or the new word, and the word is then written again.

The runs that time a reset exactly also check its release. Core-ready must
stay low for 16 core cycles after the second edge that samples the pin high
(after the release itself with ``test_mode`` set), so every access taken before
then must end with ERROR; these runs leave ``hresetn`` high, so no quiet time
delays the slave's reading of core-ready (interface specification, section 6).
The first access is made in the first ``hclk`` cycle after the release and is
repeated until it completes with OKAY.

3. Runs
=======

The twelve runs are listed below with the design review items they cover. The
review items are those of the design review record.

===============  ==========================================================  =========================
Run              Checks                                                      Review items
===============  ==========================================================  =========================
``workload``     256 back-to-back frames of random segments against random   DR-10
                 window rows in six loaded rows per bank (rows 0 and 511
                 included). Every frame, the latency, the frame spacing,
                 FRAMES and FRAME_ERRORS. Gives the activity for power.
``tables``       Table writes and read-back at the 1024-deep addresses of
                 all six tables, entries 0, 1, 511, 512, 513, 1023 and two
                 random ones, both halves. One half rewritten while the
                 other is kept. Register read-back and reserved bits.
``config``       RATIO and TOL changed between bursts of back-to-back        DR-4
                 frames through all 16 settings, then six CONFIG writes
                 landing while 64 frames stream. Each frame must match the
                 model under one setting as a whole, no older than the
                 last write completed before its word 3 and no newer
                 than the last write started before its hold copy
                 loaded, and never older than a frame before it.
``band``         The manual's example (seed phi 1000, outer phi 980, both    DR-2, DR-3
                 slopes +20, D = 16, tol = 3) accepted, its mirror
                 rejected, and both with negative slopes. For every
                 RATIO code and TOL, eight slopes from -128 to 127 at
                 both band edges and one step outside them, and a seed
                 or an outer slope one step out of the band.
``ring``         Candidate index tie of a left neighbour against an own      DR-14, DR-15
                 segment (track phi 0, bend +2). Two seeds tying on one
                 candidate, and on different candidate indices (seed 0
                 wins). Wrap between sectors 11 and 0 with phi saturated
                 at 0 and 4095. A lone left segment in slot 0 and a lone
                 right segment in slot 7. Full neighbours with one
                 matching slot in each position, so that every
                 CANDIDATES value gives results of its own. Random
                 frames crowded at the sector edges.
``framing``      Frames with gaps, strobes in words 1, 2 and 3, words with
                 no strobe, random strobes. FRAMES and FRAME_ERRORS over
                 AHB. Strobes ignored while ENABLE is 0. ENABLE cleared in
                 the middle of back-to-back frames: the outputs stop
                 after a whole number of frames, every frame started
                 before the write is output, none started after its
                 completion is, and FRAMES counts exactly those output.
``ahb_errors``   Every size other than a word, unaligned addresses,
                 unmapped register and table addresses, for reads and
                 writes (two-cycle ERROR, not performed). IDLE and BUSY
                 transfers, NONSEQ with ``hsel`` or ``hready`` low (not
                 taken). Writes to read-only registers. An ERROR followed
                 at once by a legal access.
``core_reset``   ``rst_core_n`` in the middle of back-to-back frames, then   DR-6, DR-7, DR-13
                 an access in the first ``hclk`` cycle after the release
                 (ERROR, not performed). Defaults after the reset, no
                 output until ENABLE is written, FRAMES cleared. Core
                 reset while a table write or read is outstanding, and
                 just before a write is taken (ERROR, never performed).
                 Table write and read while frames stream. Five resets
                 asserted 0.4 to 7.6 ns after a ``clk_core`` edge inside
                 an output burst: the outputs are still valid after the
                 first edge that samples the pin low and idle just after
                 the second. Release 0.3 to 7.4 ns after an edge, with
                 the core-ready rule above.
``ahb_reset``    ``hresetn`` pulses of 1 to 4 cycles, 1 to 6 cycles into a   DR-5, DR-8
                 table read, while frames stream. The slave must be idle
                 in reset, and a read or write in the first cycle after
                 the release must complete with OKAY and the right data.
                 Frames and configuration are kept through it.
``short_reset``  Core resets of 1 to 4 cycles, each followed by a CONFIG     DR-6, DR-7
                 write 0 to 16 ``hclk`` cycles after the release. An ERROR
                 write must leave CONFIG at its reset value, and an OKAY
                 write must be in place. Frames after each reset.
``dense``        Dense-match frames (section 3.1) at RATIO 2, TOL 3 and at
                 RATIO 0, TOL 2, 96 frames back to back.
``test_mode``    ``test_mode`` = 1 and ``scan_en`` = 0 after the power-on
                 reset. Random and dense-match frames give the same
                 results as without it. ``clk_core`` is stopped
                 low inside an output burst and ``rst_core_n`` pulsed for
                 30 ns: the outputs must be idle 2 ns after the pin falls
                 and stay so after the release, with no clock edge. A
                 reset with the clock running must clear the outputs
                 within 0.5 ns. Registers at reset values and frames
                 after both resets.
===============  ==========================================================  =========================

3.1 Dense-match frames
----------------------

A dense-match frame gives every sector one tested seed whose best pair sits on a
chosen candidate index, so that a fault in any pair unit of any engine changes
an output word. The frames run through the 24 candidate indices with each seed,
48 frames for one setting. The quality pair of the winning pair follows the
engine slot, so that every pair unit of every engine wins with HH, HL, LH and
LL over the four slots. The seven other outer slots take the roles below, in
an order rotated with the winner slot.

==============  ===============================================================
Role            Contents
==============  ===============================================================
Decoy           An invalid segment whose fields would match and win if it were
                valid, by a lower class or a smaller abs(dphi). Every candidate
                index of every engine holds a decoy in some frame.
Loser           A valid match that loses by class or abs(dphi).
Filler          A segment out of reach of every seed of the frame.
==============  ===============================================================

A test on the left or right list keeps the seed within about 160 counts of the
shared edge, with own-sector pairs closer in dphi than the neighbour's, and
other sectors out of reach. The other seed of the sector is out of reach,
invalid, or an invalid copy of a low-quality tested seed with high quality.
The generator evaluates each frame at 24 candidates, in slot order with invalid
segments in place, and keeps it only if the tested seed gives the sector's best
track and each of these changes its class, phi or bend: a decoy made valid, the
other seed made valid, or another class forced on the winning index. It asserts
that the frames of a setting cover every index of every engine with the four
quality pairs and a decoy.

3.2 Counter-limit runs
----------------------

Two more runs take FRAME_ERRORS and FRAMES to 0xFFFF and past it. The
design's bench already holds the twelve runs that the sign-off allows, and
the gatesim check repeats each of those on two netlists from four starts. At
the gate-level pace of R08 (658 s for 96 runs of about 37 us each, builds
included), the 2.08 ms of ``frame_limit`` could add up to an hour there. The
two runs are therefore an extra bench of the sign-off configuration (same top
and file, own plusargs). The sign-off's coverage and mutant checks run them
and fail when one of them fails. Its bench check does not run them, and
whether its gatesim check does was not tried. Every frame output by the two
runs is checked against the model as in every other run. The runs are listed
below.

===============  ==============================================================
Run              Checks
===============  ==============================================================
``error_limit``  Four frames, then 65,535 strobes in consecutive cycles with
                 zero data, so that every strobe after the first abandons a
                 frame. The frame started by the last strobe is completed.
                 FRAME_ERRORS must read 0xFFFE. Two more abandoned frames give
                 0xFFFF (read twice, so reading does not clear it) and
                 0xFFFF again. Then 3,000 strobes in a row and 160 cycles of
                 random strobes, and 16 frames back to back: FRAME_ERRORS stays
                 at 0xFFFF (68,568 errors by then) while FRAMES counts every
                 frame taken. A core reset clears both to 0, and one abandoned
                 frame then reads 1.
``frame_limit``  65,535 frames back to back (a block of five frames sent
                 13,107 times), then FRAMES must read 0x0000FFFF. One more
                 frame must give 0x00010000. Three frames with gaps and an
                 abandoned frame follow: FRAMES reads 0x00010004 twice, and
                 FRAME_ERRORS reads 1.
===============  ==============================================================

Two program steps keep the case files short: a burst of strobes with zero
data, and a stored block of whole frames sent a given number of times, each
pass checked against the same expected frames. The generator models every
cycle of both, so the counter values that the runs expect come from the
model's framing rules and not from a count written into the case.

The figures below were measured on commit b61e34b with
``signoff run signoff/drizzly_ptd.toml --only lock,design,bench,coverage -j 2``,
which passed. The times are those that Verilator printed in the coverage
check, on a machine with a load average of about 27.

===============  ===============  ==============  ==============  ==============
Run              Simulated time   Core cycles     Frames checked  Wall time
===============  ===============  ==============  ==============  ==============
``error_limit``  565 us           about 71,900    46              0.58 s
``frame_limit``  2.08 ms          about 265,000   65,540          4.6 s
===============  ===============  ==============  ==============  ==============

Run back to back with commit c0936f6, from before the runs were added, the
command took 65 s against 53 s (115 s of CPU time against 86 s). The two runs
take about 4 s of that, and the rest is the second model that the coverage
check builds for the extra bench. Line and branch coverage stay at 98.95 % and
98.69 %, since the twelve runs already reach every line and branch that the
two runs pass through.

``signoff run signoff/drizzly_ptd.toml --only mutants -j 2`` on the same commit
passed in 802 s, with 29 of 30 mutants and 19 of 20 in control logic caught.
The two survivors are those of section 5.2, and both ran every run to the end,
``frame_limit`` taking 6.6 s of that in each. No mutant of the draw was first
caught by a counter-limit run.

3.3 Counter-limit self-test
---------------------------

``make limits-selftest`` runs both runs in the simulator in four states, first
on their cases, where they must pass, and then on cases written by
``python3 tests/gen_cases.py --plant wrapping_counters`` into the build folder.
Those cases model FRAMES and FRAME_ERRORS as 16-bit wrapping counters, and
each run must fail there on reads of its own register alone. The results on
commit b61e34b are given below (48 s in all).

===============  ============  =====================================================
Run              Own cases     Planted cases
===============  ============  =====================================================
``error_limit``  pass, 2.7 s   fail with 3 mismatches, the first ``read of 0000c:
                               expected 00000000, seen 0000ffff`` (one error past
                               the limit)
``frame_limit``  pass, 22.5 s  fail with 3 mismatches, the first ``read of 00008:
                               expected 00000000, seen 00010000``
===============  ============  =====================================================

The sign-off judges these runs in the same way. With the extra bench pointed
at the planted cases of ``error_limit`` (``+cases=``), the coverage check
ended with ``run test=error_limit,cases=cases of drizzly_ptd_tb does not pass:
BENCH FAIL``. That change of the configuration was not kept.

4. Regenerating the cases
=========================

The case files are regenerated from the project root with
``python3 tests/gen_cases.py``, which takes about 11 seconds and writes about
1.27 MB. Run names given as arguments limit it to those runs, and ``--out``
writes to another folder. The first line of every file names the command. The
program opcodes are shared by the generator and the testbench and must be
changed in both.

4.1 Other CANDIDATES values
---------------------------

The bench cannot override parameters, so ``tests/candidates/run_candidates.sh``
(``make candidates``) builds a copy of the RTL with ``CANDIDATES`` at 12 and at
13 in Verilator, with the kit's SRAM model and a behavioural clock gate, and
runs every run against the expected frames of that value. All 24 runs pass.
``make candidates-selftest`` runs the RTL at 12 against
the frames of 13 and must fail, and 9 of the 12 runs differ. This covers the
nearest-valid neighbour lists (design review DR-15 and DR-18) below the full
size.

5. Limits
=========

5.1 Counters and saturating values
----------------------------------

The interface specification and the block plan give the counters and
saturating values below. The register map has no status or overflow flag.
Each is listed with its limit and the runs that reach it.

================  ================================  ==================================
Item              Limit                             Reached by
================  ================================  ==================================
FRAMES            32 bits, wraps, cleared by the    0x0000FFFF to 0x00010000
                  core reset only                   (``frame_limit``), the clear
                                                    (``core_reset``, ``error_limit``).
                                                    The wrap is not reached (5.2).
FRAME_ERRORS      16 bits, saturates at 0xFFFF,     0xFFFE, 0xFFFF, 3,000 errors past
                  cleared by the core reset only    it and the clear (``error_limit``)
Threshold counts  0 to 2 seeds of a sector          2 at every threshold (``workload``,
                                                    ``config``, ``ring`` and others)
Track phi         saturated to 0 to 4095            both ends (``ring``)
Bend              saturated to -256 to 255          not reachable (5.2)
Frame word        words 0 to 3, a strobe in word    every word (``framing``,
                  1 to 3 abandons the frame         ``error_limit``)
Core-ready        17 core cycles after the          the lower bound of 16 cycles
                  release takes effect              (``core_reset``, ``test_mode``)
AHB quiet time    8 ``hclk`` cycles with the        an access in the first cycle after
                  acknowledge low                   each release (``ahb_reset``)
================  ================================  ==================================

5.2 Not reached
---------------

Some behaviour is not reached by the runs, or cannot be seen at the ports.

* FRAMES wraps from 0xFFFFFFFF to 0 after 2^32 frames, which take 2^34 core
  cycles (135 s of block time). At the 57,600 cycles per second of
  ``frame_limit`` in Verilator that is about 3.5 days of simulation. Bits 17
  to 31 of FRAMES are never set, so a fault confined to them is not seen (a
  counter of 17 to 31 bits, for example). FRAMES is read-only, and the bench
  drives the ports alone, so the counter cannot be preloaded near the wrap.
* Bend saturation is unreachable, because a matched pair has
  abs(dphi) <= 164 at slope -128, D = 20 and tol = 3.
* Both band bounds are D times an odd number, which is never a multiple of 32,
  so ``32 dphi`` never equals a bound and the strict and non-strict
  comparisons cannot be told apart.
* ENABLE and CONFIG writes cross from ``hclk`` with a variable delay, so the
  exact cycle at which a change lands is bracketed, not fixed.
* The outputs between the assertion of ``rst_core_n`` and the second
  ``clk_core`` edge that samples it are not checked, except that the timed
  resets need ``trk_valid`` still high after the first edge.
* The exact release edge has no effect at the ports, because the outputs stay
  idle and core-ready only has a lower bound. The runs check that bound.
* Two mutants of the sign-off draw cannot be seen at the ports under the
  interface specification. In the first, the AHB slave's write-data register
  also loads HWDATA during reads. A read does not use that register, and every
  write loads its own data before it raises its request, so no access sees the
  difference. In the second, the slot control of engine 3 stays active after a
  frame, so the engine repeats its passes over the frame in its hold copy. A
  frame's output words depend only on that frame, RATIO and TOL captured with
  it and the tables, and the extra bank reads still leave each bank free in two
  cycles of four, within the two-cycle bound on table accesses. A table write
  between two passes may be seen before or after, which the rules for colliding
  requests allow.
* Whether an AHB reset really catches a late acknowledge depends on the
  crossing delay. The run prints, for each pulse, whether the interrupted read
  was still open.

6. Netlists and CI
==================

The bench also runs on the netlists: the sign-off command's gatesim check runs
its twelve runs on the synthesized and on the final routed netlist (R07). The
own checks below run on the RTL and on the netlists and layouts of the flow,
and each fails on a missing input or report line. Every own check that ``make signoff`` runs is a
``[[fault]]`` entry of the sign-off configuration. The sign-off faults check
plants that fault in a throw-away copy of the project and its build, and the
entry holds only if the check passes on a clean copy and fails on the faulted
one with the text given.

The own checks and the faults that they are seen to fail on are listed below.

=========================  ===================================================  ==========================================
Command                    What it checks                                       Planted fault (sign-off entry)
=========================  ===================================================  ==========================================
``make reset-x``,          four-state simulation of the synthesized and the     the ``trk_valid`` flop with its reset tied
``reset-x-final``          routed netlist: no control output unknown after the  off in the routed netlist
                           core reset and after the AHB reset                   (``reset_x_unreset_output``), and in the
                                                                                synthesized one by ``reset-x-selftest``
``make scan-shift``        a pattern shifted through all 16 chains of the       chain 7 cut (``scan_chain_cut``)
                           placed netlist and checked at ``scan_out``
``make check``             utilization of the L-shaped core and of each         SRAM 0 turned to R90
                           region, SRAM places, keep-outs, fences, pins,        (``floorplan_macro_rotated``);
                           layers, scan flops, the DR-9 rule, on the placed     in ``make check-selftest`` also the
                           database; from 2.1 the row ends of plan section      busy channel's mouth-band blockages
                           12.2 (``rows:grid``, ``rows:ends``, ``rows:rails``)  moved back to 964.64 um, and a hole of
                                                                                one site cut through the widest
                                                                                blockage over three rows
                                                                                (``rows:rails``, one-site pieces)
``make check-final``       the same items on the final routed database, with    a 20 um TopMetal2 segment on a signal net
                           the signal wires held to Metal1 to Metal5 and no     (``floorplan_routed_topmetal2``), an SRAM
                           wire on TopMetal2 (section 6.1), and the DR-9 rule   address register on the core reset
                           on the routed netlist; from 2.0 the spare cells by   (``dr9_routed_sram_input_reset``), a spare
                           kind and region and the farthest cell from a         cluster removed (``floorplan_routed_``
                           cluster (150 um); from 2.1 the row ends and the      ``spare_cluster_removed``, 188.3 um),
                           cells of every filled row against its open runs      the busy channel's mouth-band
                           (``rows:fill``)                                      blockages moved back to 964.64 um
                                                                                (``floorplan_routed_row_end_``
                                                                                ``offgrid``); in ``make
                                                                                check-final-selftest`` also the one-site
                                                                                hole
``make hold-check``        every bench run with the hold-copy mask check        the RTL taking the mask 4 cycles late
                           (section 7.4.1)                                      (``make hold-check-selftest``, no sign-off
                                                                                entry)
``make clock-report``      insertion delay and skew by register group, SRAM     the buffer of the SRAM 0 clock pin made a
                           clock lead at both corners                           ``sg13g2_dlygate4sd3_1`` in eco2
                                                                                (``clock_report_sram_branch_late``)
``make sram-timing``       read path and SRAM-input hold on sign-off            three ``sg13g2_dlygate4sd3_1`` between
                           parasitics                                           A_DOUT[0] of SRAM 0 and its capture
                                                                                register (``sram_timing_read_path_slow``)
``make equiv``,            the synthesized and the routed netlist proved equal  the routed netlist with its nand2_1 cells
``equiv-routed``           to the RTL                                           made nor2_1 (no sign-off entry)
``make limits-selftest``   ``error_limit`` and ``frame_limit`` in four-state    FRAMES and FRAME_ERRORS expected as 16-bit
                           simulation of the RTL (section 3.3)                  wrapping counters (no sign-off entry)
``make handoff-checks``    the integration views: abstract against the netlist  nine faults planted in copies of the views
                           ports and the pin plan, notch and TopMetal2 free,    (``make handoff-selftest``, no sign-off
                           clock pins and port arcs of the timing views, the    entry)
                           hand-off SDCs against the flow's worst slack
=========================  ===================================================  ==========================================

The faults are planted by ``make plant-fault FAULT=NAME FAULT_STAGE=STAGE``
(flow/plant_fault.tcl), ``make plant-scan-fault`` and
``tests/reset_x/untie_reset.py``. Both make targets overwrite the database or
netlist of the stage in place, so they are run only in a copy. Every command of
an entry passes its database to make with ``-o``, because the content stamps of
a copied build name another folder, and make would otherwise redo every stage.
``make check-selftest`` and ``make check-final-selftest`` plant the floorplan
faults in copies of the placed and the final database inside the build folder.

6.1 Floorplan check on a routed database
----------------------------------------

A database with any routed signal wire is judged as routed. The check then
decodes the dbWire of every net, segment by segment and via by via (a via
counts at its top layer), and reads the special wires of every net. The items
that hold for each kind of database are given below. An item that does not
hold is printed as N/A with its figure or reason, never as a pass.

=========================  ===============================  ===============================================
Item                       Placed database                  Routed database
=========================  ===============================  ===============================================
``utilization:*``          checked against the bounds       N/A, the bounds hold for placement only
``fence:*``                checked                          N/A, since the fences are removed before the
                                                            repair on routed timing
``layers:signal_wires``    N/A, no routed wire              every signal wire and via on Metal1 to Metal5
``layers:grid``            no supply wire on TopMetal2      no supply wire on TopMetal2
every other item           checked                          checked
=========================  ===============================  ===============================================

On the final and the eco2 database of run R08 (commit 2111075), the check
passes with 144,804 signal nets on Metal1 to Metal5 and supply wires up to
TopMetal1. The earlier form of the check, which could not read a routed wire,
failed its wire item on both.

6.2 Sign-off fault run
----------------------

The faults check was run with ``signoff run signoff/drizzly_ptd.toml --only
faults -j 2 --out build/so_faults`` on the entries of commit 518e4fc, in a
build folder holding the stages of run R08 (commit 2111075), with the
parasitics of the R08 sign-off run as ``build/signoff_route/parasitics``. All
seven entries were caught, in 76 s in all. The time of each step is given
below, taken from its log, without the copy of the project. Entries with the
same command share one clean run.

=====================================  ==========  =============  ===========
Entry                                  Plant (s)   Faulted (s)    Clean (s)
=====================================  ==========  =============  ===========
``floorplan_macro_rotated``            0.3         1.2            1.4
``floorplan_routed_topmetal2``         0.7         4.6            4.2
``dr9_routed_sram_input_reset``        0.7         4.0            4.2
``scan_chain_cut``                     0.5         3.0            3.3
``reset_x_unreset_output``             1.3         0.9            0.9
``clock_report_sram_branch_late``      0.7         26.2           26.3
``sram_timing_read_path_slow``         0.6         13.1           12.1
=====================================  ==========  =============  ===========

On the 2.1 layout R24b (commit f5631e5, entries of 8e78165), ``signoff run
signoff/drizzly_ptd.toml --only faults`` caught all nine entries, the row-end
entry among them, in 1,166 s; most of it is the two sign-off extractions of
the SRAM timing entry. In the record runs R27 and R28 on R24c (commit 3a68706), the
faults check of the whole run caught all nine entries, in 570 s and 538 s.

No entry is held back for a release. The SRAM timing entry reads the
sign-off extraction of the final layout (``make final-rc``), which ``make
signoff`` runs before the whole sign-off run.

CI (``.ci/run``, which runs ``make -j4 -Otarget test``) starts from an empty
build folder and runs the bench with coverage and mutants (the counter-limit
runs included), the runs at other ``CANDIDATES`` values, every check above
with its self-test where it has one, the flow through detailed routing, the
ECO and the GDS merge, the sign-off checks of the routed layout short of the
decks and power (``make route-checks``) and the integration view checks. An
item that fails there and is not listed in signoff/pending fails CI. The
bench, coverage, mutants and candidate runs, the equivalence proof of the
synthesized netlist and the checks of the placed layout run beside the
layout flow, and the checks of the routed layout beside each other. Every
tool's thread count is pinned (8 for synthesis and layout, 4 for the
simulator and the equivalence checker). A fresh clone of c28be00 took 44
minutes (2,660 s) in CI this way, on a machine that ran a deck run beside it,
against an aim of 30 minutes and 52 minutes one target after the other at
2111075. The layout flow alone takes 23 minutes of it. That run failed the
view checks' self-test on one planted fault, which a8391e9 mended, and the
self-test then passed on its own. Coverage is judged in CI by the sign-off
command's coverage check (90 % of lines and branches; the bench reaches
98.95 % and 98.69 %).

From 2.0, CI runs the 2.0 flow only (the 1.1 ECO step left with its stages).
A fresh clone of a1fcad9 (flow of ea61ff9) passed ``.ci/run`` with an empty
``HOME`` in 3,930 s (65.5 minutes), against the aim of 30. It was not alone:
the record run R21's fault check ran beside its first 24 minutes and the
release run R22 from its 27th minute on. In it the layout reached the merged
GDS after 35 minutes, and the routed sign-off checks ended 30 minutes after
that. A second fresh clone, of d1c599c (same flow; later commits change
documents only), ran ``.ci/run`` with an empty ``HOME`` alone on the machine
and passed in 3,026 s (50.4 minutes; largest process 6.8 GB), still 20
minutes over the aim. It reached the merged GDS after 28 minutes, with the
function checks beside the flow; the sign-off extraction of the final layout
for the views, the view checks, the routed equivalence proof and the routed
checks took the other 22 minutes. Its final DEF is byte-equal to R21's.

From 2.1, CI runs exactly the list of the block implementation
specification (``make test``): the function checks (``make function``:
lock, design, bench with coverage and mutants), the flow to the routed and
filled layout with the sign-off checks of the routed layout short of the
decks and power against signoff/pending (``make route-checks``, which no
longer waits for the GDS merge), ``signoff run --early`` on the placed
layout, the floorplan check of the placed layout and the equivalence proof
of the routed netlist. The bench-side checks (candidate values, hold copy,
counter limits, reset and scan), every self-test, the checks of the routed
layout that the sign-off command does not make, the SRAM timing and the
integration views with their sign-off extraction and checks moved to ``make
signoff`` (DR-39). In the 2.0 run alone, the flow reached the final layout
after about 28 minutes and the routed sign-off checks took about 22 minutes
after it, most of them in the router's DRC check (``routing``), which
checks the layout in strips and runs a strip again where markers fall at
its tiles' edges.
The bench reaches 98.98 % of lines and 98.72 % of branches in 2.0.

A fresh clone of the 2.1 release commit 6aa480e ran ``.ci/run`` with an
empty ``HOME`` and an empty build folder, alone on the machine (run R30):
its one step ``make -j4 -Otarget test`` passed in 1,839 s, and the whole
script took 30 min 39 s with its largest process at 6.7 GB, 39 s over the
aim of 30 minutes. Where the time goes, from the times of the stage outputs
and the check reports (seconds from the start):

======================================================  ===============  ==========
Part                                                    From - to (s)    Time (s)
======================================================  ===============  ==========
Synthesis                                               0 - 19           19
Function checks (lock, design, bench, coverage,         0 - 279          279,
mutants), beside the flow                                                beside
Floorplan, scan swap, grid, placement with repair       19 - 113         94
Floorplan check of the placed layout                    113 - 117        4
``signoff run --early``, beside the flow                117 - 233        116,
                                                                         beside
Clock tree with its repair                              116 - 337        221
Detailed route with repair on extracted routes          340 - 395        55
ECO round 1: sign-off extraction of the route stage,    395 - 689        294
repair
ECO round 2: sign-off extraction of round 1, repair     689 - 954        265
Fill and final database                                 955 - 958        3
Equivalence of the routed netlist, beside the checks    959 - 1003       44,
                                                                         beside
Routed sign-off checks (``make route-checks``)          959 - 1837       878
======================================================  ===============  ==========

The layout reaches its final database after 16 minutes, and the routed
sign-off checks take the other 14.6. Of those, the sign-off command's own
extraction of the final layout takes 383 s and its router DRC check
(``routing``) ends 420 s after it; the constraint checks end at 877 s.
Three sign-off extractions of the same layout, two in the ECO rounds and
one in the routed checks, take about 15 of the 30.6 minutes.
The function, placed-layout and equivalence checks run beside the flow and
the routed checks, on cores they share with them, and end before them.

7. Release 1.1
==============

Release 1.1 is verified on the patched copy (``make eco-src``): the 1.0
testbench, model and case generator with eco/bench.patch applied, against the
patched RTL. The patched generator writes every 1.0 case file unchanged but
two, whose 1.0 expectations the change itself alters: ``tables`` and
``ahb_errors`` read ID as 0x50544402, and ``ahb_errors`` takes 0x01C in place
of 0x014 as an unmapped address and 0x018 as the address that follows an
error.

7.1 Runs
--------

A run may chain programs (``+test=ring,mask_ring``), with a core reset between
them and the tables kept, so the directed mask runs share the twelve slots of
the design description. The mask runs are listed below. Each also needs
``+cases=build/r11/src/tests/cases``.

==============================  ===========================================================  ===========
Run                             Checks                                                       Review items
==============================  ===========================================================  ===========
``config,mask_inflight``        8 writes (7 to SECTOR_MASK, 1 to CONFIG) landing while 80    DR-20
                                back-to-back frames stream. Every frame differs between
                                consecutive settings, and each must match the model under
                                one setting as a whole, in the window that the ``config``
                                run uses for CONFIG, and never an older one than a frame
                                before it.
``ring,mask_ring``              Sector 5 masked; sector 0, sector 11 and both (0x801), each
                                frame built so that the masked sector's pairs with both
                                neighbours would match across the wrap; all twelve
                                (0xFFF); each sector alone; 24 random masks and settings
                                over about 200 frames.
``ahb_errors,mask_regs``        Read-back of SECTOR_MASK with bits 31 to 12 reading 0,
                                walking ones, no effect on or from CTRL and CONFIG;
                                0x018, 0x01C and the aliases of 0x014 give ERROR, as do
                                bad sizes and unaligned accesses at 0x014; ID reads
                                0x50544402.
``core_reset,mask_core_reset``  A core reset during masked traffic; a mask write in the      DR-6, DR-7
                                first ``hclk`` cycle after the release gets ERROR; the
                                mask then reads 0 and later frames use none. A timed
                                reset inside an output burst.
``ahb_reset,mask_ahb_reset``    Five AHB resets during reads of 0x014 and of a table         DR-8
                                while masked frames run; the mask is kept and stays in
                                use, then a new mask takes over.
==============================  ===========================================================  ===========

The other seven runs of 1.0 run unchanged on the patched copy, and the two
counter-limit runs are the 1.1 configuration's extra benches. The patched
bench also passes at ``CANDIDATES`` 12 with ``+candidates=12`` in every run
(run by hand on the patched copy, not in CI).

The sign-off checks of the 1.1 configuration give the figures below for the
patched copy (record run R13, runs/clean_rebuilds.rst, section 5). Coverage
and mutants count the twelve runs of the design description alone, which is
what binds at a release.

==================================  =======================================
Figure                              Value
==================================  =======================================
Bench                               16 of 16 items
Coverage, lines / branches          99.0 % / 98.7 %
Mutants, all / control              29 of 30 / 19 of 20
Survivors                           ``u_ahb_slave.req_write`` stuck at 1 in
                                    the write-data capture, and
                                    ``slot_active`` stuck at 1, both 1.0
                                    logic (section 5)
==================================  =======================================

CI runs the 1.1 configuration's lock, design and bench checks, the
equivalence of the patched layout after its detailed route with the patched
RTL, and the 1.1 views with their checks (``make test-eco``), as a second step
after the 1.0 checks.

7.2 Seen to fail
----------------

With the patched bench and cases, the 1.0 RTL fails every run, because each
run reads ID while it waits for the core. With a copy of the bench that
expects the 1.0 ID (not kept), the mask runs still fail on the 1.0 RTL:
``mask_ring`` with 185 mismatches (0x014 answered with ERROR, and
neighbours keeping their pairs with the masked sector), ``mask_inflight``
with 76, ``mask_regs`` with 44, ``mask_core_reset`` with 39 and
``mask_ahb_reset`` with 108. The ERROR at 0x018 and the ERROR on a write just
after the core reset behave alike in 1.0 and 1.1, so those two checks cannot
fail there. Seven mutants of the new RTL made by hand were run against the
patched bench: the window extended to 0x018, the mask without its reset, bit
0 lost on read-back, only sector A masked, the two mask bits of an engine
swapped and the mask taken 16 cycles late were caught.

7.3 Weaknesses
--------------

The access crossing has no fixed length (interface specification, section 4),
so the bench cannot tie a mask write to one frame from the pins. It accepts
the window that it accepts for CONFIG: a write that completed on AHB before a
frame's word 3 must be in use, and one that started after the frame's hold
copy loaded must not. That window is about 14 core cycles wide, and the
hand-made mutant that takes the mask 4 cycles late survives it. A frame
split between two masks, and larger delays, are caught. The exact edge is
covered instead by the equivalence of the netlists with the RTL, whose mask
reaches the hold copy on the edge that loads it (block plan, section 10.1).
The AHB reset that cuts off a mask write (which completes in the core, as
for CONFIG) has no directed run. Release 2.0 closes both weaknesses (section 7.4).

7.4 Release 2.0 additions
-------------------------

7.4.1 Hold-copy mask check
~~~~~~~~~~~~~~~~~~~~~~~~~~

The testbench holds a check that is compiled only when ``HOLD_COPY_CHECK`` is
defined. At every rising edge of each engine's hold-copy clock it takes the
valid bits of the ten segments of each sector that the hold copy loads (the
fill copy for sector A, and the fill copy or the input registers for sector
B), clears those of a sector whose SECTOR_MASK bit the register holds at that
edge, and compares them at the next falling edge with the 20 valid bits that
the hold copy stored. Every load of every engine is checked, with or without
frames in flight, so a mask taken on any other edge than the load fails in the
first run that changes the mask next to a load.

The check names signals inside the design. The sign-off's design check fails
a bench that does so, and the netlists and the flattened mutants have no such
names, so the sign-off bench, gatesim and the mutant check build the bench
without it. ``tests/hold_check/run_hold_check.sh OUT [RTL]`` builds the RTL
(``rtl/`` unless another folder is given) in Verilator with the check and runs
every run of the design description. It takes about 16 s. ``make signoff``
runs it (``make hold-check``) with its self-test (``make hold-check-selftest``),
which
builds a copy of the RTL that takes the mask 4 cycles late
(tests/hold_check/late_mask.py) and must fail; it fails in
``config,mask_inflight``.

The results are given below. The late mutants are copies of the RTL in which
the hold copy reads SECTOR_MASK through a chain of core registers of the given
length.

========================  ==============================================================
RTL                       Result of ``run_hold_check.sh``
========================  ==============================================================
``rtl/``                  all twelve runs pass, 9,576 loads checked
Mask 4 cycles late        ``config,mask_inflight`` fails with 25 mismatches, the first
                          ``engine 3 hold copy took valid bits 7fc00, expected 7febd
                          (mask 00)``, and the eleven other runs pass
Mask 1 cycle late         ``config,mask_inflight`` fails with 9 mismatches, and the
                          eleven other runs pass
========================  ==============================================================

Both mutants pass ``config,mask_inflight``, ``ring,mask_ring`` and
``ahb_reset,mask_ahb_reset,mask_write_reset`` in the bench without the check,
so the sign-off bench alone still does not catch them, since the access
crossing has no fixed length at the pins; the hold-copy check in ``make
signoff`` does. Only ``mask_inflight`` writes
the mask while frames stream back to back. The other runs write it between
streams, where no load falls within a few cycles of the write. The check
compares the hold copy with the register itself, so a fault that also changes
the read-back of SECTOR_MASK is left to the read-back runs.

7.4.2 Mask write cut off by the AHB reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The run ``mask_write_reset`` is chained as
``+test=ahb_reset,mask_ahb_reset,mask_write_reset``. It makes eight SECTOR_MASK
writes, and asserts ``hresetn`` for 1 to 3 ``hclk`` cycles inside the data
phase of each. No frame is in flight at the reset. Two frames are streamed
before each write and four after it, every one of them with different outputs
under the old and the new mask. After each reset the first access reads
SECTOR_MASK, which waits for the quiet time of the interface specification,
section 6. The slave must show HREADYOUT high and HRESP low from 1 ns after
``hresetn`` falls to its release, and the write must still be open when the
reset falls.

The cycle counts follow from the access crossing (interface specification,
section 4). The request carries the write data, so it rises at the earliest on
the ``hclk`` edge that ends the first data-phase cycle. The core's two-flop
synchronizer and its access edge take at most three core cycles (23.6 ns)
after that edge. The acknowledge then crosses two ``hclk`` flops before the
slave can complete, so the transfer is still open 50 ns after that edge. The
delays used are given below, counted in ``hclk`` cycles from the falling edge
that drives the address phase.

=====  ==========================================  =======================================
Delay  ``hresetn`` falls                           Expected outcome
=====  ==========================================  =======================================
1      10 ns into the first data-phase cycle,      not taken: the old mask reads back and
       before the edge that can raise the request  every later frame uses it (4 writes)
3      30 ns after that edge                       taken: the new mask reads back and
                                                   every later frame uses it (2 writes)
4      50 ns after that edge                       taken, as for 3 (2 writes)
=====  ==========================================  =======================================

Delays 3 and 4 assume that the slave raises the request on that first edge
when the previous access is long done, as the run arranges. A delay of 2, where
the outcome depends on the phase of the two clocks, is not driven.

The run passes on ``rtl/``. It was also run against the copies of the RTL
below, built without the hold-copy check as the sign-off builds the bench. In
the second and third, the slave keeps its wait state through ``hresetn``, so an
access that the reset cut off before its request is still performed after the
release, for writes alone or for every access.

==========================  ================================================
Mutant                      Result
==========================  ================================================
Mask cleared by hresetn     ``mask_write_reset`` fails with 36 mismatches,
                            and ``ahb_reset,mask_ahb_reset`` with 106
Cut-off write performed     ``mask_write_reset`` fails with 26 mismatches,
                            the first ``read of 00014: expected 000000a4,
                            seen 000003c0``. The eleven other runs and
                            ``ahb_reset,mask_ahb_reset`` pass
Cut-off access performed    ``mask_write_reset`` fails with 26 mismatches,
                            and ``ahb_reset,mask_ahb_reset`` with 8
==========================  ================================================

A cut-off write while frames stream is not driven, so a core that took the
write but used it a few loads late would be bracketed only as in section 7.3.
No mutant was tried in which the core drops a write that it had taken, and
cut-off writes to CTRL and CONFIG have no run of their own.

7.5 Release 2.0 figures
-----------------------

``make function`` (``signoff run --only lock,design,bench,coverage,mutants``)
on the 2.0 RTL, bench and cases, run at commit 030c6f2 (the RTL and bench of
0b23c41 and fb148c0), gave the figures below; the record run R21 gave the same
(runs/r20_release_2_0.rst, section 5). Coverage and mutants count the twelve
slots of the design description, which hold the mask runs since 2.0.

==================================  =======================================
Figure                              Value
==================================  =======================================
Bench                               16 of 16 items
Coverage, lines                     98.98 % (388 of 392; not
                                    ``ahb_slave.v`` lines 75, 76, 137, 138)
Coverage, branches                  98.72 % (154 of 156)
Mutants, all / control              29 of 30 / 19 of 20
Survivors                           ``u_ahb_slave.req_write`` stuck at 1 in
                                    the write-data capture, and
                                    ``slot_active`` of engine 3 stuck at 1,
                                    the two of section 5.2
==================================  =======================================

Both coverage figures are at least those of 1.0 (98.95 % and 98.69 %). The
two survivors are the mutants of 1.0 logic that section 5.2 explains; they
are listed, not removed. CI runs these checks in ``make test``, and ``make
signoff`` the hold-copy mask check and its self-test.
