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

Sign-off on this database
-------------------------

``signoff run signoff/lbist_top.toml -j 10`` ran in full on top-route-8 as
routed (117 min): SIGNOFF FAIL, 23 checks pass; clocks and record fail;
mutants, equiv, rtl, slack and electrical open. Its lines for the items
that did not pass::

    slack setup/lbist/SS: -0.004973 ns (at least 0), u_map_ram3/rd_data[15]$_DFF_P_/QN to u_sched/map_data[15]$_DFF_P_/D; 2 of 21524 endpoints miss
    slack hold/lbist/SS: -0.009913 ns (at least 0), scan_in[13] to u_map_ram3/rd_data[16]$_DFF_P_/SI; 1 of 21654 endpoints miss
    slack hold/lbist/FF: -0.014783 ns (at least 0), scan_in[2] to u_sched/g_table[63].stored[16]$_DFF_P_/SI; 1518 of 21654 endpoints miss, by 5.132 ns in all
    slack hold/shift/FF: -0.018082 ns (at least 0), scan_in[2] to u_sched/g_table[63].stored[16]$_DFF_P_/SI; 2518 of 21671 endpoints miss, by 11.67 ns in all
    electrical slew/lbist/SS: 8 pins over; worst scan_lockup_4_1/Q 0.3533 ns (at most 0.32), u_sched/_14728_/A2 0.3354 ns (at most 0.32)
    clocks pending/slew/*: nothing fails under the pending row lbist_top:clocks:slew/*: remove the row
    record hold_slack_ns: -0.018082, recorded as -0.04131 (within 0.0178)

(mbist and tap read as lbist; capture as shift; TT lies between SS and
FF.) What the tree step's changes closed:

- clock slew at TT: the row of top-route-7 (111.3 ps at ``u_mbist/log``)
  has nothing left under it;
- the cloned hclk mux's 0.6785 ns slew is gone; 8 pins stay over 0.32 ns
  at SS, up to 0.3533 ns (a lockup latch output and scheduler pins);
- hold at the end columns' cluster inputs went from -39.3 ps at FF to
  -12.4 ps (``cluster7_obs_in[774]`` into ``u_tile7``, the fifth worst
  path at FF in lbist mode is ``cluster3_obs_in[774]`` at -12.2 ps); the
  worst hold at FF is now at the scan inputs (-14.8 ps in lbist, -18.1 ps
  in shift);
- setup at SS misses by 5.0 ps on two endpoints, from the map SRAM read
  registers into ``u_sched/map_data``.

The ECO of run top-eco-2 (``runs/top_eco_2.rst``) works on these misses.
