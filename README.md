# Drizzly-PTD

Drizzly-PTD is the transverse-momentum discriminator of a drift-chamber Level-1
track trigger. Every four core cycles it takes a frame of twelve azimuthal
sectors (two inner seeds and eight outer segments each), pairs every seed with
24 outer candidates from its own sector and both neighbours, ranks the pairs and
reports per sector how many seeds pass each of four momentum thresholds and the
best track, 14 cycles after the frame's last word. It is one flat block on IHP
SG13G2 at 127.2 MHz with twelve 512x64 SRAMs holding the momentum windows, which
an AHB-Lite slave on a 50 MHz fabric clock loads.

<img src="doc/images/layout_r11.png" alt="Routed layout of release 1.1" width="480">

The picture is the merged GDS of the release 1.1 layout (run R12f, commit
639220b), drawn by KLayout: the L-shaped outline with the north-east notch,
the twelve SRAMs in three rows (yellow) and the routed standard-cell regions.
It looks as the 1.0 layout (run R10d, commit c28be00,
`doc/images/layout_routed.png`) does, since the ECO added 907 cells among
146,000 and moved none; `doc/images/eco_added_cells.png` shows where they went.

## Release 1.1

Release 1.1 is commit ec1dc48. It adds the SECTOR_MASK register at 0x014
(interface specification, section 2.1), which takes a noisy sector out of the
trigger, and reads ID as 0x50544402. The change is a functional ECO on the
routed 1.0 database: the 1.0 RTL, testbench and flow stay as they are, so
`make` still rebuilds 1.0 byte for byte, and eco/ holds the RTL, model and
testbench change as patches that `make eco-src` applies to a copy in
build/r11/src. The layout is patched from the 1.0 final database by the
stages of flow/mask_eco.mk (doc/plan.rst, section 10; runs/r12_sector_mask_eco.rst)
and signed off by its own configuration, signoff/drizzly_ptd_eco.toml
(name drizzly_ptd-eco), which includes the same locked limits and holds pins,
outline, placement and clock tree frozen against 1.0.

The release run, `make signoff SIGNOFF_FLAGS=--release` in a fresh clone
advanced to ec1dc48 (run R14), ends `SIGNOFF PASS drizzly_ptd-eco: 31 passed; not applicable: rebuilt, levels, faults` for 1.1 and
`SIGNOFF PASS drizzly_ptd: 31 passed` for 1.0 in the same make
(runs/clean_rebuilds.rst, section 5). Its record run R13 wrote the 1.1 rows of
runs/signoff.csv. The table gives the figures of the record runs.

| Figure | 1.0 (R10d) | 1.1 (R12f) |
|---|---|---|
| `func` setup, slow / typ / fast (ns) | +0.124 / +1.473 / +2.261 | +0.119 / +1.470 / +2.260 |
| `func` hold, slow / typ / fast (ns) | +0.263 / +0.166 / +0.096 | +0.264 / +0.167 / +0.097 |
| `shift` setup, slow / typ / fast (ns) | +3.639 / +5.394 / +6.333 | +3.199 / +5.135 / +6.169 |
| `shift` hold, slow / typ / fast (ns) | +0.263 / +0.143 / +0.066 | +0.264 / +0.145 / +0.068 |
| TNS, every mode and corner | 0 | 0 |
| Cells added / removed / moved | -- | 907 / 199 / 0 (goals 1,050 / 230 / 0) |
| Nets rerouted | -- | 2,622 (goal 3,000) |
| Coverage, lines / branches | 98.95 % / 98.69 % | 99.0 % / 98.7 % (patched bench) |
| Latency, frame spacing | 14 cycles, 4 cycles | 14 cycles, 4 cycles |

Closed in 1.1: the register and its directed runs (one interior sector, both
wrap directions, all twelve, a change in flight, read-back, core and AHB
resets, 0x018 ERROR, ID), seen to fail on the 1.0 RTL; the cone comparison,
patch, sweep and placement with every 1.0 cell locked; scan chain 11 grown to
1,393 flops and shifted through; equivalence of the patched netlist and of
the final 1.1 netlist with the patched RTL; the four-state reset, clock
report, SRAM timing and floorplan checks on the 1.1 layout; the 1.1 views
built and checked by `make eco-handoff-checks`, which CI runs. Open in 1.1: see
doc/release_notes.rst, section 1.4.

## Release 1.0

Release 1.0 is commit 77b3d4c, with the layout R10d. doc/release_notes.rst
gives its contents and every open item.

