Run top-eco-7: the ECO stage again with the corrected root-cell step
====================================================================

Commit 138609b, ``make top-final`` on a copy of run top-route-9's build
folder (its routed database ``5_route_routed.odb`` and the same tile
views), at 8 threads, started at 06:55 UTC on 26 December. Only the ECO
and final stages ran again.

Why
---

Run top-route-9's ECO stage predicted each added root delay cell at the
root cells' mean stage delay. The two it added moved every column by about
a tail cell each, 16 to 24 ps (SS) less than predicted, and left column 0's
cluster inputs at +1.7 ps of hold at FF in sign-off and -5.2 ps in flat
timing (``runs/top_route_9.rst``). Commit 138609b counts an added root cell
at the RVT tail cells' mean.

Column choice
-------------

From the same tables as run top-route-9's round 1 (``top_eco.rpt``)::

    stage delay slow: root delay cell 48.7, added root cell 34.6; ...
    stage delay fast: root delay cell 23.2, added root cell 17.9; ...
    chosen: 1 root delay cells added; columns {count flavour}: {1 L} {6 L} {5 R} {1 L}; predicted worst margin -0.8

Predicted against timed on round 1's extraction, in the views, the worst
mode (ps):

==============================  ===========  =========================
column 0                        predicted    after round 1
==============================  ===========  =========================
cluster inputs, hold at FF      +14.2        +15.2 (shift)
cluster outputs, hold at SS     +31.3        +32.3 (lbist)
==============================  ===========  =========================

Run top-route-9 had predicted +12.8 and +28.5 ps for the same pair and got
+1.7 and +52.7 ps.

Rounds
------

Round 1 added 297 cells, resized 17 and rerouted 590 nets, and left no
endpoint under its hold aim; its route reached 0 markers. On its
extraction, lbist mode::

    round1  slow setup     16.8, hold    -2.8, hold tns      -4.3
    round1  fast setup    183.6, hold    -6.4, hold tns      -6.4

Round 2 added 109 delay and hold buffers and rerouted 209 nets.
Its route reached 0 markers; on the stage's own extraction of ``5_eco.odb``::

    after   slow setup     16.9, hold    20.1, hold tns       0.0
    after   fast setup    184.5, hold     9.9, hold tns       0.0

Final stage (picture ``runs/images/top_eco_7.png``)::

    top final:  slow setup    16.9 ps, tns       0.0 ps, hold    20.1 ps, mean insertion  710.4 ps
    top final:  fast setup   184.5 ps, tns       0.0 ps, hold     9.9 ps, mean insertion  382.9 ps
    top final:  instances 27908, taps 6996, fill and decap 53797, cell area 4282.9 um2
    top final: detailed route markers 0

Sign-off slack
--------------

``signoff run signoff/lbist_top.toml --only parasitics,slack,electrical -j 8``
on the final database (SIGNOFF PARTIAL, as every ``--only`` run is)::

    PASS  parasitics   3 of 3 items passed, 406 s
    OPEN  electrical   30 of 31 items passed, 410 s
    PASS  slack        105 of 105 items passed, 410 s
    figures: period_ns=0.8888 setup_slack_ns=0.016893 hold_slack_ns=0.005802

=========================  ======  ======  ======
sign-off slack (ps)        SS      TT      FF
=========================  ======  ======  ======
setup, lbist/mbist/tap     +16.9   +126.4  +184.5
hold, lbist/mbist/tap      +20.1   +15.4   +9.9
setup, shift and capture   +182.1  +296.4  +340.1
hold, shift and capture    +5.8    +13.6   +8.5
=========================  ======  ======  ======

Hold now meets the +5 ps aim in every mode and corner in sign-off (run
top-route-9: +1.7 ps at FF). The electrical check is open on the
port-buffer item alone, as before.

Flat timing
-----------

``make flat-timing`` with sign-off's netlist and parasitics of this run
passes in all ten mode and corner runs::

    lbist    SS    16.9   0.0   0.8  ...  PASS  ...; u_tile4/u_seq/sig_data[6]$_SDFF_PP0_/QN -> u_bcast/return_data[70]$_DFF_P_/D
    lbist    FF   184.5   0.0   6.0  ...  PASS  ...; u_tile2/u_seq/sig_data[8]$_SDFF_PP0_/QN -> u_bcast/return_data[40]$_DFF_P_/D
    shift    SS   182.0   0.0   0.8  ...  PASS
    shift    FF   340.2   0.0   6.0  ...  PASS

==================================  ============  ==========
flat hold (ps)                      top-route-9   top-eco-7
==================================  ============  ==========
``u_tile4/obs_in[774]``, FF, shift  -5.2          +8.1
``u_tile4/obs_in[774]``, FF, lbist  -2.1          +11.2
worst at SS                         +8.9          +0.8
worst at FF                         -5.2          +6.0
==================================  ============  ==========

The worst hold at SS is now on the paths that the tiles launch into
``u_bcast/return_data``, +0.8 ps, under the +5 ps aim. Round 2 holds those
paths 23 ps above the aim in the views, and the views read paths that a
tile launches up to about 25 ps better than flat timing does at SS (25.4 ps
at the cluster outputs of run top-route-9), so that margin is a few ps
short.

``make tile-input-hold`` fails here as on run top-route-9: at FF the views
read ``u_tile4/obs_in[774]`` at +14.8 ps in shift against +8.1 ps flat, and
every mode has thousands of pins more than 6 ps apart, most of them scan
inputs with hundreds of ps of slack and the tiles' clock pins.

Netlist simulations
-------------------

On this run's final netlist and the rebuilt tile's: ``make scan-sim-top``
shifts all 16 top chains with their defined length and polarity, ``make
handoff-sim`` passes march_tap, short_group, one_group and unknown, and
``make scan-defs`` passes at both levels.

Not run
-------

The full ``signoff run`` of the top (with ``--record``, since
``runs/signoff.csv`` holds run top-eco-6's figures), the hand-off views,
the layout checks and the view check have not run on this layout.
