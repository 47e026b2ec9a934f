.. ----------------------------------------------------------------------------
.. index.rst: table of runs
.. ----------------------------------------------------------------------------

====
Runs
====

Each run that decided something has a record in this folder. The table lists
every run so far with the stage it reached. Timing is slow-corner ``func``
setup, and area is the standard-cell area.

=====  ========  ==========  ==========  ==========  =========  ========  =====  ===========  ===============
Run    Commit    Stage       WNS (ns)    TNS (ns)    Hold (ns)  Overflow  DRC    Area (mm2)   Record
=====  ========  ==========  ==========  ==========  =========  ========  =====  ===========  ===============
R01    0ddc40b   synthesis   -1.67       -898        --         --        --     1.880        r01
R02a   938c484   placement   -2.96       -115.0      --         --        --     --           r02
R02b   ddf75f4   placement   +0.121      0           --         129,903   --     --           r02
R02c   47d07b8   placement   +0.061      0           --         --        --     2.343        r02
R03a   30080c6   groute      +0.529      0           --         49,372    --     --           r03
R03b   9b95ecc   groute      -0.258      -2.0        --         26,352    --     --           r03
R04    9b95ecc   cts         -0.718      -1.8        -0.217     --        --     --           r04
R05a   862228c   groute      +0.165      0           --         8,236     --     --           r05
R05b   9b487ed   groute      +0.109      0           --         416       --     --           r05
R06    9b487ed   cts         +0.261      0           +0.083     --        --     --           r06
R07-1  8b6f13d   route       +0.043      0           +0.053     --        0      --           r07
R07a   673a0c4   sign-off    -0.621      -3.08       +0.066     --        0      2.501        r07
R07b   7ad524c   sign-off    -0.498      -2.23       +0.072     2,533     0      2.497        r07
R07c   0a01b9e   sign-off    -0.498      -2.23       +0.072     2,533     0      2.497        r07
R08    2111075   sign-off    +0.135      0           +0.033     1,461     0      2.504        r08
R09a   --        groute      -0.181      -0.398      -0.645     6,491     --     --           congestion
R09b   3285792   groute      +0.084      0           -0.057     1,577     --     --           congestion
R09c   --        groute      -0.076      -0.140      -0.281     4,894     --     --           congestion
R08r   ef9a3c3   sign-off    --          --          --         1,461     --     --           clean_rebuilds
R10a   aeb735a   eco         +0.269      0           +0.083     1,313     0      --           r10
R10b   5dd7bb1   eco         +0.033      0           +0.056     1,391     0      --           r10
R10c   8189aa6   route       +0.073      0           +0.048     1,317     0      --           r10
R10d   c28be00   sign-off    +0.124      0           +0.066     1,277     0      2.525        r10
R11    77b3d4c   release     +0.124      0           +0.066     1,277     0      2.525        r10
R12a   d8e6136   patch       -16.9       --          --         --        0      --           r12
R12b   bb1ac2b   eco         -1.78       -7.6        +0.098     --        0      --           r12
R12c   5bd98da   sign-off    +0.118      0           --         --        0      --           r12
R12d   --        eco         -0.985      -11.3       +0.097     --        0      --           r12
R12e   --        eco         -2.89       -17.0       +0.097     --        0      --           r12
R12f   639220b   sign-off    +0.119      0           +0.068     --        0      2.532        r12
R13    639220b   sign-off    +0.119      0           +0.068     --        0      2.532        clean_rebuilds
R14    ec1dc48   release     +0.119      0           +0.068     --        0      2.532        clean_rebuilds
R20nc  --        groute      --          --          --         2,319     --     --           r20
R20a   76e6a51   sign-off    +0.117      0           +0.090     1,750     0      2.535        r20
R20b   b625a86   route       +0.312      0           +0.085     2,130     0      --           r20
R20c   030c6f2   eco         +0.290      0           +0.090     2,264     0      --           r20
R20d   --        cts         --          --          --         --        --     --           r20
R20e   ea61ff9   eco         +0.392      0           +0.079     2,641     0      --           r20
R21    ea61ff9   sign-off    +0.394      0           +0.079     2,641     0      2.539        r20
R22    2fd2957   release     +0.394      0           +0.079     2,641     0      2.539        r20
R23    d1c599c   drc extra   --          --          --         --        2      --           r20
R24a   14a560b   eco         +0.051      0           +0.052     2,236     0      --           r24
R24b   f5631e5   eco         +0.270      0           +0.078     1,070     0      --           r24
R24c   cc842e4   eco         +0.584      0           +0.063     716       0      --           r24
R25    cc842e4   sign-off    +0.589      0           +0.064     716       0      2.522        r24
R26    cc842e4   drc extra   --          --          --         --        0      --           r24
R27    3a68706   sign-off    +0.589      0           +0.064     716       0      2.522        r24
R28    3a68706   sign-off    +0.589      0           +0.064     716       0      2.522        r24
R29    6aa480e   release     +0.589      0           +0.064     716       0      2.522        r24
=====  ========  ==========  ==========  ==========  =========  ========  =====  ===========  ===============

