Run top-route-9: the mended port RTL laid out from synthesis
============================================================

Commit aac7162 (the RTL of d456f5d and aac7162, the flow of run top-eco-6),
``make signoff`` on main's build folder at 8 threads, started at 23:19 UTC
on 25 December. The tile was rebuilt from an empty folder before it in the
same session (``make tile-views``, 50 minutes); its final report equals
run tile-route-2's line for line, and ``signoff run
signoff/lbist_tile.toml -j 6`` gave SIGNOFF PASS with 28 checks in 552 s
beside the top's build.

A first start on d456f5d was stopped in the tree step after 43 minutes,
when the MBIST_START override was narrowed in aac7162; nothing of it is
used.

Synthesis and scan
------------------

22,158 cells in ``lbist_top`` after synthesis, with the tiles as black
boxes. The scan swap leaves, besides the macros and clock gates, one
``DFFLQx4`` (the falling-edge ``tdo``) and two ``DFFASRHQNx1`` (the
``trst_n`` flag and, new, the ``tdo_en`` register, which ``trst_n`` now
clears asynchronously) off the chains::

    Scan swap: 5905 DFFHQNx1_ASAP7_75t_R to SDFHx1_ASAP7_75t_R
    Scan swap: 1 DFFLQx4_ASAP7_75t_R left as they are
    Scan swap: 2 DFFASRHQNx1_ASAP7_75t_R left as they are

Clock tree and global route
---------------------------

The tree step (36 minutes) and the route stage's repairs, lbist mode, ps::

    Top after the clock tree and repair
      slow setup    15.0 ps, tns       0.0 ps, hold    10.1 ps, mean register insertion  589.0 ps
      fast setup   162.6 ps, tns       0.0 ps, hold   -34.7 ps, mean register insertion  323.5 ps
    Lbist-mode repair at global route on the balanced tree
      before  slow setup    -49.0, setup tns    -781.2, hold   -17.8, hold tns     -25.7
      after   slow setup     12.5, setup tns       0.0, hold    14.0, hold tns       0.0
      after   fast setup    133.1, setup tns       0.0, hold     2.8, hold tns       0.0
    Capture-mode hold repair at global route, scan_en free
      after         slow setup    183.4, hold    18.8, hold tns       0.0
      after         fast setup    336.4, hold    10.0, hold tns       0.0
    Top after global route
      overflow 0
      slow setup    14.4 ps, tns       0.0 ps, hold    13.7 ps
      fast setup   135.0 ps, tns       0.0 ps, hold    10.0 ps
      instances 34515

Against run top-route-8 (the RTL before the mend) at the same check:

==========================  ============  ============
route check                 top-route-8   top-route-9
==========================  ============  ============
overflow                    0             0
SS setup / hold (ps)        +23.2 / +12.0 +14.4 / +13.7
FF setup / hold (ps)        +165.2 / +4.6 +135.0 / +10.0
==========================  ============  ============

The check passed, so detailed routing started at 00:31 UTC.

Detailed route
--------------

The router's violations by pass: 10,986, 1,995, 1,431, 78, 8, 3, 3, 0, in
63 minutes at 8 threads (run top-route-7: 10,689, 1,454, 1,027, 37, 7, 7,
0 in 46 minutes).

ECO stage
---------

