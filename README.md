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

![routed top](runs/images/top_eco_6.png)

The routed strip top (run top-eco-6): eight tiles in two mirrored rows, the
spine channel between them with the top's stage registers and the tiles'
clock chains, and the centre block with the six SRAMs, the scheduler and its
table.

The block is **not signed off**. The tile is routed to GDS and `signoff run
signoff/lbist_tile.toml` gives SIGNOFF PASS with 27 checks under the
outline goal that the limits gained at RTL freeze (run tile-route-2,
rebuilt from an empty folder and signed off again in the release run
below).

The top is routed to GDS with no router markers in run top-eco-6 (run
top-route-8 and the ECO stage on it, in two rounds), and `signoff run
signoff/lbist_top.toml` ran on it in full: SIGNOFF OPEN, 27 checks passed, open only on the two rows of `signoff/pending` (110.6 min at `-j 7`, `--record`). Setup and hold
are met in every mode at SS, TT and FF: setup +14.4 ps at SS, hold +5.2 ps
at worst (FF, shift and capture, the TAP crossing), so the hold aim of
+5 ps is met in sign-off. Flat timing across the levels passes in every
mode at SS and FF (worst hold +2.2 ps at SS, a tile-launched path). The
equivalence and RTL checks now pass with the tiles' scan inputs held at 0
in the functional comparison (`runs/equiv_scan_hold.rst`). What stays
open: the cluster ports' buffers (a `tool:` row) and the top's mutation
bar, one short, as listed below and in `signoff/pending`.

