Trial: a flow-only hold margin on the tile's cluster inputs
==========================================================

Why
---

At the top, the tiles of the end columns clock later than the cluster
ports' reference register, and the hold of their cluster inputs is what the
ports' budget leaves after the tile's own clock insertion to the capturing
register. The nets from those ports run as plain wires onto the tile pins,
so the top cannot add delay there; only the column clocks move it, and the
same clocks set the hold of the cluster outputs and the spine outputs. On
run top-route-9 and again on run top-route-10 flat timing missed hold at
FF at ``u_tile4/obs_in[774]`` (-5.2 and -5.6 ps in shift and capture). The
tile's own hold repair meets the cluster inputs' budget (input delay 0 ps
at the tile's mean insertion) with its 15 ps margin and leaves the rest.

What was tried
--------------

In a scratch copy of the tile's build on commit 730b265 (the tile of run
top-route-9, whose results up to placement were kept), the tile's
clock tree hook (``flow/scripts/tile_cts.tcl``) set one more constraint
after it reads the tile's constraints, for the flow only::

    set_input_delay {*}$outside -min -35 [get_ports {obs_in[*]}]

so that hold repair, here and at the route stage, holds every cluster input
35 ps beyond the budget. The sign-off constraints, and the views written from
them, are unchanged. Three values were run to the views, each at 8 threads
and the lowest priority beside the top's sign-off. The figure that matters at
the top is the largest hold requirement that the FF view gives any cluster
input (the ``hold_rising`` tables of ``lbist_tile_fast.lib``, largest entry):
the top's port arrival is about the same for every bit, so the pin with the
largest requirement sets the column's cluster-input hold.

=====================  ===========  ===========  ===========  ===========
tile                   as built     -20 ps       -35 ps       -45 ps
=====================  ===========  ===========  ===========  ===========
instances, routed      24,578       24,847       25,529       25,559
utilization, routed    63.1%        63.5%        64.6%        64.6%
SS setup (final)       +71.6 ps     +68.8 ps     +25.2 ps     +7.5 ps
FF hold (final)        +12.1 ps     +11.7 ps     +12.0 ps     +12.6 ps
router markers         0            0            0            0
largest FF hold        82.1 ps      77.2 ps      61.1 ps      49.0 ps
requirement, obs_in    (obs_in[774])
median of the same     68.6 ps      60.8 ps      24.4 ps      21.5 ps
=====================  ===========  ===========  ===========  ===========

At -20 ps the repair reached only the few inputs with the largest
requirement (``obs_in[774]`` fell from 82.1 to 40.3 ps), and the next ones
(``obs_in[374]`` and others near 77 ps) were untouched, so the column
gains about 5 ps. At -35 ps every input is held and the largest requirement
falls by 21 ps. At -45 ps it falls by 33 ps, but the worst setup path of
the tile, ``obs_in[566]`` to ``u_compactor/obs[566]``, then carries two
``HB4xp67`` hold cells of 117 and 182 ps at SS and keeps only 7.5 ps. Its
capturing register is clocked 49 ps before the tile's mean insertion, which
is why the cluster inputs need hold in the first place.

What it means
-------------

A margin of -35 ps gives the end columns about 21 ps more hold at their
cluster inputs at FF for 951 more instances in each tile (the die area and
outline do not change), and keeps 25 ps of setup at SS. The tile's LEF is
unchanged at -20 and -35 ps (compared line by line); a new tile still means
new views, so the top is built again from its floorplan.

Commit 5fd2b34 puts the -35 ps margin into the tile's flow, with the same
text as the scratch build, whose results therefore match the committed
flow's stage inputs.

Sign-off of the -35 ps tile
---------------------------

``signoff run signoff/lbist_tile.toml -j 6`` on that scratch build, at the
lowest priority beside the top's sign-off (the lock check reads N/A there,
since the scratch folder has no locked copy beside it)::

    FAIL  electrical   11 of 13 items passed, 250 s
            fail slew/lbist/FF: 16 pins over; worst u_cpdrv/_3433_/A 0.3303 ns (at most 0.32), u_cpdrv/_3427_/A 0.3302 ns (at most 0.32)
            fail slew/shift/FF: 16 pins over; worst u_cpdrv/_3433_/A 0.3303 ns (at most 0.32), u_cpdrv/_3427_/A 0.3302 ns (at most 0.32)
    PASS  slack        30 of 30 items passed, 252 s
    FAIL  record       15 of 19 items passed, 0 s
            fail cell_area_um2: 4171.8, recorded as 4074.8 (within 81.5)
            fail power_mw: 15.986, recorded as 15.622 (within 0.312)
            fail setup_slack_ns: 0.025718, recorded as 0.071178 (within 0.0178)
            fail wire_length_um: 1.428e+05, recorded as 1.3743e+05 (within 2.75e+03)
    SIGNOFF FAIL lbist_tile (not signed off): 25 passed; failed: electrical, record

The record fails because the layout is new; a ``--record`` run renews it.
The 16 pins over the slew limit are the loads of one net,
``u_cpdrv/net2425``, which a ``BUFx10`` placed by the placement repair
drives to 80 ``AND3x1`` gates; on the tile as built the same net read
0.2855 ns, 11% inside the limit. The global route's ``repair_design`` runs
with no margin in the tile's flow (the top's flow sets 20%).

The same scratch build was then routed again from its clock-tree database
with ``SLEW_MARGIN`` and ``CAP_MARGIN`` of 20 in the tile's route stage
(``flow/tile/route.mk``), as the top's flow sets them::

    Routed tile, lbist constraints, extracted parasitics
      slow setup    34.6 ps, tns       0.0 ps, hold    42.4 ps, mean insertion  259.5 ps
      fast setup   161.9 ps, tns       0.0 ps, hold    12.1 ps, mean insertion  135.7 ps
      instances 25541, taps 772, fill and decap 23092, cell area 4173.4 um2, utilization 64.6%
      detailed route markers 0

The largest FF hold requirement of a cluster input is 64.3 ps there (17.8
ps below the tile as built), and the LEF is unchanged. Its sign-off
(``--out build/signoff/tile-m35b``) passed the electrical check (13 of 13)
and slack (30 of 30); the run gave SIGNOFF FAIL with 26
checks passed, failing only the record, whose figures are the old
layout's (cell area 4,173.4 against 4,074.8 um2, setup 34.9 against 71.2
ps, power and wire length). Commit e16d17c adds these margins to the
tile's route stage.
