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

![routed top](runs/images/top_route_4.png)

The routed strip top (run top-route-4): eight tiles in two mirrored rows, the
spine channel between them with the top's stage registers and the tiles'
clock chains, and the centre block with the six SRAMs and the scheduler.

The block is **not signed off**. The tile is routed to GDS and `signoff run
signoff/lbist_tile.toml` gives SIGNOFF PASS with 28 checks, also under the
outline goal that the limits gained at RTL freeze (run tile-route-2, checked
again at b91ffd9, and rebuilt from an empty build folder with the same
figures and SIGNOFF PASS in run top-route-6, with the new tile bench checks
of the mutation record). The top is routed to GDS with no router markers (run
top-route-4), and `signoff run signoff/lbist_top.toml` ran on it in full:
22 checks pass, among them drc, ir, lvs, gatesim, crossings, clocks,
constrained, sdc and exceptions. It misses on timing (setup -21.9 ps at SS
in mbist, hold -21.4 ps at FF at the cluster outputs), slew at 4 and 20 pins,
the rewired tile scan inputs and 6 undecided registers in the equivalence
checks, and its mutation bar, as listed below and in `signoff/pending`.
Flat timing fails with hold -27.5 ps at FF into the tiles. Those figures
come from top-route-4, whose tile views had been written without their wires
and whose tile columns ran 43 to 104 ps ahead of the top's mean at SS once
routed.

Run top-route-6 rebuilt both levels from an empty build folder with the RTL
changes of `runs/top_setup_rtl.rst`, the RVT test clock muxes, tile views
written at the edge that the top's new pin buffers deliver, and a balance
step after global route that puts the tile columns within 10 ps of the top's
mean at SS and 20 ps at FF (`runs/top_route_6.rst`). Its global route passed
the route check with no overflow, setup +30.3 ps at SS and hold -1.7 ps at
FF. Its detailed route was still converging when the session ended (224
violations after seven iterations, from 12,936), so top-route-6 has no
routed database, GDS, sign-off run or flat timing yet, and the figures
below still come from top-route-4.

The RTL was frozen at commit d83962d. Three changes with their reasons from
the top-route-3 and top-route-4 reports followed (`runs/top_setup_rtl.rst`):
a pipeline stage for the scheduler's golden beat, a word-address AHB-Lite
crossing and a narrower START check. Run top-route-6 is the first to route
them.

## Targets and measured results

