# Drizzly-PTD

Drizzly-PTD is the transverse-momentum discriminator of a drift-chamber Level-1
track trigger. Every four core cycles it takes a frame of twelve azimuthal
sectors (two inner seeds and eight outer segments each), pairs every seed with
24 outer candidates from its own sector and both neighbours, ranks the pairs and
reports per sector how many seeds pass each of four momentum thresholds and the
best track, 14 cycles after the frame's last word. It is one flat block on IHP
SG13G2 at 127.2 MHz with twelve 512x64 SRAMs holding the momentum windows, which
an AHB-Lite slave on a 50 MHz fabric clock loads.

<img src="doc/images/layout_r20.png" alt="Routed layout of release 2.0" width="480">

The picture is the merged GDS of the release 2.0 layout (run R20e, commit
ea61ff9), drawn by KLayout: the L-shaped outline with the north-east notch,
the twelve SRAMs in three rows (yellow) and the routed standard-cell regions.

`main` builds release 2.0. Releases 1.0 and 1.1 are rebuilt from their own
commits (section "Earlier releases").

## Release 2.0

Release 2.0 is commit 2fd2957, with the layout R20e (flow of commit
ea61ff9). It is the next base-layer tape-out of the block: the SECTOR_MASK
register of 1.1 is part of the RTL (interface specification, section 2.1),
ID reads 0x50544403, and the block is laid out again from RTL on the 1.0
outline, floorplan, pins, power grid and constraints (doc/plan.rst, section
11). For a later metal-only ECO it carries

- ID's revision byte from eight tie cells behind the wrapper `revision_code`,
  kept through synthesis and placed beside the ID read path, with a cluster
  of four spare tie-high and four tie-low cells beside them;
- 132 clusters of 16 spare cells (two NAND2, two NOR2, two inverters, an
  a22oi, an o21ai, a mux, a buffer, a scan flop on the `clk_core` tree, and
  their ties) on a grid over every standard-cell region, so that every
  standard cell stands within 150 um of a cluster (farthest 136.0 um);
  `make handoff` writes their map for the integrator.

Spares are left out of the scan chains: their inputs are tied and their
resets held, so they hold no state to test (doc/plan.rst, section 11.5).

The record run R21 (`make signoff SIGNOFF_FLAGS=--record` in a fresh clone
with an empty build folder) ends `SIGNOFF PASS drizzly_ptd: 30 passed; not applicable: frozen, rebuilt, levels, record` and wrote runs/signoff.csv
(runs/r20_release_2_0.rst, section 5). The release run R22, `signoff run
signoff/drizzly_ptd.toml --release` on 2fd2957 in the same clone with no
stage rebuilt, ends `SIGNOFF PASS drizzly_ptd: 31 passed; not applicable:
frozen, rebuilt, levels` (record 17 of 17; runs/excerpts/r22_release.txt).
The deck with the kit's extra DRC rules, run alone on the 2.0 GDS (R23),
FAILS with 2 `pSD.b` markers; the fix needs a new layout (Open, below).
The table gives the specification's targets against the record run, with
release 1.1's figures beside them.

| Target | Specification | 2.0 (R21) | 1.1 (R13) |
|---|---|---|---|
| Latency, last input word to first output word | 14 cycles, every frame | 14 on every frame of every run | 14 |
| Frame spacing, sustained | 4 cycles | 4 | 4 |
| Table address map | 1024-deep map unchanged | read back at the unchanged addresses (bench run `tables`) | unchanged |
| Instances | about 110,000 | 103,406 logic cells, 112,554 with buffers and ties (synthesis); 147,847 placed | 103,329 / 112,707 (1.0) |
| Die | 3374.4 x 2529 um bounding box, at most 8,534,000 um2 | 8,533,857.6 um2, L-shaped | the same |
| Core clock, every corner | 7.861 ns | `func` setup +0.394 ns slow, +1.766 typical, +2.469 fast; TNS 0 | +0.119 / +1.470 / +2.260 |
| Hold, every corner | met | `func` +0.305 ns slow, +0.190 typical, +0.079 fast | +0.264 / +0.167 / +0.097 |
| Scan shift (25 MHz) | met | setup +0.700 / +3.229 / +4.704 ns, hold +0.305 / +0.178 / +0.079 | +3.199 / +5.135 / +6.169, hold +0.264 / +0.145 / +0.068 |
| Starting utilization | 56 % | 56.7 % placed, engine regions 52.5 to 60.5 % | 56.4 % (1.0) |
| SRAM clock early branch | about 0.3 ns | 0.53 ns mean lead at slow (least 0.46), least 0.16 ns at fast; more than planned, and met by sign-off setup | 0.53 / 0.41 (1.0) |
| Clock skew, all `clk_core` registers | -- | 0.399 ns (sign-off) | 1.116 ns |
| Static IR drop | 3 % per rail | 0.047 % (0.57 mV) at 93.2 mW on the bench workload | 0.042 % at 91.9 mW |
| Standard-cell area | -- | 2.539 mm2 | 2.532 mm2 |
| Routing | Metal2 to Metal5, clean | no router or DRC marker (main rules, 590), no open or short, no antenna violation; the kit's extra rules: 2 `pSD.b` markers (R23) | the same; extra rules not run on 1.1 |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS (record run R21) | SIGNOFF PASS |

