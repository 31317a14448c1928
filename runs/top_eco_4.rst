Run top-eco-4: the ECO stage in two rounds, and the views' hold spread
=====================================================================

The ECO stage of commit 7543e2f (``make top-eco``) on main's build folder,
from run top-route-8's routed database, at 8 threads; then ``make
top-final`` and sign-off. Diagnostics were read on run top-eco-2's sign-off
netlists and parasitics (``build/signoff``) and on run top-eco-3's copy.

Why top-eco-3 lost hold at FF
-----------------------------

Run top-eco-3 put ``repair_design`` ahead of the timing repair. Three hold
paths at FF that the session read at +7.1 ps came out at -7.4 ps once
routed. The worst one, timed on the database before and after the ECO with
its own extraction (FF, lbist mode)::

    before:  u_sched/place4131/Y (BUFx6f)  fanout 21, 42.1 fF, 16.6 ps;  u_sched/_15917_/Y (AND4x1) 45.9 ps;  slack +21.8
    after:   u_sched/place4131/Y (BUFx6f)  fanout  4, 10.6 fF, 15.4 ps;  u_sched/_15917_/Y (AND4x1) 18.0 ps;  slack  -7.4

The capture register clocks 82 ps after the launching one (411.0 against
328.7 ps) in both. ``repair_design`` split the 21-load net of
``place4131``, and the session kept the split net's old parasitics (those
of the whole 21-load wire) until the route, so it still saw the slow edge
at the AND4 and judged the path by it. Once routed, the AND4 was 27.9 ps
faster. The fix is a second round on the routed result's own extraction
(``ECO_ROUND=2`` in ``flow/scripts/top_eco.tcl``), which repairs setup and
hold again on true wires, and routes only when something lies under its
aims.

The views' hold spread
----------------------

The tiles' Liberty views carry one delay per arc, the late one. Flat
timing of run top-eco-2 (with the port reference of the next section)
failed hold at SS from ``u_tile7/u_seq/sig_data[12]`` into
``u_bcast/return_data[124]`` at -10.1 ps, where sign-off reads +11.8 ps
for the same endpoint. All 128 endpoints ``u_bcast/return_data[*]/D`` were
timed with the top's SPEF both flat (with the tile's netlist and SPEF in
each copy) and on the tile's views, at SS and FF, in lbist mode:

=======  ================================  ======================
corner   views minus flat, hold slack      worst flat hold slack
=======  ================================  ======================
SS       18.1 to 22.4 ps (median 19.5)     -10.1 ps (return_data[124])
FF       7.0 to 9.7 ps (median 8.7)        +2.3 ps (return_data[92])
=======  ================================  ======================

