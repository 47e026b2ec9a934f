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
=====  ========  ==========  ==========  ==========  =========  ========  =====  ===========  ===============

Synthesis timing (R01) is the synthesis tool's own, with ideal clocks and
wires estimated by fanout. Placement and global-route timing have ideal clocks,
and hold is the fast corner's. Hold is not judged before the clock tree, and DRC
only after detailed routing.
