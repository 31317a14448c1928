Run top-eco-2: why the ECO routes diverged, and the ECO stage on run top-route-8
==============================================================================

Probes and ECO trials on copies of run top-route-8's routed database
(``5_route.odb``, commit 48a1845), then the ECO stage ``make top-eco`` on
main's build folder. Scratch scripts of the probes are not kept; their lines
are quoted below.

Why the ECO routes diverged
---------------------------

Three ECO sessions on routed tops had diverged in detailed route: the hold
repair of run top-route-2 (913,164 violations at 70% of the first
iteration), run top-eco-1 (stopped on DRT-1231) and the column ECO of run
top-route-7 (675,615 violations at 50%). The column ECO of top-route-7 moved
4 cells by 5.8 um in all (the placer's own summary), so cell movement was
not the cause. All three had extracted their own database
(``extract_parasitics``) in the session before they routed it.

Three probes read the same routed database, took the fillers out and ran
``detailed_route`` at 2 threads with no edit (one ran the incremental global
route first, with the same result as the plain one, and was stopped at 30%):

=======================================  =====================  =====================
probe                                    20% of the 0th pass    50% of the 0th pass
=======================================  =====================  =====================
no extraction in the session             284 violations         416 violations
``extract_parasitics`` first             414,576 violations     (stopped at 30%: 419,903)
=======================================  =====================  =====================

Each probe read 40,531 nets, 40,521 with wires and guides. The router runs
its first three passes in its incremental mode when nets carry wires, and
leaves the nets with wires alone; an extraction in the same session breaks
that, and the router's first pass then finds hundreds of thousands of
violations. So the ECO sessions no longer extract: a session of its own
(``flow/scripts/top_eco_extract.tcl``) extracts and writes the SPEF, and the
ECO session only reads it. The ECO sessions also start the incremental
global route before the first edit, as the sign-off command's guidance on
closing gives the recipe, so that it sees every net that the edit makes or
changes.

The SPEF divider
----------------

The ECO scripts read their SPEF with ``|`` as the divider. On the flow's
final SPEF of top-route-8, read in the flow's lbist session (the lines of
``report_parasitic_annotation`` and the worst slacks, slow corner)::

    div bar:   Found 853 unannotated drivers.  Found 93 partially unannotated drivers.  setup -0.79, hold -17.23
    div slash: Found 466 unannotated drivers.  Found 0 partially unannotated drivers.  setup -4.97, hold -15.33

With ``|`` the session printed 1,775 STA-1648 and STA-1650 lines (names not
found); with ``/`` none, and its setup slack equals the flow's final report
(-5.0 ps). The ECO sessions now read the SPEF as written, with ``/``.

Hold repair alone (trial on a copy)
-----------------------------------

``repair_timing -setup`` (10 ps margin) and ``-hold`` (10 ps margin) with the
cluster ports' nets held, on a copy of top-route-8 at 4 threads::

    before  slow setup     -5.0, hold   -12.9, hold tns     -14.2
    before  fast setup    157.4, hold   -13.5, hold tns   -3493.2
    repaired slow setup     11.7, hold    12.1, hold tns       0.0
    repaired fast setup    157.4, hold   -11.1, hold tns   -3468.2
    cells added 135, resized 3, moved 0; nets rerouted 276

Its detailed route stayed at 401 to 833 violations through 70% of the first
pass, against 284 to 416 for the probe with no edit; it was stopped there to
free the cores for the stage below, which repairs the same way. The hold
left at FF (-11.1 ps) is at the cluster inputs of the end columns, whose
nets the repair may not touch: only the clock can mend it.

Tile columns on the extracted wires
-----------------------------------

The column part of the ECO (``flow/scripts/top_eco_columns.tcl``, as
``top_eco_clock.tcl`` of run top-route-7) times each column's four kinds of
path across the tile edge on the extracted wires, lbist mode, ps:

=======  ==========================  ==========================  ==========================  ==========================
column   cluster inputs, hold SS/FF  cluster outputs, hold SS/FF spine inputs, hold SS/FF    spine outputs, hold SS/FF
=======  ==========================  ==========================  ==========================  ==========================
0        52.7 / -7.9                 90.5 / 61.0                 151.5 / 37.5                41.1 / 34.1
1        32.2 / 1.7                  107.9 / 52.0                78.4 / 19.6                 49.4 / 27.2
2        25.0 / -3.6                 114.9 / 57.0                81.8 / 19.6                 61.8 / 33.3
3        39.7 / -11.1                101.7 / 63.3                121.0 / 22.4                43.9 / 31.6
=======  ==========================  ==========================  ==========================  ==========================

