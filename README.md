# LBIST test-point controller

This block runs logic BIST with test points on the eight clusters of a 64-core
server processor, in ASAP7 at 1.125 GHz. It is a strip on the die's centre
spine: eight copies of the hardened cluster tile `lbist_tile`, each driving
512 control points and 128 scan channels into its cluster and compacting the
cluster's 1,024 observation bits a cycle into four phase-sliced MISRs, and the
strip's own logic `lbist_top` with the scheduler, six SRAMs of maps and golden
signatures, memory BIST, an IEEE 1149.1 TAP and an AHB-Lite slave.

![routed tile](runs/images/tile_route_4.png)

The routed tile (run tile-route-4): the monitor keep-out is the square at the
south-west corner, the cluster edge is at the bottom, and M5 and M6 straps
cross the rows.

![routed top](runs/images/top_route_11.png)

The routed strip top before its ECO stage (run top-route-11): eight tiles in
two mirrored rows, the spine channel between them with the top's stage
registers and the tiles' clock chains, and the centre block with the six
SRAMs, the scheduler and its table.

## Status

The block is **not signed off**. The RTL of both levels is that of commit
f7f4efe, and it has one layout at each level, built from an empty folder.
The tile's flow is that of commit d2f2f55. The top's is the same, with the
route check of commit a3af9e8 and the ECO stage of commit 216e85d.

- The tile is run tile-route-4 (`runs/tile_route_4.rst`). `signoff run
  signoff/lbist_tile.toml --record` gives SIGNOFF PASS with 27 checks and
  renewed the tile's rows of `runs/signoff.csv`. Setup is +34.9 ps at SS
  and hold +12.1 ps at FF.
- The top is run top-route-11 (`runs/top_route_11.rst`). It is routed with
  0 router markers, with setup -5.6 ps at SS (the cluster inputs) and hold
  +10.0 ps at FF at global route. Its ECO stage has run round 1, which
  routed every wire again to 0 violations and leaves no negative slack in
  any mode on the views (hold +8.0 ps at SS and +1.8 ps at FF). Commit
  0d8bab7 then made the round after such a route choose the tile columns
  again, so the stage starts again from round 1 on the routed database.
  The final stage, the top's sign-off and the project's own checks on the
  final netlists have not run.

## Targets and measured results

Every layout figure below is from runs tile-route-4 and top-route-11,
unless the row says otherwise. The bench, coverage and
mutation figures are from the RTL of f7f4efe and the bench of 31a0182.

| target | specification | measured | run, commit |
|---|---|---|---|
| tile, `signoff run` in every mode at SS, TT and FF | SIGNOFF PASS | SIGNOFF PASS, 27 checks (`--record`); setup +34.9 ps (SS), hold +12.1 ps (FF); die area 6,903.3 um2 within the locked 6,835 to 6,973 um2; 0 router markers | tile-route-4 (9 minutes at `-j 6`) |
| tile static IR drop | at most 0.4% | 0.35% | tile-route-4 |
| tile size | about 24,000 instances | 25,541 placed with hold cells (18,174 after synthesis) | tile-route-4 |
| tile outline | 3:1 at 52% | 143.64 x 48.06 um, 52.1% at the floorplan, 64.6% routed | tile-route-4 (`make check-floorplan`) |
| top size | corrected in *Specification*, section Sizes measured | 22,078 cells after synthesis; 34,707 instances in the top at global route | top-route-11 |
| top clock tree | setup and hold met at SS and FF | after the tree step: setup -59.3 ps at SS (cluster inputs of the columns that clock early, before the column balance) and hold +5.4 ps at FF; at global route: setup -5.6 ps (SS), hold +11.1 ps (SS) and +10.0 ps (FF); after ECO round 1, on the views in every mode: setup 0.0 ps at SS (a borrowing lockup latch) and hold +8.0 ps (SS) and +1.8 ps (FF, shift and capture) | top-route-11 |
| top routing, GDS | no router markers | detailed route to 0 violations in 7 passes (71 minutes at 8 threads); the ECO stage's round 1 routed every wire again to 0 violations (52 minutes); the later rounds and the GDS are not finished | top-route-11 |
| top, `signoff run` in every mode at SS, TT and FF | SIGNOFF PASS | **not run** on this layout | top-route-11 |
| cluster port wiring (stands in for the port-buffer item) | each port on exactly one pin of its own tile | **not run** on this layout | |
| strip | about 760 x 110 um, 12 um spine, plain channels at most 12 um | 743.04 x 109.35 um, spine 12.0 um, plain channels 4.536 um | top-route-11 (`make check-top-floorplan`) |
| SLVT share | at most 32% of cells | tile 14.0%; top **not run** on this layout | tile: `scripts/check_slvt.tcl` on tile-route-4 |
| scan chains | 16 per level within 2%, lockup latches | tile 376 to 377 flops with 16 lockup latches, shift simulation passes on its 16 chains; top segments 369 to 370 flops with 1 to 3 lockup latches each and no group ending on a synchronizer stage; the top's shift simulation **not run** on this layout | `make scan-sim-tile`, tile-route-4; top-route-11 placement |
| clock skew | tile at most 88.9 ps; tile to top at each spine edge at most 150.8 ps (own checks) | tile 47.5 ps (SS, on its views); spine edges 79.9 to 93.1 ps (SS) and 42.7 to 74.7 ps (FF) on the routed top before the ECO stage, as the ECO stage measures them; `make check-clocks` **not run** on this layout | top-route-11 |
| flat timing across the levels | met in every mode at SS and FF | **not run** on this layout | |
| static IR drop at the top | at most 2.0% at the workload's power | **not run** on this layout | |
| keep-out | 14 x 14 um, no cells, no M1 to M4 routing | clear, with M1 to M4 blockages | tile-route-4 (`make check-floorplan`) |
| throughput | at most 1 idle cycle at a switch, none elsewhere | 0 and 0 (tile and top benches) | bench runs, 6dec01d |
| phase command | at most 7 cycles, equal in all tiles | 6 (tile part measured as 4); equal, checked every cycle in the top bench | bench runs, 6dec01d |
| coverage | 90% of lines and branches | tile 100% and 100%; top 98.28% and 95.40% | tile-route-4 sign-off; top: `--only coverage` on the bench of 31a0182 |
| mutants | 26 of 30 and 14 of 20 | tile 30 of 30 and 19 of 20; **top 24 of 30** and 19 of 20 | tile-route-4 sign-off; top: `--only mutants` on the bench of 31a0182 (520 s at `-j 8`); `runs/mutants.rst` |
| no unknown control output after reset | none | none in 7,029 samples (Icarus, RTL) | `make xcheck`, f7f4efe |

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
  functional modes needs. It fails on a run that pulses `scan_en`.
