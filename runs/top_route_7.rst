Run top-route-7: the spine channel's mouths kept free of cells
===============================================================

Commit 32ba05b, on the tile of run top-route-6 (tile-route-2's database and
the views written in top-route-6), from the top's synthesis through detailed
routing, at 8 threads.

Cause
-----

Run top-route-6's detailed route converged slowly, and every marker it left
lay in the last 20 um of the spine channel before the first SRAM, where the
scheduler's table had spilled out of the centre block and the repairs had
added hold buffers beside it (``runs/top_route_6.rst``, Where the markers
lay).

Change
------

Global placement runs with a placement blockage over the last 24 um of the
spine channel before the centre block at each end (``flow/scripts/top_mouth.tcl``,
``strip_mouth_boxes`` in ``flow/scripts/top_strip.tcl``), lifted again when
it ends (``flow/scripts/top_global_place.tcl``). A blockage that stayed in
the database failed the detailed placer's row check (DPL-0004) on the taps
and row end caps inside it, whether it was made before or after the taps.
Nothing else changed from top-route-6.

Placement
---------

``runs/top_spine_density.tcl`` on the placed database, cell area per 20 um
of the 12 um channel and the table's cells (registers and clock gates) in it::

    spine channel     x 220-240  240-260  260-280  280-300 um
    top-route-6         73.9     97.8    104.3     99.8 um2;  95 159 166 188 table cells
    top-route-7         37.5     53.9     44.9     10.9 um2;  27  26   1   2 table cells

The table now stands in the centre block: 1,550 of its 1,615 cells lie
outside the channel, between x 280 and 380 um, against 952 in top-route-6,
which had 664 in the channel.

Clock tree
----------

With the table's mass in the centre block the tree builder put the root at
x 367 um (x 328 in top-route-6), 4.5 um west of the strip's centre, so the
columns' chains run 285.6, 137.4, 156.8 and 305.0 um (246, 98, 196 and
344 um in top-route-6). The tree step's report::

    top cts: at slow the registers' mean is 580.6 ps; tile registers against it: u_tile0 +48.1, u_tile1 -21.8, u_tile2 -38.6, u_tile3 +58.2
    top cts: at fast the registers' mean is 321.6 ps; tile registers against it: u_tile0 +64.4, u_tile1 +11.0, u_tile2 +9.7, u_tile3 +55.6
    slow setup 29.6 ps, hold 2.9 ps; fast hold -32.3 ps; 33,277 instances

(tiles 4 to 7 equal tiles 0 to 3 within 0.4 ps).

Global route and balance
------------------------

The flow's global route (M6 and M7 at 12%) finished with no overflow
(19.74% of the resources used, 47 s). The balance step::

    as routed     slow mean 623.7 ps; u_tile0 -18.3, u_tile1 -95.3, u_tile2 -114.7, u_tile3 +59.4
    as routed     fast mean 348.2 ps; u_tile0  +1.8, u_tile1 -55.3, u_tile2  -57.2, u_tile3 +54.9
    pin buffers   slow mean 623.7 ps; u_tile0 +50.0, u_tile1 -50.2, u_tile2  -77.1, u_tile3 +100.2
    first round: root delay 3 cells, column cells 1 5 5 0
    second round: column cells 2 5 6 1
    second round  slow mean 728.0 ps; u_tile0 -11.8, u_tile1 -12.0, u_tile2  -4.1, u_tile3  +1.3
    second round  fast mean 399.6 ps; u_tile0 +12.8, u_tile1 -11.7, u_tile2  -6.2, u_tile3 +24.3

A central root did not remove the root delay: the end columns' chains still
arrive late once their pin buffers are in (the pin buffers add 49 to 68 ps
at SS), so the top's tree is again held back by three BUFx4 cells
(104.3 ps at SS). The residual after balance is as in top-route-6: within
12 ps at SS and up to +24.3 ps at FF.

The repairs at global route::

    lbist repair   before  slow setup -53.8, hold -27.3;  fast hold -21.0
                   after   slow setup +10.1, hold +12.5;  fast hold -13.1 (599 cells)
    mbist setup    no miss (0 cells)
    capture hold   before  slow hold -20.5, fast hold -44.4;  after +12.5 and +9.9 (129 cells)
    route check    overflow 0; slow setup +10.1, hold +12.5; fast setup +146.3, hold -6.1
                   34,026 instances

The lbist repair needed 599 cells against 949 in top-route-6, but left setup
at +10.1 ps at SS against its 30 ps margin (+30.3 ps in top-route-6).

Detailed route
--------------