Setup is at least 113.7 ps at SS on every kind. A column delay cell (BUFx4)
measured 41.9 ps at SS and 22.2 ps at FF, a root delay cell 52.3 and 24.1.
The choice::

    top eco clock: 0 root cells, column changes -1 -1 -1 -1, predicted worst -0.8 ps
    top eco clock: 1 root cells, column changes 1 1 0 0, predicted worst -8.4 ps
    top eco clock: 2 root cells, column changes 2 2 2 2, predicted worst -7.3 ps
    top eco clock: 3 root cells, column changes 3 3 3 3, predicted worst -5.4 ps

One column delay cell out of every column brings the cluster inputs to at
least +11.1 ps at FF and keeps the cluster outputs at 38.8 ps or more; the
predicted worst (-0.8 ps) is hold at column 0's spine outputs at SS, which
run into the top's registers and which the hold repair that follows can
mend on the top's side.

The ECO stage
-------------

``make top-eco`` (``flow/scripts/top_eco.tcl``, commit a2d0a4a) does both in
one route, on main's build folder at 10 threads (36 min in all): the column
edit, then setup and hold repair on the moved clock (10 ps margins) with the
cluster ports' 13,320 nets held, then ``eco_finish``
(``flow/scripts/top_eco_route.tcl``). Its report
(``top_eco.rpt``, lbist mode, ps; the column table above is its own)::

    before   slow setup     -5.0, hold   -12.9, hold tns     -14.2
    before   fast setup    157.4, hold   -13.5, hold tns   -3493.2
    chosen: 0 root delay cells added, column delay cells changed by -1 -1 -1 -1, predicted worst -0.8
    columns  slow setup     -5.0, hold   -12.9, hold tns     -14.2
    columns  fast setup    157.4, hold   -13.5, hold tns     -24.9
    repair margins: setup 10, hold 10
    cluster port nets held: 13320
    repaired slow setup     11.7, hold    12.1, hold tns       0.0
    repaired fast setup    157.4, hold     7.1, hold tns       0.0
    cells added 138, resized 3, moved 0; nets rerouted 286
    detailed route markers 0
    after   slow setup     11.8, hold    11.8, hold tns       0.0
    after   fast setup    157.5, hold     6.3, hold tns       0.0

(``after`` is the extraction of the routed result in a session of its
own.) The column edit alone took the hold total at FF from -3,493.2 ps to
-24.9 ps: the cluster inputs were the 1,518 endpoints that failed at FF in
top-route-8's sign-off. The setup repair resized 3 cells (a change of
threshold voltage each), the hold repair found 153 endpoints and inserted
138 hold buffers, and RSZ-0064 says it could not bring every endpoint to
the 10 ps margin at FF (+7.1 ps).

The router's passes::

    0th  998 violations   9 min 36 s
    1st  670              10 min 25 s
    2nd  667              3 min 25 s
    3rd  3                3 min 44 s
    4th  0                14 s

The first three passes run in the router's incremental mode, which leaves
every net with wires alone, so the violations between new and old wires
stay until the fourth pass may rip up old nets. 0 antenna violations.

The final stage on it (``make top-final``, 7 min)::

    top final:  slow setup    11.8 ps, tns       0.0 ps, hold    11.8 ps, mean insertion  678.1 ps
    top final:  fast setup   157.5 ps, tns       0.0 ps, hold     6.3 ps, mean insertion  368.4 ps
    top final:  instances 26808, taps 6996, fill and decap 54091, cell area 4185.2 um2
    top final: detailed route markers 0

Picture: ``runs/images/top_eco_2.png``.

While the stage ran, comment lines of ``top_eco_route.tcl`` and
``top_eco_extract.tcl`` were corrected (no code line changed; the ECO
session had read the earlier text, the last extraction the corrected one),
and the stage's content stamp was then renewed by hand, so that the final
stage did not run the ECO again. Commit a2d0a4a holds the corrected text.

