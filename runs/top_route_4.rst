Top routing 4: clock tree, test-clock taps, repair margins, port buffer trial
=============================================================================

Run ``top-route-4`` rebuilt the top (``make top-final``) on the views of the
routed tile of ``top-route-2``. It answers these misses of ``top-route-3``:
clock slew at the SRAM read registers, hold and setup of the test modes at
the AHB-Lite inputs and ``tdo_en``, the slew of the scheduler's long nets,
setup lost between the tree and the routed database, and the five scan
inputs without a crossing bound. A second build of the same commits with
buffered cluster ports (trial ``top-route-4b``) did not route, and the
tile-chain stage length was tried at 50 and 72 um and set back to 115 um.

Leaf buffers on their registers
-------------------------------

Sign-off of ``top-route-3`` read, in every mode::

    slew/lbist/TT | 112.91 ps (at most 60), u_map_ram1/rd_data[104]$_DFF_P_/CLK; 27 of 5916 pins over

Diagnosis. ``clkbuf_4_15_0_u_map_ram1/read_clk`` stood at (350, 31) um,
just below the golden SRAM ``u_gold_ram0`` (x 348.1 to 364.9 um), while its
six registers sat at x = 327 um. The tree builder puts a leaf at its branch
point, which lay on the SRAM, and legalization moved it to the SRAM's edge.
Leaves stood up to 46 um from their registers.

Fix (commit cd63489). After the tree, ``flow/scripts/top_cts.tcl`` moves
each leaf buffer whose registers' centre lies more than 10 um away onto that
centre, with its dummy loads, and legalizes them::

    top cts: 23 leaf buffers pulled onto their registers, from 10.1 to 52.2 um away

Test clock muxes
----------------

Sign-off of ``top-route-3`` read, in shift and capture mode::

    hold/shift/SS | -0.21716 ns (at least 0), ahb_hwdata[6] to u_ahb/u_crossing/held_wdata[6]$_DFFE_PP_/D; 68 of 21642 endpoints miss
    output_setup/shift/SS | -0.085902 ns (at least 0), u_tap/tdo_en_q$_SDFF_NN0_/Q to tdo_en; 2 of 5180 endpoints miss

Diagnosis. The core input of each test clock mux (``u_hclk_mux``,
``u_tck_mux``) was a sink of the register tree, on
``clknet_leaf_206_core_clk`` and ``clknet_leaf_281_core_clk``. In the test
modes the ``hclk`` and ``tck`` trees then start where the core tree ends,
and their registers came about 220 ps after the core registers' mean, while
the port budgets count from that mean. The core tree has no net of the
right arrival near the muxes: its middle levels run along the spine, 100 um
and more from the centre block's edges, where the muxes sit at their ports.

Fix (commit cd63489). Each mux's core input moves to the nearest core tree
net that arrives early enough, behind a chain of BUFx4 stages, each kept only
if it brings the tap nearer the core mean less the mux and the tree behind
it. Both delays are measured in the session (the tree in lbist mode, the mux
with ``test_mode`` at 1)::

    top cts: hclk_tree mux on clknet_1_1_0_core_clk through 5 delay stages, tap at 368.8 ps against 377.7 ps (tree 138.7 ps, mux 59.3 ps)
    top cts: tck_tree mux on clknet_0_core_clk through 6 delay stages, tap at 366.5 ps against 362.3 ps (tree 145.3 ps, mux 68.1 ps)
    top cts: in test mode the hclk_tree registers at about 583.2 ps, the core registers' mean at 575.7 ps
    top cts: in test mode the tck_tree registers at about 580.4 ps, the core registers' mean at 575.7 ps

Repair margins
--------------

``top-route-3`` went from setup +1.5 ps after the tree to -34.6 ps on the
routed database, and the global route's repair left every net under the
0.32 ns slew limit that the routed wires then broke (0.381 ns at
``u_sched/_18827_/A2``, an INVx1 driving 22.6 fF of wire). Setup is now
repaired with 30 ps in hand after the tree and at global route
(``SETUP_SLACK_MARGIN``), and slew and capacitance 20% short of their limits
(``SLEW_MARGIN``, ``CAP_MARGIN``). First tree of this run, after repair::

    top cts: after repair at slow, setup 30.3 ps, tns 0.0 ps, hold 25.1 ps, mean insertion 596.9 ps
    top cts: after repair at fast, setup 187.4 ps, tns 0.0 ps, hold 2.2 ps, mean insertion 328.6 ps

