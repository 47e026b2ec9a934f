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
=====  ========  ==========  ==========  ==========  =========  ========  =====  ===========  ===============

Synthesis timing (R01) is the synthesis tool's own, with ideal clocks and
wires estimated by fanout. Hold is not judged before the clock tree, and DRC
only after detailed routing.