The project's own checks on the result
--------------------------------------

All on main's build folder, on the final stage's database:

- ``make layout-checks`` passes: SLVT share 16.6% of 26,808 logic cells at
  the top; plain channels 4.536 um; spine-edge skew 20.4 to 29.1 ps at SS
  and 23.2 to 39.2 ps at FF (limit 150.8 ps); 13,320 of 13,320 cluster
  ports each wired to exactly one pin of its own tile.
- ``make scan-defs`` passes at both levels (the top's chain 7 had failed on
  top-route-7's cloned mux): 16 chains of 3,380 to 3,385 elements, 23
  lockup latches, 3 registers off the chains. The tile's table came from
  tile-route-2's database.
- ``make scan-sim-top`` passes: 16 of 16 chains shift with their defined
  length and polarity (with tile-route-2's netlist from its views; the
  tile's chain lengths, which are all the simulation reads of them, are
  those of tile-route-2).

Flat timing
-----------

``make flat-timing`` (``build/flat_timing/summary.txt``)::

    mode     corner   setup_ps    hold_ps  worst hold path
    lbist    SS           11.8      -29.1  scan_in[13] -> u_map_ram3/rd_data[16]$_DFF_P_/SI
    lbist    FF          157.5       -8.5  cluster7_obs_in[774] -> u_tile7/u_compactor/obs[774]$_DFF_P_/D
    shift    SS          143.1      -39.2  scan_in[11] -> u_sched/staging[13]$_DFFE_PP_/SI
    shift    FF          313.4      -14.9  cluster7_obs_in[774] -> u_tile7/u_compactor/obs[774]$_DFF_P_/D
    capture  SS          158.9      -29.4  scan_in[13] -> u_map_ram3/rd_data[16]$_DFF_P_/SI
    capture  FF          320.5       -9.0  cluster7_obs_in[774] -> u_tile7/u_compactor/obs[774]$_DFF_P_/D

(mbist and tap read as lbist.) Setup is met in every mode; hold fails in
every mode, while sign-off of the same database meets it. The port budgets
count from a register at the mean clock arrival (``at_mean_arrival`` of the
sign-off command's SDC helper, which the constraints source). Flat timing
takes it over every register of the strip, tiles included, and picks one
inside ``u_tile1`` (590.2 ps at SS, 335.4 ps at FF); sign-off, on the
tiles' views, over the top's own registers (632.0 ps and 344.4 ps, from its
hold reports). The two references lie 41.8 ps apart at SS, which is the
step by which the ECO moved every column (41.9 ps), and 9.0 ps at FF. A
scan input's path into a top register therefore reads 41.8 ps less hold
flat than in sign-off, and a cluster input's path into a tile gains in
sign-off what the column move gave it but not in flat timing, where the
reference moved with the tiles.

Sign-off
--------

``signoff run signoff/lbist_top.toml -j 12 --record`` on the final stage's
database (123 min)::

    FAIL  slack        105 of 106 items passed, 416 s
            fail pending/*: nothing fails under the pending row lbist_top:slack:*: remove the row
    OPEN  electrical   25 of 31 items passed, 414 s
            fail slew/lbist/SS: 8 pins over; worst scan_lockup_4_1/Q 0.3533 ns (at most 0.32), u_sched/_14728_/A2 0.3354 ns (at most 0.32)
    PASS  clocks       34 of 34 items passed, 7346 s
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    figures: ... setup_slack_ns=0.01178 hold_slack_ns=0.00314 ...
    SIGNOFF FAIL lbist_top (not signed off): 24 passed; failed: slack; open: mutants, equiv, rtl, electrical

The run had started with the old pending list; its slack failure is the
stale row. With the row removed, ``signoff run signoff/lbist_top.toml
--only slack --out build/signoff/slack-top -j 4``::

    PASS  slack        105 of 105 items passed, 609 s
    figures: period_ns=0.8888 setup_slack_ns=0.01178 hold_slack_ns=0.00314

Worst hold per mode and corner (its reports): +11.8 ps at SS and +6.3 ps
at FF in lbist, mbist and tap; +3.1 ps at FF in shift and capture, at
``cluster7_obs_in[774]`` into ``u_tile7``. Electrical, the ``tool:`` rows
and mutants stay open as ``signoff/pending`` lists them.