| target | specification | measured | run, commit |
|---|---|---|---|
| tile, `signoff run` in every mode at SS, TT and FF | SIGNOFF PASS | SIGNOFF PASS, 28 checks; setup +71.2 ps (SS), hold +12.1 ps (FF); die area 6,903.3 um2 within the locked 6,835 to 6,973 um2; 0 router markers | tile-route-2 (9540f63), checked again at b91ffd9 |
| tile static IR drop | at most 0.4% | 0.37% VDD, 0.33% VSS | tile-route-2, 9540f63 |
| tile size | about 24,000 instances | 24,578 placed with hold cells (18,174 after synthesis) | tile-route-2, 9540f63 |
| tile outline | 3:1 at 52% | 143.64 x 48.06 um, 52.1% at the floorplan, 63.1% routed | tile-route-2, 9540f63 |
| top size | corrected in *Specification*, section Sizes measured | 27,474 placed (22,620 after synthesis); the strip places 224,098 | top-route-4, a5575c6 |
| top clock tree | setup and hold met at SS and FF | after repair at the tree step: setup +30.5 ps and hold +12.8 ps (SS), hold +9.5 ps (FF) | top-route-4, a5575c6 |
| top routing, GDS | no router markers | 0 markers; 27,474 logic cells, 4,210.4 um2 of the top's own cells | top-route-4, a5575c6 |
| top, `signoff run` in every mode at SS, TT and FF | SIGNOFF PASS | **not signed off** (SIGNOFF FAIL only through two pending rows with nothing under them, now removed): setup -12.1 ps (lbist, tap) and -21.9 ps (mbist) at SS; hold -6.8 ps (SS) and -8.8 ps (FF) on scan inputs; cluster output hold -8.7 ps (SS), -18.0 ps (TT), -21.4 ps (FF) at up to 1,454 of 5,180 outputs; slew 0.335 ns (SS) at 4 pins and 0.324 ns (FF) at 20; no top buffer on the cluster ports (a `tool:` row); 16 tile scan inputs and 6 undecided registers in the equivalence checks; mutants 25 of 30. Shift and capture port misses of top-route-3 are gone; clocks, constrained, sdc, exceptions, drc, ir, lvs, gatesim and crossings pass | top-route-4, a5575c6 (103 min at `-j 12`) |
| cluster port wiring (stands in for the port-buffer item) | each port on exactly one pin of its own tile | 13,320 of 13,320 | `make check-cluster-ports`, top-route-4 |
| strip | about 760 x 110 um, 12 um spine, plain channels at most 12 um | 743.04 x 109.35 um, spine 12.0 um, plain channels 4.536 um (`make check-channels`) | top-route-4, a5575c6 |
| keep-out | 14 x 14 um, no cells, no M1 to M4 routing | clear, with M1 to M4 blockages | tile-w160, d73b2a7 |
| SLVT share | at most 32% of cells | tile 14.6%, top 14.2% (routed) | `make check-slvt`, top-route-4 |
| scan chains | 16 per level within 2%, lockup latches | tile 376 to 377 flops with 16 lockup latches; top 3,379 to 3,384 elements with 26 lockup latches (`make scan-defs`); shift simulation passes on all 32 chains | `make scan-defs` and `make netlist-sim` (top-route-4) |
| clock skew | tile at most 88.9 ps; tile to top at each spine edge at most 150.8 ps (own checks) | tile 44.7 ps (SS), 24.6 ps (FF); spine edges 20.6 to 87.4 ps (SS), 20.6 to 67.5 ps (FF) | `make check-clocks`, top-route-4 |
| flat timing across the levels | met in every mode at SS and FF | **fails**: setup -12.1 ps (lbist SS) and -21.9 ps (mbist SS); hold -27.5 ps at FF into tile 7's spine inputs, -33.2 ps at FF in shift at tile 7's cluster inputs | `make flat-timing`, top-route-4 |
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
- The top to GDS (`make top-final`, run top-route-4) with no router markers.
  Leaf clock buffers stand on their registers, clock gates move up the tree
  by their own subtree, the test clock muxes are fed from delayed core-tree
  taps, and the tiles' clock chains are delayed per column to the target.
  The clock slew, constrained, shift-mode and capture-mode misses of
  top-route-3 are closed in sign-off.
- The test clock muxes are fixed RVT cells behind the `lbist_clock_mux`
  wrapper (AO22x2 and INVx1); not yet in a routed database.
- Scan chain definitions of both levels, as a scan DEF and a table, from the
  routed databases (`make scan-defs`, with a fault target).