The release run, `make signoff SIGNOFF_FLAGS=--release` on commit
77b3d4c, ends `SIGNOFF PASS` with 31 checks passed and frozen, rebuilt
and levels not applicable (runs/clean_rebuilds.rst, section 3). The RTL is
frozen at 4f4d5df (doc/plan.rst, section 9). The
table gives the specification's targets against the figures of that run,
which equal those of the record run R10d (runs/signoff.csv).
runs/ holds the records and report excerpts, and doc/release_notes.rst the
release's contents and open items.

| Target | Specification | Measured |
|---|---|---|
| Latency, last input word to first output word | 14 cycles, every frame | 14 on every frame of every run |
| Frame spacing, sustained | 4 cycles | 4 |
| Table address map | 1024-deep map unchanged | read back at the unchanged addresses (bench run `tables`) |
| Instances | about 110,000 | 103,329 logic cells, 112,707 with buffers and ties (synthesis) |
| Die | 3374.4 x 2529 um bounding box, at most 8,534,000 um2 | 8,533,857.6 um2, L-shaped |
| Core clock, every corner | 7.861 ns | `func` setup +0.124 ns slow, +1.473 typical, +2.261 fast; `shift` (25 MHz) +3.639 ns slow; TNS 0 |
| Hold, every corner | met | `func` +0.263 ns slow, +0.166 typical, +0.096 fast; `shift` +0.263, +0.143, +0.066 |
| Starting utilization | 56 % | 56.4 % placed, engine regions 52.0 to 59.9 % |
| SRAM clock early branch | about 0.3 ns | 0.53 ns mean lead at slow (least 0.41), least 0.14 ns at fast; more than planned, and met by sign-off setup |
| Static IR drop | 3 % per rail | 0.042 % (0.50 mV) at 91.5 mW on the bench workload |
| Routing | Metal2 to Metal5, clean | no router or DRC marker (main rules), no open or short, no antenna violation |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS |

## Closed and open

Closed:

- RTL at full size with `CANDIDATES` = 24, frozen at 4f4d5df; bench runs at
  `CANDIDATES` 12 and 13.
- Testbench: 12 runs pass on the RTL and, in the sign-off gatesim check, on
  the synthesized and the routed netlist; coverage 98.95 % of lines and 98.69
  % of branches; mutants 29 of 30 and 19 of 20 in control logic.
- Counter limits: FRAME_ERRORS saturation and the FRAMES carry into bit 16 in
  two more runs (68,568 framing errors, 65,540 frames), which the coverage and
  mutant checks run.
- Equivalence with the RTL of the synthesized netlist and of the routed
  netlist (scan held off, scan outputs left out), both in CI.
- Scan: 16 chains stitched by location (15 on `clk_core`, one on `hclk`),
  shifted through in simulation; every port has a buffer.
- The flow's extraction and estimates agree with the sign-off parasitics:
  routed setup on the flow's own extraction within 16 ps of sign-off's (R10a:
  +0.287 against +0.271 ns), where R08's differed by 0.45 ns
  (runs/rc_correlation.rst). The ECO on sign-off parasitics stays as the last
  scripted stage and now only adds hold margin.
- Placement: the channel mouths are blocked rows that the placer and the
  legalizer both honour, and the region fill is balanced; no rim at 100 %
  (runs/congestion.rst).
- Own checks (floorplan check on the placed and the routed database, scan
  shift, four-state reset, clock report, SRAM timing, DR-9 rule) fail on a
  missing input, and each is a fault entry of the sign-off configuration,
  which the faults check sees fail (doc/verification.rst, section 6).
- Integration views built by `make handoff`, checked by `make handoff-checks`
  in CI (doc/integration.rst).
- CI (`.ci/run`) runs the flow at full size through GDS with the routed
  sign-off checks short of the decks and power, the view checks and every own
  check, with independent targets side by side (44 minutes at c28be00 on a
  machine shared with a deck run, against an aim of 30).

Open:

- Global route ends 1,277 tracks over the capacity that it leaves to the
  detailed router, on 975 gcell edges, every one with free physical tracks;
  detailed routing converges from it to no marker (R10d). Three attempts on
  the placement (runs/congestion.rst) and the corrected RC brought it down
  from R08's 1,461, and the rest lies at the lane 2 input pins on the notch's
  west edge. The rule of starting detailed routing only at zero overflow is
  not met.