Scan inputs without a crossing bound
------------------------------------

The constrained audit of ``top-route-3`` read::

    crossings/lbist | core_clk to tck: no bound on the paths to u_tap/last_rdata[17]$_SDFFE_PN0P_/SI, u_tap/u_crossing/held_write$_DFFE_PP_/SI and 3 more

Diagnosis. The audit's path list starts them at ``scan_in[2]`` to
``scan_in[6]``: five chains begin on a tck register, and the setup false path
from every scan input removed the crossing bound from them.

Three fixes in turn:

1. The false path was narrowed to core_clk captures (commit 9638b2a). The
   five paths then fell under the one-period
   crossing bound, whose ``-ignore_clock_latency`` does not remove the
   latency of the input delay's reference register (0.74 ns after the tree),
   and the tree step read -360.7 ps at ``scan_in[6]`` to
   ``u_tap/u_crossing/reset_ack`` and spent its setup repair there. That
   tree was discarded.
2. A bound of two core periods (commit 7862bdb) broke the specification's largest
   ``set_max_delay`` (early sign-off: ``set_max_delay: 1.7776 (at most
   0.8888)``).
3. Commit 9e3f373: each scan input takes the clock of the register that
   heads its chain. ``scan_in[2]`` to ``scan_in[6]`` are then tck inputs,
   timed as tck paths (+19,515 ps at ``scan_in[6]``), and no crossing. The
   early sign-off passes sdc, constrained and exceptions.

Tile chain stage length
-----------------------

Flat timing of ``top-route-3`` found a clock slew of 198.5 ps at FF at the
tile pins, and the tiles' registers 157 ps behind ``u_bcast``'s at FF (hold
-64.8 ps into ``u_tile0/u_map``): a chain of 115 um stages is mostly wire,
whose delay does not shrink at FF.

* 50 um a stage: the end columns' six stages reached their tiles at
  430.9 ps against a 372.9 ps target at SS, too late for the delay cells to
  correct. Stopped during the tree step.
* 72 um a stage: the columns met the target at SS (tiles' mean 375.6 ps
  against 377.5 ps), but the chains, now mostly cells, ran ahead at FF. The
  global-route check stopped the flow::

      top route check:  slow setup    17.6 ps, tns       0.0 ps, hold   -27.1 ps
      top route check:  fast setup   161.5 ps, tns       0.0 ps, hold   -53.0 ps
      Error: top_route_check.tcl, 53 top route check: hold -27.1 ps at slow, hold -53.0 ps at fast, detailed routing not started

  The worst path ran from ``u_tile1`` (clock pin at 180.7 ps at FF) to the
  plain-wire port ``cluster1_cp_out[473]``, whose minimum output delay of 0
  counts from the top's registers (reference register at 368.8 ps at FF).
* Back to 115 um (commit a5575c6), which passed that check in
  ``top-route-3``. A length that matches the register tree at both corners
  would need a different mix of cells and wire per column; it is listed as
  open.

Cluster port buffers (trial top-route-4b)
-----------------------------------------

``signoff help timing`` asks for a buffer or pad at each port that switches,
and ``top-route-3`` failed it at all 13,320 cluster ports, which run as plain
wires from the die edge onto the tile pins 0.58 um inside it. The trial
widened each cluster margin to 3.7 um, ran the rows from die edge to die
edge (eight rows below each tile row, the rows within 1.5 um of the tiles
being cut) and let global placement buffer every port::

    [INFO RSZ-0027] Inserted 8268 BUFx2_ASAP7_75t_L input buffers.
    [INFO RSZ-0028] Inserted 5180 BUFx2_ASAP7_75t_L output buffers.

Placement put the buffers in the margins
(``runs/images/top_margin_trial.png``: the south-west corner, tile 4's edge
at the top and its buffers in the margin below), and the tree step met its
targets (setup +28.4 ps at SS, hold +6.5 ps at FF after repair). Global
routing then failed::

    M2              635653        184747           29.06%             5 /  0 / 2343
    M3              791952        262804           33.18%             0 /  5 / 2109
    M4              609603        158382           25.98%            10 /  0 / 2033
    [ERROR GRT-0116] Global routing finished with congestion.

