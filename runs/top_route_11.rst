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
