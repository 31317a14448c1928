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

![routed top](runs/images/top_route_7.png)

The routed strip top (run top-route-7): eight tiles in two mirrored rows, the
spine channel between them with the top's stage registers and the tiles'
clock chains, and the centre block with the six SRAMs, the scheduler and its
table.

The block is **not signed off**. The tile is routed to GDS and `signoff run
signoff/lbist_tile.toml` gives SIGNOFF PASS with 28 checks, also under the
outline goal that the limits gained at RTL freeze (run tile-route-2, checked
again at b91ffd9, and rebuilt from an empty build folder with the same
figures and SIGNOFF PASS in run top-route-6, with the new tile bench checks
of the mutation record).

The top is routed to GDS with no router markers in run top-route-7, and
`signoff run signoff/lbist_top.toml` ran on it in full (SIGNOFF FAIL: 23 checks pass; rtl, clocks and record fail; mutants, equiv, slack and electrical open).
Setup is met at SS in every mode, and the RTL proof now decides every
register. It misses on hold at TT and FF at the end columns' cluster inputs
(-39.3 ps at FF in lbist, -41.3 ps in shift and capture), on slew at the
hclk clock mux, which the tree builder cloned, on the rewired tile scan
inputs in the equivalence checks (a `tool:` row) and on its mutation bar, as
listed below and in `signoff/pending`. Flat timing meets setup in every
mode at SS and FF and fails hold in every mode at the same cluster inputs
(-31.2 ps at FF in lbist, -40.5 ps in shift).

Run top-route-6 rebuilt both levels from an empty build folder with the RTL
changes of `runs/top_setup_rtl.rst`, the RVT test clock muxes, tile views
written at the edge that the top's pin buffers deliver, and a balance step
after global route that puts the tile columns within 10 ps of the top's
mean at SS and 20 ps at FF on the global route's parasitics
(`runs/top_route_6.rst`). Its detailed route did not converge: every marker
lay in the spine channel's last 20 um before the first SRAM, where the
scheduler's table had spilled out of the centre block. Run top-route-7 keeps
global placement out of the last 24 um of the channel at each end, and
routed with no markers in 46 minutes (`runs/top_route_7.rst`). Once
extracted, though, the top's registers came out 64 ps earlier at SS than the
balance step had measured at global route, so the end columns' tiles clock
late against the cluster ports' reference register.

Run top-route-8 (`runs/top_route_8.rst`) rebuilt the top from its tree
step with the test clock muxes kept whole, a leaf buffer of its own for each
SRAM and registers moved off inner tree nets, and routed with no markers;
sign-off, flat timing and the own checks have not run on it, so the figures
below are still top-route-7's. A skew allowance at the tile's ports, so that
the tile absorbs the offset between the levels, was tried at 75 ps (run
tile-route-3, setup -101.8 ps at SS, global route stopped) and 50 ps (run
tile-route-4, setup -8.1 ps at SS and slew 0.327 ns in sign-off); neither is
kept (`runs/tile_route_3.rst`).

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
| top size | corrected in *Specification*, section Sizes measured | 27,016 logic cells routed (34,026 instances with taps at global route); the strip places 224,098 (run top-route-4) | top-route-7, 32ba05b |
| top clock tree | setup and hold met at SS and FF | after the tree step, before the repairs at global route: setup +29.6 ps and hold +2.9 ps (SS), hold -32.3 ps (FF); after them at global route: setup +10.1 ps, hold +12.5 ps (SS), hold -6.1 ps (FF) | top-route-7, 32ba05b |
| top routing, GDS | no router markers | 0 markers after 7 iterations (45 min 50 s at 8 threads); 27,016 logic cells, 4,204.9 um2 of the top's own cells | top-route-7, 32ba05b |
| top, `signoff run` in every mode at SS, TT and FF | SIGNOFF PASS | **not signed off** (23 checks pass): setup met at SS in every mode; hold -25.2 ps (TT) and -39.3 ps (FF), -41.3 ps in shift and capture, at the end columns' cluster inputs; clock slew 111.3 ps at TT at 15 `u_mbist/log` clock pins; slew 0.6785 ns (SS) at the cloned hclk mux; 16 tile scan inputs in equiv and rtl (`tool:`); mutants 25 of 30; record figures refreshed after the run. drc, lvs, ir, gatesim, crossings, constrained, sdc, exceptions, coverage pass | top-route-7, 32ba05b (125 min at `-j 12`) |
| cluster port wiring (stands in for the port-buffer item) | each port on exactly one pin of its own tile | 13,320 of 13,320 | `make check-cluster-ports`, top-route-7 |
| strip | about 760 x 110 um, 12 um spine, plain channels at most 12 um | 743.04 x 109.35 um, spine 12.0 um, plain channels 4.536 um (`make check-channels`) | top-route-7, 32ba05b |
| keep-out | 14 x 14 um, no cells, no M1 to M4 routing | clear, with M1 to M4 blockages | tile-w160, d73b2a7 |
| SLVT share | at most 32% of cells | tile 14.6%, top 16.5% (routed) | `make check-slvt`, top-route-7 |
| scan chains | 16 per level within 2%, lockup latches | tile 376 to 377 flops with 16 lockup latches; top 3,380 to 3,385 elements with 23 lockup latches; **the top's chain definitions fail once**: the lockup latch `scan_lockup_7_1` hangs on the copy of the hclk mux that the tree builder cloned, so the check reads a clock change at it; shift simulation passes on all 16 top chains | `make scan-defs` and `make scan-sim-top` (top-route-7); the tile chains' shift simulation on tile-route-2 (top-route-4) |
| clock skew | tile at most 88.9 ps; tile to top at each spine edge at most 150.8 ps (own checks) | tile 44.7 ps (SS), 24.6 ps (FF); spine edges 55.7 to 112.4 ps (SS), 38.6 to 90.6 ps (FF) | `make check-clocks`, top-route-7 |
| flat timing across the levels | met in every mode at SS and FF | **fails** on hold only: -31.2 ps at FF (lbist, mbist, tap), -40.5 ps (shift), -34.0 ps (capture), -2.0 ps at SS (-15.7 ps in shift), all at the cluster inputs of tile 4 (`cluster4_obs_in[774]` into `u_tile4/u_compactor`); setup met in every mode (+10.8 ps at SS) | `make flat-timing`, top-route-7 |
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
- The top to GDS (`make top-final`, run top-route-7) with no router markers,
  after global placement kept the spine channel's last 24 um before the
  centre block free at each end (run top-route-6's router had left every
  marker there).
  Leaf clock buffers stand on their registers, clock gates move up the tree
  by their own subtree, the test clock muxes are fed from delayed core-tree
  taps, and the tiles' clock chains are delayed per column to the target.
  The clock slew, constrained, shift-mode and capture-mode misses of
  top-route-3 are closed in sign-off.