## Earlier releases

Each release is rebuilt from its own commit in a fresh clone, with `build/`
linked to an empty folder as below; the sign-off configuration and
runs/signoff.csv of that commit then sign it off.

| Release | Commit | Layout | Rebuild | Sign-off |
|---|---|---|---|---|
| 1.0 | 77b3d4c | R10d (flow of c28be00) | `git checkout 77b3d4c`, `make finish gds`, `make handoff` | `make signoff SIGNOFF_FLAGS=--release` |
| 1.1 | ec1dc48 | R12f (R10d with the sector-mask ECO of 639220b) | `git checkout ec1dc48`, `make eco-finish` (builds 1.0 first), `make eco-handoff` | `make signoff SIGNOFF_FLAGS=--release` (1.0, then 1.1 with signoff/drizzly_ptd_eco.toml) |

Release 1.0 is the first tape-out of the block. Release 1.1 added SECTOR_MASK
as a functional ECO on the routed 1.0 database, with the patches in eco/ and
its own sign-off configuration; those, and the ECO stages, stay at ec1dc48
and are not on the main line. Their release runs ended `SIGNOFF PASS` (1.0:
31 passed, run R11 on 77b3d4c; 1.1: 31 passed, run R14 on ec1dc48, with 1.0
in the same make; runs/clean_rebuilds.rst, sections 3 and 5).
doc/release_notes.rst, sections 2 and 3, gives their contents, figures and
open items.

## Closed and open

The items below are those of release 2.0; the figures come from the runs
named with them.

Closed:

- RTL at full size with `CANDIDATES` = 24 and the sector mask, frozen for
  2.0 at 0b23c41 (bench at fb148c0; doc/plan.rst, section 9); bench runs at
  `CANDIDATES` 12 and 13.
- Testbench: the 12 slots of the design description (the mask runs among
  them) pass on the RTL and, in the sign-off gatesim check, on the
  synthesized and the routed netlist; coverage 98.98 % of lines and 98.72 % of branches (1.0: 98.95 % and 98.69 %); mutants 29 of 30 and 19 of 20 in control logic.
- The two weaknesses that 1.1 listed: the hold-copy mask check (`make
  hold-check`) compares every hold-copy load with the mask register at its
  load edge in all runs (9,576 loads), and its self-test fails the RTL that
  takes the mask 4 cycles late; the directed run `mask_write_reset` cuts off
  a SECTOR_MASK write with the AHB reset at both ends of the specified
  outcome (doc/verification.rst, section 7.4).
- Equivalence with the RTL of the synthesized netlist and of the routed
  netlist (scan held off, scan outputs left out), both in CI.
- Scan: 16 chains stitched by location (15 on `clk_core`, one on `hclk`),
  20,819 flops, longest 1,382, shifted through in simulation.
- Spare cells: 132 clusters and the revision cluster, 2,120 cells; the
  floorplan check reports them by kind and region and the farthest cell
  (136.0 um against 150 um on the routed layout R20e), and fails on a layout with a
  cluster removed (188.3 um; self-test and sign-off fault entry).
- Clock tree: the mask registers are sinks of the `clk_core` tree, and the
  SRAM capture clock gates stand at their registers; the clock report's skew
  over all `clk_core` registers is 0.392 ns at slow on the routed layout
  (flow extraction; 0.281 ns at the tree stage), and sign-off's clock skew
  0.399 ns (1.0 0.287, 1.1 1.116).
- Own checks (floorplan check on the placed and the routed database with the
  spare figures, scan shift, four-state reset, clock report, SRAM timing,
  DR-9 rule) fail on a missing input, and each is a fault entry of the
  sign-off configuration, which the faults check sees fail
  (doc/verification.rst, section 6).
- Integration views built by `make handoff`, checked by `make
  handoff-checks` in CI (doc/integration.rst), with the spare-cell map.

Open:

- Global route of R20e ends 2,641 tracks over the capacity that it leaves to
  the detailed router, on 1,589 gcell edges, every one with free physical
  tracks (1.0: 1,277); detailed routing converges from it to no marker. The
  one further attempt at engine 3's north-east corner (one row in three
  blocked there) took 14 % off the tree stage's overflow on the same commit,
  but the overflow still lies at the lane 2 input pins on the notch's west
  edge, mostly Metal2 vertical (runs/r20_release_2_0.rst, section 3). The
  rule of starting detailed routing only at zero overflow is not met.