Release 1.0 is not made yet. Its `make signoff` from a clean checkout, with
the build link on an empty folder, needs about seven hours on 15 cores, and
the run on the mended RTL (below, *Release run*) has not reached the top's
sign-off.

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
Run top-eco-4 (`runs/top_eco_4.rst`) adds the slew repair and a second
round on the first round's own extraction: a net that a repair splits keeps
its old wire in the session that split it, which had hidden three hold
misses at FF in trial top-eco-3. The second round also holds each hold path
that a tile launches 23 ps (SS) and 10 ps (FF) above the aim, since the
tiles' views carry only the late delay of each arc. That run still missed
flat timing by 3.6 ps at an end column's cluster input in shift and
capture: its column choice judged lbist mode alone, in whole BUFx4 steps.
Runs top-eco-5 and top-eco-6 (`runs/top_eco_5.rst`, `runs/top_eco_6.rst`)
time the columns in every mode at SS and FF, one session each, as sign-off
does (with the clock gates read without their `when` condition, which had
put shift mode's reference register 15.2 ps early), move a column in
threshold-flavour steps of about a third of a BUFx4, predict a cell taken
out at the tail cells' delay rather than the mean (the first cell takes the
long wire's slow edge), and give delay buffers in round 2 to the hold
endpoints that only the test modes time.
Earlier ECO routes had diverged because their sessions extracted their own
database before routing it; the extraction now runs in a session of its
own. A skew allowance at the tile's ports, tried at 75 ps (run tile-route-3)
and 50 ps (run tile-route-4), is not kept (`runs/tile_route_3.rst`).

The RTL was frozen at commit d83962d. Three changes with their reasons from
the top-route-3 and top-route-4 reports followed (`runs/top_setup_rtl.rst`):
a pipeline stage for the scheduler's golden beat, a word-address AHB-Lite
crossing and a narrower START check. Run top-route-7 is the first to take
them through sign-off.

Commits d456f5d and aac7162 then mended six defects at the top's ports,
each shown by a phase of a top bench run that fails on the RTL before them
and passes after: the AHB-Lite slave took no transfer whose address phase
the first `hclk` edge with `hresetn` high sampled, but answered it OKAY
(`reset_fabric`); a `STATUS` read right after `MBIST_START` showed the
previous run's result (`march_tap`); a `START` while memory BIST alone ran
was answered OKAY without `REFUSED`, so a poll ended on the previous
session's pass (`poll`); the TAP lost TMS on the first `tck` edge after
`trst_n` and `tdo_en` was high for half a cycle after `trst_n` with `tck`
stopped (`reset_tap`); and a refused `REG_ACCESS` lost its `ERROR` when the
access in flight completed (`groups85`). Every layout and sign-off figure
above and in the table below is from the RTL before those commits (runs up
to top-eco-6). Run top-route-9 (`runs/top_route_9.rst`) lays out the mended
RTL from synthesis with `make signoff`, on the tile views of the rebuilt
tile; the tile does not change.

## Targets and measured results

The top's rows are from run top-eco-6, on the RTL before d456f5d. Run
top-route-9 on the mended RTL is in *Release run* below.

| target | specification | measured | run, commit |
|---|---|---|---|
| tile, `signoff run` in every mode at SS, TT and FF | SIGNOFF PASS | SIGNOFF PASS, 27 checks; setup +71.2 ps (SS), hold +12.1 ps (FF); die area 6,903.3 um2 within the locked 6,835 to 6,973 um2; 0 router markers | tile-route-2 (9540f63); rebuilt and signed off again at 7543e2f |
| tile static IR drop | at most 0.4% | 0.37% VDD, 0.33% VSS | tile-route-2, 9540f63 |
| tile size | about 24,000 instances | 24,578 placed with hold cells (18,174 after synthesis) | tile-route-2, 9540f63 |
| tile outline | 3:1 at 52% | 143.64 x 48.06 um, 52.1% at the floorplan, 63.1% routed | tile-route-2, 9540f63 |
| top size | corrected in *Specification*, section Sizes measured | 26,983 logic cells routed (run top-eco-6, with the ECO's hold and delay buffers); the strip places 224,098 (run top-route-4) | top-eco-6, c52a3bf |
| top clock tree | setup and hold met at SS and FF | after the tree step, before the repairs at global route: setup +29.6 ps and hold +2.9 ps (SS), hold -32.3 ps (FF); after them at global route: setup +10.1 ps, hold +12.5 ps (SS), hold -6.1 ps (FF) | top-route-7, 32ba05b |
| top routing, GDS | no router markers | 0 markers in run top-route-8; the ECO's two incremental routes: 0 markers after 5 passes (511 nets, 38 min) and after 5 passes (161 nets) at 8 threads; 26,983 logic cells, 4,198.5 um2 of the top's own cells | top-eco-6, c52a3bf |
| top, `signoff run` in every mode at SS, TT and FF | SIGNOFF PASS | **not signed off**: SIGNOFF OPEN, 27 passed; setup +14.4 ps (SS) and hold +5.2 ps (FF, shift and capture; +9.9 ps in lbist) in every mode and corner, slack 105 of 105; equiv and rtl pass; open: the port-buffer item (`tool:`) and mutants 25 of 30; clocks, drc, lvs, ir, gatesim, crossings, constrained, sdc, exceptions, coverage, levels pass; record figures written by this run (`--record`) | top-eco-6, c52a3bf (110.6 min at `-j 7`) |
| cluster port wiring (stands in for the port-buffer item) | each port on exactly one pin of its own tile | 13,320 of 13,320 | `make check-cluster-ports`, top-eco-6 |
| strip | about 760 x 110 um, 12 um spine, plain channels at most 12 um | 743.04 x 109.35 um, spine 12.0 um, plain channels 4.536 um (`make check-channels`) | top-eco-6, c52a3bf |
| keep-out | 14 x 14 um, no cells, no M1 to M4 routing | clear, with M1 to M4 blockages | tile-w160, d73b2a7 |
| SLVT share | at most 32% of cells | tile 14.6%, top 16.5% (routed) | `make check-slvt`, top-eco-6 |
| scan chains | 16 per level within 2%, lockup latches | tile 376 to 377 flops with 16 lockup latches; top 3,380 to 3,385 elements with 23 lockup latches, 3 registers off the chains; the chain definitions pass at both levels and the shift simulation passes on all 32 chains | `make handoff` (scan definitions) and `make netlist-sim`, top-eco-6 with the rebuilt tile |
| clock skew | tile at most 88.9 ps; tile to top at each spine edge at most 150.8 ps (own checks) | tile 44.7 ps (SS), 24.6 ps (FF); spine edges 36.1 to 60.1 ps (SS), 17.4 to 28.9 ps (FF) | `make check-clocks`, top-eco-6 |
| flat timing across the levels | met in every mode at SS and FF | met in all 10 mode and corner runs: setup +14.4 ps (SS); hold +2.2 ps (SS, `u_tile0/u_seq/sig_data[11]` into `u_bcast/return_data[11]`) and +5.2 ps (FF, the TAP crossing in shift and capture); port budgets count from sign-off's reference register | `make flat-timing`, top-eco-6 |
| static IR drop at the top | at most 2.0% at the workload's power | 1.87% (13.1 mV) | top-route-4, a5575c6 |
| throughput | at most 1 idle cycle at a switch, none elsewhere | 0 and 0 (tile and top benches) | bench runs, 6dec01d |
| phase command | at most 7 cycles, equal in all tiles | 6 (tile part measured as 4); equal, checked every cycle in the top bench | bench runs, 6dec01d |
| coverage | 90% of lines and branches | tile 100% and 100%; top 98.04% and 95.20% on the mended RTL | tile: top-route-4 sign-off; top: `--only coverage` on aac7162 |
| mutants | 26 of 30 and 14 of 20 | tile 30 of 30 and 19 of 20; **top 25 of 30** and 19 of 20 (the same on the mended RTL, 641 s at `-j 4`) | runs/mutants.rst; top remeasured on aac7162 |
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
- The top to GDS (`make top-final`, run top-eco-6) with no router markers,
  after global placement kept the spine channel's last 24 um before the
  centre block free at each end (run top-route-6's router had left every
  marker there). Leaf clock buffers stand on their registers, clock gates
  move up the tree by their own subtree, the test clock muxes are fed from
  delayed core-tree taps and kept whole through the tree step, each SRAM
  has a leaf buffer of its own, and the tiles' clock chains are delayed per
  column, at global route and again on the routed database.
- The ECO stage on the routed top (`make top-eco`, run top-eco-6), in two
  rounds of one incremental route each that touch only the changed nets.
  Before each round, ten sessions (five modes, SS and FF) time the tile
  columns and the hold endpoints as sign-off does. Round 1 chooses each
  column's delay cells, their count and threshold flavour, over every mode
  with the views' spread as margin at the cluster ports, then repairs slew,
  setup and hold; round 2 repairs setup and hold again on round 1's
  extraction, with the tile-launched margin, and gives delay buffers to
  the test modes' hold endpoints. Each extraction runs in a session of its
  own, which is what kept the routes from diverging as the earlier ECO
  trials had.
- Setup and hold in every mode at SS, TT and FF in sign-off (run
  top-eco-6: setup +14.4 ps at SS, hold +5.2 ps at worst, which meets the
  hold aim of +5 ps), the clock slew at TT (run top-route-8) and the slew at
  SS (run top-eco-4).
- Flat timing across the levels in every mode at SS and FF (`make
  flat-timing`, run top-eco-6; its fault target fails all three of its
  faults). It counts the port budgets from sign-off's own reference
  register and reads the clock gates as sign-off does.
- The equivalence and RTL checks at the top, with the tiles' scan inputs
  held at 0 in the functional comparison; the scan shift simulation covers
  their wiring (`runs/equiv_scan_hold.rst`).
- The RTL proof of every register of the routed netlist (the undecided
  registers of top-route-4 are gone).
- The test clock muxes are fixed RVT cells behind the `lbist_clock_mux`
  wrapper (AO22x2 and INVx1); since run top-route-8 the tree step keeps
  them from being cloned.
- Scan chain definitions of both levels, as a scan DEF and a table, from the
  routed databases (`make scan-defs`, with a fault target, run by `make
  handoff`); they pass on run top-eco-6.
- Hand-off views written with their extracted wires, one corner a session,
  for SS, TT and FF, with both netlists, SPEF and every mode's SDC (`make
  handoff`, which passed on run top-eco-6 and the rebuilt tile); `make
  view-check` times every port through each view against flat within 2 ps
  and each view session against sign-off within 5 ps, and fails on a view
  written without wires (`view-check-fault`). It passes on top-eco-6 and the
  rebuilt tile (largest port difference 1.9 ps; session and sign-off equal at
  the top at SS and TT).
- The project's own checks, each with a fault target that must fail: SLVT
  share, tile utilization, plain channel width, clock skew and insertion and
  the cluster-port wiring (`make layout-checks`, all pass on top-eco-6),
  scan shift through every chain and the hand-off simulations (`make
  netlist-sim`: scan shift on all 32 chains, March C- through the TAP with
  and without stuck-at faults, `short_group`, `one_group` and `unknown`,
  whose second session flips one observation bit and must fail in tile 3
  alone; all pass on the final netlists of top-eco-6 and the rebuilt tile, zero delay, Verilator), and the four-state reset run
  (`make xcheck`, passes on the RTL of aac7162).

Open (each stands in `signoff/pending`):
- The top is not signed off. `signoff run signoff/lbist_top.toml` (run
  top-eco-6) misses:
  - the port-buffer item: the cluster ports' buffers are the tiles' own
    boundary buffers, which the check does not take as a port's buffer. This
    is a `tool:` row, tried again with signoff 1.6d, and `make
    check-cluster-ports` stands in (13,320 of 13,320 on top-eco-6);
  - its mutation bar (25 of 30; `runs/mutants.rst` shows four survivors
    equivalent at the top's ports and caught by the tile bench, and the
    fifth moving only a disabled macro's address pins; more patience did
    not let the command's set-aside analysis of it finish).
- Flat timing meets hold at SS by +2.2 ps, under the hold aim of +5 ps, on
  a tile-launched path into `u_bcast/return_data`, which the ECO holds to
  +28 ps on the views: the tile's early-to-late spread there (about 26 ps
  at SS) is larger than the 23 ps margin (noted in `runs/top_eco_6.rst`;
  the aim is met in sign-off).
- The timing views: only one clock-to-output delay per edge and no on-chip
  variation in their checks, so hold at a tile's outputs through a view
  is optimistic by up to about 26 ps at SS; paths between the levels are
  signed off flat (`doc/integration.rst`, Timing views). The agreement of
  views and flat timing within about 6 ps on hold into the tiles (issue
  item) was not measured on run top-eco-6; the spread found at an end
  column's cluster input was 6.7 ps at FF in run top-eco-4.
- The mended RTL (d456f5d, aac7162) has no sign-off at the top yet: run
  top-route-9 has not reached the top's `signoff run`, the netlist
  simulations on its netlists, the hand-off views or the own checks
  (*Release run* below). Release 1.0 is not made.
- `make tile-input-hold` (hold at every tile input through the views
  against flat, limit 6 ps) is written and its comparison was tried on
  made-up tables (it fails on a 9 ps difference and on a pin that only one
  side times), but it has not run on a routed top, nor has its fault
  target: both need the top's sign-off folder.
- Weaknesses of the RTL, stated in *Interface* and not changed: an
  `MBIST_START` written while a session runs without memory BIST is ignored,
  and a poll then ends on the last memory BIST result (check `BUSY` and
  `MBIST_BUSY` first); an `MBIST_START` written less than two snapshots
  after a session was started from the TAP gets the `hclk` override as if
  it had been taken; the TAP's STATUS copy has no
  override for `START` or `MBIST_START` and lags the core by about 7 `tck`
  cycles (worked out, not simulated); three TAP registers (the falling-edge
  `tdo` register, and the `trst_n` flag and `tdo_en` register, which
  `trst_n` reaches asynchronously) are on no scan chain.
- The `march_tap` run's check of a `STATUS` read pipelined behind an
  `MBIST_START` restarts memory BIST 11 idle cycles after the last run, a
  point where the RTL before d456f5d returned the stale result (it did so
  at 3, 6 to 7, 10 to 12, 15 to 17, 20 to 21, 25, 28 to 29 and 32 to 34
  idle cycles). A change of the crossing's latency can move that window
  without the run noticing.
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
about 28 minutes beside a top sign-off run, on a clean clone of a2d0a4a in
31 minutes beside a top sign-off run and an ECO route, on a clean clone of 59b8956 in
23 minutes, on a clean clone of da96e8e in 29 minutes beside an ECO route
and the release run, on a clean clone of 7bec064 in 47 minutes at the
lowest priority beside the release run's tile build, and on a clean clone of
499b174, the mended top RTL with its bench, in 27 minutes at the lowest
priority beside the top build of run top-route-9). It regenerates the model's vectors and compares them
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
and runs outside CI; the top's sign-off is open at present (the rows of
`signoff/pending`). The
top's timing audits read every one of its 13,446 ports in every mode and take
about an hour each on the routed top, so its configuration sets a patience
of 6.
Both flows run at 8 threads (the tile's `NUM_CORES`, the top's `TOP_CORES`),
since a run repeats exactly only at the same thread count; the tile takes
about an hour and the top about two and a half hours from synthesis to GDS on 15 cores (run
top-route-7, with another route beside it: 55 minutes in the tree step and 46 in detailed route),
and the top's full sign-off run took 110 minutes at `-j 10` (run top-eco-4), most of
it in the timing audits at SS. From an empty folder (release run on 0093e46), the
tile took 87 minutes to its views, its sign-off 14 minutes beside the top's build,
and the top about three hours to its routed database; the ECO stage takes
about 95 minutes more (run top-eco-6).

### Release run

`make signoff` (`scripts/signoff.sh`) now runs the tile's sign-off beside
the top's build, and the hand-off views, scan definitions, netlist
simulations and the four-state reset run beside the top's sign-off; the
layout checks, flat timing and the view check, which read the top's
sign-off folder, run side by side after it. The hand-off views are a step
of their own: before, the view check read a `build/handoff` that no step of
the run had made, so a run from an empty folder could not have passed it.

Earlier runs of it (on c52a3bf and on 0093e46, the flow of run top-eco-6)
were stopped in the top's ECO stage and detailed route, and their folders
were lost with their machines, so nothing of them stands.

The run of this session (run top-route-9, `runs/top_route_9.rst`) is the
first on the mended RTL. The tile was rebuilt from an empty folder by
`make tile-views` first, and `make signoff` on commit aac7162 then started
at 23:19 UTC on 25 December:

| step | result | time |
|---|---|---|
| `tile-views` (before the run) | passed; the tile's final report equals run tile-route-2's line for line (setup +71.6 ps SS, +165.2 ps FF; hold +40.2 ps SS, +12.1 ps FF; 24,578 instances; 0 router markers) | 50 minutes |
| `signoff-tile` | SIGNOFF PASS lbist_tile, 28 checks | 552 s, beside the top's build |
| `top-final` | synthesis to the route check in 71 minutes (overflow 0; setup +14.4 ps, hold +13.7 ps at SS; setup +135.0 ps, hold +10.0 ps at FF); detailed route to 0 violations in 63 minutes; the ECO stage in two rounds, each routed to 0 markers, ending on its own extraction at setup +16.4 ps, hold +21.5 ps (SS) and setup +185.1 ps, hold +2.8 ps (FF), lbist mode; the final stage wrote the GDS with 0 router markers, 27,844 instances and 4,278.4 um2 of cells, and its report reads the same slack | 4 h 11 min (to 03:31 UTC) |

The run was stopped as the top's sign-off started, when this work landed.
The top's sign-off, the hand-off views and the own checks have not run on
the mended RTL, so no release figure exists yet. From an empty folder the
whole command takes about seven hours here (tile 50 minutes, the top about
four hours to its GDS with the ECO stage, its sign-off about two hours,
then the own checks), more than a session allows before its work must
land. The next step resumes `make signoff` in the same folder on the same
commit, whose stages rerun only where their inputs' content changed. Only
after it has run to its end can release 1.0 be marked and `signoff run
--release` be recorded.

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
| `top-eco` | the ECO stage on the routed top in two rounds: the tile columns set again against the top's registers on the extracted wires, slew, setup and hold repair; then setup and hold again on the first round's extraction, with a margin on the paths that the tiles launch; before each round the columns and hold endpoints are timed in every mode at SS and FF, and the columns move in threshold-flavour steps (run top-eco-6); `top-final` builds on it |
| `handoff` | collects the hand-off views of both levels in `build/handoff` |
| `layout-checks`, `flat-timing`, `netlist-sim`, `xcheck` | the project's own checks, each with a `-fault` target; `layout-checks` includes `check-cluster-ports`; `flat-timing` finds sign-off's port reference on the top with the tiles as black boxes (`scripts/port_reference.tcl`) |
| `scan-defs` | the scan DEF and chain table of each level from its routed database, with `scan-defs-fault` |
| `tile-input-hold`, `tile-input-hold-fault` | hold at every tile input, the top timed on the tiles' views (as sign-off times it) against the tables that `flat-timing` writes, within 6 ps in every mode at SS and FF; the fault run times SS on the fast views and must fail; not part of `make signoff` yet |
| `signoff` | both levels to GDS, the sign-off command and the own checks, with the steps that read none of each other's outputs side by side (the tile's sign-off beside the top's build; the hand-off views, scan definitions and netlist simulations beside the top's sign-off; layout checks, flat timing and the view check after it) |
| `ci` | everything CI runs |
