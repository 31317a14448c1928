Top routing 3: M9 grid, held nets, capture-mode hold
=====================================================

Run ``top-route-3`` rebuilt the top from its floorplan (``make top-route
top-final``, 8 threads) on the views of the routed tile of ``top-route-2``,
and ran ``signoff run signoff/lbist_top.toml -j 15 --record`` on it in full.
It answers four misses of ``top-route-2``: the M9 straps (drc and ir), the
unbuffered ``owner_mbist`` net (electrical and the shift and capture modes'
setup), hold in capture and shift mode, and the audits that had not
finished.

M9 straps and the IR sources
----------------------------

In ``top-route-2`` sign-off stopped IR on its first source::

    error drop/VDD: power.sources: ['M9', 5.412, 24.675] lies on no wire of VDD
    fail rule/M9.W.5: 14 of 'Max. width of M9 : 2000nm'

Diagnosis. The grid laid one M9 strap as wide as a pad (16 um) down each
bump column. pdngen's ``-offset`` places a strap's centre line, while the
script gave it the strap's left edge, so every strap sat 8 um west of its
pads, and the first VDD column fell off the die. The deck allows M9 wires of
2 um at most.

Fix (commit 7f6314a). Three 1.6 um M9 straps under every pad, at a 5.4 um
pitch around the pad's centre line (pdngen laid only every other strap of
five at pitches of 2.6, 2.7, 3.0 and 3.6 um, so five were not used). The IR
sources are three points along each strap's centre line at every pad, 288 in
all, and ``flow/scripts/top_pdn_check.tcl`` runs after pdngen and stops the
flow unless every source lies on an M9 strap of its net and every strap is
at most 2 um wide. On the ``top-route-2`` database it failed::

    pdn check: VDD M9 strap 16.000 um wide at x 667.412 um, above 2 um
    pdn check: VDD source at (6.212, 24.675) lies on no M9 strap of VDD
    Error: pdncheck_old.tcl, 2 pdn check: 225 problems in the M9 grid

and on the new grid it passed::

    pdn check: 288 source points on M9 straps of their nets, every strap at most 2 um wide

Sign-off: drc and ir pass (see below).

Nets held by case analysis
--------------------------

In ``top-route-2`` the ``owner_mbist`` net drove 706 pins from one INVx1
(slew 7.65 ns, 472 fF), and ``test_mode`` reached the test clock muxes at a
slew of 0.58 ns: the flow's constraints hold both by case analysis, and
repair_design leaves such nets alone. ``flow/scripts/top_resize.tcl`` now
frees ``test_mode`` and the QN pins of the two SRAM owner flops for the
placement repair only, as was already done for ``scan_en``::

    [INFO RSZ-0034] Found 32 slew violations.
    [INFO RSZ-0036] Found 3 capacitance violations.
    [INFO RSZ-0038] Inserted 212 buffers in 32 nets.

Sign-off's worst slew is now 0.381 ns at SS (107 pins over the 0.32 ns
limit, all in the scheduler), against 7.65 ns before; see
``lbist_top:electrical``.

Capture and shift hold
----------------------

The flow repairs in lbist mode only. In capture and shift mode the test
clock muxes put ``core_clk`` on the ``hclk`` and ``tck`` trees, so the
paths between the three trees are timed as one domain; ``top-route-2``
missed hold there by 225.4 ps at SS.

A repair of the routed database was tried first, on a copy of the
``top-route-2`` database: a capture-mode session (369 hold buffers), then an
lbist-mode session with an incremental global route and ``detailed_route``.
The router's first iteration reached 913,164 violations at 70% and the run
was stopped; that script was not kept.