The tile alone, timed with sign-off's tile netlist and SPEF at SS with no
derate and a 30 ps clock edge, gives ``sig_data[12]`` an early arrival of
339.0 ps (falling) and a late one of 363.3 ps (rising); the view's arc reads
about 358 ps falling and 362 ps rising at that load. A view written with
the derates set to 1 came out byte for byte the same, so the derates are
not the cause; the single table is. *Integration*, section Timing views,
already names this spread (up to 21.3 ps at SS at the tile's ``cp_out``).

Round 2 therefore holds every hold path that a tile launches to the hold aim
(+5 ps) plus 23 ps at SS and 10 ps at FF, the largest spread rounded up, by
delay buffers at the endpoints where setup allows. The same spread lies on
the paths into the tiles' inputs, which the top cannot mend (the cluster
ports' nets are held, and the paths end inside the tile).

Flat timing's port reference
----------------------------

Flat timing read the top's constraints with the tiles' registers visible,
so the helper that the constraints call for the port budgets' reference
took its mean over every register of the strip and named a register in
``u_tile1`` (590.2 ps at SS, against 632.0 ps for sign-off's register in
the top). ``scripts/port_reference.tcl`` now finds the reference on the top
with the tiles as black boxes, as sign-off reads them, and flat timing reads
copies of the constraints whose port file asks ``port_reference`` in place
of ``at_mean_arrival``. On run top-eco-2's netlists the reference registers
equal sign-off's own (its ``reference`` rows): in lbist mode at SS
``u_sched/g_wide_golden.lower_half[39]`` for ``core_clk``,
``u_ahb/state[5]`` for ``hclk`` and ``u_tap/state_q[0]`` for ``tck``; in
shift mode at FF ``u_map_ram1/wd_q[80]``.

That last one matched only after a second change. With the kit's own
sequential Liberty, the clock gates' clock arcs carry a ``when`` condition,
and with ``scan_en`` held at 1 (shift and capture) OpenSTA passes no clock
through them: every register behind a clock gate had no clock in those
modes, flat timing did not time them, and the reference went to another
register (``u_tap/u_crossing/u_reset_ack_sync/gen_bit[0].second_stage``).
Flat timing now reads the sequential cells from sign-off's copies beside
the top's results, whose clock gates have no ``when``. Flat timing's shift
and capture results before this commit left those registers out; this is a
weakness of the earlier runs' figures.

On run top-eco-2, with both changes, the scan-input misses of the old
reference are gone (lbist at SS: -29.1 ps before), and the two misses left
are those of the views' spread::

    lbist  SS  hold -10.1 ps  u_tile7/u_seq/sig_data[12] -> u_bcast/return_data[124]
    shift  FF  hold  -3.6 ps  cluster7_obs_in[774] -> u_tile7/u_compactor/obs[774]

``make flat-timing-fault`` fails all three of its faults, the new one being
a port reference session that fails::

    FAIL: u_tile5 has 23351 nets without parasitics
    FAIL: setup slack -10225.5 ps in mode lbist at SS, from u_tile3/u_seq/run$_SDFFE_PN0P_/QN to u_tile3/u_cpdrv/cp_out[49]$_SDFF_PN0_/D
    FAIL: the port reference session failed (log .../fault/reference/port_reference.log)
    flat-timing-fault: the check failed all three faults, as it must

The stage's run
---------------

``build/top/reports/asap7/lbist_top/base/top_eco.rpt`` (lbist mode, ps;
the 32 lines of column timing left out)::

    round 1: 5_route_routed.odb to 5_eco1.odb
      before   slow setup     -5.0, hold   -12.9, hold tns     -14.2
      before   fast setup    157.4, hold   -13.5, hold tns   -3493.2
      stage delay slow: root delay cell 52.3, column delay cell 41.9
      stage delay fast: root delay cell 24.1, column delay cell 22.2
      chosen: 0 root delay cells added, column delay cells changed by -1 -1 -1 -1, predicted worst -0.8
      design   slow setup     -5.0, hold   -12.9, hold tns     -14.2
      repaired slow setup     11.7, hold    11.1, hold tns       0.0
      repaired fast setup    157.4, hold     7.1, hold tns       0.0
      cells added 175, resized 16, moved 0; nets rerouted 389
      detailed route markers 0
      round1  slow setup      6.8, hold    10.9, hold tns       0.0
      round1  fast setup    163.0, hold    -7.4, hold tns     -15.3
    round 2: 5_eco1.odb to 5_eco.odb
      tile-launched hold margin: 23 ps at SS, 10 ps at FF
      repaired slow setup     11.3, hold    10.9, hold tns       0.0
      repaired fast setup    163.0, hold     7.5, hold tns       0.0
      pass 1: delay buffer at u_bcast/return_data[124]$_DFF_P_/D (slow hold 11.6, held to 28.0; setup 652.8)
      (10 more at u_bcast/return_data[*], slow hold 20.4 to 28.0)
      cells added 24, resized 2, moved 0; nets rerouted 53
      detailed route markers 0
      after   slow setup     11.3, hold    11.3, hold tns       0.0
      after   fast setup    163.1, hold     7.6, hold tns       0.0

Round 1 repeated run top-eco-3 exactly (the same edits, and the router's
1,974, 709, 687, 3 and 0 violations in passes 0 to 4, 34 min), with the
same three hold misses at FF once extracted. Its slew repair found 49 slew
violations with the flow's 20% margin, resized 13 cells and inserted 39
buffers, and the hold repair inserted 136 hold buffers (``top_eco1.log``:
RSZ-0034, RSZ-0039, RSZ-0038, RSZ-0032). Round 2 mended
the three misses with 13 hold buffers and added 11 delay buffers on the
tile-launched paths into ``u_bcast/return_data``; the router took 414,
294, 289 and 0 violations in passes 0 to 3 (30 min). At the session's
single-corner extraction no path into ``return_data`` fell under the FF
margin. The final stage (``make top-final``, 8 min): 26,869 instances,
4,190.2 um2 of cells, setup +11.3 ps and hold +11.3 ps at SS, hold +7.6 ps
at FF (lbist mode, extracted parasitics), 0 router markers.

.. image:: images/top_eco_4.png
   :alt: run top-eco-4, the routed strip top

The tile's build folder
-----------------------

The tile's build folder on this machine held the stages of trial
tile-route-3 with tile-route-2's final database and views put back by hand,
so ``make tile-views`` would have rebuilt the tile. The tile was rebuilt
from an empty folder at commit e4ac0e1 (``make tile-views`` with its own
work folder, 8 threads) and compared with tile-route-2's views: the three
Liberty views, the LEF and both netlists are equal byte for byte, and the
GDS differs only in the 816 bytes of its structures' dates (same size,
30,947,468 bytes). The rebuilt folder replaced the old one; ``make
tile-views`` now keeps every stage (``inputs unchanged``). The tile's
database hash in the views' record changed with the dates, so the tile's
sign-off was run again on it.

