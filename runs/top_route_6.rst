Run top-route-6: tile columns balanced at global route
======================================================

Commits 7a1c88c (tile views) to dfcc4d5 (route stage), from an empty build folder: the tile rebuilt
(tile-route-2's figures again), its views written at the pin buffers' edge,
and the top from synthesis through detailed routing with the RTL changes of
``runs/top_setup_rtl.rst`` and the RVT test clock muxes.

Cause
-----

Run top-route-4 fitted each column's chain at the tree step on placement
estimates. Routed, the tiles' registers ran 43 to 104 ps ahead of the top's
mean at SS and 16 to 66 ps at FF, the inner east column's cluster outputs
missed hold, and the end columns' pins saw up to 186 ps of clock slew
(``runs/top_route_4.rst``). The tile's views had been written at a 150 ps
clock edge to match that slew.

Change
------

- After global route, a new step (``flow/scripts/top_grt_balance.tcl``)
  measures every tile against the top's mean at SS and FF on the global
  route's parasitics, puts a BUFx12 between each column's two pins, and
  gives each column the BUFx4 delay cells that bring its worse corner
  nearest the mean. Where a column arrives late, which no delay cell can
  mend, every sink of the root net but the chains goes behind delay cells
  at the root, and the other columns take cells to meet the later mean. The
  flow's repair then runs on the balanced tree (the flow's own global-route
  step runs with ``SKIP_INCREMENTAL_REPAIR``).
- The tile's views are written at the edge that those pin buffers deliver
  (30 ps at SS, 20 ps at TT, 15 ps at FF). The tile's insertion in its view
  fell from 303.6 to 269.3 ps at SS and from 165.8 to 144.0 ps at FF.
- A setup repair in mbist mode follows (``flow/scripts/top_grt_mbist.tcl``),
  since the flow's repair times lbist mode, where memory BIST's write data
  into the SRAMs' input registers is disabled by case analysis.

Result
------

The tree step, on placement estimates::

    top cts: tile column 0, pin arrival 319.4 ps after 0 delay buffers
    top cts: tile column 1, pin arrival 275.9 ps after 2 delay buffers
    top cts: tile column 2, pin arrival 280.7 ps after 0 delay buffers
    top cts: tile column 3, pin arrival 389.9 ps after 0 delay buffers
    top cts: at slow the registers' mean is 543.5 ps; tile registers against it: u_tile0 +26.7, u_tile1 -14.0, u_tile2 -9.2, u_tile3 +94.1
    top cts: at fast the registers' mean is 297.5 ps; tile registers against it: u_tile0 +43.8, u_tile1 +2.3, u_tile2 +12.9, u_tile3 +84.1

The end columns run behind the top's mean, the east one by 94 ps at SS and
84 ps at FF, because the root buffer stands 344 um from that column and
246 um from the west one. The tree step can only delay a chain.

The first global route with the platform's 25% layer adjustment did not
converge: about 21 gcells at the spine's entry into the centre block (x 290
to 300 um, y 40 to 60 um) overflowed by 1 or 2 tracks, and the router ran
30 rounds for each clock net whose non-default rule it took off, one net at
a time. The run was stopped there. A global route of the same database
with M6 and M7 at 12% (where M7 carried 6% of its tracks) finished with no
overflow, so ``flow/scripts/top_grt_layers.tcl`` now sets that for the route
stages::

    25% everywhere:      M4 10, M5 8, M6 43, M7 1 overflow (62), 24 rules taken off (5 rounds a rule)
    12% on M6 and M7:    0 overflow, 1 rule taken off, 62 s

The balance step then read (``top_grt_balance.rpt``, ps against the top's
mean)::

    as routed     slow mean 588.2 ps; u_tile0 +14.5, u_tile1 -60.6, u_tile2 -67.5, u_tile3 +34.2
    as routed     fast mean 326.3 ps; u_tile0 +35.1, u_tile1 -31.8, u_tile2 -36.7, u_tile3 +32.1
    pin buffers   slow mean 588.2 ps; u_tile0 +59.0, u_tile1 -38.0, u_tile2 -26.1, u_tile3 +92.9
    pin buffers   fast mean 326.3 ps; u_tile0 +51.6, u_tile1 -31.9, u_tile2 -17.4, u_tile3 +65.0
    first round: root delay 3 cells, column cells 1 4 4 0
    first round   slow mean 704.1 ps; u_tile0 -42.3, u_tile1 -37.9, u_tile2 -27.5, u_tile3 -43.0
    first round   fast mean 383.7 ps; u_tile0  +2.6, u_tile1 -28.3, u_tile2 -14.9, u_tile3  -1.3
    second round: column cells 2 5 5 1
    second round  slow mean 704.1 ps; u_tile0  -8.0, u_tile1  -4.2, u_tile2  +6.1, u_tile3 -10.0
    second round  fast mean 383.7 ps; u_tile0 +20.2, u_tile1 -11.0, u_tile2  +2.3, u_tile3 +14.7

(tiles 4 to 7 equal tiles 0 to 3 within 0.6 ps). So the columns now lie
within 10 ps of the mean at SS and within 20 ps at FF, against 43 to 104 ps
and 16 to 66 ps in run top-route-4. The rest is the difference in scaling:
the chains and the pin buffers, fed by long wires, slow less from FF to SS
than the BUFx4 cells that balance them. The pin buffers added 22 to 59 ps
at SS, since a BUFx12 switching off a chain wire's slow edge is slow. The
root delay lifted the top's mean insertion from 588.2 to 704.1 ps at SS.

