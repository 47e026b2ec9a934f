# Drizzly-PTD

Drizzly-PTD is the transverse-momentum discriminator of a drift-chamber Level-1
track trigger. Every four core cycles it takes a frame of twelve azimuthal
sectors (two inner seeds and eight outer segments each), pairs every seed with
24 outer candidates from its own sector and both neighbours, ranks the pairs and
reports per sector how many seeds pass each of four momentum thresholds and the
best track, 14 cycles after the frame's last word. It is one flat block on IHP
SG13G2 at 127.2 MHz with twelve 512x64 SRAMs holding the momentum windows, which
an AHB-Lite slave on a 50 MHz fabric clock loads.

<img src="doc/images/layout_r24.png" alt="Routed layout of release 2.1" width="480">

The picture is the merged GDS of the release 2.1 layout (run R24c, commit
cc842e4), drawn by KLayout: the L-shaped outline with the north-east notch,
the twelve SRAMs in three rows (yellow) and the routed standard-cell regions.

`main` builds release 2.1. Releases 1.0, 1.1 and 2.0 are rebuilt from their
own commits (section "Earlier releases").

## Release 2.1

Release 2.1 is commit 6aa480e, and `main` builds it: the layout R24c (flow
of commit cc842e4) with the records and documents of later commits. The
release is rebuilt as the earlier ones are (section "Earlier releases"):
`git checkout 6aa480e`, `make finish gds`, `make handoff`, then `make
signoff SIGNOFF_FLAGS=--release`. It is the corrected base-layer tape-out
of 2.0, whose GDS fails the kit's extra DRC rules at two places (run R23,
`pSD.b`). 2.1 has the
function of 2.0 with ID 0x50544404 (revision 0x04), and is laid out again
from RTL on the same outline, pins, power grid and constraints, with every
row end on the 0.48 um site grid (doc/plan.rst, section 12):

- every channel edge lies on the site grid, so that rows end on whole sites
  and bands that share an edge end and start at the same site; along every
  VSS rail no gap between rows is under 0.96 um and no piece is one site,
  which `pSD.b` (0.31 um) and the largest implant overhang of the kit's
  cells (0.30 um) call for;
- the floorplan check holds the placed and the routed layout to that rule
  (items `rows:grid`, `rows:ends`, `rows:rails`, `rows:fill`); it fails on
  the 2.0 layout at 421 row ends off the grid and the 12 diagonal row ends
  of 2.0 (8 on VSS rails, both R23 markers among them), and on a planted
  fault, which is also a sign-off fault entry;
- the spare-cell clusters and revision tie cells of 2.0 stay, for the next
  metal-only ECO: 132 clusters of 16 cells and the revision cluster, every
  standard cell within 150 um of a cluster (farthest 139.5 um); `make
  handoff` writes their map.

Two causes of 2.0's global-route overflow were found and removed: input
buffers of lanes 0 and 1 that joined engine 3's fence and stood in its
north-east corner, and read-mux gates that region refinement left in the
input strip, 2.5 mm from their other inputs. The route stage's overflow fell
from 2,641 tracks (2.0) to 716, under 1.0's 1,277, and the worst `shift`
path of 2.0 no longer leaves the top row (runs/r24_release_2_1.rst).

