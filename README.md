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

![routed top](runs/images/top_route_10.png)

The routed strip top (run top-route-10): eight tiles in two mirrored rows, the
spine channel between them with the top's stage registers and the tiles'
clock chains, and the centre block with the six SRAMs, the scheduler and its
table.

The block is **not signed off**. The tile is routed to GDS and `signoff run
signoff/lbist_tile.toml` gives SIGNOFF PASS with 28 checks under the
outline goal that the limits gained at RTL freeze (run tile-route-2,
rebuilt from an empty folder in run top-route-9 and signed off again
there, and again in run top-route-10). That tile is the one before commit
5fd2b34, which makes the tile's flow hold its cluster inputs 35 ps beyond
their budget, and commit e16d17c, which gives the tile's route-stage
repair a 20% slew and capacitance margin. A scratch build of both failed
sign-off only on the record of the old layout's figures (26 checks passed;
`runs/tile_input_margin.rst`). The next `make signoff` builds that tile
and a new top.

The present RTL (commit f7f4efe, where the scheduler answers an
`MBIST_START` during a session with ERROR) is laid out to GDS in run
top-route-10 (`runs/top_route_10.rst`, flow of commit 730b265): 27,848
logic cells, 4,269.4 um2 of the top's own cells, 0 router markers. Its
ECO stage routed every wire again from the guides in both rounds, since
the incremental route stopped on pins without an access point (DRT-1231).
Flat timing across the levels fails on it in every mode, on hold only:
-12.9 ps at SS on a column-3 spine output into `u_bcast/return_data`, whose
margin round 2's last route took after the round had timed it, and -1.9 ps
(lbist) to -5.6 ps (shift and capture) at FF at the end column's cluster
input `u_tile4/obs_in[774]`, whose net the stage holds. Its `signoff run
signoff/lbist_top.toml --record` (9,035 s at `-j 8`) gave SIGNOFF FAIL with
26 checks passed: crossings failed, since the scan stitch put a lockup
latch after a synchronizer's first stage; open on the two rows of
`signoff/pending` (mutants 24 of 30, the port-buffer `tool:` row); slack
105 of 105, with hold +8.9 ps at SS and +1.3 ps at FF (shift and capture,
`u_tile4/obs_in[774]`) on the views; `runs/signoff.csv` now holds its
figures.
Commit 1904235 changes the ECO stage for the first cause: a round that
routed every wire is followed by another round. It has not run yet. For
the second, commits 5fd2b34 and e16d17c give the tile's flow a hold margin
on its cluster inputs (`runs/tile_input_margin.rst`); it needs a new tile
and a new top.

The layouts below are of the RTL of commit aac7162, before f7f4efe. Run
top-route-9 (`runs/top_route_9.rst`):
`make signoff` on commit aac7162 from synthesis to GDS, with no router
markers after detailed route and both ECO rounds. Its full `signoff run
signoff/lbist_top.toml` (9,581 s at `-j 8`) gave SIGNOFF FAIL with 27
checks passed:
- setup and hold are met in every mode at SS, TT and FF (slack 105 of 105):
  setup +16.4 ps at SS, hold +1.7 ps at worst (FF, shift and capture, the
  end column's cluster input `u_tile4/obs_in[774]`), under the hold aim of
  +5 ps;
- the record failed on one figure, the count of endpoints under exceptions
  (1,812 on the mended RTL, 1,790 recorded on run top-eco-6), which the
  command compares exactly; `runs/signoff.csv` still holds run
  top-eco-6's figures, and the next full run on a final layout must renew
  them with `--record`;
- open on the two rows of `signoff/pending`: the cluster ports' buffers (a
  `tool:` row, tried again with signoff 1.6d) and the mutation bar, then
  one short.

