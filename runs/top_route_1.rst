Top clock tree and global route
===============================

Run ``top-route-1`` rebuilt the top from synthesis on the views of the
routed tile (``tile-route-2``) at commit 95d448d (``make top-final``,
4 threads), with the tree structure of ``top-cts-trial`` trial 4.

Clock tree
----------

From ``top_cts.rpt``::

    slow setup     0.0 ps, tns       0.0 ps, hold    17.0 ps, mean register insertion  588.3 ps
    fast setup   142.0 ps, tns       0.0 ps, hold     4.5 ps, mean register insertion  325.2 ps
    tile insertion at slow 198.0 ps

The tiles' pins arrive at 380 to 385 ps (columns 1 and 2) and 437 to 444 ps
(columns 0 and 3) at SS, for a target of 388 ps, so the registers of the end
tiles run about 55 ps behind the top's mean. The SRAMs' clock pins arrive
at 596 to 632 ps. The instance count is 33,634 with the eight tiles and six
SRAMs.

Global route
------------

The run stopped in the router's pin access, before global routing::

    [ERROR DRT-0073] No access point for u_tile0/scan_in[0] (lbist_tile).
    [ERROR DRT-0073] No access point for u_tile4/scan_in[0] (lbist_tile).

Only the two west-end tiles fail, and only on ``scan_in[0]``, the M4 pin at
16.0 um on the tile's west edge, nearest the monitor keep-out. The same pin
of tiles 1 and 5, with the same orientations and the same phase against the
track grid, has access points. Pin access was run again on the clock-tree
database with the top's taps, rails and straps west of the tiles removed,
with via-in-pin from M3 to M5, and with one access point required per pin;
each run failed with the same two lines. The cause is not found yet.

Not run
-------

Detailed routing, GDS, the top's full sign-off run, the top's views, flat
timing, and the top's part of the clock and netlist checks. They stand in
``signoff/pending`` under ``top_route`` and the rows that follow it.

The next steps are to run pin access on the tile alone at the west-end
placement, and to put the tile's scan pins on the top's M4 tracks, which
needs a new tile run.
