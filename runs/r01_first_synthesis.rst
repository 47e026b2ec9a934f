.. ----------------------------------------------------------------------------
.. r01_first_synthesis.rst: first synthesis and the CANDIDATES choice
.. ----------------------------------------------------------------------------

=====================================
R01 First synthesis and CANDIDATES
=====================================

The full RTL of commit 0ddc40b was synthesized at the slow corner
(slow_1p08V_125C) with the functional constraints, 8 threads, registers kept and
the instantiated clock gates preserved. The same RTL was synthesized again with
``CANDIDATES`` at 12, 16 and 20 in scratch runs to find the value nearest the
specification's 110,000 instances. The counts are given below. Logic cells
leave buffers and ties aside, and WNS is the synthesis tool's own timing with
ideal clocks and wires estimated by fanout.

==========  ========  ===========  ======  ===============  ========
CANDIDATES  Cells     Logic cells  Flops   Cell area (mm2)  WNS (ns)
==========  ========  ===========  ======  ===============  ========
12          70,118    65,585       14,895  1.259            -1.46
16          88,672    82,339       16,935  1.517            -1.36
20          105,538   97,628       18,855  1.757            -1.95
24          109,327   100,501      20,775  1.880            -1.67
==========  ========  ===========  ======  ===============  ========

``CANDIDATES`` stays at 24, the planned value and the top of its range, which
comes nearest 110,000. The block has 20,775 flops against the plan's 18,000,
because each pair unit keeps 71 flops (dphi, slope and flags through IS, PM and
WS, and the rank key at WN) where 64 were planned.

The worst groups were the two ranker stages (pair results into R1 at
-1.67 ns, R1 into R2 at -1.55 ns), each a chain of two 15-bit compares with a
select after each. They were rewritten to compare all pairs of a group at once
and select the first minimum (commit acd1ad0), with the same tie rule and an
unchanged bench. The SC stage (best pair into the sector word, -0.36 ns) was
left to placement.

Equivalence of the netlist with the RTL was proved in 27 s. Early sign-off on
the synthesized netlist passed sdc (21 items), constrained (19) and exceptions
(3).
