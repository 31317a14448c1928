# LBIST test-point controller

This block runs logic BIST with test points on the eight clusters of a 64-core
server processor, in ASAP7 at 1.125 GHz. It is a strip on the die's centre
spine: eight copies of the hardened cluster tile `lbist_tile`, each driving
512 control points and 128 scan channels into its cluster and compacting the
cluster's 1,024 observation bits a cycle into four phase-sliced MISRs, and the
strip's own logic `lbist_top` with the scheduler, six SRAMs of maps and golden
signatures, memory BIST, an IEEE 1149.1 TAP and an AHB-Lite slave.

![routed tile](runs/images/tile_routed.png)

The routed tile at `COMPACT_WIDTH` = 160 (run tile-route-2): the monitor
keep-out is the square at the south-west corner, the cluster edge is at the
bottom, and M5 and M6 straps cross the rows. The placed strip top is in
`runs/images/top_placed.png`.

The block is **not signed off**. The tile is routed to GDS and `signoff run
signoff/lbist_tile.toml` gives SIGNOFF PASS (run tile-route-2). The top has
its clock tree, but its global route stops in pin access on two tile pins
(run top-route-1), so the top has no routed database, GDS or full sign-off
run yet. The open items are listed in `signoff/pending` and below.

The RTL is frozen at commit d83962d. A later RTL change needs a reason from
a report, a review or a failing test, recorded in `runs/`.

## Targets and measured results

| target | specification | measured | run, commit |
|---|---|---|---|
| tile, `signoff run` in every mode at SS, TT and FF | SIGNOFF PASS | SIGNOFF PASS, 27 checks; setup +71.2 ps (SS), hold +12.1 ps (FF); 0 router markers | tile-route-2, 9540f63 |
| tile static IR drop | at most 0.4% | 0.37% VDD, 0.33% VSS | tile-route-2, 9540f63 |
| tile size | about 24,000 instances | 24,578 placed with hold cells (18,174 after synthesis) | tile-route-2, 9540f63 |
| tile outline | 3:1 at 52% | 143.64 x 48.06 um, 52.1% at the floorplan, 63.1% routed | tile-route-2, 9540f63 |
| top clock tree | setup and hold met at SS and FF | setup 0.0 ps, hold +17.0 ps (SS), +4.5 ps (FF), placement parasitics | top-route-1, 95d448d |
| top routing, GDS, sign-off | SIGNOFF PASS | **not reached**: pin access fails on `u_tile0/scan_in[0]` and `u_tile4/scan_in[0]` | top-route-1, 95d448d |
| strip | about 760 x 110 um, 12 um spine, plain channels at most 12 um | 743.04 x 109.35 um, spine 12.15 um, plain channels 4.536 um (`make check-channels`) | top-place-1, 9bd344b |
| keep-out | 14 x 14 um, no cells, no M1 to M4 routing | clear, with M1 to M4 blockages | tile-w160, d73b2a7 |
| SLVT share | at most 32% of cells | tile 15.4% (tile-route-1), top 16.5% (placed) | `make check-slvt`; top-place-1 |
| scan chains | 16 per level within 2%, lockup latches | tile 376 to 377 flops; top segments 367 to 368 flops with 26 lockup latches; shift simulation passes on all 32 chains (routed tile, placed top) | `make scan-sim-tile scan-sim-top` |
| clock skew, tile | at most 88.9 ps (own check) | 26.1 ps at SS, 19.7 ps at FF | `make check-clocks`, tile-route-1 |
| static IR drop at the top | at most 2.0% at the workload's power | **3.23% VDD, 3.51% VSS** (placed, tiles at an estimated 34 mW, not run again at the measured 15.6 mW) | top-place-1, 9bd344b |
| throughput | at most 1 idle cycle at a switch, none elsewhere | 0 and 0 (tile and top benches) | bench runs, 6dec01d |
| phase command | at most 7 cycles, equal in all tiles | 6 (tile part measured as 4); equal, checked every cycle in the top bench | bench runs, 6dec01d |
| coverage | 90% of lines and branches | tile 100% and 100%; top 98.3% and 95.3% | CI, 95d448d |
| mutants | 26 of 30 and 14 of 20 | tile 30 of 30 and 19 of 20; **top 25 of 30** and 19 of 20 | runs/mutants.rst |
| no unknown control output after reset | none | none in 7,029 samples (Icarus, RTL) | `make xcheck` |

The run records are in `runs/` (`runs/index.rst` has the table of runs).
Figures from placed databases use placement parasitics, and the SRAM and
tile power figures at the top are estimates.

## What is closed and what is open

