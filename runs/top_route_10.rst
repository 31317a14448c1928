Run top-route-10: the MBIST_START answer laid out from synthesis
=================================================================

Commit f7f4efe (the scheduler answers an ``MBIST_START`` during a session
with ERROR; the flow of run top-eco-7), ``make top-final`` on main's build
folder at 8 threads, started at 10:47 UTC on 26 December. The tile did not
change and was not rebuilt; its views and sign-off are those of run
top-route-9.

Synthesis to global route
-------------------------

22,078 cells in ``lbist_top`` after synthesis (22,158 on run top-route-9).
The scan swap is unchanged: 5,905 flops to ``SDFHx1``, with the falling-edge
``tdo`` and the two ``DFFASRHQNx1`` of the TAP off the chains. Synthesis and
the floorplan took 3 minutes, placement 9, the tree step 33 and the route
stage's repairs 22.

The tree step and the route check, lbist mode, ps::

    Top after the clock tree and repair
      slow setup     0.0 ps, tns       0.0 ps, hold    10.3 ps, mean register insertion  589.0 ps
      fast setup   154.2 ps, tns       0.0 ps, hold   -20.2 ps, mean register insertion  324.1 ps
    Top after global route
      overflow 0
      slow setup     0.0 ps, tns       0.0 ps, hold    20.7 ps
      fast setup   119.3 ps, tns       0.0 ps, hold     2.6 ps
      instances 34193

The setup figure of 0.0 ps at SS is the lockup latch ``scan_lockup_5_0``,
whose data arrives while it is open and borrows, so the timer gives it a
slack of exactly 0; ``repair_timing`` lists it as its one violating
endpoint and leaves it. On run top-route-9 no latch borrowed. The
register-to-register setup slack was not reported separately.

==========================  ============  ============
route check                 top-route-9   top-route-10
==========================  ============  ============
overflow                    0             0
SS setup / hold (ps)        +14.4 / +13.7 0.0 (latch) / +20.7
FF setup / hold (ps)        +135.0 / +10.0 +119.3 / +2.6
==========================  ============  ============

Detailed routing ran from 11:54 to 12:46 UTC and ended with 0 violations
after six passes.

ECO round 1
-----------

The column choice found no setting that meets every margin::

    chosen: 2 root delay cells added; columns {count flavour}: {2 SL} {8 L} {6 R} {2 L}; predicted worst margin -7.8
    predicted column 0 cluster_out slow hold     22.5 (margin   -5.5)
    predicted column 0 cluster_in  fast hold      9.6 (margin   -5.4)
    predicted column 2 spine_out   fast hold    -11.9 (margin   -1.9)
    predicted column 3 cluster_in  fast hold      8.5 (margin   -6.5)
    predicted column 3 spine_out   fast hold    -17.8 (margin   -7.8)

On run top-route-9 the same choice predicted -0.8. The end columns' window
is narrower here: column 0's cluster input ``u_tile4/obs_in[774]`` starts at
-46.1 ps of hold at FF (-33.6 on top-route-9), while its cluster outputs
hold at +140.9 ps at SS (+125.9), so a later column clock that mends the
outputs' margin costs the inputs about twice as much at FF. Column 3 got
one delay cell at global route (two on top-route-9). Spine outputs can take
delay buffers in round 2, but the cluster port nets are held, so the
cluster inputs keep what the columns give them. After the round's repairs
the session read::

    repaired slow setup      0.0, hold    11.9, hold tns       0.0
    repaired fast setup    112.0, hold     3.9, hold tns       0.0
    left under its hold aim: u_tile7/obs_in[774] (held net)
    left under its hold aim: u_tile3/obs_in[774] (held net)
    left under its hold aim: u_tile4/obs_in[774] (held net)
    cells added 514, resized 33, moved 0; nets rerouted 1040

Its incremental detailed route stopped 24 minutes in, in the second pass::

    [ERROR DRT-1231] Pin u_sched/g_table\[12\].stored\[7\]$_DFF_P_/SE does not have access point
    [ERROR DRT-1231] Pin u_bcast/centre_cmd_arg\[7\]$_DFF_P_/D does not have access point
    Error: top_eco.tcl, 236 eco1: detailed route failed: DRT-1231

Neither net had been touched by the round. The ECO route already had a
retry that takes the wires off such a net and routes again, but it looked
for the pin in the Tcl error message, which holds only the code. Commit
24d010b runs the detailed route under ``tee`` and takes the pins from the
router's log. The ECO stage then ran again from the routed database at
13:39 UTC; the same two pins failed in the first attempt, and the retry
took their nets' wires off and routed again::

    eco1: no access point at u_bcast/centre_cmd_arg\[7\]$_DFF_P_/D, rerouting cmd_arg\[7\]
    eco1: no access point at u_sched/g_table\[12\].stored\[7\]$_DFF_P_/SE, rerouting net4817