The first session of the balance step stopped in ``repair_design`` with
EST-0104 (inconsistent parasitics state) after its incremental routes. The
repair now runs in a session of its own (``top_grt_repair.tcl``). The
repairs at global route::

    lbist repair   before  slow setup -120.3, hold -28.7;  fast hold -48.5
                   after   slow setup  +30.3, hold +13.6;  fast hold -14.2 (949 cells)
    mbist setup    before  slow setup  -40.2;  after +30.3 (2 cells)
    capture hold   before  slow hold -7.2, fast hold -36.4;  after +13.6 and +9.9 (138 cells)
    route check    overflow 0; slow setup +30.3, hold +13.6; fast setup +191.4, hold -1.7

The mbist-mode repair found 40.2 ps of setup that the lbist repair cannot
see, as expected from run top-route-4.

Detailed route
--------------

The router started from the route check's database (34,043 instances) and
was still converging when the session ended::

    [INFO DRT-0199]   Number of violations = 12936.
    [INFO DRT-0199]   Number of violations = 2530.
    [INFO DRT-0199]   Number of violations = 1883.
    [INFO DRT-0199]   Number of violations = 364.
    [INFO DRT-0199]   Number of violations = 314.
    [INFO DRT-0199]   Number of violations = 299.
    [INFO DRT-0199]   Number of violations = 224.

Run top-route-4 ended with none. The markers were not read by type or
place. Not run: the final stage, the GDS, the sign-off command, flat timing,
the layout checks, the views and the netlist simulations on this database.

Where the markers lay
---------------------

The router writes its markers every fifth iteration. Counted by
``runs/top_route_6_markers.py`` from its report after the fifth iteration
(``5_route_drc.rpt-5.rpt``, 299 markers)::

    markers 299, unparsed 0
      252 in x 280 to 300 um, y 50 to 60 um
       47 in x 280 to 300 um, y 40 to 50 um
    by kind:  104 end-of-line keep-out, 80 shorts, 57 metal spacing,
              27 cut spacing, 24 end-of-line spacing, 4 cut shorts, 3 rechecks
    by layer: M2 99, M3 63, M4 67, M5 26, M6 13, V2 4, V3 8, V4 18, V5 1

Every marker lies in the last 20 um of the spine channel before the first
SRAM (``u_map_ram0``, from x 299.6 um), the place where the first global
route had overflowed. That SRAM, like the last, stands across the channel and
blocks M1 to M4, so every spine wire of the west half climbs from M4 to M5
and M6 there. Counted by ``runs/top_spine_density.tcl`` (cell area per 20 um
of the 12 um channel, 240 um2 a bin)::

    spine channel     x 220-240  240-260  260-280  280-300 um
    placed              73.9     97.8    104.3     99.8 um2
    table cells           95      159      166      188
    at global route     82.0    120.5    128.0    130.1 um2

The scheduler's table (1,530 registers behind 85 clock gates, 1,615 cells)
had spilled out of the centre block into the channel, 608 of its cells in
the last 80 um, and the repairs at global route added hold buffers beside them (234
HB4xp67 in x 255 to 302 um), which took the last bin to 54% of its area with
about 16 pins per um2 on top of the spine's vias. The cause is placement,
so the next run (top-route-7, ``runs/top_route_7.rst``) keeps global
placement out of the channel's last 24 um at each end.

A second detailed route of the same database, from the same start at the
same thread count, followed the same course and went on (12,936, 2,530,
1,883, 364, 314, 299, 224, 221, 202, 172, 83, 48, 47, 47, 33 after the
fifteenth iteration, about 2 h 45 min). It was stopped there, once run
top-route-7 had routed with no markers, and this database has no GDS or
sign-off run.

Hold endpoints at FF
--------------------

The balanced database before the lbist repair (``5_1_grt_balanced.odb``,
global-route parasitics, lbist constraints) was timed once more for its
hold endpoints (``report_checks -format end``); the largest groups by register bus::

    FF: 455 endpoints miss            SS: 83 endpoints miss
      72  -5.5 ps  u_tile4/obs_in       64 -24.7 ps  u_map_ram0/rd_data
      63  -5.2 ps  u_tile0/obs_in       10 -28.7 ps  u_gold_ram0/wd_q
      59 -22.1 ps  u_sched/g_table       3 -26.4 ps  u_map_ram0/wd_q
      34 -48.5 ps  u_map_ram1/wd_q       3 -13.7 ps  u_map_ram1/wd_q
      34 -33.8 ps  u_map_ram0/wd_q       2 -14.6 ps  u_bcast/centre_map_data
      32 -16.8 ps  u_bcast/return_data   1  -6.4 ps  u_sched/g_table
      23 -47.8 ps  u_gold_ram0/wd_q

The worst are scan paths (SI) between the SRAMs' data registers, whose
capture clock comes through two leaf stages of 69.8 and 63.6 ps at FF
(``clkbuf_5_1_0_core_clk``, fanout 12, and ``clkbuf_leaf_320_core_clk``,
fanout 10), long wires around the SRAMs.

Next
----

- Done in run top-route-7: the markers were read (above), and the cause
  is mended at placement.
- Hold at FF: the endpoints before the repair are read above; the lbist
  repair left -14.2 ps at FF with a total of -6,402.7 ps, which the
  capture-mode repair and the route check read as -1.7 ps.
- Move the root buffer, or the east column's chain head, toward the
  strip's centre, so that no column needs the top's tree held back by
  116 ps at SS. In run top-route-7 the root stood at the centre, and the
  root delay was still needed (``runs/top_route_7.rst``).
