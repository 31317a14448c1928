Run top-route-11: the present RTL on the tile of run tile-route-4
==================================================================

RTL of f7f4efe. ``make top-final`` at 8 threads started from an empty top
folder at commit cec7fc7, at 10:02 UTC on 27 December, on the views of run
tile-route-4. The route stage was finished with the route check of commit
a3af9e8 (below), and the ECO stage runs the recipe of commit 216e85d. The flow now keeps both stages of every
synchronizer off each scan group's end, times every ECO round's result in
every mode before the stage ends, and weighs every tile's spine skew in the
column choice.

Synthesis to global route
-------------------------

22,078 cells in ``lbist_top`` after synthesis, as on run top-route-10. The
scan stitch found 40 synchronizer stages among the 5,905 top flops and kept
each of them off the end of its clock tree's group::

    Scan segments: 40 of the top flops are synchronizer stages (*first_stage *second_stage), kept off the group ends
    Scan segments: 369 to 370 flops, a spread of 0.27%

The tree step and the repairs at global route, lbist mode, ps::

    Top after the clock tree and repair
      slow setup   -59.3 ps, tns  -19864.8 ps, hold    10.4 ps, mean register insertion  584.6 ps
      fast setup   116.9 ps, tns       0.0 ps, hold     5.4 ps, mean register insertion  321.4 ps
    Lbist-mode repair at global route on the balanced tree
      after   slow setup     -5.6, setup tns     -29.0, hold    11.1, hold tns       0.0
      after   fast setup     89.9, setup tns       0.0, hold    -8.4, hold tns      -8.4
    Capture-mode hold repair at global route
      after         slow setup    170.6, hold    27.0, hold tns       0.0
      after         fast setup    331.1, hold    10.0, hold tns       0.0

The worst setup paths after the tree step and at global route are the
cluster inputs (``cluster0_obs_in[73]`` into ``u_tile0``). The tile's view
now asks 116 ps of setup at those pins, since the tile's flow holds its
cluster inputs 35 ps beyond their budget and its hold cells lengthen the
input paths. Before the global-route balance the tiles of columns 1 and 2
clocked 18 to 35 ps before the top's registers, which cost those inputs
the rest (TNS -19,865 ps).

The route check first stopped the stage::

    top route check:  slow setup   -75.8 ps, tns  -96525.2 ps, hold    19.8 ps
    top route check:  fast setup    92.6 ps, tns       0.0 ps, hold   -19.7 ps

It loaded the flow's written SDC, whose port budgets keep the reference
register that the tree step chose (``u_bcast/tile_cmd_arg[105]``). After the
balance had added two root delay cells, that register clocked about 80 ps
after the registers' mean. The repair steps before the check, and sign-off,
read the constraints again and take the register at the mean. Read the same
way, the database had setup -5.6 ps at SS (TNS -29.0 ps) and hold +10.0 ps
at FF, inside the check's limits of -35 and -15 ps. Commit a3af9e8 makes the
check read the constraints again. The check does not change the database,
so the stage was taken on by hand from the check (with the new script) to
the detailed route, and the route stamp was written for the new script::

    top route check: overflow 0
    top route check:  slow setup    -5.6 ps, tns     -29.0 ps, hold    11.1 ps
    top route check:  fast setup    92.6 ps, tns       0.0 ps, hold    10.0 ps
    top route check: passed, detailed routing can start

Detailed routing ran from 11:54 to 13:05 UTC (71 minutes) and ended with 0
violations after seven passes (11,631, 1,689, 1,195, 33, 18, 18, 0).

.. image:: images/top_route_11.png

The routed top before the ECO stage.

ECO stage
---------