The second detailed route in the same session began at 12,688 violations
(2,994 in the first attempt), reached 776 by its fifth pass and then spent
passes 6 to 64 at 776 with no time spent in any of them, so it repaired
nothing::

    [INFO DRT-0199]   Number of violations = 776.
    Error: top_eco.tcl, 236 eco1: detailed route left 776 markers

The markers were spread along the strip (580 metal spacing, 100 cut
spacing, 57 shorts, 39 end-of-line), on clock, supply and signal nets
alike. A detailed route after a failed one in the same session is
therefore not used. The round now writes the nets of the pins without an
access point to a list and fails, and the stage runs the round again from
its input, with those nets' wires taken off together with the ones the
round changes (at most five attempts, while the list grows). The round's
edits repeat exactly at the fixed thread count, so the nets have the same
names in the next attempt.

That second attempt was tried by hand, round 1 alone, with the two nets
listed in advance. Both nets were rerouted, and the route went further than
either earlier attempt::

    [INFO DRT-0199]   Number of violations = 3029.
    [INFO DRT-0199]   Number of violations = 777.
    [INFO DRT-0199]   Number of violations = 762.
    [INFO DRT-0199]   Number of violations = 13.
    [ERROR DRT-1231] Pin u_sched/g_table\[29\].stored\[1\]$_DFF_P_/D does not have access point

A third net then failed in the same way, again a table register of the
scheduler that the round had not touched. The trial was stopped there.

Routing the ECO rounds from the guides
--------------------------------------