The repair moved to global route instead (``flow/scripts/top_grt_capture.tcl``,
run by ``make top-route`` between the flow's global route and its check): it
reads the globally routed database, times the capture constraints with
``scan_en`` free (so that shift paths count too), repairs hold at both
corners and routes the changed nets again. Its first version repaired the
ports too, and the check before detailed routing then stopped on lbist
setup::

    top route check:  slow setup  -569.3 ps, tns   -9669.0 ps, hold    12.5 ps

with nine delay cells from ``ahb_htrans[1]`` into ``u_ahb/phase_legal``.
With the ports left to the lbist repair::

    Capture-mode hold repair at global route (flow/scripts/top_grt_capture.tcl), scan_en free, ps
      before        slow setup    -46.4, hold  -212.7, hold tns  -14567.0
      before        fast setup    206.4, hold  -139.4, hold tns   -9318.5
      cells added 310
      after         slow setup    -47.9, hold    12.5, hold tns       0.0
      after         fast setup    205.4, hold     9.9, hold tns       0.0

    Top after global route
      overflow 0
      slow setup   -21.8 ps, tns    -199.1 ps, hold    12.5 ps
      fast setup   111.3 ps, tns       0.0 ps, hold    -1.6 ps

Detailed routing took 44 minutes and ended with 0 violations.

Final report (lbist constraints, extracted parasitics)
------------------------------------------------------

::

    Routed top, lbist constraints, extracted parasitics
      slow setup   -34.6 ps, tns    -714.2 ps, hold    12.5 ps, mean insertion  563.9 ps
      fast setup   104.9 ps, tns       0.0 ps, hold    -2.0 ps, mean insertion  320.9 ps
      instances 27769, taps 6996, fill and decap 53921, cell area 4230.2 um2
      detailed route markers 0

against ``top-route-2``: setup -55.9 ps, hold -16.3 ps (SS) and -17.9 ps
(FF), 28,197 cells. The layout picture is ``runs/images/top_route_3.png``.

Sign-off
--------

``signoff run signoff/lbist_top.toml -j 15 --record`` ran in full in 68
minutes (the first full run, with the default patience of 3, stopped the
timing audits at 60 minutes; the configuration now sets a patience of 6)::

    PASS  lock, design, placement, size, structure, grid, bench, crossings,
          macros, coverage, power, routing, parasitics, corners, lvs, ir,
          gatesim, drc, levels, goals (20 checks)
    OPEN  equiv        5 of 6 items passed
    OPEN  electrical   15 of 31 items passed
    OPEN  slack        91 of 105 items passed
    OPEN  rtl          4 of 6 items passed
    OPEN  mutants      1 of 2 items passed
    OPEN  clocks       29 of 34 items passed
    OPEN  constrained  37 of 40 items passed
    FAIL  exceptions   3 of 4 items passed
            fail pending/*: nothing fails under the pending row lbist_top:exceptions: remove the row
    FAIL  sdc          54 of 55 items passed
            fail pending/*: nothing fails under the pending row lbist_top:sdc: remove the row
    SIGNOFF FAIL lbist_top (not signed off)

The two FAIL lines are pending rows with nothing left under them; they are
removed, as are those of drc, ir and levels, which the first full run
reported the same way. The run was not repeated with the new pending list.

Figures::

    ir       static, VDD 1.81%, VSS 1.87% (at most 2.0%), 144 source points a net
    slack    setup/lbist/SS: -0.034615 ns, u_sched/table_read_index[0] to u_sched/table_bank[57]; 52 of 21491 endpoints miss
             hold/lbist/FF: -0.00236 ns, cluster4_obs_in[906] to u_tile4/obs_in[906]; 1248 of 21617 endpoints miss, by 1.247 ns in all
             hold/shift/SS: -0.21716 ns, ahb_hwdata[6] to u_ahb/u_crossing/held_wdata[6]; 68 of 21642 endpoints miss
             output_setup/shift/SS: -0.085902 ns, u_tap/tdo_en_q to tdo_en; 2 of 5180 endpoints miss
    electrical  slew/lbist/SS: 107 pins over; worst u_sched/_18827_/A2 0.3814 ns (at most 0.32)
             port_buffers: 13320 ports meet logic with no buffer or pad between
    clocks   slew/lbist/TT: 112.91 ps (at most 60), u_map_ram1/rd_data[104]$_DFF_P_/CLK; 27 of 5916 pins over
    constrained  crossings/lbist: core_clk to tck: no bound on the paths to u_tap/last_rdata[17]$_SDFFE_PN0P_/SI,
             u_tap/u_crossing/held_write$_DFFE_PP_/SI and 3 more
    exceptions  note: not proved here, and so in need of the project's proof or assertion: the multicycle
             paths, or false paths inside one clock, at constraints/lbist_top_functional.sdc:52

The false path at that line (setup through the tiles' scan inputs in the
functional modes) rests on the tile's own equivalence proof, which holds
``scan_en`` at 0 and passes in the tile's sign-off; no top-level assertion
covers it.

The five scan inputs under ``constrained`` are in the ``set_max_delay`` list
of ``constraints/lbist_top_functional.sdc``; a query on the routed database
with the lbist constraints found them there, and sta reports no path to
them (``report_checks -to u_tap/last_rdata[17]$_SDFFE_PN0P_/SI``: ``No paths
found``). Why sign-off finds them unbounded is not resolved.

Own checks on the routed top
----------------------------

- ``make layout-checks``: pass. SLVT 13.8% of 27,769 top cells; plain
  channels 4.536 um; spine-edge skew 79.2 to 122.4 ps (SS) and 51.1 to
  97.8 ps (FF) against 150.8 ps.
- ``make scan-sim-top``: 16 of 16 chains shift (segments of 367 and 368
  flops).
- ``make handoff-sim``: ``march_tap``, ``short_group`` and ``one_group`` pass
  on the routed netlists.
- ``make flat-timing``: fails in every mode (``build/flat_timing/summary.txt``)::

    mode     corner   setup_ps setup_tns_ps    hold_ps
    lbist    SS          -34.6       -714.2      -26.5
    lbist    FF          104.9          0.0      -64.8
    shift    SS          -50.9        -50.9     -188.3
    capture  SS          -32.6        -32.6     -173.9

  The lbist hold miss at FF runs from ``u_bcast/tile_map_data[6]`` into
  ``u_tile0/u_map``: 62 ps worse than the top reads through the tile views.
- ``make top-views``: the view sessions, with no driving cells, read hold at
  -81.8 ps (slow) and -42.8 ps (fast), worst at ``u_map_ram3/rd_data[5]`` SI;
  not investigated.

A clean-clone CI trial of 7f6314a passed every step in 28 minutes, while the
sign-off run shared the machine.
