Run top-eco-5: the tile columns chosen over every mode, with threshold flavours
==============================================================================

The ECO stage of commit 1666a30 (``make top-final``) on main's build folder,
from run top-route-8's routed database, at 8 threads (85.6 min for the ECO
and the final stage). Kept as the record of the change; run top-eco-6
follows it.

Why the column choice moved
---------------------------

In run top-eco-4 sign-off read the end column's cluster input
``u_tile7/obs_in[774]`` at +3.1 ps of hold at FF in shift and capture, and
flat timing -3.6 ps, while the ECO's own session, in lbist mode with both
corners loaded, had chosen the columns for about +11 ps. Two causes, both
read on the sessions' reports:

* The cluster ports' budgets count from a reference register that differs
  between modes. On top-route-8's routed database, one session a mode and a
  corner gives that input -12.4 ps in lbist and -15.7 ps in shift at FF.
* In a session of the flow's own Liberty, shift mode puts the reference at
  ``u_tap/u_crossing/bus_wdata[6]`` (324.9 ps) where sign-off puts it at
  ``u_sched/g_wide_golden.lower_half[60]`` (340.1 ps): the kit's clock gate
  cells pass no clock with ``scan_en`` at 1 (their ``when`` condition), so
  every register behind a gate drops out of the mean. With the condition
  left out of a run-time copy of the sequential Liberty, as sign-off reads
  it, the session reads -12.1 ps before and +3.1 ps on top-eco-4's final
  database, as sign-off does.

``flow/scripts/top_eco_measure.tcl`` therefore times the columns in ten
sessions (five modes, SS and FF) and round 1 chooses from the worst over
the modes. A column's delay cells may also take LVT or SLVT, a step of
about a third of a BUFx4, and the choice holds the cluster ports to the
hold aim plus the views' spread (23 ps at SS, 10 ps at FF) and gives the
spine ports a repair credit (30 ps at SS, 15 ps at FF).

The run
-------

``top_eco.rpt`` (lbist mode, ps)::

    stage delay fast: root delay cell 24.1, column 0 R 28.8 L 22.3 SL 19.7, column 1 R 20.8 L 17.1 SL 15.6,
                      column 2 R 20.4 L 16.8 SL 15.4, column 3 R 24.8 L 19.9 SL 17.8
    chosen: 0 root delay cells added; columns {count flavour}: {1 R} {4 R} {4 R} {1 SL}; predicted worst margin 1.1
    repaired fast setup    157.4, hold    10.0, hold tns       0.0
    cells added 204, resized 17, moved 0; nets rerouted 447
    detailed route markers 0
    round1  fast setup    162.8, hold    -7.3, hold tns     -14.8
    round 2: 5_eco1.odb to 5_eco.odb
    cells added 44, resized 2, moved 0; nets rerouted 93
    detailed route markers 0
    after   slow setup     10.9, hold    11.0, hold tns       0.0
    after   fast setup    163.0, hold    10.0, hold tns       0.0

Final: 26,917 instances, 4,193.7 um2 of cells. Sign-off
(``signoff run signoff/lbist_top.toml --only slack,electrical -j 6``):
slack 105 of 105, setup +10.9 ps, hold +3.6 ps at worst::

    hold/shift/FF 0.003567 ns (at least 0), u_tap/u_crossing/held_wdata[30]$_DFFE_PP_/QN to u_tap/u_crossing/bus_wdata[30]$_DFFE_PP_/D
    hold/lbist/FF 0.010036 ns (at least 0), u_map_ram2/rd_data[14]$_DFF_P_/QN to u_sched/cycle_length[7]$_SDFFE_PN0P_/SI

electrical is open on the port-buffer ``tool:`` row alone. Flat timing
(``make flat-timing`` on that sign-off's netlists and parasitics) passes 8 of
10 runs; the end column's miss is gone (column 3 at +14.2 ps in the
session), and column 0's input now fails::

    shift    FF   348.9   0.0   -0.6   0   0   FAIL   ...; cluster4_obs_in[774] -> u_tile4/u_compactor/obs[774]$_DFF_P_/D
    lbist    FF   163.0   0.0    2.8   0   0   PASS   ...; cluster4_obs_in[774] -> u_tile4/u_compactor/obs[774]$_DFF_P_/D

Diagnosis
---------

Column 0 kept top-eco-4's choice (one of its two RVT cells out), predicted
at +16.3 ps of hold at FF, and came out at +6.2 ps in the shift session.
The stage delays were the mean over a column's cells, and the first cell
takes the slow edge of the long wire before it: on top-route-8's database
column 0's first cell is 38.9 ps at FF and its second 18.7 ps. Taking the
second out gained 18.6 ps at the tiles' pin (263.4 to 244.8 ps), not the
mean's 28.8 ps. Column 3's SLVT swap, judged at the tile pin, came out
within 2 ps of its prediction (+14.2 against +16.1 ps).

Sign-off's worst hold, the TAP crossing's ``held_wdata`` to ``bus_wdata`` in
shift at FF, is a path that only the test modes time (the test clock muxes
put ``core_clk`` on the ``tck`` tree), and the ECO's repair runs in lbist
mode.

Both are mended in run top-eco-6 (commit c52a3bf): the tables give each
flavour's first-cell and tail-cell delay and the tile pin's arrival, and
round 2 also gives delay buffers to the hold endpoints under the aim in the
other modes, from tables timed on round 1's result.