The record run R28 (`make signoff SIGNOFF_FLAGS=--record` in a fresh clone
of 3a68706, flow of cc842e4, with an empty build folder) rebuilt R24c and
ended `SIGNOFF PASS drizzly_ptd: 30 passed; not applicable: frozen, rebuilt,
levels, record`, with every own check and self-test passing and the faults
check catching all 9 entries; it wrote runs/signoff.csv
(runs/r24_release_2_1.rst, section 6; runs/excerpts/r28_signoff.txt). The
release run R29 (`signoff run --release` on the release commit 6aa480e, in
R28's clone with no stage rebuilt) ended `SIGNOFF PASS drizzly_ptd: 31
passed; not applicable: frozen, rebuilt, levels`
(runs/excerpts/r29_release.txt). The record run R25 before them had
failed one fault entry's build, mended in 952c9eb. The deck with the kit's extra DRC rules on the 2.1 GDS (`make
drc-extra`, run R26; 862 rules) gives no marker: `pSD.b` and `pSD.k`
included, in 2 h 57 min with the record run beside it, largest process 7.8
GB (runs/excerpts/r26_drc_extra.txt). The table gives the specification's
targets against the record run, with release 2.0's figures beside them.

| Target | Specification | 2.1 (R28) | 2.0 (R21) |
|---|---|---|---|
| Latency, last input word to first output word | 14 cycles, every frame | 14 on every frame of every run | 14 |
| Frame spacing, sustained | 4 cycles | 4 | 4 |
| Table address map | 1024-deep map unchanged | read back at the unchanged addresses (bench run `tables`) | unchanged |
| Instances | about 110,000 | 103,274 logic cells, 112,562 with buffers and ties (synthesis); 148,634 placed | 103,406 / 112,554; 147,847 |
| Die | 3374.4 x 2529 um bounding box, at most 8,534,000 um2 | 8,533,857.6 um2, L-shaped | the same |
| Core clock, every corner | 7.861 ns | `func` setup +0.589 ns slow, +1.794 typical, +2.467 fast; TNS 0 | +0.394 / +1.766 / +2.469 |
| Hold, every corner | met | `func` +0.212 ns slow, +0.155 typical, +0.064 fast | +0.305 / +0.190 / +0.079 |
| Scan shift (25 MHz) | met | setup +3.505 / +5.281 / +6.251 ns, hold +0.212 / +0.137 / +0.064 | +0.700 / +3.229 / +4.704, hold +0.305 / +0.178 / +0.079 |
| SRAM clock early branch | derived window 0.15 to 1.00 ns at slow | 0.32 to 0.57 ns, mean 0.49 ns at slow; least 0.12 ns at fast (R24c, flow extraction) | 0.46 to 0.60, mean 0.53 |
| Clock skew, all `clk_core` registers | -- | 0.358 ns (sign-off) | 0.399 ns |
| Static IR drop | 3 % per rail | 0.055 % (0.66 mV) at 89.2 mW on the bench workload | 0.047 % at 93.2 mW |
| Standard-cell area | -- | 2.522 mm2 | 2.539 mm2 |
| Global-route overflow | zero before detailed routing | 716 tracks on 584 edges (R24c) | 2,641 on 1,589 |
| Routing | Metal2 to Metal5, clean | no router or DRC marker (main rules, 590), no open or short, no antenna violation; the kit's extra rules (862): no marker (R26) | extra rules: 2 `pSD.b` markers (R23) |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS: record run R28 (30 passed), release run R29 (31 passed) | SIGNOFF PASS |

## Earlier releases

Each release is rebuilt from its own commit in a fresh clone, with `build/`
linked to an empty folder as below; the sign-off configuration and
runs/signoff.csv of that commit then sign it off.

| Release | Commit | Layout | Rebuild | Sign-off |
|---|---|---|---|---|
| 2.0 | 2fd2957 | R20e (flow of ea61ff9) | `git checkout 2fd2957`, `make finish gds`, `make handoff` | `make signoff SIGNOFF_FLAGS=--release` |
| 1.0 | 77b3d4c | R10d (flow of c28be00) | `git checkout 77b3d4c`, `make finish gds`, `make handoff` | `make signoff SIGNOFF_FLAGS=--release` |
| 1.1 | ec1dc48 | R12f (R10d with the sector-mask ECO of 639220b) | `git checkout ec1dc48`, `make eco-finish` (builds 1.0 first), `make eco-handoff` | `make signoff SIGNOFF_FLAGS=--release` (1.0, then 1.1 with signoff/drizzly_ptd_eco.toml) |

Release 2.0 took SECTOR_MASK into the RTL and added the spare cells and
revision cells; it is signed off (record run R21, release run R22, SIGNOFF
PASS), but its GDS FAILS the kit's extra DRC rules with 2 `pSD.b` markers
(run R23), because a channel's band edge at x 964.64 um lies off the site
grid and two rows end one site apart diagonally, with a `buf_8` and a clock
gate whose implant reaches past their edge. The implant is a base layer, so
2.0 is not for a mask shop; 2.1 replaces it. Release 1.0 is the first
tape-out of the block. Release 1.1 added SECTOR_MASK as a functional ECO on
the routed 1.0 database, with the patches in eco/ and its own sign-off
configuration; those, and the ECO stages, stay at ec1dc48. Their release
runs ended `SIGNOFF PASS` (1.0: 31 passed, run R11 on 77b3d4c; 1.1: 31
passed, run R14 on ec1dc48; runs/clean_rebuilds.rst, sections 3 and 5).
doc/release_notes.rst, sections 2 to 4, gives their contents, figures and
open items.

## Closed and open

The items below are those of release 2.1; the figures come from the runs
named with them.

Closed:

- RTL at full size with `CANDIDATES` = 24, the sector mask and ID revision
  0x04, frozen for 2.1 at 14a560b (bench at a4dcdaa; doc/plan.rst, section
  9); bench runs at `CANDIDATES` 12 and 13.
- Testbench: the 12 slots of the design description pass on the RTL and,
  in the sign-off gatesim check, on the synthesized and the routed netlist;
  coverage 98.98 % of lines and 98.72 % of branches; mutants 29 of 30 and
  19 of 20 in control logic (R28).
- Row ends: every channel edge on the site grid; the floorplan check's
  `rows` items pass on the placed and the routed layout of R24c and fail on
  2.0's (runs/r24_release_2_1.rst, section 2). After the release commit,
  the check's self-tests plant a one-site hole in a blockage, and
  `rows:rails` fails on it with three one-site pieces on the placed layout
  of a fresh build of 6aa480e's flow and on R28's routed layout; before,
  only its gap branch had been seen to fail.
- The hold-copy mask check (`make hold-check`, 9,576 loads) and the
  directed run `mask_write_reset` close the two weaknesses of 1.1
  (doc/verification.rst, section 7.4).
- Equivalence with the RTL of the routed netlist (scan held off, scan
  outputs left out), in CI.
- Scan: 16 chains stitched by location (15 on `clk_core`, one on `hclk`),
  20,819 flops, shifted through in simulation.
- Spare cells: 132 clusters and the revision cluster, 2,120 cells; farthest
  standard cell 139.5 um from a cluster on the routed layout (bound 150
  um), and the check fails with a cluster removed.
- Clock tree: skew over all `clk_core` registers 0.358 ns at sign-off (R28); the SRAM
  clock lead is held to the window that the SRAM timing allows (0.15 to 1.00
  ns at slow, doc/plan.rst section 12.5): 0.32 to 0.57 ns, mean 0.49 ns, on
  R24c.
- Own checks (floorplan check with the row ends and spare figures, scan
  shift, four-state reset, clock report, SRAM timing, DR-9 rule) fail on a
  missing input, and each is a fault entry of the sign-off configuration;
  in R28 the faults check caught all 9 entries.
- Integration views built by `make handoff` and checked in `make signoff`
  (doc/integration.rst), with the spare-cell map.

Open:

- Global route of R24c ends 716 tracks over the capacity that it leaves to
  the detailed router, on 584 gcell edges, each with free physical tracks
  (2.0: 2,641; 1.0: 1,277); detailed routing converges from it to no
  marker. What is left lies in the input strip above the east channel of
  the lower SRAM row. The rule of starting detailed routing only at zero
  overflow is not met (runs/r24_release_2_1.rst, section 3).
- The repair stages add 5,750 hold buffers in R24c against 4,921 in 2.0.
  They follow clock skew, not data delay: in engines 1, 3 and 4 the hold
  copy's gated clock arrives 0.09 to 0.12 ns after the fill copy's at the
  fast corner (2.0: up to 0.08 ns), from a clock tree built of inverters
  17 to 21 deep where 2.0's is of buffers 12 to 14 deep. The inverter tree
  first comes with cc842e4 (port buffers in their loads' fence); why the
  tree builder chooses it there was not found (runs/r24_release_2_1.rst,
  section 5).
- IR drop is computed with the block fed over its TopMetal1 supply pins along
  their whole length, which is how the sign-off command feeds a block; the
  chip's feed points are not known here.
- The flow's extraction matches sign-off on the mean of the worst 200
  endpoints, but 24 of them differ by 50 to 88 ps on R08's database
  (runs/rc_correlation.rst), and estimates before routing are coarse per net.
- The FRAMES wrap at 2^32 frames and the bend saturation are out of reach in
  simulation, and two mutants survive, both 1.0 logic that the ports cannot
  show (doc/verification.rst, section 5.2). The mask taken late is caught by
  the hold-copy mask check in `make signoff`, not by the sign-off bench or CI.
- The sign-off bench check runs the twelve slots of the design description
  only; the two counter-limit runs are run by its coverage and mutant checks.
- The timing views leave out the clock-to-clock exceptions, and no chip-level
  flow has read the views yet.
- No metal-only ECO has been made with the spare cells of 2.1.
- The content stamps of the build record absolute paths, so a build folder
  moved to another checkout redoes every stage; fresh clones are not affected.
- CI alone on the release commit (run R30, fresh clone, empty `HOME` and
  build folder) passed in 30 min 39 s, 39 s over the 30-minute aim (2.0:
  50.4 minutes): the flow reaches its final layout after 16 minutes and
  the routed sign-off checks take 14.6 more. Three sign-off extractions of
  the layout, two in the ECO rounds and one in the routed checks, take
  about 15 minutes, and the router DRC check ends 7 minutes after the
  routed checks' extraction (doc/verification.rst, section 6).

## Hand-off views

`make handoff` builds every view into `build/handoff/` from the final
database; none is committed.

| View | File | Built by |
|---|---|---|
| Layout | `drizzly_ptd.gds` (merged) | `make handoff` (from `make gds`) |
| Abstract | `drizzly_ptd.lef`, L-shaped, notch and TopMetal2 free | `make handoff` |
| Timing | `drizzly_ptd_slow.lib`, `_typ.lib`, `_fast.lib` (`func`), one session a corner | `make handoff` |
| Netlists | `drizzly_ptd.v`, `drizzly_ptd_physical.v` (with supplies) | `make handoff` |
| Parasitics | `drizzly_ptd_slow.spef`, `_typ.spef`, `_fast.spef` (sign-off extraction) | `make handoff` (from `make final-rc`) |
| Constraints | `drizzly_ptd_func.sdc`, `drizzly_ptd_shift.sdc`, stand-alone | `make handoff` |
| Spare cells | `drizzly_ptd_spares.csv`: one line a cluster, its region, centre, box and cells | `make handoff` |
| View checks | pins, edges, notch, arcs, SDC slack | `make handoff-checks`, `make handoff-selftest` (both in `make signoff`) |

## Documents

- `doc/plan.rst`: the block specification and plan (function, pipeline,
  memories, floorplan, clocking, budgets, RTL freeze, releases).
- `doc/interface.rst`: ports, registers, table address map, colliding requests
  and resets.
- `doc/integration.rst`: outline, pins, supply, clocks, resets, scan, budgets,
  power and the integration views.
- `doc/design_review.rst`: review findings, fixes and the runs that cover
  them.
- `doc/verification.rst`: the testbench runs, the own checks and CI.
- `doc/release_notes.rst`: releases 2.1, 2.0, 1.1 and 1.0.
- `runs/`: the table of runs and a record of each run that decided something;
  `runs/signoff.csv` holds the main figures of the last recorded sign-off run.

## Building

The tools the project needs are the sign-off command `signoff`, the four flow
tools listed in `tools/README.rst` (synthesis, layout, simulation,
equivalence), OpenROAD, KLayout, Verilator and Python 3. Everything that
names the flow tools stands in `tools/`.

| Command | Result |
|---|---|
| `make synth` | synthesized netlist in `build/synth/` |
| `make place` | floorplan, scan swap, grid, placement with the spare cells, repair, scan chains, pictures |
| `make groute` | global route and congestion picture |
| `make groute-cts` | global route of the clock-tree stage as the route stage runs it, with the worst areas |
| `make cts`, `make clock-report` | clock tree with the capture gates at their registers and the early SRAM branch, and its arrival and skew report |
| `make route` | detailed route, repair on extracted routes, antenna diodes |
| `make eco` | two ECO rounds on the sign-off command's parasitics |
| `make final-rc` | the sign-off command's extraction of the final layout |
| `make finish gds picture` | fill, final database, netlists, abstract, timing views, merged GDS and its picture |
| `make check`, `make check-final` | floorplan, row-end, spare-cell and scan target check of the placed and of the routed design |
| `make scan-shift`, `make reset-x`, `make reset-x-final` | scan shift and four-state reset simulations |
| `make equiv`, `make equiv-routed` | equivalence of the synthesized and routed netlists with the RTL |
| `make sram-timing`, `make clock-report-final` | SRAM timing and clock report of the routed design |
| `make function` | `signoff run --only lock,design,bench,coverage,mutants` |
| `make limits-selftest` | counter-limit runs in four states, and against wrapping counters, which they must fail |
| `make early`, `make layout-checks` | sign-off checks of the placed layout |
| `make route-checks` | sign-off checks of the routed layout short of the decks and power |
| `make signoff` | the own checks, bench-side checks, views and self-tests, then the whole `signoff run` (`SIGNOFF_FLAGS=--record` or `--release`) |
| `make drc-extra` | the kit's extra DRC rules on the final GDS, which a release needs clean (hours; run on its own) |
| `make handoff` | integration views in `build/handoff/`: GDS, LEF, Liberty and SPEF at three corners, netlists, stand-alone SDCs |
| `make handoff-checks`, `make handoff-selftest` | checks of the integration views, and a planted fault for each |
| `make rc-compare RC_DB=... RC_SPEF_DIR=...` | the flow's extraction and estimates against sign-off's parasitics of one routed database (`runs/rc_correlation.rst`) |
| `make hold-check`, `make hold-check-selftest` | every bench run with the hold-copy mask check, and the RTL with the mask taken 4 cycles late, which must fail it |
| `make test` | what CI runs (`.ci/run`): the function checks, the flow to the routed layout with its sign-off checks short of the decks and power, the early run, the floorplan check and the routed equivalence |

`build/` is a link to a folder outside the repository, made by hand. Every
result is rebuilt from the committed files, and a stage is redone only when
the content of its inputs changes.