The overflow (9,892 in all) lies in the margins beside the control-point
pins, where buffers of up to 27 nets share a 0.57 um cell and jog sideways
to pins that sit every 72 nm. Some of those cells have no horizontal capacity
at all at the tile edge. The trial was not continued, and its floorplan
change was not kept. A next try would place each buffer right under its own
pin and give the margin horizontal tracks. ``lbist_top:electrical`` keeps
the miss.

Result of the run (115 um stages)
---------------------------------

The tree step, after repair::

    top cts: tile column 0, pin arrival 389.7 ps after 1 delay buffers
    top cts: tile column 1, pin arrival 380.4 ps after 4 delay buffers
    top cts: tile column 2, pin arrival 360.9 ps after 3 delay buffers
    top cts: tile column 3, pin arrival 370.1 ps after 0 delay buffers
    top cts: in test mode the hclk_tree registers at about 582.5 ps, the core registers' mean at 575.1 ps
    top cts: in test mode the tck_tree registers at about 579.7 ps, the core registers' mean at 575.1 ps
    top cts: after repair at slow, setup 30.5 ps, tns 0.0 ps, hold 12.8 ps, mean insertion 596.3 ps
    top cts: after repair at fast, setup 187.4 ps, tns 0.0 ps, hold 9.5 ps, mean insertion 328.2 ps

Global route (``top_route_check.rpt``) and the capture-mode hold repair::

    overflow 0
    slow setup    30.0 ps, tns       0.0 ps, hold     1.8 ps
    fast setup   191.3 ps, tns       0.0 ps, hold   -12.3 ps
    after         slow setup    189.0, hold    10.3, hold tns       0.0   (capture mode)
    after         fast setup    361.9, hold    10.1, hold tns       0.0   (capture mode)

Routed database (``top_final.rpt``, lbist constraints, extracted
parasitics), against ``top-route-3`` (setup -34.6 ps, tns -714.2 ps, hold
+12.5 ps at SS and -2.0 ps at FF)::

    slow setup   -12.1 ps, tns     -12.1 ps, hold    -8.7 ps, mean insertion  592.1 ps
    fast setup   196.7 ps, tns       0.0 ps, hold   -22.3 ps, mean insertion  335.2 ps
    instances 27474, taps 6996, fill and decap 54305, cell area 4210.4 um2
    detailed route markers 0

Setup improved by 22.5 ps and tns from -714.2 to -12.1 ps; hold got worse
(-8.7 ps at SS and -22.3 ps at FF, against the 15 ps that the global-route
check lets through). The worst hold paths were not read before the session
ended.

Sign-off of the routed database
-------------------------------

