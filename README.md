# Drizzly-PTD

Drizzly-PTD is the transverse-momentum discriminator of a drift-chamber Level-1
track trigger. Every four core cycles it takes a frame of twelve azimuthal
sectors (two inner seeds and eight outer segments each), pairs every seed with
24 outer candidates from its own sector and both neighbours, ranks the pairs and
reports per sector how many seeds pass each of four momentum thresholds and the
best track, 14 cycles after the frame's last word. It is one flat block on IHP
SG13G2 at 127.2 MHz with twelve 512x64 SRAMs holding the momentum windows, which
an AHB-Lite slave on a 50 MHz fabric clock loads.

![Routed layout](doc/images/layout_routed.png)

The picture is the merged GDS of run R08 (commit 2111075), drawn by KLayout:
the L-shaped outline with the north-east notch, the twelve SRAMs in three rows
(yellow, each with its decoder column), the channels between them, and the
routed standard-cell regions.

## Status

The block is **signed off**: the whole `signoff run` on the routed layout of
commit 2111075 (run R08) ends `SIGNOFF PASS`, with 29 checks passed in `func`
and `shift` at every corner and signoff/pending empty (the file is absent).
The RTL is frozen at 4f4d5df (doc/plan.rst, section 9). The table gives the
specification's targets against the figures measured, with the commit and run
that made them; runs/ holds the records and report excerpts.

| Target | Specification | Measured | Commit, run |
|---|---|---|---|
| Latency, last input word to first output word | 14 cycles, every frame | 14 on every frame of every run | 2111075, R08 (bench) |
| Frame spacing, sustained | 4 cycles | 4 | 2111075, R08 (bench) |
| Table address map | 1024-deep map unchanged | read-back at the unchanged addresses | 2111075, R08 (bench, tables) |
| Instances | about 110,000 | 103,329 logic cells, 112,707 with buffers and ties (synthesis) | 2111075, R08 |
| Core clock, every corner | 7.861 ns | `func` setup +0.135 ns slow, +1.719 typical, +2.439 fast; `shift` (25 MHz) +2.412 ns slow; TNS 0 | 2111075, R08 |
| Hold, every corner | met | `func` +0.205 ns slow, +0.131 typical, +0.059 fast; `shift` +0.068, +0.046, +0.033 | 2111075, R08 |
| Starting utilization | 56 % | 56.2 % placed, engines 46 to 61.5 %; 58.7 % after the tree and ECO | 2111075, R08 |
| SRAM clock early branch | about 0.3 ns | 0.36 ns mean lead at slow (least 0.31), at least 0.11 ns at fast | 2111075, R08 |
| Static IR drop | 3 % per rail | 0.043 % (0.52 mV) at 88.7 mW on the bench workload | 2111075, R08 |
| Routing | Metal2 to Metal5, clean | no router or DRC marker, no open or short, no antenna violation | 2111075, R08 |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks | 2111075, R08 |

Closed:

- RTL at full size with `CANDIDATES` = 24, frozen at 4f4d5df; bench runs at
  `CANDIDATES` 12 and 13.
- Testbench: 12 runs pass on the RTL and, in the sign-off gatesim check, on
  the synthesized and the routed netlist; coverage 98.95 % of lines and
  98.69 % of branches; mutants 29 of 30 and 19 of 20 in control logic.
- Counter limits: FRAME_ERRORS saturation and the FRAMES carry into bit 16
  in two more runs (68,568 framing errors, 65,540 frames), which the
  coverage and mutant checks run. The FRAMES wrap at 2^32 frames is out of
  reach in simulation (doc/verification.rst, section 5).
- Equivalence with the RTL of the synthesized netlist and of the routed
  netlist (scan held off, scan outputs left out), both in CI.
- Scan: 16 chains stitched by location (15 on `clk_core`, one on `hclk`),
  shifted through in simulation; every port has a buffer.
- Layout to GDS: detailed routing with no router marker, antenna diodes at the
  ports and the SRAM pins, fill, GDS merged with KLayout; two ECO rounds on
  the sign-off command's parasitics, as scripted stages.