- Setup at SS in every mode on the routed top (run top-route-7), and the
  RTL proof of every register of the routed netlist (the undecided
  registers of top-route-4 are gone).
- The test clock muxes are fixed RVT cells behind the `lbist_clock_mux`
  wrapper (AO22x2 and INVx1), routed in run top-route-7, where the tree
  builder cloned the hclk mux's AO22x2 (listed under Open).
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
  top-route-7) misses:
  - hold at TT and FF in every mode at the cluster inputs of the end
    columns' tiles (-39.3 ps at FF in lbist, mbist and tap, -41.3 ps in
    shift and capture, 3,901 of 21,654 endpoints at FF): those ports run
    as plain wires onto the tiles' pins, and the tiles clock late against
    the ports' reference register. The balance step set the columns on the
    global route's parasitics, on which the top's registers read 64 ps
    later at SS than once extracted. At FF the cluster outputs keep 54 to
    90 ps of hold and the inputs' setup 305 ps or more, so the window is
    there, but a BUFx4 stage is twice as slow at SS as at FF, and a shift
    that mends FF takes the outputs' hold at SS below zero
    (`runs/top_route_7.rst`, Column ECO trial). The fix that the review
    asks for (C1) is the tile's own budgets on its cluster ports, which
    needs a new tile run;
  - clock slew at TT of 111.3 ps at 15 of 5,929 clock pins (`u_mbist/log`),
    against 60 ps, in every mode;
  - the record check: `runs/signoff.csv` was brought to this run's figures
    after the run, which has not been run again;
  - slew at SS, TT and FF at the hclk clock mux (0.6785 ns at SS at the
    select input of a copy that the tree builder cloned) and at 10 scheduler
    pins and one lockup latch output (up to 0.356 ns at SS), against
    0.32 ns;
  - the port-buffer item: the cluster ports' buffers are the tiles' own
    boundary buffers, which the check does not take as a port's buffer. This
    is a `tool:` row, and `make check-cluster-ports` stands in (13,320 of
    13,320 on top-route-7);
  - the equivalence and RTL checks cannot take the 16 rewired scan inputs at
    the heads of the top's chains (a `tool:` row; the scan shift simulation
    stands in and passes on all 16 top chains of top-route-7). The RTL proof
    now decides every register of the routed netlist;
  - its mutation bar (25 of 30; `runs/mutants.rst` shows four survivors
    equivalent at the top's ports and caught by the tile bench, and the
    fifth moving only a disabled macro's address pins).
- Flat timing in sta (run top-route-7) meets setup in every mode (+10.8 ps
  at SS) and fails hold in every mode at the end columns' cluster inputs,
  worst from `cluster4_obs_in[774]` into `u_tile4/u_compactor`: -31.2 ps at
  FF in lbist, mbist and tap, -40.5 ps in shift and -34.0 ps in capture;
  -2.0 ps at SS (-15.7 ps in shift). The cause is that of the sign-off's
  hold miss above.
- The project's scan chain definitions (`make scan-defs`) fail on the top
  of run top-route-7: chain 7's lockup latch hangs on the copy of the hclk
  mux that the tree builder cloned, which the check reads as a change of
  clock. The shift simulation passes on all 16 chains.
- The clock balance between the levels. The balance step after global
  route measures on the global route's parasitics, which put the top's
  registers 64 ps later at SS (33 ps at FF) than the extraction does, and
  it holds the top's whole tree back by three BUFx4 cells (104 ps at SS)
  to meet the end columns, whose chains with their pin buffers arrive late
  even from a central root. The tile's cluster-port budgets that would
  absorb the offset (review finding C1) need a new tile run.
- The column ECO on the routed database (`make top-eco-clock`,
  `flow/scripts/top_eco_clock.tcl`): its measurement and choice work, but
  its incremental detailed route diverged on its only trial (675,615
  violations at 50% of the first iteration) and was stopped, as the hold
  repair of run top-route-2 had. The cause is not found.
- The hold ECO on the routed database (`make top-eco`, `flow/scripts/top_eco_hold.tcl`)
  is written, with DRT-1231 handled by rerouting the named net, but has not
  run, and `make signoff` does not call it. The earlier trial on a routed
  database stopped with DRT-1231 (run top-eco-1), and the repair of run
  top-route-2 diverged in detailed route. It reroutes as the column ECO
  does, whose route diverged in run top-route-7.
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
a top route running beside it, and again on a clean clone of f86c08e in
about 28 minutes beside a top sign-off run). It regenerates the model's vectors and compares them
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
and the top's full sign-off run took 125 minutes at `-j 12` (run top-route-7), most of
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