The stamp
---------

Round 1 ran from the script as it stood when the make started; its edits
and route are those of run top-eco-3 (175 cells added, 16 resized, 389 nets
rerouted; 1,974, 709, 687, 3 and 0 violations), and its fallback inserted
nothing. The round-2 code was then changed while round 1 routed (the
tile-launched margin, and the 3 passes of delay buffers). The session had
read its script only up to the route, and went on in the changed file after
``write_db``, where it stopped on a comment line (``invalid command name
"buffers"``); ``5_eco1.odb`` had been written, with 0 router markers. The
rest of the stage (round 1's extraction, round 2, the extraction after,
the copy to ``5_route.odb``) ran by hand with the make's own command lines,
then the stage's content stamp was renewed and its outputs touched. The
committed script gives round 1 no tile-launched margin (``view_margin`` is 0
in round 1), so a rerun from committed files repeats round 1 as it ran.

Sign-off
--------

``signoff run signoff/lbist_top.toml -j 10 --record`` on the final
database (110 min), with ``signoff run signoff/lbist_tile.toml -j 4
--record`` on the rebuilt tile beside it::

    SIGNOFF PASS lbist_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    FAIL  electrical   30 of 32 items passed
            fail pending/slew/*: nothing fails under the pending row lbist_top:electrical:slew/*: remove the row
            fail port_buffers: 13320 ports meet logic with no buffer or pad between ... [open: tool: ...]
    PASS  slack        105 of 105 items passed
    FAIL  levels       0 of 1 items passed
            fail lbist_tile: no run of its own has judged this GDS; see 'signoff help levels'
    SIGNOFF FAIL lbist_top (not signed off): 24 passed; failed: electrical, levels; open: mutants, equiv, rtl

Worst slack per mode and corner, from the run's ``timing/*/*/sta.tsv``:

=======================  ==============  ==========================================
mode                     setup (ps)      hold (ps), endpoint
=======================  ==============  ==========================================
lbist, mbist, tap SS     +11.3           +12.1, u_map_ram3/rd_data[16]/SI
lbist, mbist, tap TT     +214.2          +12.3, u_sched/staging[13]/SI
lbist, mbist, tap FF     +289.4          +7.1, u_tile7/obs_in[774]
shift, capture SS        +823.2          +10.5, u_map_ram3/rd_data[16]/SI
shift, capture TT        +845.3          +9.8, u_sched/staging[13]/SI
shift, capture FF        +855.2          +3.1, u_tile7/obs_in[774]
=======================  ==============  ==========================================

No slew miss is left (the row is removed from ``signoff/pending``). The
levels failure came from running the two sign-offs side by side: the
tile's run empties its folder when it starts, and the top's run found no
tile report then. The tile's report says PASS on the same GDS (sha256
eeaac933...). ``signoff run signoff/lbist_top.toml --only electrical,levels
--out build/signoff/check-top`` afterwards (9 min)::

    OPEN  electrical   30 of 31 items passed   (port_buffers, the tool: row)
    PASS  levels       1 of 1 items passed

