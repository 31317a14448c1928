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
