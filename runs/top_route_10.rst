Run top-route-10: the MBIST_START answer laid out from synthesis
=================================================================

Commit f7f4efe (the scheduler answers an ``MBIST_START`` during a session
with ERROR; the flow of run top-eco-7), ``make top-final`` on main's build
folder at 8 threads, started at 10:47 UTC on 26 December. The tile did not
change and was not rebuilt; its views and sign-off are those of run
top-route-9.

Synthesis to global route
-------------------------

22,078 cells in ``lbist_top`` after synthesis (22,158 on run top-route-9).
The scan swap is unchanged: 5,905 flops to ``SDFHx1``, with the falling-edge
``tdo`` and the two ``DFFASRHQNx1`` of the TAP off the chains. Synthesis and
the floorplan took 3 minutes, placement 9, the tree step 33 and the route
stage's repairs 22.

The tree step and the route check, lbist mode, ps::

    Top after the clock tree and repair
      slow setup     0.0 ps, tns       0.0 ps, hold    10.3 ps, mean register insertion  589.0 ps
      fast setup   154.2 ps, tns       0.0 ps, hold   -20.2 ps, mean register insertion  324.1 ps
    Top after global route
      overflow 0
      slow setup     0.0 ps, tns       0.0 ps, hold    20.7 ps
      fast setup   119.3 ps, tns       0.0 ps, hold     2.6 ps
      instances 34193

The setup figure of 0.0 ps at SS is the lockup latch ``scan_lockup_5_0``,
whose data arrives while it is open and borrows, so the timer gives it a
slack of exactly 0; ``repair_timing`` lists it as its one violating
endpoint and leaves it. On run top-route-9 no latch borrowed. The
register-to-register setup slack was not reported separately.

==========================  ============  ============
route check                 top-route-9   top-route-10
==========================  ============  ============
overflow                    0             0
SS setup / hold (ps)        +14.4 / +13.7 0.0 (latch) / +20.7
FF setup / hold (ps)        +135.0 / +10.0 +119.3 / +2.6
==========================  ============  ============

Detailed routing ran from 11:54 to 12:46 UTC and ended with 0 violations
after six passes.

ECO round 1
-----------

The column choice found no setting that meets every margin::

    chosen: 2 root delay cells added; columns {count flavour}: {2 SL} {8 L} {6 R} {2 L}; predicted worst margin -7.8
    predicted column 0 cluster_out slow hold     22.5 (margin   -5.5)
    predicted column 0 cluster_in  fast hold      9.6 (margin   -5.4)
    predicted column 2 spine_out   fast hold    -11.9 (margin   -1.9)
    predicted column 3 cluster_in  fast hold      8.5 (margin   -6.5)
    predicted column 3 spine_out   fast hold    -17.8 (margin   -7.8)

On run top-route-9 the same choice predicted -0.8. The end columns' window
is narrower here: column 0's cluster input ``u_tile4/obs_in[774]`` starts at
-46.1 ps of hold at FF (-33.6 on top-route-9), while its cluster outputs
hold at +140.9 ps at SS (+125.9), so a later column clock that mends the
outputs' margin costs the inputs about twice as much at FF. Column 3 got
one delay cell at global route (two on top-route-9). Spine outputs can take
delay buffers in round 2, but the cluster port nets are held, so the
cluster inputs keep what the columns give them. After the round's repairs
the session read::

    repaired slow setup      0.0, hold    11.9, hold tns       0.0
    repaired fast setup    112.0, hold     3.9, hold tns       0.0
    left under its hold aim: u_tile7/obs_in[774] (held net)
    left under its hold aim: u_tile3/obs_in[774] (held net)
    left under its hold aim: u_tile4/obs_in[774] (held net)
    cells added 514, resized 33, moved 0; nets rerouted 1040

Its incremental detailed route stopped 24 minutes in, in the second pass::

    [ERROR DRT-1231] Pin u_sched/g_table\[12\].stored\[7\]$_DFF_P_/SE does not have access point
    [ERROR DRT-1231] Pin u_bcast/centre_cmd_arg\[7\]$_DFF_P_/D does not have access point
    Error: top_eco.tcl, 236 eco1: detailed route failed: DRT-1231

Neither net had been touched by the round. The ECO route already had a
retry that takes the wires off such a net and routes again, but it looked
for the pin in the Tcl error message, which holds only the code. Commit
24d010b runs the detailed route under ``tee`` and takes the pins from the
router's log. The ECO stage then ran again from the routed database at
13:39 UTC; the same two pins failed in the first attempt, and the retry
took their nets' wires off and routed again::

    eco1: no access point at u_bcast/centre_cmd_arg\[7\]$_DFF_P_/D, rerouting cmd_arg\[7\]
    eco1: no access point at u_sched/g_table\[12\].stored\[7\]$_DFF_P_/SE, rerouting net4817

The second detailed route in the same session began at 12,688 violations
(2,994 in the first attempt), reached 776 by its fifth pass and then spent
passes 6 to 64 at 776 with no time spent in any of them, so it repaired
nothing::

    [INFO DRT-0199]   Number of violations = 776.
    Error: top_eco.tcl, 236 eco1: detailed route left 776 markers

The markers were spread along the strip (580 metal spacing, 100 cut
spacing, 57 shorts, 39 end-of-line), on clock, supply and signal nets
alike. A detailed route after a failed one in the same session is
therefore not used. The round now writes the nets of the pins without an
access point to a list and fails, and the stage runs the round again from
its input, with those nets' wires taken off together with the ones the
round changes (at most five attempts, while the list grows). The round's
edits repeat exactly at the fixed thread count, so the nets have the same
names in the next attempt.

That second attempt was tried by hand, round 1 alone, with the two nets
listed in advance. Both nets were rerouted, and the route went further than
either earlier attempt::

    [INFO DRT-0199]   Number of violations = 3029.
    [INFO DRT-0199]   Number of violations = 777.
    [INFO DRT-0199]   Number of violations = 762.
    [INFO DRT-0199]   Number of violations = 13.
    [ERROR DRT-1231] Pin u_sched/g_table\[29\].stored\[1\]$_DFF_P_/D does not have access point

A third net then failed in the same way, again a table register of the
scheduler that the round had not touched. The stage would now run the round
a third time with three nets listed. Each attempt of round 1 takes about 45
minutes, so the stage allows five attempts. The trial was stopped there, and
neither round 1 nor round 2 has written its database on this run.

Not run
-------

The ECO stage to its end, the final stage and GDS, sign-off, flat timing,
the hand-off views, the netlist simulations and the layout checks. The
column margins above are the choice's predictions, not measured figures.