The router finished with no markers in 45 min 50 s (7 iterations, 8
threads)::

    [INFO DRT-0199]   Number of violations = 10689.
    [INFO DRT-0199]   Number of violations = 1454.
    [INFO DRT-0199]   Number of violations = 1027.
    [INFO DRT-0199]   Number of violations = 37.
    [INFO DRT-0199]   Number of violations = 7.
    [INFO DRT-0199]   Number of violations = 7.
    [INFO DRT-0199]   Number of violations = 0.
    [INFO DRT-0267] cpu time = 05:35:35, elapsed time = 00:45:50
    Total wire length = 346481 um, vias 297,919

Run top-route-6's router, on a database of the same size, still left 33
markers after 15 iterations (about 2 h 45 min) at the stretch that this run
keeps free, and was stopped.

Final stage
-----------

The flow's final report (extracted with the flow's rules, lbist mode)::

    slow setup 10.8 ps, hold 3.4 ps, mean insertion 664.4 ps
    fast setup 150.5 ps, hold -38.7 ps, mean insertion 366.9 ps
    27,016 instances without taps and fill, cell area 4,204.9 um2, 0 markers

The top's mean insertion is 63.6 ps lower at SS and 32.7 ps lower at FF
than the balance step measured on the global route's parasitics (728.0 and
399.6 ps), while the tile columns' pins moved much less, so the tiles now
clock late against the top's registers.

Across the tile edges
---------------------

Each column's worst slack, timed in OpenROAD on the sign-off's database and
extracted parasitics, one corner a session, lbist constraints (ps; cluster
paths run between the strip's ports and the tiles' pins, spine paths
between the top's registers and the tiles' ``map_*``/``cmd_*`` inputs and
``sig_*`` outputs; tiles 4 to 7 read as tiles 0 to 3 within 3 ps, except
spine-out hold)::

    FF       cluster in        cluster out       spine in          spine out        tile clock pin
    tile     hold   setup      hold   setup      hold   setup      hold   setup
    0       -39.1   340.6      89.4   388.0       0.4   717.0      81.4   613.4     291.9
    1        -0.2   305.3      54.1   426.9       8.7   676.7      39.4   705.4     253.0
    2        -0.8   306.0      54.8   426.3      18.1   665.2      37.5   694.6     253.6
    3       -26.3   328.4      77.3   400.7      13.3   684.1      57.2   597.7     279.1
    SS
    0         4.9   160.1     134.9   311.5     102.2   489.8     118.0   460.5     468.6
    1        22.2   143.2     118.0   328.9      42.3   463.9      90.0   551.8     451.2
    2        22.5   143.4     118.2   329.1      68.9   446.5      89.5   547.8     451.0
    3        26.1   140.3     115.1   332.8     110.4   441.2      83.0   425.1     447.3

At FF the end columns' cluster inputs miss hold while every other kind
keeps 37 to 90 ps of hold (spine inputs excepted, which gain when the
tiles move earlier). A tile that clocks earlier by x gains x at its inputs
and loses x at its outputs; at FF the end columns want about 45 ps and the
inner columns about 10 ps.

Column ECO trial
----------------

``flow/scripts/top_eco_clock.tcl`` (``make top-eco-clock``) was run on a
copy of the routed database, in a build folder of its own. It measured the
stage delays on the extracted wires (root delay cell 38.0 ps at SS and 19.1
ps at FF, column delay cell 42.5 and 22.6 ps) and predicted, over every
column, kind and corner::

    0 root cells, column changes -2 -1 -1 -1, predicted worst -6.8 ps
    1 root cells, column changes -1  0  0 -1, predicted worst -6.8 ps
    2 root cells, column changes  0  1  1  0, predicted worst -4.0 ps
    3 root cells, column changes  1  2  2  1, predicted worst -7.5 ps

No choice clears every kind at both corners: a BUFx4 stage is twice as
slow at SS as at FF, while the offset to remove is at FF, so the shift that
mends the end columns' cluster inputs at FF takes their outputs' hold at SS
below zero. The chosen edit (two root cells added, one column delay cell
added to each inner column) was placed, but the incremental detailed route
diverged (675,615 violations at 50% of the first iteration), as the hold
repair of run top-route-2 had, and was stopped. Its cause was not found.
The ECO was not kept, and the sign-off below is of the database as routed.

Noticed
-------

