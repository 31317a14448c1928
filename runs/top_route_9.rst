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

Not run
-------

``make signoff`` was stopped as it started the top's sign-off, when this
work landed. The top's ``signoff run``, the hand-off views, the netlist
simulations, flat timing, the view check, ``make tile-input-hold`` and the
layout checks have not run on this layout.