- Constraints by mode: tile `lbist` and `shift`, top `lbist`, `mbist`,
  `tap`, `shift` and `capture`. Each scan input takes the clock of the
  register at the head of its chain.
- The tile to GDS with SIGNOFF PASS, and its views for the top, one corner
  per session (`make tile-views`).
- The top's flow to GDS (`make top-final`). Global placement keeps the spine
  channel's last 24 um before the centre block free at each end. Leaf clock
  buffers stand on their registers, clock gates move up the tree by their
  own subtree, the test clock muxes are fed from delayed core-tree taps and
  kept whole through the tree step, each SRAM has a leaf buffer of its own,
  and the tiles' clock chains are delayed per column, at global route and
  again on the routed database.
- The ECO stage on the routed top (`make top-eco`). Before each round, ten
  sessions (five modes, SS and FF) time the tile columns and the hold
  endpoints as sign-off does. Round 1 chooses each column's delay cells,
  their count and threshold flavour, over every mode with the views' spread
  as margin at the cluster ports and with every tile's spine skew held
  inside its bound, then repairs slew, setup and hold. Later rounds repair
  setup and hold again on the extraction of the round before, and the
  round after a route of every wire chooses the columns again. Every round's
  result is extracted and timed in every mode before the stage ends, so no
  route leaves it untimed (*Specification*, section Clocks and modes).
- The scan stitch at both levels keeps both stages of every synchronizer off
  the end of a chain or of a clock tree's group, where a lockup latch
  follows, and stops with an error otherwise.
- Flat timing across the levels (`make flat-timing`, with a fault target
  that fails all three of its faults) counts the port budgets from
  sign-off's own reference register and reads the clock gates as sign-off
  does.
- The equivalence and RTL checks at the top, with the tiles' scan inputs
  held at 0 in the functional comparison. The scan shift simulation covers
  their wiring (`runs/equiv_scan_hold.rst`).
- Scan chain definitions of both levels, as a scan DEF and a table, from the
  routed databases (`make scan-defs`, with a fault target, run by `make
  handoff`).