- The SRAM clock branch leads the engine flops by 0.46 to 0.60 ns (mean 0.53 ns) at the
  slow corner, more than the plan's 0.3 ns; sign-off setup and the SRAM
  timing check are met with it.
- IR drop is computed with the block fed over its TopMetal1 supply pins along
  their whole length, which is how the sign-off command feeds a block; the
  chip's feed points are not known here.
- The flow's extraction matches sign-off on the mean of the worst 200
  endpoints, but 24 of them differ by 50 to 88 ps on R08's database
  (runs/rc_correlation.rst), and estimates before routing are coarse per net.
- The FRAMES wrap at 2^32 frames and the bend saturation are out of reach in
  simulation, and two mutants survive, both 1.0 logic that the ports cannot
  show (doc/verification.rst, section 5.2). The sign-off bench check alone
  does not catch the mask taken late; the hold-copy mask check does, and
  runs in CI, not in the sign-off command.
- The sign-off rtl check leaves 135 of 65,997 compare points to random cycles.
- The sign-off bench check runs the twelve slots of the design description
  only; the two counter-limit runs are run by its coverage and mutant checks.
- The timing views leave out the clock-to-clock exceptions, and no chip-level
  flow has read the views yet.
- The deck with the kit's extra DRC rules FAILS on the 2.0 GDS: 2 markers
  of `pSD.b` (implant space 0.31 um) at x 964.64 um, y 1281.42 and 1304.10
  um, where open rows of the busy channel's side band and mouth band meet
  diagonally at an edge off the site grid and a `buf_8` and a clock gate,
  whose implant reaches past their edge, end two rows (run R23, 2 h 44 min,
  runs/r20_release_2_0.rst section 6). The fix (band edges on the site
  grid) changes base layers and needs a new layout; it is not made in 2.0.
  The 590 main rules are clean; 1.0's GDS passed all 862 rules.
- CI took 3,026 s (50.4 minutes) in a fresh clone of d1c599c (flow of
  ea61ff9) with nothing else on the machine, against the aim of 30 minutes;
  it reached the merged GDS after 28 minutes, and the views, their
  sign-off extraction and the routed checks took the rest
  (doc/verification.rst, section 6). An earlier CI run of a1fcad9, with
  sign-off runs beside it, took 3,930 s.
- The content stamps of the build record absolute paths, so a build folder
  moved to another checkout redoes every stage; fresh clones are not affected.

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
| View checks | pins, edges, notch, arcs, SDC slack | `make handoff-checks`, `make handoff-selftest` |

## Documents

- `doc/plan.rst`: the block specification and plan (function, pipeline,
  memories, floorplan, clocking, budgets, RTL freeze).
- `doc/interface.rst`: ports, registers, table address map, colliding requests
  and resets.
- `doc/integration.rst`: outline, pins, supply, clocks, resets, scan, budgets,
  power and the integration views.
- `doc/design_review.rst`: review findings, fixes and the runs that cover
  them.
- `doc/verification.rst`: the testbench runs, the own checks and CI.
- `doc/release_notes.rst`: releases 2.0, 1.1 and 1.0.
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
| `make check`, `make check-final` | floorplan, spare-cell and scan target check of the placed and of the routed design |
| `make scan-shift`, `make reset-x`, `make reset-x-final` | scan shift and four-state reset simulations |
| `make equiv`, `make equiv-routed` | equivalence of the synthesized and routed netlists with the RTL |
| `make sram-timing`, `make clock-report-final` | SRAM timing and clock report of the routed design |
| `make function` | `signoff run --only lock,design,bench,coverage,mutants` |
| `make limits-selftest` | counter-limit runs in four states, and against wrapping counters, which they must fail |
| `make early`, `make layout-checks` | sign-off checks of the placed layout |
| `make route-checks` | sign-off checks of the routed layout short of the decks and power |
| `make signoff` | the own checks, then the whole `signoff run` (`SIGNOFF_FLAGS=--record` or `--release`) |
| `make handoff` | integration views in `build/handoff/`: GDS, LEF, Liberty and SPEF at three corners, netlists, stand-alone SDCs |
| `make handoff-checks`, `make handoff-selftest` | checks of the integration views, and a planted fault for each |
| `make rc-compare RC_DB=... RC_SPEF_DIR=...` | the flow's extraction and estimates against sign-off's parasitics of one routed database (`runs/rc_correlation.rst`) |
| `make hold-check`, `make hold-check-selftest` | every bench run with the hold-copy mask check, and the RTL with the mask taken 4 cycles late, which must fail it |
| `make test` | what CI runs (`.ci/run`): the function checks, the flow through GDS, the routed sign-off checks short of the decks and power, every own check and the views |

`build/` is a link to a folder outside the repository, made by hand. Every
result is rebuilt from the committed files, and a stage is redone only when
the content of its inputs changes.
