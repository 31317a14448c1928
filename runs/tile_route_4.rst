Run tile-route-4: the tile of the present flow
=============================================

Commit d2f2f55 (tile flow of 5fd2b34 and e16d17c, tile RTL unchanged since
tile-route-2). ``make tile-views`` from an empty folder took 52 minutes at 8
threads, and ``signoff run signoff/lbist_tile.toml -j 6 --record`` 9 minutes
after it. This is the tile under run top-route-11.

The flow holds the tile's cluster inputs 35 ps beyond their budget, and its
route-stage repair works with a 20% slew and capacitance margin (*Trial: a
flow-only hold margin on the tile's cluster inputs*). The stage results equal
that trial's scratch build line for line::

    tile final:  slow setup    34.6 ps, tns       0.0 ps, hold    42.4 ps, mean insertion  259.5 ps
    tile final:  fast setup   161.9 ps, tns       0.0 ps, hold    12.1 ps, mean insertion  135.7 ps
    tile final:  instances 25541, taps 772, fill and decap 23092, cell area 4173.4 um2, utilization 64.6%
    tile final: detailed route markers 0

The scan stitch now keeps both stages of every synchronizer off a chain's end
and counts them. The tile has none::

    Scan stitch: 6027 scan flops into 16 chains
    Scan stitch: 0 of them are synchronizer stages (*first_stage *second_stage), kept off the chain ends
    Scan stitch: chain lengths 376 to 377 flops, a spread of 0.27%

Sign-off gave SIGNOFF PASS with 27 checks passed. The record is not compared
on a ``--record`` run, which wrote the new figures into ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - figure
     - tile-route-2
     - tile-route-4
   * - setup slack, SS (lbist)
     - +71.2 ps
     - +34.9 ps
   * - hold slack, FF
     - +12.1 ps
     - +12.1 ps
   * - hold slack, SS
     - +40.2 ps
     - +42.4 ps
   * - cell area
     - 4,074.8 um2
     - 4,173.4 um2
   * - placed cells
     - 24,578
     - 25,541
   * - power (workload)
     - 15.62 mW
     - 15.99 mW
   * - wire length
     - 137,426 um
     - 142,921 um
   * - static IR drop
     - 0.37%
     - 0.35%
   * - die area
     - 6,903.3 um2
     - 6,903.3 um2

The tile's clock check on its views (the one that the top's ECO stage reads
for the spine skew) gives a tree skew of 47.5 ps at SS, and spine-edge
insertion of 234.4 to 248.0 ps at SS and 123.0 to 132.5 ps at FF.

.. image:: images/tile_route_4.png