- The kit's extra DRC rules are not part of the release runs, as at a
  release of this size. The deck with them ran on the 1.0 GDS with no other
  sign-off run beside it and found no marker in its 862 rules, in 1 h 47 min
  (runs/excerpts/r10d_drc_extra.txt); two earlier runs beside other runs had
  lost their process to the machine's memory limit.
- IR drop is computed with the block fed over its TopMetal1 supply pins along
  their whole length, which is how the sign-off command feeds a block; the
  chip's feed points are not known here.
- The flow's extraction matches sign-off on the mean of the worst 200
  endpoints, but 24 of them differ by 50 to 88 ps on R08's database
  (runs/rc_correlation.rst), and estimates before routing are coarse per net.
- The SRAM clock branch leads the engine flops by 0.41 to 0.84 ns at the slow
  corner (mean 0.53 ns), more than the plan's 0.3 ns; sign-off setup and the
  SRAM timing check are met with it.
- The FRAMES wrap at 2^32 frames and the bend saturation are out of reach in
  simulation, and two mutants survive (doc/verification.rst, section 5).
- The sign-off rtl check proves all but 137 of 65,961 compare points, which
  rest on 20,000 random cycles.
- The sign-off bench check runs the twelve runs of the design description
  only; the two counter-limit runs are run by its coverage and mutant checks.
- The timing views leave out the clock-to-clock exceptions, and no chip-level
  flow has read the views yet.
- CI took 44 minutes at c28be00 (with a deck run beside it), against the aim
  of 30; the layout flow alone takes 23 minutes of it. That run failed one
  self-test of the view checks, which a8391e9 mended and which then passed on
  its own.
- The content stamps of the build record absolute paths, so a build folder
  moved to another checkout redoes every stage; fresh clones are not affected.
- The whole sign-off run of R08 rebuilt in a fresh clone (R08r) was stopped
  twice by the machine's memory limit while a deck run shared it; its flow
  rebuilt R08 byte for byte and its own checks passed
  (runs/clean_rebuilds.rst).
- One CI run at c28be00 failed at its start in the sign-off command's mutant
  check ("Text file busy" while a bench run was being started); the same
  commit passed that check in the next CI run and in the record run.
- The release run was made in the record run's fresh clone, advanced to the
  release commit without any stage being rebuilt. A fresh clone of 155fc3d
  with an empty build folder, run on another machine of the same kind, then
  passed the release run in 4,586 s with the same figures
  (runs/clean_rebuilds.rst, section 4).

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
- `doc/release_notes.rst`: releases 1.1 and 1.0.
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
| `make place` | floorplan, scan swap, grid, placement, repair, scan chains, pictures |
| `make groute` | global route and congestion picture |
| `make groute-cts` | global route of the clock-tree stage as the route stage runs it, with the worst areas |
| `make cts`, `make clock-report` | clock tree with the early SRAM branch, and its arrival and skew report |
| `make route` | detailed route, repair on extracted routes, antenna diodes |
| `make eco` | two ECO rounds on the sign-off command's parasitics |
| `make final-rc` | the sign-off command's extraction of the final layout |
| `make finish gds picture` | fill, final database, netlists, abstract, timing views, merged GDS and its picture |
| `make check`, `make check-final` | floorplan and scan target check of the placed and of the routed design |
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
| `make eco-src`, `make eco-synth` | the 1.1 sources (1.0 files with eco/*.patch) in build/r11/src, and their synthesis |
| `make eco-patch` | the sector mask patched into the 1.0 final database, legalized and routed (build/r11/route) |
| `make eco-rounds`, `make eco-finish` | the two repair rounds on sign-off parasitics, fill, final database and GDS of 1.1 |
| `make eco-checks` | floorplan, four-state reset, clock report, SRAM timing, scan shift and equivalence on the 1.1 layout |
| `make eco-function`, `make eco-route-equiv` | the 1.1 configuration's lock, design and bench checks, and the patched layout against the patched RTL |
| `make eco-handoff`, `make eco-handoff-checks` | the 1.1 views in build/r11/handoff, and their checks |
| `make eco-reroutes`, `make eco-picture`, `make eco-added-picture` | the nets that the ECO changed, by cause, and pictures of the 1.1 layout |
| `make eco-signoff` | the 1.1 own checks and the whole run of the 1.1 configuration; `make signoff` runs it after 1.0 |
| `make test`, `make test-eco` | what CI runs (`.ci/run`), one after the other: 1.0 through detailed routing, GDS and the views, then the 1.1 bench, patched layout and views |

`build/` is a link to a folder outside the repository, made by hand. Every
result is rebuilt from the committed files, and a stage is redone only when
the content of its inputs changes.
