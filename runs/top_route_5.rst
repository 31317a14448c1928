Run top-route-5: tile clocks from the register tree
===================================================

Commit 8d750ec (tree script), on the synthesis and placement of run
top-route-4. Stopped in the global-route repair. Not kept.

Cause
-----

In run top-route-4 the tiles' registers ran ahead of the top's mean at the
inner east column and behind it at the end columns at FF. The cluster outputs
missed hold by 21.4 ps at FF, and flat hold into tile 7 missed by 27.5 ps,
where the last chain stage gave the tile's first clock buffer 117.1 ps of
slew. The per-stage FF/SS delays of the routed tree (``clock_stage_delays.tcl``,
now in *Specification*, section Tile clock branches) put the chains' 100 to
170 um stages at 0.64 to 0.68, against 0.52 for the tile's own tree and 0.55
for the top's register tree.

Change
------

Each column took a branch from the latest ungated register-tree net that
still reached its pins in time, in stages of the shortest span that did
(60, 75, 90, 115 or 145 um), with a BUFx12 between the column's two pins and
BUFx4 delay cells at the branch head. The design was reviewed first (*Design
review*, section Clock structure review), and its findings C2, C4, C5 and C11
were built in.

Result
------

The tree step::

    top cts: 416 ungated register tree nets may feed a tile column
    top cts: tile column 0 at x 81.4 um on clknet_0_core_clk (127.1 ps, 286.1 um away), 2 stages of 145 um
    top cts: tile column 1 at x 229.6 um on clknet_1_1_0_core_clk (173.3 ps, 147.0 um away), 2 stages of 60 um
    top cts: tile column 2 at x 523.8 um on clknet_1_1_2_core_clk (265.3 ps, 55.0 um away), 1 stages of 60 um
    top cts: tile column 3 at x 672.0 um on clknet_0_core_clk (127.1 ps, 305.6 um away), 2 stages of 145 um
    top cts: after repair at slow, setup 29.8 ps, tns 0.0 ps, hold -2.0 ps, mean insertion 639.1 ps
    top cts: after repair at fast, setup 179.6 ps, tns 0.0 ps, hold -0.8 ps, mean insertion 347.7 ps
    top cts: at slow ... tile registers against it: u_tile0 -41.8, u_tile1 -6.5, u_tile2 -7.8, u_tile3 -32.8
    top cts: at fast ... tile registers against it: u_tile0 -18.5, u_tile1 -16.6, u_tile2 -17.1, u_tile3 -11.6

The earlier tries of this script stopped because no net, the root's own
included, reached an end column in time with stages of 60 to 115 um (the
root stage alone takes 127 ps at SS), so 145 um stages were added.
Attaching the branches loaded the root and upper tree nets, and the
registers' mean rose from 570.9 to 639.1 ps at SS before the repair.

Global route, the flow's repair::

    [INFO RSZ-0046] Found 6221 endpoints with hold violations.
            0 |       0 |       0 |            0 |    +0.0% | -69.202 | -115260.594 | cluster3_cp_out[458]
          240 |       0 |       0 |            0 |    +0.0% | -69.202 | -115260.594 | cluster3_cp_out[458]

The cluster outputs of the end tiles missed hold by 69.2 ps, where run
top-route-4's global-route check read -12.3 ps at FF, and the repair could
not move them, since those ports run as plain wires. The run was stopped.

Diagnosis
---------

- The end columns are 286 and 306 um from the root, and the register tree
  reaches them only about 200 ps after their pins need the clock. So they
  still hang on long wire stages from the root, which is what the branches
  were meant to avoid.
- The delay cells were fitted on placement estimates (``set_wire_rc -clock
  -layer M5``) at SS. Their long wires came out faster under global route
  than estimated, so the end tiles moved further ahead of the mean, at both
  corners, than the tree step's -41.8 ps at SS showed.

Next
----

- Balance the branches (or chains) on global-route parasitics at both
  corners, after the first global route, rather than on placement
  estimates at SS.
- Give the tile budgets on its cluster ports that absorb the measured
  offset (finding C1), which needs a new tile run.
- Reach the end columns with a trunk that the top's registers share, for
  example a spine trunk whose taps feed both the broadcast registers and
  the tiles, so that no column depends on its own long stages.

Not run: detailed routing, sign-off and flat timing of this tree. The tree
script went back to the chains of run top-route-4, with the per-tile offset
report at both corners kept.
