.. ----------------------------------------------------------------------------
.. clean_rebuilds.rst: make signoff from fresh clones
.. ----------------------------------------------------------------------------

=============================
Sign-off from fresh clones
=============================

Each run below cloned the repository at the commit named, started from an
empty build folder and ran ``make signoff``: synthesis, the layout flow to
GDS, the own checks and the whole ``signoff run``. The clones sat under
/var/cache beside a link to the locked limits, so that the lock check
compared them.

1. R08 again (R08r)
===================

The layout of record before this work, R08 (2111075), was rebuilt at
ef9a3c3, which adds only the locked die-area goal, on 8 threads. The flow
from an empty build folder to the merged GDS took 18 minutes 13 seconds, and
every routed, ECO and final DEF was equal byte for byte to R08's (the GDS
differs in its header date only). The own checks of a545a52, which holds the
routed floorplan check and the final extraction, were then run in the same
build without any stage being redone, and all passed: the floorplan check of
the placed and of the final database, the four-state reset check, the clock
report, scan shift, equivalence of the routed netlist and SRAM timing.

The whole ``signoff run`` of R08r did not finish. The machine's memory
(47 GB) ran out twice while another deck run and other layout runs shared
it, and the kernel stopped the sign-off process both times. Before the
second stop, the run had passed design, bench, coverage, size, placement,
structure, grid, antenna, macros, crossings, equiv, mutants, gatesim,
parasitics, electrical, corners, slack (42 of 42 items) and power, with
figures equal to R08's. The decks, ir, rtl, clocks, sdc, exceptions,
constrained, routing, faults, goals and lock were not reached. No further
attempt was made, since the layout of the release changed (R10). A whole
sign-off run needs about 30 GB here, and a deck run with the extra rules
about 20 GB, so the two are run one after the other.

2. R10d (record run)
====================

R10d was built in a fresh clone of c28be00 on 8 threads, with another
layout run and a deck run beside it. Synthesis to the merged GDS took 23
minutes, and the routed DEF equals that of the incremental builds of R10d.
The own checks and the whole sign-off run then ran as ``make -j4 signoff
SIGNOFF_FLAGS=--record`` in 53 minutes, beside the tail of the deck run
with the extra rules, and wrote runs/signoff.csv:

::

    SIGNOFF PASS drizzly_ptd: 30 passed; not applicable: frozen, rebuilt, levels, record

3. Release run
==============

The release run used the clone of the record run, advanced to the
release commit 77b3d4c, which differs from c28be00 in documents,
runs/signoff.csv and the hand-off SDC check (a8391e9), none of which a
layout stage or ``make signoff`` reads. No stage was redone, since the
content of every stage's inputs was unchanged. ``make -j4 signoff SIGNOFF_FLAGS=--release``
ran the own checks and the whole ``signoff run --release`` in 44
minutes, and compared the run's figures with runs/signoff.csv (the record
check):

::

    SIGNOFF PASS drizzly_ptd: 31 passed; not applicable: frozen, rebuilt, levels

Its figures equal those of the record run (runs/excerpts/r10d_release.txt).

4. Release run of 1.0 from an empty build folder
================================================

A fresh clone of 155fc3d (release 1.0 with its documents) with an empty
build folder ran ``make -j4 signoff SIGNOFF_FLAGS=--release`` on another
machine of the same kind. Its log is not kept in this repository. It took
4,586 s, rebuilt 1.0 from the RTL and ended:

::

    SIGNOFF PASS drizzly_ptd: 31 passed; not applicable: frozen, rebuilt, levels

with ``record 17 of 17 items passed`` and ``faults 7 of 7 items passed``.
Its figures equal those of the record run R10d and the README's:

================  ==========
Figure            Value
================  ==========
setup_slack_ns    0.124224
hold_slack_ns     0.066298
ir_drop_pct       0.04175
power_mw          91.506
die_area_um2      8533857.6
synth_cells       112707
lines             98.95 %
branches          98.69 %
================  ==========

This closes the item of section 3 that the release run had not been repeated
from an empty build folder.

5. Release 1.1
==============

5.1 Record run (R13)
--------------------

The whole sign-off run of the 1.1 configuration ran on R12f in the working
build of commit 639220b, with no other sign-off run beside it, as ``signoff
run signoff/drizzly_ptd_eco.toml --record`` in 42 minutes, after the own
checks of ``make eco-checks`` had passed on the same layout. It wrote the
drizzly_ptd-eco rows of runs/signoff.csv (commit ec1dc48):

::

    SIGNOFF PASS drizzly_ptd-eco: 30 passed; not applicable: rebuilt, levels, faults, record

The frozen check passed with 907 cells added, 199 removed, none moved or
resized and 2,622 nets rerouted, inside the goals. Excerpt:
runs/excerpts/r12f_signoff.txt.

5.2 Fresh clone (R14)
---------------------

A clone of 639220b, advanced to the release commit ec1dc48 before any
sign-off run (documents, the CI target and the 1.1 rows of runs/signoff.csv),
started from an empty build folder. ``make -j4 build/final/drizzly_ptd.gds``
built 1.0 in 22 min 49 s, with a final DEF byte-equal to R10d's; ``make
eco-finish eco-final-rc`` then built the 1.1 layout from it in about 24
minutes, with patched and final DEFs byte-equal to R12f's. ``make -j4 signoff
SIGNOFF_FLAGS=--release`` then found every stage up to date, ran the 1.0 own
checks, the whole 1.0 run, the 1.1 own checks (``make eco-checks``) and the
whole 1.1 run, one at a time:

::

    SIGNOFF PASS drizzly_ptd: 31 passed; not applicable: frozen, rebuilt, levels
    SIGNOFF PASS drizzly_ptd-eco: 31 passed; not applicable: rebuilt, levels, faults

The 1.0 run passed its record check (17 of 17) and its faults check (7 of 7);
the 1.1 run passed its record check (17 of 17 items) against the rows of R13.
Excerpt: runs/excerpts/r14_release.txt.
