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
bottom, and M5 and M6 straps cross the rows.

![routed top](runs/images/top_eco_2.png)

The routed strip top (run top-eco-2): eight tiles in two mirrored rows, the
spine channel between them with the top's stage registers and the tiles'
clock chains, and the centre block with the six SRAMs, the scheduler and its
table.

The block is **not signed off**. The tile is routed to GDS and `signoff run
signoff/lbist_tile.toml` gives SIGNOFF PASS with 28 checks, also under the
outline goal that the limits gained at RTL freeze (run tile-route-2, checked
again at b91ffd9, and rebuilt from an empty build folder with the same
figures and SIGNOFF PASS in run top-route-6, with the new tile bench checks
of the mutation record).

The top is routed to GDS with no router markers in run top-eco-2 (run
top-route-8 and the ECO stage on it), and `signoff run
signoff/lbist_top.toml` ran on it in full: setup and hold are met in every
mode at SS, TT and FF (setup +11.8 ps at SS; hold +3.1 ps at worst, at FF in shift and capture at
the end columns' cluster inputs, and +6.3 ps in lbist). It is not signed off: slew misses 0.32 ns
by up to 33 ps at 8 pins, the rewired tile scan inputs stand as `tool:` rows
in the equivalence checks, the cluster ports' buffers stand as a `tool:`
row, and the mutation bar is one short, as listed below and in
`signoff/pending`. The full run
(123 min at `-j 12`) ended SIGNOFF FAIL with 24 checks passed: its one
failure is the slack row that `signoff/pending` still held when the run
started, under which nothing failed; the row is removed, and `--only slack`
then passes 105 of 105. Flat timing meets setup in every mode and fails
hold: it reads every port's budget from the mean of all the strip's
registers, tiles included, 41.8 ps earlier at SS than sign-off, which counts
from the top's own registers.

Run top-route-7 had routed with no markers but missed hold by 39.3 ps at FF
at the end columns' cluster inputs: once extracted, the top's registers came
out 64 ps earlier at SS than the balance step had measured at global route,
so the end columns' tiles clocked late against the cluster ports' reference.
Run top-route-8 (`runs/top_route_8.rst`) rebuilt the top from its tree step
with the test clock muxes kept whole, a leaf buffer of its own for each SRAM
and registers moved off inner tree nets; its sign-off closed the clock slew
at TT and the cloned mux's slew, and left hold at -12.4 ps at the cluster
inputs, -18.1 ps at the scan inputs and setup at -5.0 ps. The ECO stage
(`make top-eco`, run top-eco-2, `runs/top_eco_2.rst`) then set the tile
columns again on the extracted wires (one BUFx4 out of every column) and
repaired setup and hold on the routed database in one incremental route.
Earlier ECO routes had diverged because their sessions extracted their own
database before routing it; the extraction now runs in a session of its
own. A skew allowance at the tile's ports, tried at 75 ps (run tile-route-3)
and 50 ps (run tile-route-4), is not kept (`runs/tile_route_3.rst`).

The RTL was frozen at commit d83962d. Three changes with their reasons from
the top-route-3 and top-route-4 reports followed (`runs/top_setup_rtl.rst`):
a pipeline stage for the scheduler's golden beat, a word-address AHB-Lite
crossing and a narrower START check. Run top-route-7 is the first to take
them through sign-off.

## Targets and measured results

| target | specification | measured | run, commit |
|---|---|---|---|
| tile, `signoff run` in every mode at SS, TT and FF | SIGNOFF PASS | SIGNOFF PASS, 28 checks; setup +71.2 ps (SS), hold +12.1 ps (FF); die area 6,903.3 um2 within the locked 6,835 to 6,973 um2; 0 router markers | tile-route-2 (9540f63), checked again at b91ffd9 |
| tile static IR drop | at most 0.4% | 0.37% VDD, 0.33% VSS | tile-route-2, 9540f63 |
| tile size | about 24,000 instances | 24,578 placed with hold cells (18,174 after synthesis) | tile-route-2, 9540f63 |
| tile outline | 3:1 at 52% | 143.64 x 48.06 um, 52.1% at the floorplan, 63.1% routed | tile-route-2, 9540f63 |
| top size | corrected in *Specification*, section Sizes measured | 26,808 logic cells routed (run top-eco-2, with 138 hold buffers of the ECO); the strip places 224,098 (run top-route-4) | top-eco-2, a2d0a4a |
| top clock tree | setup and hold met at SS and FF | after the tree step, before the repairs at global route: setup +29.6 ps and hold +2.9 ps (SS), hold -32.3 ps (FF); after them at global route: setup +10.1 ps, hold +12.5 ps (SS), hold -6.1 ps (FF) | top-route-7, 32ba05b |
| top routing, GDS | no router markers | 0 markers in run top-route-8; the ECO's incremental route: 0 markers after 4 passes (27 min at 10 threads), 286 nets rerouted; 26,808 logic cells, 4,185.2 um2 of the top's own cells | top-eco-2, a2d0a4a |
| top, `signoff run` in every mode at SS, TT and FF | SIGNOFF PASS | **not signed off** (24 checks pass): setup +11.8 ps (SS) and hold +3.1 ps (FF, shift and capture) in every mode and corner (`--only slack` 105 of 105 once the stale slack row was removed; the full run failed only on that row); slew up to 0.3533 ns at SS at 8 pins; the port-buffer item and 16 tile scan inputs in equiv and rtl (`tool:`); mutants 25 of 30; clocks, drc, lvs, ir, gatesim, crossings, constrained, sdc, exceptions, coverage pass; record figures written by this run (`--record`) | top-eco-2, a2d0a4a (123 min at `-j 12`) |
| cluster port wiring (stands in for the port-buffer item) | each port on exactly one pin of its own tile | 13,320 of 13,320 | `make check-cluster-ports`, top-eco-2 |
| strip | about 760 x 110 um, 12 um spine, plain channels at most 12 um | 743.04 x 109.35 um, spine 12.0 um, plain channels 4.536 um (`make check-channels`) | top-eco-2, a2d0a4a |
| keep-out | 14 x 14 um, no cells, no M1 to M4 routing | clear, with M1 to M4 blockages | tile-w160, d73b2a7 |
| SLVT share | at most 32% of cells | tile 14.6%, top 16.6% (routed) | `make check-slvt`, top-eco-2 |
| scan chains | 16 per level within 2%, lockup latches | tile 376 to 377 flops with 16 lockup latches; top 3,380 to 3,385 elements with 23 lockup latches, 3 registers off the chains; the chain definitions pass at both levels and the shift simulation passes on all 16 top chains | `make scan-defs` and `make scan-sim-top` (top-eco-2, with tile-route-2's netlist); the tile chains' shift simulation on tile-route-2 (top-route-4) |
| clock skew | tile at most 88.9 ps; tile to top at each spine edge at most 150.8 ps (own checks) | tile 44.7 ps (SS), 24.6 ps (FF); spine edges 20.4 to 29.1 ps (SS), 23.2 to 39.2 ps (FF) | `make check-clocks`, top-eco-2 |
| flat timing across the levels | met in every mode at SS and FF | **fails** on hold only: at SS from the scan inputs into the top's registers (-29.1 ps, -39.2 ps in shift), at FF at the end columns' cluster inputs (-8.5 ps, -14.9 ps in shift, `cluster7_obs_in[774]` into `u_tile7/u_compactor`); it counts port budgets from the mean of all the strip's registers, 41.8 ps (SS) and 9.0 ps (FF) earlier than sign-off does; setup met in every mode (+11.8 ps at SS) | `make flat-timing`, top-eco-2 |
| static IR drop at the top | at most 2.0% at the workload's power | 1.87% (13.1 mV) | top-route-4, a5575c6 |
| throughput | at most 1 idle cycle at a switch, none elsewhere | 0 and 0 (tile and top benches) | bench runs, 6dec01d |
| phase command | at most 7 cycles, equal in all tiles | 6 (tile part measured as 4); equal, checked every cycle in the top bench | bench runs, 6dec01d |
| coverage | 90% of lines and branches | tile 100% and 100%; top 98.3% and 95.3% (98.34% and 95.39% after the RTL changes of runs/top_setup_rtl.rst) | top-route-4 sign-off |
| mutants | 26 of 30 and 14 of 20 | tile 30 of 30 and 19 of 20; **top 25 of 30** and 19 of 20 | runs/mutants.rst |
| no unknown control output after reset | none | none in 7,029 samples (Icarus, RTL) | `make xcheck` |

The run records are in `runs/` (`runs/index.rst` has the table of runs).
Figures from placed databases use placement parasitics, and the SRAM and
tile power figures at the top are estimates, since the SRAM views are
typical only.

## What is closed and what is open

Closed:
- The RTL of both levels at full size, with `COMPACT_WIDTH` set to 160.
- The reference model (`model/lbist_model.py`), the tile and top testbenches
  with their mutation and coverage checks in CI. The top bench checks that
  `scan_en` and `test_mode` stay 0 in every functional run, which is the
  proof that the setup false path through the tiles' scan inputs in the
  functional modes needs; it fails on a run that pulses `scan_en`.
- Constraints by mode: tile `lbist` and `shift`; top `lbist`, `mbist`, `tap`,
  `shift` and `capture`. Each scan input takes the clock of the register at
  the head of its chain, and the constrained check passes in every mode.
- The tile to GDS with SIGNOFF PASS, and its views for the top, one corner per
  session (`make tile-views`).
- The top to GDS (`make top-final`, run top-eco-2) with no router markers,
  after global placement kept the spine channel's last 24 um before the
  centre block free at each end (run top-route-6's router had left every
  marker there). Leaf clock buffers stand on their registers, clock gates
  move up the tree by their own subtree, the test clock muxes are fed from
  delayed core-tree taps and kept whole through the tree step, each SRAM
  has a leaf buffer of its own, and the tiles' clock chains are delayed per
  column, at global route and again on the routed database.
- The ECO stage on the routed top (`make top-eco`, run top-eco-2): the tile
  columns set again on the extracted wires, then setup and hold repair, in
  one incremental route that touches only the changed nets. Its extraction
  runs in a session of its own, which is what kept the route from
  diverging as the earlier ECO trials had.
- Setup and hold in every mode at SS, TT and FF in sign-off (run
  top-eco-2), and the clock slew at TT (run top-route-8).
- The RTL proof of every register of the routed netlist (the undecided
  registers of top-route-4 are gone).
- The test clock muxes are fixed RVT cells behind the `lbist_clock_mux`
  wrapper (AO22x2 and INVx1); since run top-route-8 the tree step keeps
  them from being cloned.
- Scan chain definitions of both levels, as a scan DEF and a table, from the
  routed databases (`make scan-defs`, with a fault target); they pass on
  run top-eco-2.
- Hand-off views written with their extracted wires, one corner a session,
  for SS, TT and FF, with both netlists, SPEF and every mode's SDC (`make
  handoff`); `make view-check` times every port through each view against
  flat within 2 ps and each view session against sign-off within 5 ps, and
  fails on a view written without wires (`view-check-fault`).
- The project's own checks, each with a fault target that must fail: SLVT
  share, tile utilization, plain channel width, clock skew and insertion and
  the cluster-port wiring (`make layout-checks`, all pass on top-eco-2),
  scan shift through every chain and the hand-off simulations (`make
  netlist-sim`: scan shift on all 32 chains, March C- through the TAP, `short_group` and `one_group`, all pass on the netlists of top-route-4 and tile-route-2, zero delay), the four-state reset run (`make
  xcheck`), and flat timing in sta (`make flat-timing`, which fails).

Open (each stands in `signoff/pending`):
- The top is not signed off. `signoff run signoff/lbist_top.toml` (run
  top-eco-2) misses:
  - slew at SS of up to 0.3533 ns against 0.32 ns at 8 pins in every mode:
    the output of the lockup latch `scan_lockup_4_1` (a DLLx1 ending a top
    scan segment) and 7 scheduler pins, 4 of them within 3 ps. The ECO
    stage repairs timing only. With a slew repair ahead of it (run
    top-eco-3, trial line `eco-slew`, `runs/top_eco_3.rst`) no slew miss
    is left, but 3 hold paths at FF come out at -7.4 ps once routed, so it
    is not merged;
  - the port-buffer item: the cluster ports' buffers are the tiles' own
    boundary buffers, which the check does not take as a port's buffer. This
    is a `tool:` row, and `make check-cluster-ports` stands in (13,320 of
    13,320 on top-eco-2);
  - the equivalence and RTL checks cannot take the 16 rewired scan inputs at
    the heads of the top's chains (a `tool:` row; the scan shift simulation
    stands in and passes on all 16 top chains of top-eco-2);
  - its mutation bar (25 of 30; `runs/mutants.rst` shows four survivors
    equivalent at the top's ports and caught by the tile bench, and the
    fifth moving only a disabled macro's address pins).
- Flat timing in sta (run top-eco-2) meets setup in every mode (+11.8 ps
  at SS) and fails hold in every mode: at SS from the scan inputs into the
  top's registers (-29.1 ps, -39.2 ps in shift), at FF at the end columns'
  cluster inputs (-8.5 ps, -14.9 ps in shift). The port budgets count from
  the mean register arrival, which flat takes over all the strip's
  registers (tiles included) and sign-off over the top's own: 590.2 against
  632.0 ps at SS and 335.4 against 344.4 ps at FF, 41.8 and 9.0 ps apart,
  the first the very step by which the ECO moved the tiles (41.9 ps). Which registers the budgets of a hardened top count from is for
  the specification to settle; the column ECO, which moved the tiles
  earlier to meet sign-off's reference, moves flat timing's reference with
  them.
- The clock balance between the levels is set on the routed database by
  the ECO stage in whole BUFx4 steps (41.9 ps at SS, 22.2 ps at FF), which
  leaves the tiles early against the top's mean at SS. The tile's own
  cluster-port budgets (review finding C1) were tried and not kept.
- The timing views: only one clock-to-output delay per edge and no on-chip
  variation in their checks, so hold at the block's outputs through a view
  is optimistic by up to 21.3 ps at SS at the tile's `cp_out`; paths between
  the levels are signed off flat (`doc/integration.rst`, Timing views).
  `make handoff` and `make view-check` ran on copies of the tile-route-2 and
  top-route-4 databases in a build folder of their own, not from `make
  signoff`, and have not run on top-eco-2.
- Weaknesses found in the RTL while the interface was written, not fixed:
  a START written while memory BIST alone runs is answered OKAY without
  REFUSED, so a poll can show the previous session's result; a refused
  REG_ACCESS loses its ERROR when the earlier access completes; the TAP's
  STATUS copy lags the core by about 7 `tck` cycles (worked out, not
  simulated); three TAP registers (the falling-edge `tdo` and `tdo_en`
  registers and the `trst_n` flag) are on no scan chain.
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

The test command is `make ci`, which `.ci/run` calls. It takes about 23
minutes on 15 cores (17 of 17 steps passed on a clean clone of 943c6cd, with
a top route running beside it, and again on a clean clone of f86c08e in
about 28 minutes beside a top sign-off run, and on a clean clone of a2d0a4a in
31 minutes beside a top sign-off run and an ECO route). It regenerates the model's vectors and compares them
with the committed ones, runs `signoff run --only lock,design,bench`,
`--only coverage` and `--only mutants` at both levels, the tile flow through
detailed placement (which fails on an unconstrained endpoint, a constraint
that matches nothing, an illegal macro or an unconnected supply), `signoff
run --early` at both levels, and `scripts/check_floorplan.tcl`, which holds
the placed tile to its floorplan and scan targets and is run once on a
damaged copy, where it must fail. It also builds the top's floorplan on the
placed tile's abstract and runs `scripts/check_top_floorplan.tcl` on it, which
holds the tile and SRAM positions and orientations, the spine and plain
channels, the port sides, the routing layers and the tiles' M4 pins on the
top's tracks to the specification, and fails on a damaged copy. The top's
floorplan and both runs of its check add about 2 minutes (116 s for the
floorplan at 4 threads, 4 s a check), so they run in CI. The whole of `make
ci` has not been timed again with them. The check reads no die size or end
margin, since the specification gives those only as estimates.

`make signoff` builds both levels from a clean checkout to GDS, runs the
sign-off command at each and then the project's own checks. It takes hours
and runs outside CI; the top's sign-off and flat timing fail at present. The
top's timing audits read every one of its 13,446 ports in every mode and take
about an hour each on the routed top, so its configuration sets a patience
of 6.
Both flows run at 8 threads (the tile's `NUM_CORES`, the top's `TOP_CORES`),
since a run repeats exactly only at the same thread count; the tile takes
about an hour and the top about two and a half hours from synthesis to GDS on 15 cores (run
top-route-7, with another route beside it: 55 minutes in the tree step and 46 in detailed route),
and the top's full sign-off run took 123 minutes at `-j 12` (run top-eco-2), most of
it in the timing audits at SS.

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
| `check-top-floorplan`, `check-top-floorplan-fault` | the top's floorplan check, and its run on a damaged copy |
| `tile-views` | the routed tile's LEF, GDS, netlist and Liberty per corner, for the top |
| `top-cts`, `top-route`, `top-final`, `top-views` | the top's clock tree, routing (global route, the tile column balance, repairs in lbist, mbist and capture modes, detailed route), GDS after the ECO stage, and views |
| `top-eco` | the ECO stage on the routed top: the tile columns set again against the top's registers on the extracted wires, then setup and hold repair, in one incremental route (run top-eco-2); `top-final` builds on it |
| `handoff` | collects the hand-off views of both levels in `build/handoff` |
| `layout-checks`, `flat-timing`, `netlist-sim`, `xcheck` | the project's own checks, each with a `-fault` target; `layout-checks` includes `check-cluster-ports` |
| `scan-defs` | the scan DEF and chain table of each level from its routed database, with `scan-defs-fault` |
| `signoff` | both levels to GDS, the sign-off command and the own checks |
| `ci` | everything CI runs |