- Own checks on the routed design: floorplan check with the routed wire
  layers, four-state reset check, clock report, SRAM read-path and
  input-hold report, DR-9 rule. Each fails on a missing input, and each is a
  fault entry of the sign-off configuration, whose faults check plants its
  fault in a copy of the build and sees the check fail (doc/verification.rst).
- CI (`.ci/run`) runs the flow at full size through detailed routing and GDS
  and the sign-off checks of the routed layout short of the decks and power.

Open:

- The global route ends with 1,461 tracks over the capacity that it leaves to
  the detailed router, on 1,116 gcell edges, every one with free physical
  tracks: the router stops once no edge is short of tracks. Detailed routing
  converges from it to no marker (R08); the rule of starting detailed routing
  only at zero overflow is not met.
- The sign-off DRC runs the kit's main rules; the extra rules are left out,
  as a release of this size leaves them out.
- IR drop is computed with the block fed over its TopMetal1 supply pins along
  their whole length, which is how the sign-off command feeds a block; the
  top level's real feed points are not known here.
- The sign-off rtl check proves all but 133 of 65,961 compare points, which
  rest on 20,000 random cycles.

## Documents

- `doc/plan.rst`: the block specification and plan (function, pipeline,
  memories, floorplan, clocking, budgets, RTL freeze).
- `doc/interface.rst`: ports, registers, table address map, colliding requests
  and resets.
- `doc/design_review.rst`: review findings, fixes and the runs that cover them.
- `doc/verification.rst`: the testbench runs, the own checks and CI.
- `doc/integration.rst`: outline, pins, supply, clocks, budgets and the
  integration views with their checks.
- `runs/`: the table of runs and a record of each run that decided something;
  `runs/signoff.csv` holds the main figures of the last whole sign-off run.

## Building

The tools the project needs are the sign-off command `signoff`, the four flow
tools listed in `tools/README.rst` (synthesis, layout, simulation,
equivalence), OpenROAD, KLayout, Verilator and Python 3. Everything that
names the flow tools stands in `tools/`.

| Command | Result |
|---|---|
| `make synth` | synthesized netlist in `build/synth/` |
| `make place` | floorplan, scan swap, grid, placement, repair, scan chains, pictures |
| `make groute` | global route and congestion picture |
| `make groute-cts` | global route of the clock-tree stage as the route stage runs it, with the worst areas |
| `make cts`, `make clock-report` | clock tree with the early SRAM branch, and its arrival and skew report |
| `make route` | detailed route, repair on extracted routes, antenna diodes |
| `make eco` | two ECO rounds on the sign-off command's parasitics |
| `make finish gds picture` | fill, final database, netlists, abstract, timing views, merged GDS and its picture |
| `make check`, `make check-final` | floorplan and scan target check of the placed and of the routed design |
| `make scan-shift`, `make reset-x`, `make reset-x-final` | scan shift and four-state reset simulations |
| `make equiv`, `make equiv-routed` | equivalence of the synthesized and routed netlists with the RTL |
| `make sram-timing`, `make clock-report-final` | SRAM timing and clock report of the routed design |
| `make function` | `signoff run --only lock,design,bench,coverage,mutants` |
| `make limits-selftest` | counter-limit runs in four states, and against wrapping counters, which they must fail |
| `make early`, `make layout-checks` | sign-off checks of the placed layout |
| `make route-checks` | sign-off checks of the routed layout short of the decks and power |
| `make signoff` | the own checks, then the whole `signoff run` |
| `make handoff` | integration views in `build/handoff/`: GDS, LEF, Liberty and SPEF at three corners, netlists, stand-alone SDCs |
| `make handoff-checks`, `make handoff-selftest` | checks of the integration views, and a planted fault for each |
| `make rc-compare RC_DB=... RC_SPEF_DIR=...` | the flow's extraction and estimates against sign-off's parasitics of one routed database (`runs/rc_correlation.rst`) |
| `make test` | what CI runs (`.ci/run`), through detailed routing and GDS |

`build/` is a link to a folder outside the repository, made by hand. Every
result is rebuilt from the committed files, and a stage is redone only when
the content of its inputs changes.