Each incremental attempt of round 1 ran its router through the whole strip
in every pass (12 minutes for the first pass against 12 for the route
stage's own first pass), so an attempt took about as long as the route
stage's detailed route from the guides (49 minutes), and each stopped on a
pin of another untouched net. Commit 730b265 therefore takes every signal
and clock wire off after round 1's global route, so that the detailed route
starts from the guides as the route stage's does, and gives round 2 one
more attempt of that kind if its incremental route finds a pin without an
access point. ``SIGNOFF_TOP_FLAGS=--record make signoff`` on 730b265 began
at 17:25 UTC on 26 December from the kept routed database. The tile's
sign-off ran beside it: SIGNOFF PASS, 28 checks, 694 s.

Round 1 repeated its choice and repairs exactly (514 cells added, 33
resized, the same column setting and the same three held cluster inputs
under the aim), then::

    every wire taken off before the detailed route: 40493 nets
    detailed route markers 0
    round1  slow setup      0.0, hold   -15.3, hold tns     -33.9
    round1  fast setup    122.6, hold    -2.1, hold tns      -4.2

The router's passes were 11,989, 1,450, 1,229, 53, 10, 6, 6, 0 in 54
minutes at 8 threads. On the round's extraction the SS hold misses are
three spine outputs into ``u_bcast/return_data`` (-15.3 ps at bit 120), and
the FF miss is -2.1 ps.

Round 2 added 151 delay buffers (no resize) on 275 nets, the worst hold
endpoints first, and its incremental route stopped in its fourth pass (683,
489, 482 violations before it)::

    detailed route: no access point at u_sched/g_table\[29\].stored\[1\]$_DFF_P_/D; net net2973 rerouted in the next attempt

That is the same pin as in the hand trial of round 1 above, on a database
whose every wire had been routed again. The second attempt repeated the
round's edits and routed every wire from the guides: 11,662, 1,619, 1,281,
51, 7, 7, 0 in 57 minutes. On the stage's own extraction of ``5_eco.odb``,
lbist mode::

    after   slow setup      0.0, hold     8.9, hold tns       0.0
    after   fast setup    122.4, hold     4.9, hold tns       0.0

The SS setup figure is the borrowing lockup latch again. The ECO stage
took from 17:26 to 20:27 UTC, three hours, of which the three detailed
routes took 54, 30 (stopped) and 57 minutes.

Final stage
-----------

Fill, GDS and the flow's final report finished at 20:35 UTC. Picture:
``runs/images/top_route_10.png``::

    Routed top, lbist constraints, extracted parasitics
      slow setup     0.0 ps, tns       0.0 ps, hold     8.9 ps, mean insertion  740.9 ps
      fast setup   122.4 ps, tns       0.0 ps, hold     4.9 ps, mean insertion  398.2 ps
      instances 27848, taps 6996, fill and decap 54314, cell area 4269.4 um2
      detailed route markers 0

Before round 2 the stage listed the end columns' cluster inputs under the
+5 ps aim at FF in shift mode: ``u_tile4/obs_in[774]`` at +2.3 ps and
``u_tile0/obs_in[774]`` at +2.5 ps, with 18 more pins of the same two tiles
up to +4.9 ps. Their nets are held, so round 2 could not mend them. Round 1
had predicted +9.6 ps there on the routed database's wires. The 7.3 ps
between the two figures was not traced; round 1's route from the guides
routed the clock nets again with every other wire.

Sign-off and own checks
-----------------------

``make signoff`` went on from the GDS at 20:35 UTC: ``signoff run
signoff/lbist_top.toml -j 8 --record`` with the hand-off views and netlist
simulations beside it.

==========================  ======================================================  ======
step                        result                                                  time
==========================  ======================================================  ======
``signoff-tile``            SIGNOFF PASS, 28 checks (the tile of run top-route-9)   694 s
``handoff``                 passed                                                  971 s
``scan-defs``               passed at both levels                                   8 s
``scan-sim-tile``           16 of 16 chains                                         1 s
``scan-sim-top``            16 of 16 chains on the new netlist                      348 s
``handoff-sim``             the four hand-off runs pass on the new netlists         697 s
``xcheck``                  passed                                                  14 s
``signoff-top``             SIGNOFF FAIL, 26 passed; crossings failed; open 2   9,035 s
==========================  ======================================================  ======

The top's sign-off, ``build/signoff-run/signoff-top.log``::

    FAIL  crossings    14 of 15 items passed, 359 s
            fail synchroniser/u_ahb.u_crossing.ack: u_tap.u_crossing.closed to u_tap.u_crossing.u_closed_sync.gen_bit[0].first_stage: stage 1 of 2 (...) must feed one flip-flop of its own clock and nothing else, and feeds scan_lockup_0_0, u_tap.u_crossing.u_closed_sync.gen_bit[0].second_stage
    OPEN  electrical   30 of 31 items passed, 688 s
    PASS  slack        105 of 105 items passed, 688 s
    OPEN  mutants      1 of 2 items passed, 3018 s
            fail all: 80 % (at least 85), 24 of 30 caught (3 others proved equivalent)
    PASS  clocks       34 of 34 items passed, 8972 s
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF FAIL lbist_top (not signed off): 26 passed; failed: crossings; open: mutants, electrical

Slack on the views: setup 0.0 ps at SS (the borrowing latch), +122.5 ps at
FF; hold +8.9 ps at SS (``u_tile7/sig_data[12]`` into
``u_bcast/return_data[124]``), +4.1 ps at FF in lbist, mbist and tap and
+1.3 ps in shift and capture (``cluster4_obs_in[774]``). The port-buffer
item fails as before (13,320 ports), with signoff 1.6d. The crossings
failure comes from the scan stitch (commit e873d9d mends it).

Flat timing (``make flat-timing FLAT_OUT=build/flat_timing_s18``, run by
hand on the sign-off folder's netlist and parasitics as soon as the top's
sign-off had written them) fails in every mode, on hold only::

    mode     corner   setup_ps setup_tns_ps    hold_ps  result  worst hold path
    lbist    SS            0.0          0.0      -12.9    FAIL  u_tile7/u_seq/sig_data[12]$_SDFF_PP0_/QN -> u_bcast/return_data[124]$_DFF_P_/D
    lbist    FF          122.4          0.0       -1.9    FAIL  cluster4_obs_in[774] -> u_tile4/u_compactor/obs[774]$_DFF_P_/D
    shift    SS          222.3          0.0      -12.9    FAIL  (as lbist SS)
    shift    FF          347.8          0.0       -5.6    FAIL  (as lbist FF)

(mbist and tap read as lbist, and capture as shift; the setup figure of 0.0
ps is the borrowing latch.)

* SS: a spine output of column 3 into ``u_bcast/return_data``. Round 2 had
  held such paths to 28 ps on the views (the aim and the views' margin of
  23 ps), and then routed every wire after that timing. On the stage's
  ``after`` extraction the worst lbist hold at SS is +8.9 ps on the views;
  flat timing reads 21.8 ps less on this path, inside the margin that the
  round allows for. Commit 1904235 therefore runs another round after any
  round that routed every wire.
* FF: the end column's cluster input ``obs_in[774]`` of tile 4, whose net
  the stage holds. Round 2 listed it at +2.3 ps on the views at FF in shift
  mode; flat timing reads it 7.9 ps lower.

``make layout-checks``, also run by hand on the sign-off folder, fails in
its clock check on one figure; the SLVT shares (tile 14.6%, top 15.9%),
utilization, channels and tile skew pass, and ``make check-cluster-ports``,
run after it by hand, passes (13,320 of 13,320)::

    check_clocks top SS: u_tile7 core_clk pin 415.1 ps, spine-edge registers 649.9 to 663.3 ps, 108 top registers 683.2 to 810.7 ps
    FAIL: u_tile7 spine skew 160.9 ps at SS, above 150.8 ps

The late top registers are the stage registers beside tile 7
(``u_bcast/return_data[127]`` and ``u_bcast/tile_map_data[506]`` at 810.7
and 808.8 ps), at the far end of the top's tree. Round 1 gave column 3 two
LVT delay cells, one fewer than on run top-route-9, in its trade against
the column's cluster inputs at FF; the column choice does not weigh this
skew bound. The tile-6 neighbours reach 790.5 ps (118.5 ps of spine skew,
within the bound).

``make signoff`` then ran its layout checks (failed, as above, 276 s) and
view check (failed, 300 s: every port within 2 ps at FF; at SS ``tdo``
setup reads 547.7 ps through the view against 545.6 ps flat). Its own flat
timing step was stopped before landing.