Flat timing across the levels fails on that layout: hold at FF is -2.1 ps
in lbist, mbist and tap and -5.2 ps in shift and capture, at 100 cluster
inputs of the end column's tiles `u_tile0` and `u_tile4`. Sign-off, which
times the tiles through their views, reads those inputs about 7 ps better.
The ECO stage's column choice had counted each added root delay cell at the
root cells' mean stage delay, and each added about a tail cell's, so every
column clocked 16 to 24 ps (SS) later than predicted. Commit 138609b
corrects that, and run top-eco-7 (`runs/top_eco_7.rst`) laid the ECO out
again on top-route-9's routed database, with 0 router markers, 27,908
cells and 4,282.9 um2. Its predictions held within 1 ps. On it, sign-off's
slack check passes 105 of 105 with hold +5.8 ps at worst (SS, shift and
capture) and +8.5 ps at FF, and flat timing passes in all ten mode and
corner runs (hold +0.8 ps at SS on a tile-launched path, +6.0 ps at FF;
the end column's cluster inputs +8.1 ps at FF). Its netlist simulations
(scan shift of the top's 16 chains and the four hand-off runs) and scan
definitions pass. Of sign-off, only the slack, parasitics and electrical
checks have run on top-eco-7; its full `signoff run` (with `--record`),
hand-off views, layout checks and view check have not.

Release 1.0 is not made. A `make signoff` from an empty folder needs about
seven hours on 15 cores, and no run has yet passed every step.

How the top's flow came to its present form is told in the run records:
run top-route-7 (`runs/top_route_7.rst`) missed hold at the end columns once
extracted, since the top's registers came out earlier than the balance step
had measured at global route; run top-route-8 kept the test clock muxes
whole and gave each SRAM a leaf buffer; the ECO stage (`make top-eco`,
`runs/top_eco_2.rst` to `runs/top_eco_6.rst`) sets the tile columns again on
the extracted wires and repairs slew, setup and hold in two rounds, each on
an extraction made in a session of its own. A skew allowance at the tile's
ports, tried at 75 ps and 50 ps, is not kept (`runs/tile_route_3.rst`).

The RTL was frozen at commit d83962d. Three changes with their reasons from
the top-route-3 and top-route-4 reports followed (`runs/top_setup_rtl.rst`):
a pipeline stage for the scheduler's golden beat, a word-address AHB-Lite
crossing and a narrower START check. Commits d456f5d and aac7162 then
mended six defects at the top's ports, each shown by a phase of a top bench
run that fails on the RTL before them and passes after: the AHB-Lite slave
took no transfer whose address phase the first `hclk` edge with `hresetn`
high sampled, but answered it OKAY (`reset_fabric`); a `STATUS` read right
after `MBIST_START` showed the previous run's result (`march_tap`); a
`START` while memory BIST alone ran was answered OKAY without `REFUSED`, so
a poll ended on the previous session's pass (`poll`); the TAP lost TMS on
the first `tck` edge after `trst_n` and `tdo_en` was high for half a cycle
after `trst_n` with `tck` stopped (`reset_tap`); and a refused `REG_ACCESS`
lost its `ERROR` when the access in flight completed (`groups85`). Run
top-route-9 is the first layout of the mended RTL; the tile does not change.
Commit f7f4efe then made the scheduler answer an `MBIST_START` during a
session with ERROR on both ports, where it had been answered OKAY with the
previous memory BIST result left standing (`collide`, whose new phases fail
with three mismatches on the RTL before it).

## Targets and measured results

The top's rows are from run top-route-10 (the present RTL, f7f4efe, flow
of 730b265) where it has the figure, and otherwise from run top-route-9
(commit aac7162, the mended RTL before the `MBIST_START` answer of
f7f4efe), as each row names. The tile's rows are the tile before commit
5fd2b34.

| target | specification | measured | run, commit |
|---|---|---|---|
| tile, `signoff run` in every mode at SS, TT and FF | SIGNOFF PASS | SIGNOFF PASS, 28 checks; setup +71.2 ps (SS), hold +12.1 ps (FF); die area 6,903.3 um2 within the locked 6,835 to 6,973 um2; 0 router markers | tile-route-2 (9540f63); rebuilt from an empty folder and signed off again in run top-route-9 (aac7162, 555 s at `-j 6`) |
| tile static IR drop | at most 0.4% | 0.37% VDD, 0.33% VSS | tile-route-2, 9540f63 |
| tile size | about 24,000 instances | 24,578 placed with hold cells (18,174 after synthesis) | tile-route-2, 9540f63 |
| tile outline | 3:1 at 52% | 143.64 x 48.06 um, 52.1% at the floorplan, 63.1% routed | tile-route-2, 9540f63 |
| top size | corrected in *Specification*, section Sizes measured | 27,848 logic cells routed (with the ECO's hold and delay buffers), 22,078 after synthesis; the strip places 224,098 (run top-route-4) | top-route-10, f7f4efe |
| top clock tree | setup and hold met at SS and FF | after the tree step, before the repairs at global route: setup +15.0 ps and hold +10.1 ps (SS), hold -34.7 ps (FF); after them at global route: setup +14.4 ps, hold +13.7 ps (SS), hold +10.0 ps (FF) | top-route-9, aac7162 |
| top routing, GDS | no router markers | detailed route to 0 violations in 6 passes (52 min); the ECO's two routes of every wire from the guides: 0 markers after 8 passes (54 min) and 7 passes (57 min) at 8 threads; 27,848 logic cells, 4,269.4 um2 of the top's own cells | top-route-10, f7f4efe |
| top, `signoff run` in every mode at SS, TT and FF | SIGNOFF PASS | **not signed off**. Run top-route-10 (f7f4efe, `--record`): SIGNOFF FAIL, 26 passed; failed: crossings (a scan lockup latch after the TAP crossing's synchronizer first stage, mended for the next layout by e873d9d); open: mutants and the port-buffer item; slack 105 of 105, setup 0.0 ps at SS (a borrowing lockup latch), hold +8.9 ps (SS) and +1.3 ps (FF, shift and capture). Run top-eco-7 (138609b, `--only parasitics,slack,electrical`): slack 105 of 105, setup +16.9 ps (SS), hold +5.8 ps (SS, shift and capture) and +8.5 ps (FF); no full run. Run top-route-9: SIGNOFF FAIL, 27 passed; setup +16.4 ps (SS) and hold +1.7 ps (FF, shift and capture; +4.8 ps in lbist) in every mode and corner, slack 105 of 105; failed: record (excepted endpoints 1,812 against 1,790 recorded on top-eco-6, not yet renewed); open: the port-buffer item (`tool:`) and mutants 25 of 30; equiv, rtl, clocks, drc, lvs, ir, gatesim, crossings, constrained, sdc, exceptions, coverage, levels pass | top-route-9, aac7162 (9,581 s at `-j 8`) |
| cluster port wiring (stands in for the port-buffer item) | each port on exactly one pin of its own tile | 13,320 of 13,320 | `make check-cluster-ports`, top-route-10 |
| strip | about 760 x 110 um, 12 um spine, plain channels at most 12 um | 743.04 x 109.35 um, spine 12.0 um, plain channels 4.536 um (`make check-channels`) | top-route-9, aac7162 |
| keep-out | 14 x 14 um, no cells, no M1 to M4 routing | clear, with M1 to M4 blockages | tile-w160, d73b2a7 |
| SLVT share | at most 32% of cells | tile 14.6%, top 15.9% (routed) | `make check-slvt`, top-route-10 |
| scan chains | 16 per level within 2%, lockup latches | tile 376 to 377 flops with 16 lockup latches; top 3,381 to 3,386 elements (spread 0.15%) with 26 lockup latches, 3 registers off the chains; the chain definitions pass at both levels and the shift simulation passes on all 32 chains | `make handoff` (scan definitions), `make scan-sim-tile` and `make scan-sim-top`, top-route-9 |
| clock skew | tile at most 88.9 ps; tile to top at each spine edge at most 150.8 ps (own checks) | tile 44.7 ps (SS), 24.6 ps (FF); spine edges 16.4 to 160.9 ps (SS), 15.7 to 83.9 ps (FF): **missed** at tile 7 at SS (top-route-9: at most 115.8 ps) | `make check-clocks`, top-route-10 |
| flat timing across the levels | met in every mode at SS and FF | **missed** on run top-route-10 in every mode, hold only: -12.9 ps at SS (`u_tile7/u_seq/sig_data[12]` into `u_bcast/return_data[124]`), -1.9 ps (lbist, mbist, tap) and -5.6 ps (shift, capture) at FF at `cluster4_obs_in[774]` into `u_tile4`; setup met. Met in all 10 mode and corner runs on run top-eco-7: setup +16.9 ps (SS); hold +0.8 ps (SS, `u_tile4/u_seq/sig_data[6]` into `u_bcast/return_data[70]`) and +6.0 ps (FF); end column's cluster inputs +8.1 ps (FF). **Missed** on run top-route-9 at FF: -2.1 ps (lbist, mbist, tap) and -5.2 ps (shift and capture) at `cluster4_obs_in[774]` into `u_tile4`; port budgets count from sign-off's reference register | `make flat-timing`, top-route-10, top-eco-7 and top-route-9 |
| static IR drop at the top | at most 2.0% at the workload's power | 1.87% (13.1 mV) | sign-off, top-route-9 |
| throughput | at most 1 idle cycle at a switch, none elsewhere | 0 and 0 (tile and top benches) | bench runs, 6dec01d |
| phase command | at most 7 cycles, equal in all tiles | 6 (tile part measured as 4); equal, checked every cycle in the top bench | bench runs, 6dec01d |
| coverage | 90% of lines and branches | tile 100% and 100%; top 98.28% and 95.40% | tile: top-route-4 sign-off; top: `--only coverage` on the bench of 31a0182 |
| mutants | 26 of 30 and 14 of 20 | tile 30 of 30 and 19 of 20; **top 24 of 30** and 19 of 20 (the five earlier survivors and one in the new ERROR answer's read data, which no port shows) | runs/mutants.rst; `--only coverage,mutants` on f7f4efe (753 s at `-j 4`), and the same on the bench of 31a0182 (`--only mutants`, 520 s at `-j 8`) |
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
  functional modes needs; it fails on a run that pulses `scan_en`.
- Constraints by mode: tile `lbist` and `shift`; top `lbist`, `mbist`, `tap`,
  `shift` and `capture`. Each scan input takes the clock of the register at
  the head of its chain, and the constrained check passes in every mode.
- The tile to GDS with SIGNOFF PASS, and its views for the top, one corner per
  session (`make tile-views`).
- The top to GDS (`make top-final`, run top-route-9) with no router markers,
  after global placement kept the spine channel's last 24 um before the
  centre block free at each end (run top-route-6's router had left every
  marker there). Leaf clock buffers stand on their registers, clock gates
  move up the tree by their own subtree, the test clock muxes are fed from
  delayed core-tree taps and kept whole through the tree step, each SRAM
  has a leaf buffer of its own, and the tiles' clock chains are delayed per
  column, at global route and again on the routed database.
- The ECO stage on the routed top (`make top-eco`, runs top-eco-6 and
  top-route-9), in two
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
  top-route-9: setup +16.4 ps at SS, hold +1.7 ps at worst), the clock slew
  at TT (run top-route-8) and the slew at SS (run top-eco-4).
- Flat timing across the levels (`make flat-timing`, with a fault target
  that fails all three of its faults) counts the port budgets from
  sign-off's own reference register and reads the clock gates as sign-off
  does. It passed in every mode on run top-eco-6 and misses hold at FF on
  run top-route-9 (listed under Open).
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
  handoff`); they pass on run top-route-9.
- Hand-off views written with their extracted wires, one corner a session,
  for SS, TT and FF, with both netlists, SPEF and every mode's SDC (`make
  handoff`, which passed on run top-route-9 and the rebuilt tile); `make
  view-check` times every port through each view against flat within 2 ps
  and each view session against sign-off within 5 ps, and fails on a view
  written without wires (`view-check-fault`). It passes on top-route-9 and
  the rebuilt tile (every port within 2 ps at SS, TT and FF).
- The project's own checks, each with a fault target that must fail: SLVT
  share, tile utilization, plain channel width, clock skew and insertion and
  the cluster-port wiring (`make layout-checks`, all pass on top-route-9),
  scan shift through every chain and the hand-off simulations (`make
  netlist-sim`: scan shift on all 32 chains, March C- through the TAP with
  and without stuck-at faults, `short_group`, `one_group` and `unknown`,
  whose second session flips one observation bit and must fail in tile 3
  alone; all pass on the final netlists of top-route-9 and the rebuilt
  tile, zero delay, Verilator), and the four-state reset run (`make
  xcheck`, passes on the RTL of aac7162).

Open:
- The present RTL (f7f4efe) is laid out in run top-route-10, whose own
  checks fail (`runs/top_route_10.rst`):
  - flat timing: hold -12.9 ps at SS on a column-3 spine output into
    `u_bcast/return_data` (round 2 of the ECO routed every wire after it
    had timed the round, when its incremental route stopped on a pin
    without an access point), and -1.9 ps (lbist, mbist, tap) to -5.6 ps
    (shift, capture) at FF at the end column's cluster input
    `u_tile4/obs_in[774]`, whose net is held;
  - layout checks: the spine skew of tile 7 is 160.9 ps at SS against the
    bound of 150.8 ps; the column choice gave column 3 one delay cell fewer
    than on top-route-9 in its trade against the cluster inputs, and it
    does not weigh this bound;
  - sign-off's crossings check: a scan lockup latch followed the TAP
    crossing's synchronizer first stage. Commit e873d9d mends the stitch;
    it has run through placement in a scratch copy, not through a layout.
  Commit 1904235 follows any ECO round that routed every wire with another
  round; it has not run. The end columns' window between cluster-input
  hold at FF and cluster-output hold and spine skew at SS is narrow; a
  flow-only hold margin of 35 ps on the tile's cluster inputs (commits
  5fd2b34 and e16d17c) widens it by about 18 ps at FF in a scratch build
  (`runs/tile_input_margin.rst`); no top has been built with that tile.
- The top is not signed off. `signoff run signoff/lbist_top.toml` on run
  top-route-9 gave SIGNOFF FAIL: the record's count of endpoints under
  exceptions (1,812 against 1,790 recorded on run top-eco-6, not yet
  renewed), and the two rows of `signoff/pending`:
  - the port-buffer item: the cluster ports' buffers are the tiles' own
    boundary buffers, which the check does not take as a port's buffer. This
    is a `tool:` row, tried again with signoff 1.6d, and `make
    check-cluster-ports` stands in (13,320 of 13,320 on top-route-9);
  - its mutation bar (24 of 30 on the RTL of f7f4efe; `runs/mutants.rst`
    shows four survivors equivalent at the top's ports and caught by the
    tile bench, one that changes only read data returned with an ERROR
    answer, which no port shows, and one moving only a disabled macro's
    address pins; more patience did not let the command's set-aside
    analysis of that one finish).
- Flat timing misses hold at FF on run top-route-9 by up to 5.2 ps (shift
  and capture) and 2.1 ps (lbist, mbist, tap), at the cluster inputs of
  the end column's tiles `u_tile0` and `u_tile4`. Sign-off's hold there is
  +1.7 ps, under the +5 ps aim. The ECO's column choice overestimated what
  an added root delay cell moves; commit 138609b corrects the prediction.
  Run top-eco-7 (the ECO stage again on top-route-9's routed database)
  passes flat timing in every mode, but its flat hold at SS is +0.8 ps on a
  tile-launched path into `u_bcast/return_data`, under the +5 ps aim, and
  it has had only the slack, parasitics and electrical checks of sign-off.
  Its full sign-off is the next step, with `--record`, since
  `runs/signoff.csv` holds run top-eco-6's figures.
- `make tile-input-hold` (hold at every tile input through the views
  against flat, limit 6 ps) fails on runs top-route-9 and top-eco-7: the
  views read the end column's worst cluster input 6.7 to 7.0 ps better
  than flat at FF (+14.8 against +8.1 ps on top-eco-7), the tiles'
  `core_clk` pins, which carry the tile-launched paths, up to 29 ps better,
  and scan inputs with over 500 ps of slack up to 62 ps apart. Its fault
  target fails as it must. It is not part of `make signoff`.
- The timing views carry one clock-to-output delay per edge and no on-chip
  variation in their checks, so hold at a tile's outputs through a view
  is optimistic, by up to 25.4 ps at SS and 11.1 ps at FF at the cluster
  outputs of run top-route-9; paths between the levels are judged flat
  (*Integration notes*, Timing views).
- Weaknesses of the RTL, stated in *Interface* and not changed: the TAP's
  STATUS copy has no override for `START` or `MBIST_START` and lags the
  core by about 7 `tck` cycles (worked out, not simulated); an
  `MBIST_START` while memory BIST alone runs is ignored and answered OKAY,
  so its poll ends on the run under way; three TAP registers (the falling-edge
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
priority beside the top build of run top-route-9, and on a clean clone of
c9be5c6, the `MBIST_START` answer with its bench, in 28 minutes at the
lowest priority beside the top build of run top-route-10, and on a clean
clone of a6aec34, with `bench-faults`, 18 of 18 steps in 33 minutes). It regenerates the model's vectors and compares them
with the committed ones, runs `signoff run --only lock,design,bench`,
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
and the top's full sign-off run took 110 minutes at `-j 10` (run top-eco-4) and
160 minutes at `-j 8` (run top-route-9), most of it in the timing audits at SS. From an empty folder (release run on 0093e46), the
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

Run top-route-9 (`runs/top_route_9.rst`) is the first on the mended RTL.
The tile was rebuilt from an empty folder by `make tile-views` first, and
`make signoff` on commit aac7162 then started at 23:19 UTC on 25 December.
It was stopped as the top's sign-off started, and resumed on the same
folder and commit at 04:04 UTC on 26 December, where every stage up to the
GDS was kept:

| step | result | time |
|---|---|---|
| `tile-views` (before the run) | passed; the tile's final report equals run tile-route-2's line for line (setup +71.6 ps SS, +165.2 ps FF; hold +40.2 ps SS, +12.1 ps FF; 24,578 instances; 0 router markers) | 50 minutes |
| `signoff-tile` | SIGNOFF PASS lbist_tile, 28 checks | 552 s, beside the top's build; 555 s on resuming |
| `top-final` | synthesis to the route check in 71 minutes (overflow 0; setup +14.4 ps, hold +13.7 ps at SS; setup +135.0 ps, hold +10.0 ps at FF); detailed route to 0 violations in 63 minutes; the ECO stage in two rounds, each routed to 0 markers, ending on its own extraction at setup +16.4 ps, hold +21.5 ps (SS) and setup +185.1 ps, hold +2.8 ps (FF), lbist mode; the final stage wrote the GDS with 0 router markers, 27,844 instances and 4,278.4 um2 of cells | 4 h 11 min (to 03:31 UTC) |
| `signoff-top` | SIGNOFF FAIL, 27 passed: record (excepted endpoints); open on the two pending rows; slack 105 of 105, hold +1.7 ps at FF | 9,581 s at `-j 8` |
| `handoff`, `scan-sim-tile`, `scan-sim-top`, `scan-defs`, `handoff-sim`, `xcheck` | all passed, beside the top's sign-off | 1,042, 47, 336, 8, 502 and 9 s |
| `layout-checks`, `view-check` | passed | 266 s for the view check |
| `flat-timing` | failed: hold at FF, -5.2 ps at worst | |
| whole resumed run | 11 steps passed, 2 failed (`signoff-top`, `flat-timing`) | 11,150 s |

The top's sign-off took 9,581 s here against 110 minutes on run top-eco-6,
most of it in the timing audits at SS of the five modes, about 75 minutes
each, three and then two side by side.

Run top-eco-7 (`runs/top_eco_7.rst`) took commit 138609b's column choice
through the ECO and final stages again on a copy of top-route-9's build
folder (`make top-final`, 06:55 to 08:56 UTC), then `signoff run --only
parasitics,slack,electrical` (410 s), `make flat-timing`, `make
scan-sim-top`, `make handoff-sim` and `make scan-defs` on it (all pass).
The rest of `make signoff` has not run on it.

Run top-route-10 (`runs/top_route_10.rst`, RTL of f7f4efe) reached its
routed database at 12:46 UTC on 26 December (synthesis to the route check
in 67 minutes, detailed route in 52). `SIGNOFF_TOP_FLAGS=--record make
signoff` on commit 730b265 then resumed from it at 17:25 UTC: the ECO
stage took three hours (two routes of every wire and one stopped
incremental route), the final stage 8 minutes, and the top's sign-off
started at 20:35 UTC. The top's sign-off ended at 23:06 UTC. After it, `make signoff`'s
layout checks failed on tile 7's spine skew (as when run by hand, above),
its view check failed on one port (`tdo` setup at SS: 547.7 ps through the
view against 545.6 ps flat, 2.1 ps apart against a bound of 2 ps), and its
flat timing was stopped before landing; flat timing had been run by hand on
the same sign-off folder before (results above).

Commits 1904235, e873d9d and 5fd2b34 change the ECO rounds, the top's
scan stitch and the tile's flow after that run, so the next `make signoff`
rebuilds the tile and the top from synthesis: about 1.5 hours for the
tile, 3 for the top to its routed database, 2 to 4 for the ECO stage and
2.7 for the top's sign-off, more than one session.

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
| `top-eco` | the ECO stage on the routed top in two rounds: the tile columns set again against the top's registers on the extracted wires, slew, setup and hold repair; then setup and hold again on the first round's extraction, with a margin on the paths that the tiles launch; before each round the columns and hold endpoints are timed in every mode at SS and FF, and the columns move in threshold-flavour steps (run top-eco-6); `top-final` builds on it |
| `handoff` | collects the hand-off views of both levels in `build/handoff` |
| `layout-checks`, `flat-timing`, `netlist-sim`, `xcheck` | the project's own checks, each with a `-fault` target; `layout-checks` includes `check-cluster-ports`; `flat-timing` finds sign-off's port reference on the top with the tiles as black boxes (`scripts/port_reference.tcl`) |
| `scan-defs` | the scan DEF and chain table of each level from its routed database, with `scan-defs-fault` |
| `tile-input-hold`, `tile-input-hold-fault` | hold at every tile input, the top timed on the tiles' views (as sign-off times it) against the tables that `flat-timing` writes, within 6 ps in every mode at SS and FF; the fault run times SS on the fast views and must fail; not part of `make signoff` yet |
| `signoff` | both levels to GDS, the sign-off command and the own checks, with the steps that read none of each other's outputs side by side (the tile's sign-off beside the top's build; the hand-off views, scan definitions and netlist simulations beside the top's sign-off; layout checks, flat timing and the view check after it) |
| `ci` | everything CI runs |