``signoff run signoff/lbist_top.toml -j 12 --record`` ran in full on this
database at commit 6dc3a48 (103 minutes)::

    PASS  bench        17 of 17 items passed
    OPEN  equiv        5 of 6 items passed
    OPEN  electrical   20 of 31 items passed
    OPEN  slack        75 of 105 items passed
    OPEN  rtl          4 of 6 items passed
    PASS  drc          3 of 3 items passed
    OPEN  mutants      1 of 2 items passed
    FAIL  clocks       34 of 35 items passed
            fail pending/*: nothing fails under the pending row lbist_top:clocks: remove the row
    FAIL  constrained  40 of 41 items passed
            fail pending/*: nothing fails under the pending row lbist_top:constrained: remove the row
    PASS  sdc          54 of 54 items passed
    SIGNOFF FAIL lbist_top (not signed off): 22 passed; failed: clocks, constrained;
      open: mutants, equiv, rtl, slack, electrical

So the leaf pull cleared the clock slew at TT (112.9 ps in top-route-3), the
scan inputs' clocks of commit 9e3f373 cleared the constrained check in every
mode, and the test clock taps cleared the shift and capture misses
(AHB-Lite input hold -217.2 ps and ``tdo_en`` output setup -85.9 ps in
top-route-3). Both stale rows were removed from ``signoff/pending``.

The slack items that still fail, with their causes::

    setup/lbist/SS  -12.1 ps  u_core_reset_sync/second_stage/QN to u_sched/g_table[11].u_gate/gate_cell/ENA; 1 of 21496
    setup/mbist/SS  -21.9 ps  u_mbist/ram_wd[125] to u_map_ram2/wd_q[123]; 9 of 21502
    hold/lbist/SS    -6.8 ps  scan_in[14] to u_map_ram3/rd_data[5] SI; 1 of 21622
    hold/lbist/FF    -8.8 ps  u_map_ram2/wd_q[25] to u_map_ram2/wd_q[9] SI; 11 of 21622
    output_hold/lbist/SS  -8.7 ps  u_tile6/cp_out[136] to cluster6_cp_out[136]; 1282 of 5180
    output_hold/lbist/FF -21.4 ps  u_tile6/cp_out[136] to cluster6_cp_out[136]; 1454 of 5180

- The one setup miss in lbist and tap is the core reset's fan-out into the
  enable of a table clock gate (the gate's enable is ``table_store && ... ||
  !core_rst_n``). It is distance from the synchronizer at the centre to the
  gate, not logic depth.
- The mbist misses are the memory BIST write data into the input registers
  of ``u_map_ram2`` and ``u_map_ram3`` (9 endpoints), which sit at the far
  side of the SRAMs from ``u_mbist``: distance again.
- The register hold misses are on scan inputs (shift paths between adjacent
  flops and one scan input port), a few ps each.
- The cluster outputs carry the large count. They run as plain wires from
  the tiles' ``cp_out`` pins, and their budget counts from the top's mean
  register arrival. The tiles of the inner east column (tiles 2 and 6, 22
  and 18 of the 40 worst endpoints) clock ahead of that mean, so the output
  hold check misses there at every corner, while the end columns clock
  after it at FF (tile 7 in the flat timing below). This is the clock balance
  between the levels that the next run addresses.

Flat timing (``make flat-timing``) on the same database::

    lbist    SS   setup -12.1  hold  -0.8   cluster7_obs_in[774] -> u_tile7/u_compactor/obs[774]
    lbist    FF   setup 196.7  hold -27.5   u_bcast/tile_map_index[37] -> u_tile7/u_map/beat_index[2]
    mbist    SS   setup -21.9  hold  -0.8
    shift    FF   setup 330.4  hold -33.2   cluster7_obs_in[774] -> u_tile7/u_compactor/obs[774]
    capture  FF   setup 339.1  hold -27.5

Flat hold into the tiles improved from -64.8 ps (top-route-3) to -27.5 ps at
FF. In the worst path the tile's clock comes through the column's three
chain stages, whose last wire delivers 117.1 ps of slew to the tile's first
clock buffer at FF (38.4 ps of wire, and the buffer takes 37.2 ps where the
tile's own run gives it about 20 ps); the tile's registers then clock
110 ps after the broadcast register that launches the path.

Clock balance after routing
---------------------------

The tree step fits each tile column's delay cells at SS on placement
estimates (clock wires on M5). On the routed database, with its extracted
parasitics at both corners, the tiles' registers (pin arrival plus the
views' insertion of 198.0 ps at SS and 102.8 ps at FF) lie well ahead of the
top's mean register arrival::

    tree step (estimates), pin arrival at SS: u_tile0 404.7  u_tile2 379.9  u_tile3 387.1 ps
    routed, pin arrival at SS:                u_tile0 344.3  u_tile2 306.7  u_tile3 371.3 ps
    routed, offset from the mean, SS (592.1 ps): tile0 -68.6  tile1 -65.4  tile2 -104.4  tile3 -42.7 ps
    routed, offset from the mean, FF (335.2 ps): tile0 -34.5  tile1 -44.9  tile2  -66.1  tile3 -15.9 ps

(tiles 4 to 7 equal tiles 0 to 3 to 0.2 ps). The chains' long wires came out
up to 73 ps faster once routed than the placement estimate gave, while the
top's mean rose by 17 ps. So the cluster outputs of the inner east column
(tiles 2 and 6) miss hold in sign-off, and the fit made at the tree step
cannot hold after routing. The views' scalar insertion also hides what the
flat timing shows at the end columns, where the chains' last wire gives the
tile pins 117 ps of slew at FF and the tile's own tree runs about 40 ps
longer than its view says.

This points the next step at a scripted ECO on the routed database: a
buffer at each column's pins (for the slew), and delay cells sized from the
routed arrivals at both corners, with only those nets rerouted.