The tile's clock check on its views gave the spine-edge insertion (234.4 to
248.0 ps at SS, 123.0 to 132.5 ps at FF). Every tile's spine skew before
the stage is well inside the bound: 79.9 to 93.1 ps at SS and 42.7 to 74.7
ps at FF, against 145.8 ps (the bound of 150.8 ps less the stage's 5 ps).

Round 1's column choice found no setting within every margin::

    chosen: 0 root delay cells added; columns {count flavour}: {2 R} {5 R} {5 R} {1 L}; predicted worst margin -5.7
    predicted column 0 cluster_in  slow setup    20.9 (margin   10.9)
    predicted column 0 cluster_in  fast hold      9.3 (margin   -5.7)
    predicted column 3 cluster_in  slow setup    10.1 (margin    0.1)
    predicted column 3 cluster_in  fast hold     11.7 (margin   -3.3)
    predicted column 3 spine skew slow u_tile7   114.7 (margin   31.0)

Column 2 lost one of its six RVT cells and column 3 went from two RVT
cells to one LVT cell. The end columns' window now lies between setup at
SS and hold at FF at the same cluster inputs: the hold margin is the aim of
5 ps plus the views' 10 ps at FF, and the next step of column 0 would cost
more setup than the 10.9 ps that it has above its aim. The predicted hold
is +9.3 ps through the views at FF, where flat timing read about 7 ps less
on the earlier layouts.

Round 1 then repaired slew, setup and hold (326 cells added, 20 resized) to
setup 0.0 ps at SS (a borrowing lockup latch), hold +12.8 ps at SS and
+10.0 ps at FF in lbist mode, and routed every wire again from the guides.

The route from the guides ran from about 13:20 to 14:12 UTC and ended with
0 violations. The stage then extracted round 1's result and timed it in
every mode (``top_eco.rpt``)::

    round 1 result, timed in every mode:
      round1   capture_slow   setup    177.3, hold     8.0
      round1   lbist_slow     setup      0.0, hold     8.0
      round1   mbist_slow     setup      0.0, hold     8.0
      round1   shift_slow     setup    177.3, hold     8.0
      round1   tap_slow       setup      0.0, hold     8.0
      round1   capture_fast   setup    327.2, hold     1.8
      round1   lbist_fast     setup    100.4, hold     2.5
      round1   mbist_fast     setup    100.4, hold     2.5
      round1   shift_fast     setup    327.2, hold     1.8
      round1   tap_fast       setup    100.4, hold     2.5

No mode has a negative slack on the views. The worst hold at FF is column
0's cluster input ``u_tile4/obs_in[249]`` in shift and capture, +1.8 ps,
where round 1 predicted +9.3 ps. Column 3 came out as predicted (setup
+10.2 ps at SS against 10.1, hold +12.4 ps at FF against 11.7).

Column 0 kept its two RVT cells, yet its tiles' clock pins came out 10.8 ps
later at SS (410.8 against 400.0 ps). Its two cells read 4.5 ps slower and
the root cell 0.8 ps, and the rest is in the clock wires between them: the
route from the guides took every clock wire off and routed it again, so a
column that the choice leaves alone still moves by its wires. Only round 1
chooses the columns, and the cluster input nets are held, so no later round
can take back those 7.5 ps. The views read the end column's cluster inputs
about 7 ps better than flat timing on the earlier layouts, so flat timing
is likely to miss hold at FF there by a few ps, as on run top-route-10.

Round 2 started on that extraction at 14:17 UTC and was stopped a minute
later. Commit 0d8bab7 makes the round after any route of every wire choose
the columns again on its own tables. A scratch round 2 with that change,
run on round 1's result (``ECO_OUTPUT=5_eco_test.odb``), chose::

    chosen: 0 root delay cells added; columns {count flavour}: {3 SL} {7 L} {5 R} {1 L}; predicted worst margin -9.9
    predicted column 0 cluster_in  slow setup     4.7 (margin   -5.3)
    predicted column 0 cluster_in  fast hold      5.1 (margin   -9.9)
    predicted column 3 cluster_in  slow setup    10.2 (margin    0.2)
    predicted column 3 cluster_in  fast hold     12.4 (margin   -2.6)

and went on through its repairs into the incremental route, which had 787
violations after its first pass when the session's end stopped it. Its
prediction is therefore not measured. Column 0's
window at the cluster inputs is 27.8 ps on the views (setup +26.0 ps at SS
and hold +1.8 ps at FF), against the 25 ps of the two aims, but a move of
the column shifts its clock about half as much at FF as at SS, so no
setting meets both. The tile's input margin of 35 ps lengthened the input
paths, and it gives hold at FF about what it takes from setup at SS at the
same pins: the tile's setup at SS fell from 71.2 to 34.9 ps and its largest
cluster-input hold requirement at FF from 82.1 to 64.3 ps, while a clock
move at the top is about half as large at FF as at SS. The scratch trials
of that margin built no top, so they did not show this. The change of 0d8bab7 is an input of the ECO stage, so the stage
starts again from round 1 on the routed database.

What was not run on this layout: rounds 2 and later, the final stage and
the GDS, the top's ``signoff run``, the hand-off views, the own checks
(flat timing, clocks, views, scan shift, cluster ports, channels, SLVT,
four-state) and the netlist simulations on the final netlists.