Synthesis timing (R01) is the synthesis tool's own, with ideal clocks and
wires estimated by fanout. Placement and global-route timing have ideal clocks,
and hold is the fast corner's. Hold is not judged before the clock tree, and DRC
only after detailed routing. R07-1 is timed by the layout tool on its own
extraction; R07a and R07b are whole sign-off runs, timed by the sign-off
command on its own extraction, with hold the worst over all corners and DRC
the sign-off deck's. Overflow is counted against the capacity that global
routing leaves to the detailed router. runs/signoff.csv holds the main figures
of the last whole run (written by ``signoff run --record``).
R09a to R09c route the clock-tree stage globally with the route stage's
settings (``make groute-cts``); R09a and R09c were not committed. R08r
rebuilt R08 in a fresh clone, and its whole sign-off run was stopped by the
machine's memory limit (clean_rebuilds.rst). R10a and R10b are timed on the
sign-off parasitics in the ECO stage, R10c by the flow's own extraction at
the route stage; each was stopped by a finding of section 2 or 3 of its
record. R10d is the layout of release 1.0, and R11 its release run on
commit 77b3d4c. R12a to R12f patch the sector mask of release 1.1 into
R10d (r12_sector_mask_eco.rst): R12a is timed on estimates at the patch,
R12b, R12d and R12e on the sign-off parasitics that the second repair round
reads, R12c and R12f by the sign-off command (``--only`` on the routed
layout). R13 is the record run of release 1.1 on R12f and R14 the release
runs of 1.0 and 1.1 from a fresh clone (clean_rebuilds.rst, section 5). Overflow is
not given for them, since the patch routes incrementally on R10d's global
route.
R20nc to R20e lay out release 2.0 from RTL (r20_release_2_0.rst): R20nc
is the tree stage routed globally with ``make groute-cts`` (its overflow is
that route's), R20a is timed by the sign-off command (``--only`` on the
routed layout), R20b by the flow's own extraction at the route stage, R20c
and R20e on the sign-off parasitics of the ECO rounds, and R20d was stopped
at the tree stage. R20e is the layout of release 2.0. R21 is its record run
in a fresh clone (``make signoff SIGNOFF_FLAGS=--record``), which rebuilt
R20e byte for byte, and R22 the
release run of 2.0 on commit 2fd2957 in the same clone. R23 is the deck with
the kit's extra rules on the 2.0 GDS (two ``pSD.b`` markers; the DRC column
counts them, the other rows count the main rules).
R24a to R24c lay out release 2.1 from RTL (r24_release_2_1.rst), timed on
the sign-off parasitics of the ECO rounds; R24c is the layout of release 2.1.
R25 is its record run in a fresh clone, which rebuilt R24c byte for byte and
failed one fault entry's build (section 6 there), and R26 the deck with the
kit's extra rules on the 2.1 GDS (no marker). R27 and R28 are record runs
of 3a68706 in fresh clones, both SIGNOFF PASS (in R27 the lock check had
no locked limits beside the clone to compare), and R29 the release run
of 2.1 on 6aa480e in R28's clone. R30, CI alone on 6aa480e, is in section 7
of the same record and in doc/verification.rst, section 6.
rc_correlation.rst compares the flow's extraction and estimates of R08's
routed database with the sign-off command's parasitics of it.