- Hand-off views written with their extracted wires, one corner a session,
  for SS, TT and FF, with both netlists, SPEF and every mode's SDC (`make
  handoff`); `make view-check` times every port through each view against
  flat within 2 ps and each view session against sign-off within 5 ps, and
  fails on a view written without wires (`view-check-fault`).
- The project's own checks, each with a fault target that must fail: SLVT
  share, tile utilization, plain channel width, clock skew and insertion and
  the cluster-port wiring (`make layout-checks`, all pass on top-route-4),
  scan shift through every chain and the hand-off simulations (`make
  netlist-sim`: scan shift on all 32 chains, March C- through the TAP, `short_group` and `one_group`, all pass on the netlists of top-route-4 and tile-route-2, zero delay), the four-state reset run (`make
  xcheck`), and flat timing in sta (`make flat-timing`, which fails).

Open (each stands in `signoff/pending`):
- The top is not signed off. `signoff run signoff/lbist_top.toml` (run
  top-route-4) misses:
  - setup -12.1 ps at SS in lbist and tap (the core reset's fan-out into a
    table clock gate's enable) and -21.9 ps in mbist (memory BIST write data
    into two SRAMs' input registers), both distance;
  - hold -21.4 ps at FF at 1,454 cluster outputs, which run as plain wires
    from the tiles' pins and count from the top's mean register arrival;
    the inner east column's tiles clock ahead of that mean;
  - hold on a few scan inputs (-6.8 ps at SS, -8.8 ps at FF);
  - slew 0.335 ns at four lockup latch outputs and 0.324 ns at 20 scheduler
    pins, against 0.32 ns;
  - the port-buffer item: the cluster ports' buffers are the tiles' own
    boundary buffers, which the check does not take as a port's buffer. This
    is a `tool:` row, and `make check-cluster-ports` stands in;
  - the equivalence and RTL checks cannot take the 16 rewired scan inputs at
    the heads of the top's chains (a `tool:` row; the scan shift simulation
    stands in), and the RTL proof leaves 6 registers undecided. The RTL
    changes of `runs/top_setup_rtl.rst` prove every register on the
    synthesized netlist, but have not been through a routed run yet;
  - its mutation bar (25 of 30, measured again on the current RTL;
    `runs/mutants.rst` shows four survivors equivalent at the top's ports
    and caught by the tile bench, and the fifth moving only a disabled
    macro's address pins).
- Flat timing in sta fails in every mode: hold -27.5 ps at FF from the
  broadcast registers into tile 7, whose clock arrives through wire-heavy
  chain stages with 117 ps of slew at FF.
- The clock balance between the levels. The balance step after global
  route (run top-route-6) leaves the tile columns within 10 ps of the top's
  mean at SS and 20 ps at FF, but it holds the top's whole tree back by
  116 ps at SS to meet the east column, whose chain runs 344 um from a root
  that stands west of the strip's centre. The residual at FF comes from the
  chains and pin buffers scaling less from FF to SS than the BUFx4 cells that
  balance them. The tile's cluster-port budgets that would absorb the
  measured offset (review finding C1) need a new tile run.
- The hold ECO on the routed database (`make top-eco`, `flow/scripts/top_eco_hold.tcl`)
  is written, with DRT-1231 handled by rerouting the named net, but has not
  run, and `make signoff` does not call it. The earlier trial on a routed
  database stopped with DRT-1231 (run top-eco-1), and the repair of run
  top-route-2 diverged in detailed route.
- The timing views: only one clock-to-output delay per edge and no on-chip
  variation in their checks, so hold at the block's outputs through a view
  is optimistic by up to 21.3 ps at SS at the tile's `cp_out`; paths between
  the levels are signed off flat (`doc/integration.rst`, Timing views).
  `make handoff` and `make view-check` ran on copies of the tile-route-2 and
  top-route-4 databases in a build folder of their own, not from `make
  signoff`.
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
a top route running beside it). It regenerates the model's vectors and compares them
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
about an hour and the top about two hours from synthesis to GDS on 15 cores (run top-route-3), and
the top's full sign-off run took 103 minutes at `-j 12` (run top-route-4).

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
| `top-cts`, `top-route`, `top-final`, `top-views` | the top's clock tree, routing (global route, the tile column balance, repairs in lbist, mbist and capture modes, detailed route), GDS and views |
| `top-eco` | the hold repair on the routed top, as a stage of its own (written, not yet run) |
| `handoff` | collects the hand-off views of both levels in `build/handoff` |
| `layout-checks`, `flat-timing`, `netlist-sim`, `xcheck` | the project's own checks, each with a `-fault` target; `layout-checks` includes `check-cluster-ports` |
| `scan-defs` | the scan DEF and chain table of each level from its routed database, with `scan-defs-fault` |
| `signoff` | both levels to GDS, the sign-off command and the own checks |
| `ci` | everything CI runs |