Closed:
- The RTL of both levels at full size, with `COMPACT_WIDTH` set to 160, and
  frozen at d83962d.
- The reference model (`model/lbist_model.py`), the tile and top testbenches
  with their mutation and coverage checks in CI.
- Constraints by mode: tile `lbist` and `shift`; top `lbist`, `mbist`, `tap`,
  `shift` and `capture`.
- The tile to GDS with SIGNOFF PASS, and its views for the top, one corner per
  session (`make tile-views`).
- The top's clock tree (`make top-cts`), with the tiles on a tree of their own
  (`runs/top_cts_trial.rst`).
- The project's own checks: SLVT share, tile utilization, plain channel width,
  clock skew and insertion (`make layout-checks`), flat timing in sta
  (`make flat-timing`), scan shift through every chain and the hand-off
  simulations on netlists (`make netlist-sim`), and the four-state reset run
  (`make xcheck`). Each has a fault target that must fail.

Open (each stands in `signoff/pending`):
- The top's global route stops in pin access on two tile pins (run
  top-route-1). The top's routing, GDS, full sign-off run, views, flat timing
  and its part of the clock and netlist checks wait for it. `make top-views`
  and `make handoff` are written but have not run.
- The top's mutation check catches 25 of 30 mutants over all modules, one
  short of the bar. None of the six survivors can be shown at the top's ports
  by any input the interface allows (`runs/mutants.rst`).
- The top's IR drop at placement misses its 2.0% share with an estimated tile
  power twice the tile's measured one.
- The end tiles' registers run about 55 ps behind the top's mean (run
  top-route-1), which their hold margin on the cluster inputs must absorb.
- No bench run executes exactly one pattern group; the hand-off simulation
  uses `short_group`, which runs five.
- The test clock muxes synthesize to SLVT gates at the root of the `hclk` and
  `tck` trees; the specification asks for RVT clock cells.
- The Icarus run needs a rewritten copy of the SRAM fault package, whose
  array initializers Icarus 13 does not parse.
- The tile is about the planned size only with its hold cells; no logic was
  added to reach a size.

## Tools

The project needs these installed tools: the `signoff` command (the
project's sign-off; only SIGNOFF PASS from it signs the block off),
OpenROAD-flow-scripts with OpenROAD and Yosys (read_slang built in), Verilator,
KLayout and Python 3.11. The ASAP7 platform of OpenROAD-flow-scripts provides
the cells and the fakeram_256x128 and fakeram_256x64 views; nothing of the kit
is copied into the repository.

## Testing

The test command is `make ci`, which `.ci/run` calls. It takes about 20
minutes on 15 cores. It regenerates the model's vectors and compares them
with the committed ones, runs `signoff run --only lock,design,bench`,
`--only coverage` and `--only mutants` at both levels, the tile flow through
detailed placement (which fails on an unconstrained endpoint, a constraint
that matches nothing, an illegal macro or an unconnected supply), `signoff
run --early` at both levels, and `scripts/check_floorplan.tcl`, which holds
the placed tile to its floorplan and scan targets and is run once on a
damaged copy, where it must fail.

`make signoff` builds both levels from a clean checkout to GDS, runs the
sign-off command at each and then the project's own checks. It takes hours
and runs outside CI; at present it stops at the top's global route.

## Make targets

| target | what it does |
|---|---|
| `vectors`, `vectors-check` | regenerate the model's outputs under `tests/cases/`, and compare them with the committed files |
| `bench`, `mutants` | the sign-off command's bench and mutation checks at both levels |
| `tile-synth`, `tile-floorplan`, `tile-gpl`, `tile-place`, `tile-abstract` | the tile flow, stage by stage; a stage reruns when the content of its inputs changes |
| `tile-groute-check` | a global route of the placed tile for congestion and pin access |
| `tile-cts`, `tile-route`, `tile-final` | the tile's clock tree, routing, and fill, reports and GDS |
| `top-synth`, `top-floorplan`, `top-place`, `top-groute-check`, `top-ir` | the top flow |
| `check-floorplan`, `check-floorplan-fault` | the floorplan and scan check, and its run on a damaged copy |
| `tile-views` | the routed tile's LEF, GDS, netlist and Liberty per corner, for the top |
| `top-cts`, `top-route`, `top-final`, `top-views` | the top's clock tree, routing, GDS and views |
| `handoff` | collects the hand-off views of both levels in `build/handoff` |
| `layout-checks`, `flat-timing`, `netlist-sim`, `xcheck` | the project's own checks, each with a `-fault` target |
| `signoff` | both levels to GDS, the sign-off command and the own checks |
| `ci` | everything CI runs |