The tree builder (``clock_tree_synthesis``, which then skipped the new net
with CTS-0041) cloned the hclk clock mux's AO22x2
(``clone_1_u_hclk_mux/mux_cell``, driving the clock of one lockup latch,
``scan_lockup_7_1``); it is absent from the placed database and was absent
in run top-route-6. The mux's select inverter (INVx1) now drives both
copies over a long wire, which is the slew miss at SS below. The mux and
its inverter are fixed cells of the ``lbist_clock_mux`` wrapper and should
be kept from cloning (for example with ``set_dont_touch`` before the tree
step).

The same copy fails the project's chain definitions (``make scan-defs``)::

    FAIL: top chain 7: lockup latch scan_lockup_7_1 is clocked by clonenet_1_hclk_tree (clone_1_u_hclk_mux), the flop before it by hclk_tree (u_hclk_mux)
    scan defs: top 16 chains, 3380 to 3385 flops (spread 0.15%), 23 lockup latches, 3 registers off the chains

The shift simulation of all 16 top chains passes on the routed netlist
(``make scan-sim-top``), and the layout checks pass (``make layout-checks``:
top SLVT share 16.5%, spine-edge skew 55.7 to 112.4 ps at SS and 38.6 to
90.6 ps at FF against 150.8 ps, 13,320 of 13,320 cluster ports each on one
pin of its own tile).

Flat timing
-----------

``make flat-timing`` on the sign-off's netlists and parasitics
(``build/flat_timing/summary.txt``)::

    mode     corner   setup_ps    hold_ps  worst hold path
    lbist    SS           10.8       -2.0  cluster4_obs_in[774] -> u_tile4/u_compactor/obs[774]$_DFF_P_/D
    lbist    FF          150.5      -31.2  (the same)
    mbist    SS / FF  as lbist
    tap      SS / FF  as lbist
    shift    SS           96.9      -15.7  (the same)
    shift    FF          323.3      -40.5  (the same)
    capture  SS          114.4       -2.1  (the same)
    capture  FF          332.2      -34.0  (the same)

Setup is met in every mode, and every hold miss is at the end columns'
cluster inputs, as in the sign-off run. The misses into the tiles' spine
inputs of run top-route-4 are gone. Flat timing reads the cluster input
8.1 ps better at FF than the top timed on the tile's view (-31.2 against
-39.3 ps).

Sign-off
--------

``signoff run signoff/lbist_top.toml -j 12`` on the routed database, at
commit 49b227b (125 min)::

    PASS  lock, design, placement, size, structure, grid, bench (17 of 17),
          crossings (15 of 15), coverage, parasitics, corners, macros,
          lvs (7 of 7), power, routing, ir, gatesim (24 of 24), drc (3 of 3)
    OPEN  electrical   15 of 31 items passed
    OPEN  slack        95 of 105 items passed
    OPEN  equiv        5 of 6 items passed (the tool: row of the 16 rewired scan inputs)
    FAIL  rtl          5 of 7 items passed
    OPEN  mutants      1 of 2 items passed (25 of 30)
    PASS  exceptions, constrained (40 of 40), sdc (54 of 54), levels, goals
    FAIL  clocks       29 of 34 (clock slew 111.27 ps at TT at u_mbist/log[24], 15 of 5,929 pins, every mode)
    FAIL  record       15 of 19 (runs/signoff.csv held top-route-4's figures; brought to this run's after it)
    SIGNOFF FAIL lbist_top (not signed off): 23 passed; failed: rtl, clocks, record; open: mutants, equiv, slack, electrical

The slack items that fail are hold at TT and FF in each of the five
modes::

    fail hold/lbist/TT: -0.025237 ns, cluster4_obs_in[774] to u_tile4/obs_in[774]; 1812 of 21654 endpoints miss
    fail hold/lbist/FF: -0.039298 ns, cluster4_obs_in[774] to u_tile4/obs_in[774]; 3901 of 21654 endpoints miss
    fail hold/shift/FF: -0.04131 ns, cluster4_obs_in[774] to u_tile4/obs_in[774]; 4008 of 21671 endpoints miss

(mbist and tap as lbist, capture as shift). Setup passes in every mode at
every corner, and hold passes at SS.

The rtl check fails only through its pending row: every register of the
routed netlist is now decided, so the row for the undecided registers of
run top-route-4 is removed (``fail pending/registers: nothing fails under
the pending row lbist_top:rtl:registers: remove the row``). Its other item
is the tool: row of the 16 rewired scan inputs.

The electrical items are slew at SS, TT and FF in every mode: the hclk
clock mux's select input and its clone (0.6785 ns at SS), 10 scheduler pins
and ``scan_lockup_10_0/Q`` (up to 0.356 ns at SS), against 0.32 ns.
