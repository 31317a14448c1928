Run tile-route-3: a 75 ps skew allowance at the tile's ports
=============================================================

Commit 3c59c78 (reverted in f0e8214), the tile from synthesis through the
first global route, at 8 threads. Not kept.

Cause
-----

In sign-off of run top-route-7 the end columns' cluster inputs miss hold at
FF by up to 39.3 ps. Each column's worst slack at the top, against the
tile's own worst slack at the same kind of port (tile-route-2's database
and sign-off parasitics, one corner a session, lbist mode), gives how far
the tiles' registers run behind the top's mean::

    ports                  tile alone FF   at the top FF       tiles late by FF   by SS
    cluster inputs, hold        26.3       -39.1 to  -0.2      26.5 to 65.4       49.1 to 70.3
    spine inputs, hold          22.9         0.4 to  18.1       4.8 to 22.5       at most 7.4
    cluster outputs, hold       44.0        54.1 to  89.4      10.1 to 45.4       17.3 to 37.1

The tiles ran late at every kind of port and at both corners.

Change
------

The tile's constraints time every input that a top register or the cluster
drives (``obs_in``, ``map_*``, ``cmd_*``, ``core_rst_n``) with a minimum
input delay of -75 ps (the late offset at FF, 65.4 ps, plus 10 ps), and every
output with a maximum output delay 75 ps above its budget, so that the tile's
own hold repair would absorb the offset behind its pins.

Result
------

The tree step's repair (``flow/scripts/tile_cts.tcl``)::

    tile cts: before repair at slow, setup 69.7 ps, hold -88.4 ps
    tile cts: before repair at fast, setup 164.1 ps, hold -88.7 ps
    [INFO RSZ-0046] Found 3369 endpoints with hold violations.
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.
    tile cts:  slow setup  -101.8 ps, tns  -13985.9 ps, hold    39.2 ps
    tile cts:  fast setup   163.9 ps, tns       0.0 ps, hold     3.5 ps
    tile cts: 26746 instances   (area +13.8% in the hold repair)

The worst path, ``obs_in[318]`` into ``u_compactor/obs[318]``, now runs
through three HB4xp67 delay cells: 150.4 ps at FF and 421.8 ps at SS, so
the cells are 2.8 times slower at SS, where the path then misses setup by
109.5 ps. 499 ``obs_in`` paths missed setup. At global route the flow's
repair took 453 of the delay cells out again for setup (-183.6 ps before)
and put 673 back for hold, and the incremental global route then stopped::

    [ERROR GRT-0232] Routing congestion too high. Check the congestion heatmap in the GUI.

Diagnosis
---------

An allowance at the inputs costs about 2.8 times its FF delay at SS, and
the delay cells come in steps of 40 to 60 ps at FF. The inputs' setup at SS
cannot carry 75 ps. The allowance was reverted, and is tried again at 50 ps
(run tile-route-4), which leaves the end column with the largest offset
(65.4 ps) short of its whole allowance.

Run tile-route-4: the allowance at 50 ps
----------------------------------------

A trial commit with the allowance at 50 ps (not kept on the main line), the
tile from synthesis through views and a full ``signoff run``, in a build
folder of its own::

    tile cts:  slow setup    10.7 ps, hold    44.0 ps   (4,618 hold buffers)
    tile route check:  slow setup   -12.0 ps, hold    42.5 ps; fast hold 15.0 ps; overflow 0
    tile final:  slow setup    -8.3 ps, hold 44.8 ps; fast hold 13.2 ps; cell area 4180.2 um2, 64.7%, 0 markers
    SIGNOFF FAIL lbist_tile (not signed off): 25 passed; failed: slack, electrical, record
      fail setup/lbist/SS: -0.008133 ns, obs_in[412] to u_compactor/obs[412]$_DFF_P_/D; 1 of 12186 endpoints
      fail slew/lbist/SS: 16 pins over; worst u_cpdrv/_2609_/A 0.3271 ns (at most 0.32)

On ``obs_in[412]`` two HB4xp67 cells carry the hold, and the capture
register (on the tile's ungated register tree) clocks 54 ps before the
tile's mean, which the port budget counts from. The next try, 40 ps with
the top's 20% slew and capacitance margins in the tile flow, was committed
on the trial line and started, and stopped unfinished at the session's end.
The tile of record stays tile-route-2 (SIGNOFF PASS).