``make top-eco`` as part of ``top-final`` (``build/top/reports/asap7/lbist_top/base/top_eco.rpt``
and the stage's log, lbist mode, ps)::

    round 1: 5_route_routed.odb to 5_eco1.odb
      before   slow setup     11.1, hold     4.0, hold tns       0.0
      before   fast setup    155.4, hold   -31.5, hold tns  -49358.7
    top eco clock: 0 root cells, columns {0 R} {5 SL} {6 SL} {0 R}, predicted worst margin -13.1 ps
    top eco clock: 1 root cells, columns {1 R} {5 R} {7 L} {1 R}, predicted worst margin -6.4 ps
    top eco clock: 2 root cells, columns {2 R} {8 L} {7 R} {3 L}, predicted worst margin -2.2 ps
    top eco clock: 3 root cells, columns {3 R} {8 R} {8 R} {4 R}, predicted worst margin -11.5 ps
      chosen: 2 root delay cells added; columns {count flavour}: {2 R} {8 L} {7 R} {3 L}; predicted worst margin -2.2
      repaired slow setup     11.1, hold    16.4, hold tns       0.0
      repaired fast setup    187.7, hold    -3.3, hold tns     -31.2
      left under its hold aim: u_tile4/obs_in[774] (held net)
      cells added 269, resized 17, moved 0; nets rerouted 538
      detailed route markers 0
      round1  slow setup     16.5, hold    13.7, hold tns       0.0
      round1  fast setup    184.4, hold    -7.0, hold tns      -7.0
    round 2: 5_eco1.odb to 5_eco.odb
      repaired fast setup    184.4, hold     2.7, hold tns       0.0
      buffered slow setup     16.5, hold    21.9, hold tns       0.0
      cells added 70, resized 0, moved 0; nets rerouted 126

Round 1's router passes: 2,077, 773, 734, 10, 1, 0. Round 1 left 413
endpoints under the hold aim of +5 ps, the worst at the end columns'
cluster inputs ``u_tile0/obs_in`` and ``u_tile4/obs_in`` (bits 764 to 809
and 382), whose nets the stage holds. Round 2's hold repair stopped at
+2.7 ps at FF, at ``u_tile4/obs_in[774]`` (RSZ-0064), so the end column
stays about 2 ps short of the aim on the ECO's own extraction, where run
top-eco-6 ended at +9.9 ps. The column choice predicted -2.2 ps for the
best of the four root-cell counts. The step is the column's delay cells;
this layout's end column wants a finer one than a whole cell.

Round 2's router passes: 402, 275, 270, 8, 1, 1, 0. After the ECO, on the
stage's own extraction of ``5_eco.odb``::

      after   slow setup     16.4, hold    21.5, hold tns       0.0
      after   fast setup    185.1, hold     2.8, hold tns       0.0

Setup and hold are met in lbist mode at SS and FF on the ECO's extraction,
with FF hold 2.2 ps under the +5 ps aim at the end columns' cluster
inputs. These are the stage's own figures, one extraction and lbist mode
only, and not sign-off's.

Final stage
-----------

The final stage (fill, GDS and the flow's final report) finished at 03:31
UTC on 26 December. Picture: ``runs/images/top_route_9.png``::

    top final:  slow setup    16.4 ps, tns       0.0 ps, hold    21.5 ps, mean insertion  746.4 ps
    top final:  fast setup   185.1 ps, tns       0.0 ps, hold     2.8 ps, mean insertion  401.0 ps
    top final:  instances 27844, taps 6996, fill and decap 53762, cell area 4278.4 um2
    top final: detailed route markers 0

Sign-off
--------

``make signoff`` was started again on the same folder and commit at 04:04
UTC on 26 December. Every stage up to the GDS was kept, the tile's
sign-off ran again (SIGNOFF PASS, 28 checks, 555 s), and ``signoff run
signoff/lbist_top.toml -j 8`` took 9,581 s::

    PASS  slack        105 of 105 items passed, 717 s
    OPEN  electrical   30 of 31 items passed, 716 s
    OPEN  mutants      1 of 2 items passed, 2704 s
    PASS  clocks       34 of 34 items passed, 9528 s
    FAIL  record       18 of 19 items passed, 0 s
            fail excepted_endpoints: 1812, recorded as 1790 (within 0.02)
    SIGNOFF FAIL lbist_top (not signed off): 27 passed; failed: record; open: mutants, electrical

Setup and hold are met in every mode at SS, TT and FF (ps):

=========================  ======  ======  ======
sign-off slack             SS      TT      FF
=========================  ======  ======  ======
setup, lbist/mbist/tap     +16.4   +128.6  +185.1
hold, lbist/mbist/tap      +21.5   +16.1   +4.8
setup, shift and capture   +172.3  +268.5  +321.2
hold, shift and capture    +9.8    +15.9   +1.7
=========================  ======  ======  ======

The worst hold, +1.7 ps at FF in shift and capture, is at the end column's
cluster input ``u_tile4/obs_in[774]``, below the +5 ps aim (run top-eco-6:
+5.2 ps). The record's one failure is the count of endpoints under
exceptions, 1,812 on the mended RTL against 1,790 recorded on run
top-eco-6, which the command compares exactly. A run of ``--only
exceptions --record`` to renew it was stopped after 70 minutes in the
timing audits, since the ECO of run top-eco-7 will move the recorded
figures again; the record is to be renewed by the full run on the final
layout. Everything else that the command records lies within its bars of
run top-eco-6's figures. The port-buffer item was tried again with
signoff 1.6d and still takes no tile pin as a buffer, so its ``tool:`` row
stands. The mutation check gave the same five survivors.

Beside and after it:

==========================  ======================================================  ======
step                        result                                                  time
==========================  ======================================================  ======
``handoff``                 passed, scan definitions of both levels                 1,042 s
``scan-sim-tile``           16 of 16 chains                                         47 s
``scan-sim-top``            16 of 16 chains                                         336 s
``scan-defs``               passed at both levels                                   8 s
``handoff-sim``             march_tap, short_group, one_group, unknown pass         502 s
``xcheck``                  7,029 samples, no control output unknown                9 s
``layout-checks``           passed; SLVT share 13.3% of 27,844 cells at the top;    \-
                            13,320 of 13,320 cluster ports on one tile pin each
``view-check``              both levels at SS, TT and FF within 2 ps                266 s
``flat-timing``             **failed** hold at FF in every mode (below)             \-
==========================  ======================================================  ======

Flat timing and the end column
------------------------------

Flat timing (``make flat-timing``, both netlists and their parasitics in
one session) met setup everywhere and hold at SS (+8.9 ps), and missed hold
at FF at the end column's cluster inputs::

    lbist    FF   185.1   0.0   -2.1   ...  FAIL  ...; cluster4_obs_in[774] -> u_tile4/u_compactor/obs[774]$_DFF_P_/D
    shift    FF   321.3   0.0   -5.2   ...  FAIL  ...; cluster4_obs_in[774] -> u_tile4/u_compactor/obs[774]$_DFF_P_/D

In shift and capture 100 inputs of ``u_tile0`` and ``u_tile4`` are under 0
(-123.8 ps in total), all ``obs_in`` bits. ``make tile-input-hold`` ran
on a routed top for the first time and failed too: the top timed on the
tiles' views reads these inputs 6.7 to 7.0 ps better than flat timing at
FF (+1.8 against -5.2 ps at ``u_tile4/obs_in[774]`` in shift), just over
its 6 ps bound, and differs by up to 62 ps on scan inputs that have over
500 ps of hold slack. So sign-off's +1.7 ps is about 7 ps optimistic at the
end column. Its fault run failed as it must.

The cause is the ECO's column choice. Column 0 (``u_tile0`` and
``u_tile4``) sits between its cluster inputs' hold at FF, which wants the
tiles clocked earlier, and its cluster outputs' hold at SS, which wants them
later. The choice predicted +12.8 ps at the inputs in the views and +28.5 ps
at the outputs, and the route gave +1.7 and +52.7 ps: the tiles clocked
about 24 ps (SS) and 11 ps (FF) later than predicted. All four columns
moved less than predicted by about the same amount (16 to 24 ps at SS, 7 to
11 ps at FF), and column 0 changed nothing but the two added root delay
cells. The choice counted each added root cell at the root cells' mean
stage delay (48.7 ps at SS, 23.2 ps at FF). An added cell goes after the
last one, which then drives only the new cell's input, so each added about a
tail cell's delay: column 0 moved 73.3 ps at SS and 35.5 ps at FF for the
two, against 97.4 and 46.4 predicted and 69.2 and 35.7 ps at the RVT tail
cells' mean. The window itself is open in flat timing: the cluster outputs
of column 0 keep +33.1 ps of hold at SS and +37.5 ps at FF.

Commit 138609b counts an added root cell at the RVT tail cells' mean. On
this run's round 1 tables the choice is then one root cell and columns
{1 L} {6 L} {5 R} {1 L}, with column 0 predicted at +14.2 ps at its inputs
(FF) and +31.3 ps at its outputs (SS) in the views, worst margin -0.8 ps.
It is laid out as run top-eco-7.
