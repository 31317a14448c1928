Run top-route-6: tile columns balanced at global route
======================================================

Commit 7a1c88c to d0c0000, from an empty build folder: the tile rebuilt
(tile-route-2's figures again), its views written at the pin buffers' edge,
and the top from synthesis to GDS with the RTL changes of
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

The end columns run behind the top's mean, the east one by 94 ps at SS,
because the root buffer stands 344 um from that column and 246 um from the
west one, and the chains' wires scale by about 0.9 from SS to FF, where the
top's tree scales by 0.55.
