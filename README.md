# Drizzly-PTD

Drizzly-PTD is the transverse-momentum discriminator of a drift-chamber Level-1
track trigger. Every four core cycles it takes a frame of twelve azimuthal
sectors (two inner seeds and eight outer segments each), pairs every seed with
24 outer candidates from its own sector and both neighbours, ranks the pairs and
reports per sector how many seeds pass each of four momentum thresholds and the
best track, 14 cycles after the frame's last word. It is one flat block on IHP
SG13G2 at 127.2 MHz with twelve 512x64 SRAMs holding the momentum windows, which
an AHB-Lite slave on a 50 MHz fabric clock loads.

![Placed layout](doc/images/layout_placed.png)

The picture shows the placed block (commit 9b487ed): the L-shaped outline with
the north-east notch, the SRAM rows with the channels between them, and the
engine regions, with the cell-free channels and channel mouths.

## Status

The block is **not signed off**. The RTL, testbench, constraints, scan, and the
flow through placement, global route and clock tree are in place, and timing
after the clock tree meets setup and hold at both corners. Detailed routing,
GDS and a whole sign-off run are not done yet, because the global route still
overflows by 416 tracks. The table gives the specification's targets against
the figures measured so far, with the commit and run that made them.

| Target | Specification | Measured | Commit, run |
|---|---|---|---|
| Latency, last input word to first output word | 14 cycles, every frame | 14 on every frame of every run | cebb73a, bench |
| Frame spacing, sustained | 4 cycles | 4 | cebb73a, bench (workload) |
| Table address map | 1024-deep map unchanged | read-back at the unchanged addresses | cebb73a, bench (tables) |
| Instances | about 110,000 | 100,501 logic cells, 109,327 with buffers (CANDIDATES 24) | 271fea7, R01 |
| Core clock, slow corner | 7.861 ns | placed WNS +0.109 ns (ideal clocks); +0.261 ns after the clock tree, TNS 0 | 9b487ed, R05 and R06 |
| Hold, fast and slow corners | met | +0.083 ns at fast, +0.116 ns at slow after the clock tree | 9b487ed, R06 |
| Starting utilization | 56 % | 56.2 % placed, engine regions 57 to 61 % | 9b487ed, R05 |
| SRAM clock early branch | about 0.3 ns | 0.30 ns at the slow corner | 9b487ed, R06 |
| Static IR drop | 3 % per rail | not measured | |
| Routing | Metal1 to Metal5, no overflow | global route overflows by 416 tracks, no edge short of tracks | 9b487ed, R05 |
| Sign-off | SIGNOFF PASS | not run on a routed layout; early run on the placed DEF passes lock, sdc, constrained and exceptions; gatesim, crossings, structure, placement, macros and grid pass on the placed layout | 47d07b8 and 499b5bd |

Closed:

- RTL at full size with `CANDIDATES` = 24, lint clean, and bench runs at
  `CANDIDATES` 12 and 13.
- Testbench: 12 runs pass (`signoff run --only lock,design,bench`), coverage
  98.95 % of lines and 98.69 % of branches, mutants 29 of 30 and 19 of 20 in
  control logic.
- Equivalence of the synthesized netlist with the RTL.
- Placed and post-tree timing at both corners with scan flops, clock gates,
  5 % OCV and the specification's uncertainty.
- Scan: 16 chains stitched by location (15 of 1,380 or 1,381 `clk_core`
  flops, one of 94 `hclk` flops), shifted through in simulation.
- Own checks: floorplan and scan targets, scan shift, four-state reset check,
  clock report, each failing on a missing input and seen to fail on a planted
  fault.

Open:

- Global-route overflow of 416 tracks at the mouths of the lower SRAM row's
  middle and east channels and in R1.
- Detailed routing, antenna repair, GDS, IR drop, DRC and LVS, the hand-off
  views, and a whole sign-off run in both modes at every corner.
- RTL freeze, equivalence of the routed netlist, and CI through detailed
  routing.

## Documents

- `doc/plan.rst`: the block specification and plan (function, pipeline,
  memories, floorplan, clocking, budgets).
- `doc/interface.rst`: ports, registers, table address map, colliding requests
  and resets.
- `doc/design_review.rst`: review findings, fixes and the runs that cover them.
- `doc/verification.rst`: the testbench runs and what each checks.
- `runs/`: the table of runs and a record of each run that decided something.

## Building

The tools the project needs are the sign-off command `signoff`, the four flow
tools listed in `tools/README.rst` (synthesis, layout, simulation,
equivalence), OpenROAD, KLayout, Verilator and Python 3. Everything that
names the flow tools stands in `tools/`.

| Command | Result |
|---|---|
| `make synth` | synthesized netlist in `build/synth/` |
| `make place` | floorplan, scan swap, grid, placement, repair, scan chains |
| `make groute` | global route and congestion picture |
| `make cts`, `make clock-report` | clock tree with the early SRAM branch, and its arrival and skew report |
| `make check` | floorplan and scan target check of the placed design |
| `make scan-shift`, `make reset-x` | scan shift and four-state reset simulations |
| `make equiv` | equivalence of the synthesized netlist with the RTL |
| `make function` | `signoff run --only lock,design,bench,coverage,mutants` |
| `make early` | `signoff run --early` on the placed DEF |
| `make test` | all of the above, as CI runs it (`.ci/run`) |

`build/` is a link to a folder outside the repository, made by hand. Every
result is rebuilt from the committed files, and a stage is redone only when
the content of its inputs changes.