Own checks on top-eco-4
-----------------------

With the rebuilt tile (its own sign-off passed again, 27 checks):

* ``make layout-checks``: passes (SLVT 16.6% at the top, spine-edge skew
  19.9 to 29.3 ps at SS and 23.1 to 39.2 ps at FF, 13,320 of 13,320
  cluster ports).
* ``make netlist-sim``: scan shift on all 32 chains, and the hand-off runs
  ``march_tap``, ``short_group``, ``one_group`` and ``unknown`` pass on the
  final netlists (zero delay, Verilator).
* ``make xcheck``: passes. ``make handoff``: passes, with the scan
  definitions of both levels.
* ``make flat-timing`` (``build/flat_timing/summary.txt``)::

    mode     corner   setup_ps    hold_ps  result  worst hold path
    lbist    SS           11.3        9.2    PASS  u_tile4/u_seq/sig_data[14] -> u_bcast/return_data[78]
    lbist    FF          163.1        0.4    PASS  cluster7_obs_in[774] -> u_tile7/u_compactor/obs[774]
    mbist    SS/FF      (as lbist)               PASS
    tap      SS/FF      (as lbist)               PASS
    shift    SS          200.7        9.2    PASS
    shift    FF          329.4       -3.6    FAIL  cluster7_obs_in[774] -> u_tile7/u_compactor/obs[774]
    capture  SS          200.7        9.2    PASS
    capture  FF          329.4       -3.6    FAIL  cluster7_obs_in[774] -> u_tile7/u_compactor/obs[774]

  The tile-launched paths now pass at SS (+9.2 ps, against -10.1 ps on
  top-eco-2). The miss left is an end column's cluster input at FF, which
  sign-off reads at +3.1 ps on the views.

View check
----------

``make view-check`` on the hand-off of top-eco-4 first failed at the top at
TT: ``hold: views session 6.4 ps, sign-off 12.3 ps`` (limit 5 ps). The
views session records its slack on the constraints without driving cells,
and its worst hold was then an AHB-Lite input (``ahb_haddr[7]`` into
``u_ahb/phase_word[5]``, 6.4 ps; sign-off 17.0 ps at that endpoint), whose
ideal edge the dropped driving cell would have slowed. The top's views
session (``flow/scripts/top_views.tcl``) now gives the driving cells back
after writing the model and records the slack on the constraints as
sign-off reads them. The Liberty views came out byte for byte the same
(typ compared). Run again::

    view check lbist_top SS: hold: views session 12.1 ps, sign-off 12.1 ps
    view check lbist_top TT: hold: views session 12.3 ps, sign-off 12.3 ps
    view check lbist_top FF: hold: views session 7.1 ps, sign-off 7.1 ps
    view-check: PASS, both levels at SS, TT and FF

Every port agrees with flat within 2 ps at both levels and corners (largest
1.9 ps, ``ahb_hrdata[7]`` at SS). The tile's views session still records
without its driving cells (3.7 ps from sign-off at most, within the limit).

Trial: a hold margin at the tile's inputs
-----------------------------------------

Trial branch ``tile-input-hold`` (commit 9dd565a, not merged) gives the
tile's inputs from the top (``obs_in``, ``map_*``, ``cmd_*``) a minimum
input delay of -10 ps, 10 ps more than the specification's budget, and was
built from an empty folder to views in a build folder of its own: 24,579
instances (one more than tile-route-2), setup +67.2 ps at SS, hold +11.5 ps
at FF. The tile alone holds ``obs_in[774]`` at +26.3 ps at FF (tile-route-2's
sign-off), so the margin found almost nothing to repair. The top's miss at
that input comes from the end column's clock in the top (the ECO moves a
column in whole BUFx4 steps, 22.2 ps at FF) and the views' spread, and a
tile margin large enough to cover it (about 35 ps at FF, twice that at SS)
would cost the ``obs_in`` setup paths more than they have. Not kept; its
sign-off was not run. Next: a finer step for the end columns.
