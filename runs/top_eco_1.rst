Run top-eco-1: tile clock balance on the routed top
===================================================

Script: ``flow/scripts/top_eco_balance.tcl`` as first committed (ed3cb3d).
Database: run top-route-4's ``5_route.odb`` with its extracted parasitics,
in a copy. Stopped in detailed route. Not kept.

Cause
-----

On the routed top-route-4 database the tiles' registers lie 42.7 to
104.4 ps ahead of the top's mean at SS and 15.9 to 66.1 ps at FF
(``runs/top_route_4.rst``, Clock balance after routing), because the tree
step fits the chains on placement estimates. The inner east column's
cluster outputs miss hold in sign-off, and the end columns' pins see
117 ps of clock slew at FF.

Change
------

A scripted stage on the routed database measures each tile's offset at SS
and FF from the extracted parasitics, puts a BUFx12 between each column's
two pins, and in front of it the number of BUFx4 delay cells (about 33 ps at
SS and 17 ps at FF each) that brings the worse corner nearest the mean. Only
the new cells are legalized (the rest held LOCKED), the touched nets'
wires are destroyed, and the nets are routed incrementally::

    top eco: before at slow, ... u_tile0 -68.6, u_tile1 -65.4, u_tile2 -104.4, u_tile3 -42.8
    top eco: before at fast, ... u_tile0 -34.4, u_tile1 -44.9, u_tile2 -66.1, u_tile3 -15.9
    top eco: column 0 (tile_clock_net_0_2): 1 delay cells and a pin buffer
    top eco: column 1 (tile_clock_net_1_1): 1 delay cells and a pin buffer
    top eco: column 2 (tile_clock_net_2_1): 3 delay cells and a pin buffer
    top eco: column 3 (tile_clock_net_3_3): 1 delay cells and a pin buffer

Result
------

Detailed route worked on the whole top (about 18 GB), not only the touched
nets::

    [INFO DRT-0199]   Number of violations = 756.
    [INFO DRT-0199]   Number of violations = 699.
    [ERROR DRT-1231] Pin u_ahb/phase_word\[12\]$_DFFE_PP_/SI does not have access point

It stopped 40 minutes in, on a pin of a net that the stage did not touch,
the failure that the sign-off tool's notes describe for ECOs on a routed
block.

Next
----

Catch DRT-1231, destroy the wires of the nets it names as well, and route
again. Then write the result as the stage's own database, run the final
report, sign-off and flat timing from it, and compare with top-route-4
before the stage joins ``make signoff``. Not run: everything after the
detailed route.
