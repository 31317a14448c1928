Top clock tree trials
=====================

Run ``top-cts-trial`` is a series of clock-tree runs (``do-cts``, 4 threads,
about 10 minutes each) on a copy of the placed top of ``top-place-1``, made
to find a tree structure before the real top run. Each trial changed
``flow/scripts/top_cts_pre.tcl``, ``flow/scripts/top_cts.tcl`` or
``flow/top/route.mk``. Figures are after the tree with placement parasitics,
before global route.

Trials
------

1. Tile views of the placed tile (no tree, a 1,284 fF clock pin and 105 ps
   of clock-tree path). The builder balanced its macro tree against the
   register tree with over 200 delay buffers in series::

       top cts: before repair at slow, setup -7074.0 ps, tns -9111006.0 ps, hold -2325.5 ps, mean insertion 6984.8 ps

   The top's tree can only be built on views of the routed tile, which
   ``make tile-views`` now writes (a 1.6 fF clock pin and 184 to 237 ps of
   clock-tree path at SS).

2. Routed tile views, with the tiles and SRAMs left to the builder. It put
   the tiles, the SRAMs and the 95 clock gates on one macro tree and delayed
   the register tree to match. Mean register insertion was 642 ps at SS,
   gated registers ran about 160 ps ahead of plain ones at FF, and repair
   stopped at its buffer limit::

       [INFO RSZ-0046] Found 8419 endpoints with hold violations.
       top cts: after repair at fast, setup 27.0 ps, tns 0.0 ps, hold -23.4 ps, mean insertion 345.2 ps

   The worst setup path, -405 ps, ran from ``scan_in[6]`` to a scan input in
   the TAP. Its input delay counts from the registers' mean arrival while the
   crossing bound ignores the capture latency. The functional constraints now
   leave the setup of paths from the scan inputs and into the tiles' scan
   inputs untimed, with the reason in the file.

3. Tiles and SRAMs taken off before the tree and hung on the nearest tree
   buffer after it. The clock gates still formed a macro tree of their own
   (6,334 hold endpoints before repair), and near the strip's ends no tree
   buffer arrives early enough for a tile: tiles 0, 3, 4 and 7 would run 100
   to 180 ps behind the top's registers.

4. One tree for the top's registers and clock gates (``-no_insertion_delay``,
   715 hold endpoints at FF before repair), and a chain of four repeaters
   along the spine from the root to each column of two tiles. Tile pins
   arrived at 380 to 445 ps at SS for a target of 383 ps (the registers'
   mean of 585 ps less the tile's 202 ps)::

       top cts: after repair at slow, setup -0.4 ps, tns -0.4 ps, hold -12.6 ps, mean insertion 586.9 ps
       top cts: after repair at fast, setup 100.0 ps, tns 0.0 ps, hold -6.3 ps, mean insertion 325.0 ps

5. A stage count of its own for each column, and delay cells on the near
   columns to line them up with the far ones. Every tile came later (440 to
   497 ps), and hold after repair fell to -71.5 ps at SS. A tile later than
   the top's registers loses hold on its cluster inputs, whose minimum input
   delay counts from the top's mean arrival, so this was reverted to trial 4.

Result
------

The real run uses trial 4's structure. The far columns' tiles still arrive
about 60 ps after the target, which the tiles' own hold margin on the
cluster inputs has to absorb. Trial 4 was not taken further than the tree.