- Hand-off views written with their extracted wires, one corner a session,
  for SS, TT and FF, with both netlists, SPEF and every mode's SDC (`make
  handoff`). `make view-check` times every port through each view against
  flat within 2 ps and each view session against sign-off within 5 ps, and
  fails on a view written without wires (`view-check-fault`).
- The project's own checks, each with a fault target that must fail: SLVT
  share, tile utilization, plain channel width, clock skew and insertion and
  the cluster-port wiring (`make layout-checks`), scan shift through every
  chain and the hand-off simulations (`make netlist-sim`: scan shift on all
  32 chains, March C- through the TAP with and without stuck-at faults,
  `short_group`, `one_group` and `unknown`, whose second session flips one
  observation bit and must fail in tile 3 alone; zero delay, Verilator),
  and the four-state reset run (`make xcheck`).

Open:
- The top's layout is not finished. Its ECO stage starts again from round
  1 on the routed database. Then come the final stage, the top's `signoff
  run` with `--record`, the hand-off views, the own checks
  (flat timing, clocks, views, scan shift, cluster ports, channels, SLVT,
  four-state) and the netlist simulations on the final netlists, including
  the top bench's runs of commit 31a0182 in the command's `gatesim` check.
  On the synthesized netlist those twelve runs pass (`signoff run
  signoff/lbist_top.toml --only gatesim`, 12 of 13 items, the thirteenth
  needing the final database).
- Hold at FF at the end column's cluster inputs, at the top and in flat
  timing. The tile's view asks 116 ps of setup at those pins, so their
  window now lies between setup at SS and hold at FF at the same pins: the
  tile's 35 ps input margin gives hold at FF about what it takes from setup at
  SS. Round 1 predicted +9.3 ps of hold at FF through the views for column
  0, and its result reads +1.8 ps, since the route of every wire moved
  column 0's clock 10.8 ps later at SS. Chosen again on that result (commit
  0d8bab7, run in a scratch round), column 0 is predicted at +5.1 ps of
  hold at FF and +4.7 ps of setup at SS on the views, under the stage's
  aims of 15 and 10 ps. Flat timing read about 7 ps less hold than the
  views there on the earlier layouts, so it will probably miss hold at FF
  by a few ps (`runs/top_route_11.rst`).
- The top's mutation bar: 24 of 30 against 26 (`signoff/pending`). The
  survivors change no output at the top's ports, and the command's bench may
  not read inside the top (`runs/mutants.rst`).
- The port-buffer item of the top's sign-off, a `tool:` row in
  `signoff/pending`: the cluster ports' buffers are the tiles' own boundary
  buffers, which the check does not take as a port's buffer. `make
  check-cluster-ports` stands in.
- `make tile-input-hold` (hold at every tile input through the views against
  flat, limit 6 ps) failed on the earlier layouts, where the views read the
  end column's worst cluster input about 7 ps better than flat at FF. It is
  not part of `make signoff` and has not run on this layout.
- The timing views carry one clock-to-output delay per edge and no on-chip
  variation in their checks, so hold at a tile's outputs through a view is
  optimistic. Paths between the levels are judged flat (*Integration
  notes*, Timing views).
- Weaknesses of the RTL, stated in *Interface* and not changed: the TAP's
  STATUS copy has no override for `START` or `MBIST_START` and lags the
  core by about 7 `tck` cycles (worked out, not simulated); an
  `MBIST_START` while memory BIST alone runs is ignored and answered OKAY,
  so its poll ends on the run under way; three TAP registers (the
  falling-edge `tdo` register, and the `trst_n` flag and `tdo_en`
  register, which `trst_n` reaches asynchronously) are on no scan chain.
- The `march_tap` run's check of a `STATUS` read pipelined behind an
  `MBIST_START` restarts memory BIST 11 idle cycles after the last run, a
  point where the RTL before d456f5d returned the stale result. A change of
  the crossing's latency can move that window without the run noticing.
- The Icarus run needs a rewritten copy of the SRAM fault package, whose
  array initializers Icarus 13 does not parse.
- The tile is about the planned size only with its hold cells. No logic was
  added to reach a size.
- Release 1.0 is not made.

## Tools

The project needs these installed tools: the `signoff` command (the
project's sign-off; only SIGNOFF PASS from it signs the block off),
OpenROAD-flow-scripts with OpenROAD and Yosys (read_slang built in), Verilator,
KLayout and Python 3.11. The ASAP7 platform of OpenROAD-flow-scripts provides
the cells and the fakeram_256x128 and fakeram_256x64 views; nothing of the kit
is copied into the repository.

## Testing

The test command is `make ci`, which `.ci/run` calls. On a clean clone of
commit 71d616d with an empty HOME it passed 18 of 18 steps in 34 minutes on
15 cores, at the lowest priority beside the top's ECO stage of run
top-route-11. It regenerates the model's vectors and compares them with the
committed ones, runs `signoff run --only lock,design,bench`,
`--only coverage` and `--only mutants` at both levels, `make bench-faults`
(the top's bench on a copy with each one-line RTL fault of
`tests/cases/bench_fault_*.patch`, where the run that the patch names must
fail; about 90 s), the tile flow through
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
floorplan at 4 threads, 4 s a check), so they run in CI. The check reads no die size or end
margin, since the specification gives those only as estimates.

`make signoff` (`scripts/signoff.sh`) builds both levels from a clean
checkout to GDS, runs the sign-off command at each and then the project's
own checks. It runs outside CI. The tile's sign-off runs beside the top's
build, and the hand-off views, scan definitions, netlist simulations and the
four-state reset run beside the top's sign-off. The layout checks, flat
timing and the view check read the top's sign-off folder, so they run side
by side after it. After a new layout, `SIGNOFF_TOP_FLAGS=--record` renews
the top's figures in `runs/signoff.csv`; the tile's are renewed by running
`signoff run signoff/lbist_tile.toml --record` by hand.

Both flows run at 8 threads (the tile's `NUM_CORES`, the top's
`TOP_CORES`), since a run repeats exactly only at the same thread count. The
top's timing audits read every one of its 13,446 ports in every mode, so its
configuration sets a patience of 6. On 15 cores the tile took 52 minutes from
an empty folder to its views (run tile-route-4) and its sign-off 9 minutes at
`-j 6`.
The top took 13 minutes from synthesis through placement, 41 in the tree
step, 34 in global route with its repairs and 71 in detailed route (run
top-route-11). Its ECO stage's round 1 took about 70 minutes, 52 of them in
the route of every wire, and each extraction with its ten timing sessions
about 5 minutes. A whole `make signoff` from an empty folder therefore
needs more than one session, and the ECO stage resumes after its finished
steps.

`runs/` also keeps three scripts that earlier layouts used and that neither
the build nor CI runs. `runs/top_route_2_rename.tcl` renamed the tile clock
nets of run top-route-2's routed database, at commit 3528237.
`runs/top_route_6_markers.py` counts a detailed-route marker report by type,
layer and place, and `runs/top_spine_density.tcl` counts cells along the
spine channel, both at commit 6170e16 (runs top-route-6 and top-route-7).

Release 1.0 is not marked, and `signoff run --release` has not been
recorded.

## Make targets

| target | what it does |
|---|---|
| `vectors`, `vectors-check` | regenerate the model's outputs under `tests/cases/`, and compare them with the committed files |
| `bench`, `mutants` | the sign-off command's bench and mutation checks at both levels |
| `bench-faults` | the top's bench check on a copy with each one-line RTL fault of `tests/cases/bench_fault_*.patch`; each must fail the run that its patch names |
| `tile-synth`, `tile-floorplan`, `tile-gpl`, `tile-place`, `tile-abstract` | the tile flow, stage by stage; a stage reruns when the content of its inputs changes |
| `tile-groute-check` | a global route of the placed tile for congestion and pin access |
| `tile-cts`, `tile-route`, `tile-final` | the tile's clock tree, routing, and fill, reports and GDS |
| `top-synth`, `top-floorplan`, `top-place`, `top-groute-check`, `top-ir` | the top flow |
| `check-floorplan`, `check-floorplan-fault` | the floorplan and scan check, and its run on a damaged copy |
| `check-top-floorplan`, `check-top-floorplan-fault` | the top's floorplan check, and its run on a damaged copy |
| `tile-views` | the routed tile's LEF, GDS, netlist and Liberty per corner, for the top |
| `top-cts`, `top-route`, `top-final`, `top-views` | the top's clock tree, routing (global route, the tile column balance, repairs in lbist, mbist and capture modes, detailed route), GDS after the ECO stage, and views |
| `top-eco` | the ECO stage on the routed top, in rounds: round 1 sets the tile columns again against the top's registers on the extracted wires, with every tile's spine skew held inside its bound, and repairs slew, setup and hold; each later round repairs setup and hold again on the extraction of the round before, with a margin on the paths that the tiles launch; every round's result is extracted and timed in every mode at SS and FF before the stage goes on or ends; a stopped stage resumes after its finished steps; `top-final` builds on it |
| `handoff` | collects the hand-off views of both levels in `build/handoff` |
| `layout-checks`, `flat-timing`, `netlist-sim`, `xcheck` | the project's own checks, each with a `-fault` target; `layout-checks` includes `check-cluster-ports`; `flat-timing` finds sign-off's port reference on the top with the tiles as black boxes (`scripts/port_reference.tcl`) |
| `scan-defs` | the scan DEF and chain table of each level from its routed database, with `scan-defs-fault` |
| `tile-input-hold`, `tile-input-hold-fault` | hold at every tile input, the top timed on the tiles' views (as sign-off times it) against the tables that `flat-timing` writes, within 6 ps in every mode at SS and FF; the fault run times SS on the fast views and must fail; not part of `make signoff` yet |
| `signoff` | both levels to GDS, the sign-off command and the own checks, with the steps that read none of each other's outputs side by side (the tile's sign-off beside the top's build; the hand-off views, scan definitions and netlist simulations beside the top's sign-off; layout checks, flat timing and the view check after it) |
| `ci` | everything CI runs |
