Run top-route-8: test clock muxes kept whole, SRAM leaf buffers, registers off inner tree nets
=============================================================================================

Commit 48a1845, from the tree step of run top-route-7 (same synthesis,
floorplan and placement, tile-route-2's views), through detailed routing
and the final stage, at 8 threads. Picture: ``runs/images/top_route_8.png``.

Change
------

``flow/scripts/top_cts_pre.tcl`` and ``flow/scripts/top_cts.tcl``:

- The ``lbist_clock_mux`` cells stay FIRM through ``clock_tree_synthesis``,
  which clones no fixed cell, and the step stops on any copy. On
  top-route-7's tree database the check was seen to fire on
  ``clone_1_u_hclk_mux/mux_cell``.
- Each SRAM takes a BUFx8 of its own beside the chosen leaf buffer. In
  top-route-7 both golden SRAMs (25 fF clock pins) hung on one leaf, whose
  registers saw 86 to 93 ps of clock slew at TT (60 ps allowed).
- A register that the tree builder leaves on an inner tree net moves to the
  nearest leaf (top-route-7: ``u_mbist/log[24]``, 111.3 ps at TT).

The tree step's own lines::

    top cts: u_hclk_mux/mux_cell, u_hclk_mux/select_inverter, u_tck_mux/mux_cell, u_tck_mux/select_inverter held in place through the tree step
    top cts: u_mbist/log\[24\]$_SDFFE_PP0P_ moved from the inner net clknet_5_21_0_core_clk to the leaf clknet_leaf_276_core_clk (arrival 564.0 ps)
    top cts: u_gold_ram0/u_macro on its own buffer beside clkbuf_leaf_110_core_clk (arrival 571.2 ps, 18.2 um away)
    top cts: u_gold_ram1/u_macro on its own buffer beside clkbuf_leaf_112_core_clk (arrival 570.2 ps, 13.6 um away)

No CTS-0041 line for a cloned net appears in the tree step's log.

Global route and detailed route
-------------------------------

::

    top route check: overflow 0
    top route check:  slow setup    23.2 ps, tns       0.0 ps, hold    12.0 ps
    top route check:  fast setup   165.2 ps, tns       0.0 ps, hold     4.6 ps
    [INFO DRT-0199]   Number of violations = 0.

The flow's final report (its own extraction, lbist mode)::

    top final:  slow setup    -5.0 ps, tns      -5.8 ps, hold   -12.9 ps, mean insertion  677.4 ps
    top final:  fast setup   157.4 ps, tns       0.0 ps, hold   -13.5 ps, mean insertion  368.1 ps
    top final:  instances 26674, taps 6996, fill and decap 54110, cell area 4175.6 um2
    top final: detailed route markers 0

Not run on this database
------------------------

``signoff run``, flat timing, the layout checks, ``make scan-defs`` and the
views were not run on top-route-8 before the session's stop, so whether
the clock slew, electrical and chain-definition misses of top-route-7 are
closed is not known, and the sign-off figures in the README and
``signoff/pending`` stay those of top-route-7. The final report's hold
misses (-12.9 ps at SS, -13.5 ps at FF) were not read.
