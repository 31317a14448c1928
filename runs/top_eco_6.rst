Run top-eco-6: column steps from the tail cells, and hold in the test modes
=========================================================================

The ECO stage of commit c52a3bf (``make top-final``) on main's build folder,
from run top-route-8's routed database, at 8 threads (94.0 min for the ECO
and the final stage); then ``signoff run signoff/lbist_top.toml -j 7
--record`` in full, ``make flat-timing`` and ``make layout-checks``. The
causes that this run mends are read in ``runs/top_eco_5.rst``.

The stage's run
---------------

``build/top/reports/asap7/lbist_top/base/top_eco.rpt`` (lbist mode, ps;
the column timing lines and the delay-buffer lines left out)::

    stage delay fast: root delay cell 24.1; columns, first and tail cell, 0 R 38.9/18.7 L 28.7/16.1 SL 24.0/15.2,
                      1 R 35.2/17.1 L 26.5/14.8 SL 22.5/13.9, 2 R 36.5/17.1 L 27.3/14.8 SL 23.0/13.8, 3 R 31.7/18.0 L 24.5/15.5 SL 21.1/14.6
    chosen: 0 root delay cells added; columns {count flavour}: {1 L} {3 R} {4 R} {1 SL}; predicted worst margin -2.2
    repaired fast setup    157.4, hold    10.0, hold tns       0.0
    cells added 238, resized 18, moved 0; nets rerouted 511
    detailed route markers 0
    round1  slow setup      6.6, hold    10.8, hold tns       0.0
    round1  fast setup    162.9, hold    -7.5, hold tns     -15.4
    round 2: 5_eco1.odb to 5_eco.odb
    under its hold aim in another mode: u_tap/u_crossing/bus_wdata[30]$_DFFE_PP_/D (fast hold 3.7, aim 5.0)
    (40 more, of which 36 tile-launched paths into u_bcast/return_data under their margin)
    cells added 77, resized 3, moved 0; nets rerouted 161
    detailed route markers 0
    after   slow setup     14.4, hold    11.5, hold tns       0.0
    after   fast setup    163.0, hold     9.9, hold tns       0.0

The router's violations by pass: round 1 2,086, 728, 704, 3, 0 (38 min);
round 2 448, 307, 291, 1, 0. Final: 26,983 instances, 4,198.5 um2 of cells,
0 router markers.

The columns' cluster inputs, timed on the final database in one session a
mode and corner (``top_eco_measure.tcl``), worst hold at FF, ps:

=======  ========  =========  ===========================
column   choice    predicted  shift, FF (lbist, FF)
=======  ========  =========  ===========================
0        1 LVT     +16.7      +17.3 (+21.4)
1        3 RVT     +31.5      +33.1 (+37.2)
2        4 RVT     +26.3      +28.6 (+32.7)
3        1 SLVT    +12.8      +14.2 (+18.2)
=======  ========  =========  ===========================

The predictions now fall within 2.3 ps of the result at FF (run top-eco-5:
column 0 predicted +16.3, came out +6.2).

Sign-off
--------

``signoff run signoff/lbist_top.toml -j 7 --record`` (110.6 min)::

    PASS  slack        105 of 105 items passed, 479 s
    OPEN  electrical   30 of 31 items passed, 478 s   (port_buffers, the tool: row)
    OPEN  mutants      1 of 2 items passed, 2884 s    (25 of 30, the pending row)
    PASS  equiv        6 of 6 items passed, 248 s
    PASS  rtl          6 of 6 items passed, 1012 s
    PASS  clocks       34 of 34 items passed, 6589 s
    SIGNOFF OPEN lbist_top (not signed off): 27 passed; open: mutants, electrical;
      not applicable: frozen, antenna, rebuilt, faults, record

Figures: setup +14.4 ps at SS (+112.2 ps TT, +163.0 ps FF), hold +12.1 ps
(SS), +13.1 ps (TT), +9.9 ps (FF) in lbist, mbist and tap; in shift and
capture +10.5 ps (SS), +9.7 ps (TT) and +5.2 ps (FF), the TAP crossing
``held_wdata[22]`` to ``bus_wdata[22]``. The hold aim of +5 ps is met in
every mode and corner.

Flat timing
-----------

``make flat-timing`` on this run's sign-off netlists and parasitics::

    mode     corner   setup_ps setup_tns_ps    hold_ps  unannotated  sdc_warnings  result
    lbist    SS           14.4          0.0        2.2            0             0    PASS
    lbist    FF          163.0          0.0        6.6            0             0    PASS
    mbist    SS           14.4          0.0        2.2            0             0    PASS
    mbist    FF          163.0          0.0        6.6            0             0    PASS
    tap      SS           14.4          0.0        2.2            0             0    PASS
    tap      FF          163.0          0.0        6.6            0             0    PASS
    shift    SS          200.2          0.0        2.2            0             0    PASS
    shift    FF          348.8          0.0        5.2            0             0    PASS
    capture  SS          200.2          0.0        2.2            0             0    PASS
    capture  FF          348.8          0.0        5.2            0             0    PASS
    flat-timing: PASS in every mode at SS and FF

The worst hold at SS is the tile-launched path
``u_tile0/u_seq/sig_data[11]`` to ``u_bcast/return_data[11]`` (+2.2 ps),
which round 2 held to +28.0 ps on the views: there the tile's spread is
about 26 ps at SS, more than the 23 ps margin. At FF the worst is the TAP
crossing in shift and capture (+5.2 ps), which round 2 buffered from the
mode tables. The hold aim of +5 ps is met at FF and missed at SS in flat
timing, on that tile-launched path.

``make layout-checks``: all pass (top SLVT 16.5% of 26,983 cells; spine-edge
skew 36.1 to 60.1 ps at SS and 17.4 to 28.9 ps at FF, at most 150.8 ps;
13,320 of 13,320 cluster ports).

.. image:: images/top_eco_6.png
   :alt: run top-eco-6, the routed strip top
