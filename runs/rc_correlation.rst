.. ----------------------------------------------------------------------------
.. rc_correlation.rst: the flow's extraction and estimates against sign-off
.. ----------------------------------------------------------------------------

==========================================
RC correlation of the flow with sign-off
==========================================

========================  ====================================================
Database                  ``build/route/drizzly_ptd.odb`` and ``.def`` of R08
                          (2111075), before any ECO
Sign-off parasitics       ``build/eco_rc/parasitics/*.spef`` of that layout
                          (OpenROAD's extractor, kit rules, vias 20 ohm a cut,
                          C_UNIT 1.12 slow, 1 typical, 0.88 fast)
Comparison                ``make rc-compare`` (flow/rc_compare.tcl, .py) at
                          c377584 and its successor (report sets of the fast
                          corner), 3 threads, 6 min; settings flow/rc.tcl
Timing                    functional constraints as sign-off reads them;
                          setup at slow, hold at fast, one layout-tool session
                          a parasitic set
========================  ====================================================

The layout tool times the sign-off SPEF at -0.284 ns setup and +0.046 ns
hold, as the sign-off command does (-0.28374, +0.04551), so every difference
below is one of parasitics. "before" is the flow at c0936f6 (setRC.tcl
alone), "after" is flow/rc.tcl.

1. Where they part
==================

1. Via resistance: setRC.tcl sets 2 ohm a cut, which the flow's extraction
   takes; sign-off and the LEF have 20. The flow's net R was 0.28 of
   sign-off's (long nets 0.49, short 0.14). Cost: 32 ps of setup.
2. Corner factor: sign-off writes C times 1.12 at slow and 0.88 at fast; the
   flow timed both corners on C times 1. Cost: 0.41 ns of setup (+0.134
   with the vias alone, -0.274 with the factors below).
3. Residual of the extractor itself: with the same rules, its C per net is
   up to 9 % above sign-off's on short nets and 3 % below on nets over
   500 um (Metal4 -6 %, Metal2 -3 % per um); without -for_timing its
   coupling share is 63 % against 42 %. This is what is left after the two
   above (section 3).

2. Layers at the slow corner
============================

Fitted over 132,448 routed nets: each net's total C and R against its
length by layer and its vias by cut layer. Totals are fit times length.

========  ==============  ==============  ==============  =========  =========  =========
Layer     C pF sign-off   C pF before     C pF after      R kohm     R kohm     R kohm
                                                          sign-off   before     after
========  ==============  ==============  ==============  =========  =========  =========
Metal2    499.4           440.2           485.6           1,149.6    1,149.2    1,149.1
Metal3    1,039.9         930.4           1,026.4         1,940.9    1,923.5    1,923.5
Metal4    690.2           586.8           647.3           1,648.8    1,653.1    1,653.2
Metal5    872.1           783.1           864.0           1,933.5    1,932.3    1,932.4
Via1-4    --              --              --              26,619     2,621      26,488
All nets  2,677.8         2,401.6         2,649.5         29,422     8,195      29,294
========  ==============  ==============  ==============  =========  =========  =========

Via R per cut, fitted: sign-off 20.0 to 20.2 ohm, before 2.0, after 20.0.
Wire R per um agrees before and after (0.439 to 0.443 ohm/um).

3. Worst 200 endpoints of sign-off
==================================

d is the set's slack less sign-off's on the same endpoint (ns); abs max
and abs mean are of its size. Own worst is the set's own worst endpoint.

====================  ======  =======  =======  =======  ========  =========
Set                   Side    Worst    d mean   abs max  abs mean  own worst
====================  ======  =======  =======  =======  ========  =========
sign-off              setup   -0.284   --       --       --        -0.284
flow before           setup   +0.166   +0.090   0.575    0.092     +0.166
flow after            setup   -0.274   +0.001   0.088    0.021     -0.274
placement before      setup   +0.194   +0.080   0.991    0.145     +0.194
placement after       setup   -0.290   +0.012   0.562    0.070     -0.290
global route before   setup   -0.014   +0.143   1.450    0.201     -0.014
global route after    setup   -0.392   +0.002   0.872    0.131     -0.392
sign-off              hold    +0.046   --       --       --        +0.046
flow before           hold    +0.069   +0.023   0.067    0.024     +0.069
flow after            hold    +0.042   -0.000   0.010    0.003     +0.042
placement before      hold    +0.070   +0.044   0.289    0.045     +0.070
placement after       hold    +0.072   +0.038   0.206    0.038     +0.069
global route before   hold    -0.102   -0.004   0.165    0.054     -0.102
global route after    hold    -0.022   +0.003   0.099    0.019     -0.022
====================  ======  =======  =======  =======  ========  =========

After: the flow's routed setup is within 10 ps of sign-off at the worst
endpoint and 1 ps on the mean of the 200, hold within 10 ps everywhere.
24 of the 200 setup ends differ by more than 50 ps: 22 read low by up to
88 ps (dphi_is bits of engines 1, 4 and 5: paths of some 45 short
gate-to-gate nets, on each of which the extractor reads 2 to 5 % more C),
2 read high by up to 79 ps (engine 5, pair 3, dphi_is[10:11]). The
residual factor 0.985 sets the mean; 1.0 read the 200 11 ps low on average
(max 119 ps), 0.97 13 ps high (max 141 ps), since the match_pm ends of
engine 4 move the other way. One factor cannot close both tails.

Estimates are per-net coarse (abs mean 70 and 131 ps), but now sit on
sign-off on average instead of 80 and 143 ps kind at slow. Global-route
estimates still read short nets high (C 1.56 under 20 um) and long ones low
(0.81 over 500 um). Total C and R against sign-off of the same corner:

=============  ===========  ===========  ===========  ===========  ======  ======
Set            C slow       C slow       C fast       C fast       R       R
               before       after        before       after        before  after
=============  ===========  ===========  ===========  ===========  ======  ======
flow           0.897        0.989        1.141        0.989        0.279   0.996
placement      0.810        0.957        1.031        0.957        0.914   0.847
global route   0.813        0.899        1.034        0.899        0.632   1.180
=============  ===========  ===========  ===========  ===========  ======  ======

Check on a second database, which the settings were not fitted on: R08's
final layout after both ECO rounds (``build/final``, 134,600 nets) against
the parasitics of R08's whole sign-off run (``build/signoff/drizzly_ptd``),
``make rc-compare`` at 85e0a68 into ``build/rc_compare_final``:

====================  ======  =======  =======  =======  ========
Set                   Side    Worst    d mean   abs max  abs mean
====================  ======  =======  =======  =======  ========
sign-off              setup   +0.134   --       --       --
flow before           setup   +0.247   +0.087   0.575    0.090
flow after            setup   +0.055   -0.000   0.087    0.022
placement after       setup   -0.290   -0.001   0.565    0.059
global route after    setup   -0.392   -0.010   0.870    0.119
sign-off              hold    +0.060   --       --       --
flow before           hold    +0.076   +0.009   0.039    0.011
flow after            hold    +0.057   -0.000   0.010    0.002
====================  ======  =======  =======  =======  ========

The same picture: mean on sign-off, 25 of the 200 setup ends beyond 50 ps
(23 low, 2 high), and here the worst endpoint is one of them (79 ps low).

4. Settings (flow/rc.tcl)
=========================

- Via R 20 ohm (Via1-4), 4 (TopVia1), 2.2 (TopVia2), for estimates and
  extraction.
- C factor by corner 1.12 slow, 0.88 fast, on the flow's extraction (SPEF
  with C_UNIT, as sign-off writes it) and on the estimates; times 0.985 on
  the extraction for the residual above.
- Layer R and C per um from the sign-off fit (Metal2-5: 0.439-0.443 ohm/um,
  0.164-0.211 fF/um at typical), times 0.82 (R) and 0.80 (C) for global
  routes, whose gcell routes are longer and have more vias.
- Placement wires: signal 1.243 ohm/um and 0.1825 fF/um, clock 1.66 and
  0.149, at typical.
- repair_routed_timing extracts with a rules file scaled by the slow factor
  (build/rc/rcx_patterns_slow.rules): setup at slow reads as above
  (-0.274), hold at fast 5 ps lower than with its own factor.

Not yet measured: a full flow run on these settings. Placement and repair
now see 0.3 to 0.5 ns less slack than before: R08's placed database reads
+0.053 ns on the new placement estimates (recorded +0.332).

Commands::

    make platform
    make rc-compare PNR_THREADS=3 \
        RC_DB=/var/cache/drizzly_ptd/build/route/drizzly_ptd.odb \
        RC_SPEF_DIR=/var/cache/drizzly_ptd/build/eco_rc/parasitics
    # report: build/rc_compare/rc_compare.txt

5. The flow with these settings (R10)
=====================================

Run R10 (commit aeb735a) is the first layout built with flow/rc.tcl from
the start, together with the mouth rows of R09b. Its route stage was timed
by the flow's own extraction and then, for the first ECO round, by the
sign-off command's parasitics of the same database
(``build/route/route.log`` and ``build/eco/eco.log``).

===========================  =============  =============  =============
Worst slack (ns)             Flow           Sign-off       Difference
===========================  =============  =============  =============
R08, setup at slow           +0.166         -0.284         0.450
R08, hold at fast            +0.069         +0.046         0.023
R10, setup at slow           +0.287         +0.271         0.016
R10, hold at fast            +0.047         +0.044         0.003
===========================  =============  =============  =============

The ECO on sign-off parasitics stays in the flow as its last scripted
stage. On R10 it changed no setup path. The first round resized 109 cells
and inserted 1,683 hold buffers, which took hold at fast from +0.044 to
+0.083 ns against its margin of 0.05 ns. The second round resized 23 cells
and inserted 195 hold buffers, which took slow-corner hold from +0.189 to
+0.273 ns, and left setup at +0.269 ns. On R08 the first round had to make up
0.42 ns of setup.
