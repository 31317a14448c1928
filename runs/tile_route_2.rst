Tile power grid and hold margin
===============================

Run ``tile-route-2`` rebuilt the tile from its floorplan at commit 9540f63
(``make tile-views``, 8 threads, 41 minutes) with two changes that
``tile-route-1`` called for.

Cause
-----

Sign-off of ``tile-route-1`` failed IR alone, at 0.82% (VDD) and 0.73% (VSS)
against the tile's 0.4% share. The drop read from ``ir/VDD.voltage.csv`` by
the position of each rail pin between the M5 straps was 0.54% at the strap
columns themselves and 0.82% midway between them, so the M2 to M5 via stacks
carried about two thirds of it and the rails the rest. With a strap every
10.8 um each stack fed 5.4 um of rail on either side.

Hold at FF ended at +2.6 ps, and flat timing across the hierarchy reads a
block's hold some picoseconds worse than the block alone.

Fix
---

* The M5 straps now stand 5.4 um apart (``flow/scripts/tile_pdn.tcl``), so
  each stack feeds half as much rail and a rail reaches a strap within
  2.7 um. The cluster edge kept 1,711 pin slots for its 1,665 pins, so the
  pin script's spare M3 slots were not needed.
* ``HOLD_SLACK_MARGIN`` went from 5 to 15 ps (``flow/tile/cts.mk``).

Result
------

Global route had no overflow, and detailed route ended with no marker after
29 minutes. From ``tile_final.rpt``::

    slow setup    71.6 ps, tns       0.0 ps, hold    40.2 ps, mean insertion  259.3 ps
    fast setup   165.2 ps, tns       0.0 ps, hold    12.1 ps, mean insertion  135.7 ps
    instances 24578, taps 772, fill and decap 23916, cell area 4074.8 um2, utilization 63.1%
    detailed route markers 0

``signoff run signoff/lbist_tile.toml --record`` (6 threads) then gave::

    PASS  ir           2 of 2 items passed, 392 s
    SIGNOFF PASS lbist_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - tile-route-1
     - tile-route-2
   * - IR drop VDD / VSS
     - 0.82% / 0.73%
     - 0.37% / 0.33%
   * - setup at SS (sign-off)
     - +44.9 ps
     - +71.2 ps
   * - hold at FF (sign-off)
     - +2.6 ps
     - +12.1 ps
   * - cell area
     - 3,942 um2
     - 4,075 um2
   * - placed instances
     - 23,266
     - 24,578
   * - power, workload at TT
     - 15.43 mW
     - 15.62 mW
   * - port skew at SS (limit 44.4 ps)
     - 40.2 ps
     - 24.5 ps

The 1,312 more instances are mostly hold cells for the larger margin. The
views for the top (``build/tile/views``) were written from this database,
one corner per session.

The clock arrivals quoted in the record of ``tile-route-1`` were read from
the flow's SPEF loaded onto the database, which leaves the gated branches
unannotated. Read from the netlist with the sign-off SPEF, that tile's
register arrivals at SS spread from 256 to 282 ps (mean 269 ps).

.. image:: images/tile_routed.png
   :width: 100%
