Specification
=============

The LBIST test-point controller runs logic BIST on the eight clusters of a
64-core server processor. It is one partition, a strip on the die's centre
spine. The strip holds eight copies of one hardened cluster tile in two rows
of four, each facing its own cluster, and the strip's own logic, called the
top.

A tile drives 512 control points and 128 scan channels into its cluster from
a PRPG and a phase shifter. In every cycle it takes the 1,024 observation bits
that the cluster returns, masks them and folds them into one of four
phase-sliced MISRs. The top holds the session table and six SRAMs. It streams
one test-point map per pattern group to all eight tiles at once, because the
clusters are identical, sequences the capture phases and compares every
tile's signatures with golden values. It also contains memory BIST for the
SRAMs, an IEEE 1149.1 TAP and an AHB-Lite slave.

Data crosses a tile from its spine edge to its cluster edge and back. Map
beats enter at the spine edge and fill a shadow map, which becomes the active
map at the next phase switch. The control-point and channel outputs leave at
the cluster edge, and the cluster's response comes back on the same edge. It
is masked, folded to W bits and accumulated in the slice of the group's
capture phase. At the end of every group the slice returns to the spine edge
as a readout, and the top compares it with the golden entry of that group.

The RTL was frozen at commit d83962d. Each change to it since then has a
reason from a report or a failing test, and the run record that shows it;
the README lists them. The RTL described here is that of commit f7f4efe.

The ports, commands, registers and cycle timing are specified in *Interface*.
You need that page to drive or check the block, and this page does not repeat
its tables.


Levels and names
----------------

.. list-table::
   :header-rows: 1
   :widths: 10 16 24 50

   * - level
     - module
     - instances
     - size at W = 160
   * - tile
     - ``lbist_tile``
     - ``u_tile0`` to ``u_tile7``
     - 18,174 cells after synthesis, 24,578 placed instances each (run
       tile-route-2)
   * - top
     - ``lbist_top``
     - one
     - 22,620 cells after synthesis, 27,474 placed instances plus six SRAMs
       (run top-route-4)

Tile N serves cluster N. The sizes are those of the routed databases, with
the clock tree, hold and repair cells and without taps, fill and the macros
themselves. The first plan put the tile at 24,000 instances and the top at
14,000, about 206,000 for the strip. The strip now places 8 x 24,578 +
27,474 = 224,098 instances, 18,098 (8.8%) above that plan, and section
Sizes measured gives the split. No logic was added to reach a size and none
was removed to stay within one.

The package ``lbist_pkg`` holds every size. The parameter that moves the
design most is ``COMPACT_WIDTH`` (W), the compacted width of one phase slice.
It is planned at 128 and may be set to 96, 112, 128, 144 or 160 after the
first synthesis, the widths for which ``lbist_pkg`` holds a MISR polynomial.
It is set only in the package and never at an instance, because
the hardened tile is instantiated without a parameter override.
``CLUSTER_LATENCY`` (L) is the cluster's response latency from ``cp_out`` to
``obs_in`` and is 4 core cycles. ``MAX_GROUPS`` (85) and ``GROUP_MIN_CYCLES``
(64) bound a session and are derived below.


Clocks and modes
----------------

.. list-table::
   :header-rows: 1
   :widths: 10 12 38 40

   * - clock
     - port
     - period
     - domain
   * - core
     - ``core_clk``
     - 888.8 ps (1.125 GHz), 5 ns in shift and capture
     - tiles, scheduler, broadcast, SRAMs, memory BIST
   * - fabric
     - ``hclk``
     - 1.25 ns (800 MHz), asynchronous to core
     - AHB-Lite slave and its registers
   * - TAP
     - ``tck``
     - 20 ns (50 MHz), asynchronous to core
     - TAP controller and its data registers

.. list-table::
   :header-rows: 1
   :widths: 12 12 28 48

   * - mode
     - levels
     - clocks
     - case analysis
   * - ``lbist``
     - tile, top
     - all three at speed
     - ``test_mode`` 0, ``scan_en`` 0, SRAMs on the functional path
   * - ``mbist``
     - top
     - all three at speed
     - as ``lbist``, SRAMs owned by memory BIST
   * - ``tap``
     - top
     - all three at speed
     - as ``lbist``, configuration and SRAM access owned by the TAP
   * - ``shift``
     - tile, top
     - ``core_clk`` at 5 ns on every tree
     - ``test_mode`` 1, ``scan_en`` 1
   * - ``capture``
     - top
     - ``core_clk`` at 5 ns on every tree
     - ``test_mode`` 1, ``scan_en`` 0

A test clock mux (``lbist_clock_mux``) at the root of the ``hclk`` and ``tck``
trees selects ``core_clk`` while ``test_mode`` is 1. Each mux is an RVT AO22x2
cell with ``test_mode`` and its inverse (an RVT INVx1) on the second input of
each AND pair, so either clock passes one non-inverting cell, and it need not
be glitch-free because ``test_mode`` is held for the whole of a mode. In shift
and capture the three trees are therefore synchronous. The capture mode is
timed for setup and hold because the paths from ``hclk`` and ``tck`` registers
into core registers become same-edge paths in scan capture, and no other mode
times them. The top flow repairs their hold at global route in a session of
its own, with the capture constraints and ``scan_en`` free, so that shift
paths count too. The tile sees only ``core_clk`` and is timed in the ``lbist``
and ``shift`` modes only.

Timing is signed off with 27 ps setup and 8 ps hold uncertainty at SS, 0.63 V
and 100 C with OCV, and hold is also met at FF.

Clock trees
   The tile has one ``core_clk`` tree of RVT buffers with its own clock
   gates. At the top, the registers and clock gates share one tree from a
   root buffer at the centre. Every leaf buffer then stands on its
   registers: the tree builder leaves a leaf at its branch point, which can
   lie on an SRAM, and legalization would put it at the SRAM's edge. Each
   clock gate whose registers run more than 20 ps behind the registers'
   mean then moves up that tree, to a net whose arrival makes up the gate's
   own subtree. The tiles hang on a tree of their own: a chain of repeaters
   along the spine from the root to each column of two tiles, a stage per
   115 um of its run. Delay cells at the head of each chain hold it back
   until the tiles' own insertion delay brings their registers level with
   the mean arrival of the top's registers at SS, and a delay cell stays
   only if it brings the column nearer that target. The tree step prints
   each tile's offset from the top's mean at SS and FF after repair.
   Routed, the chains' wires run faster than the tree step's estimate (up
   to 73 ps in run top-route-4), so the columns are balanced again after
   global route, on its parasitics and at both corners. A BUFx12 between
   each column's two pins drives both tiles over a short wire, and BUFx4
   delay cells in front of it bring the column's tiles level with the
   top's mean. The count is the one that brings the worse of SS and FF
   nearest the mean, first at the cell's usual 33 ps at SS and 17 ps at
   FF, then on the residual that the first count left. A column that still
   arrives late cannot be sped up there, so the top's own tree is then held
   back: every sink of the root net but the chains goes behind BUFx4 delay
   cells, as many as the latest column asks for, and the other columns
   take more cells to meet the later mean. The flow's timing repair runs
   after this step, on the balanced tree. Each
   SRAM takes its clock from the nearest ungated
   leaf of the register tree. Port budgets at both levels count from the
   register nearest the mean register arrival of the built tree, taken
   over the level's own registers: at the top the tiles are hardened
   blocks, and their registers do not count, as sign-off reads them. Flat
   timing, which sees the tiles' registers too, counts the top's port
   budgets from the same register, which it finds on the top with the
   tiles as black boxes. Counted over every register of the strip, the
   reference would move 41.8 ps earlier at SS and 9.0 ps at FF (run
   top-eco-2), since the tiles' registers clock earlier than the top's by
   the column step below. A tile whose registers run
   behind the top's loses hold on its cluster inputs, whose minimum input
   delay of 0 counts from the top's mean.

   Global-route parasitics put the top's registers later than the
   extraction does (64 ps at SS in run top-route-7), so the columns are
   set once more on the routed database, in the ECO stage, on the
   extracted wires. Each column's four kinds of path across the tile edge
   (cluster inputs and outputs, spine inputs and outputs) are timed in
   every mode (lbist, mbist, tap, shift, capture) at SS and FF, each mode
   and corner in a session of its own as sign-off times them, and the
   worst over the modes counts. The cluster ports' budgets count from a
   reference register that differs between modes: in shift and capture it
   clocks later than in lbist, and an end column's cluster input had 3.3 ps
   less hold at FF there (run top-route-8's routed database). The delay
   of a root delay cell, and for each column and each flavour (RVT, LVT,
   SLVT) the delay of its first delay cell, the mean delay of the others
   and the arrival at the tiles' clock pin, are measured on the same
   wires. The first cell takes the slow edge of the long wire before it
   (column 0: 38.9 ps at FF against 18.7 ps for the second), so a cell
   taken out or added counts at the others' delay, and a change of flavour
   at the pin's change, which includes the sharper edge that the next
   stage sees. A column's cells all take one flavour, so that a column
   moves in steps of about a third of a BUFx4 (column 3's second cell is
   34.4 ps at SS and 18.0 ps at FF in RVT, 22.9 and 14.6 ps in SLVT). An
   added root cell goes after the last one, which then drives only the new
   cell's input, so it counts at the mean RVT tail cell of the columns and
   not at the root cells' mean (run top-route-9 added two, predicted at the
   mean to move every column 97.4 ps at SS, and they moved column 0 by
   73.3 ps; run top-eco-7 predicted at the tail cell within 1 ps). The root cells added and each column's count and
   flavour are those that give the largest worst margin over every column,
   kind and corner. The margins: setup above the setup aim (10 ps); hold
   at the cluster ports above the hold aim (5 ps) plus the views' spread
   below (23 ps at SS, 10 ps at FF), since those paths run as plain wires
   onto the tiles' pins and only the clock can mend them; hold at the
   spine ports above the hold aim less a repair credit of 30 ps at SS and
   15 ps at FF, about two of the hold repair's delay buffers, since the
   hold repair after this step lengthens those paths on the top's side.
   Run top-eco-2, which judged lbist mode alone with whole BUFx4 steps and
   no margins, took one BUFx4 out of every column (41.9 ps at SS, 22.2 ps
   at FF): the cluster inputs came from -11.1 ps to about +11 ps of hold at
   FF in lbist, but sign-off read +3.1 ps in shift and capture (run
   top-eco-4), and flat timing -3.6 ps. With the choice over every mode
   and the flavours, run top-eco-6 took column 0 to one LVT cell, columns
   1 and 2 to three and four RVT cells and column 3 to one SLVT cell, and
   flat timing met hold in every mode at SS and FF. Hold paths that only
   the test modes time, such as the TAP crossing's registers in shift, are
   found by the same sessions on round 1's result and get delay buffers in
   round 2.

   The ECO stage runs in two rounds or more. Round 1 sets the columns and
   repairs slew and capacitance (with the flow's 20% margins), then setup
   and hold, and routes every wire again from the guides: its incremental
   routes on run top-route-10 stopped three times on pins of untouched nets
   without an access point, and took as long as a route from the guides. A
   net that a repair splits keeps the parasitics of its old wire in the
   session that split it, so what it drives looks slower there than it is
   once routed (run top-eco-3: three hold paths read +7.1 ps before the
   route and -7.4 ps after it). Round 2 therefore repairs setup and hold
   again on round 1's extracted wires, and routes only if something lies
   under its aims, incrementally. A pin without an access point sends it
   round once more with that pin's net rerouted too, and then once with
   every wire routed again. Every round's result is extracted and timed in
   all five modes at SS and FF before the stage goes on, and its worst
   setup and hold go into the stage's report. A round that routed every
   wire or left a negative slack is followed by another, up to round 4,
   because a route of every wire moves what the round timed (run
   top-route-10: a spine output held to its aim read -12.9 ps of hold at SS
   in flat timing afterwards). The stage ends after a round that routed
   only what it changed and left no negative slack, or that changed
   nothing. The round after a route of every wire also chooses the columns
   again on its own tables, since that route moves the clock wires too (run
   top-route-11: column 0, left alone by round 1, came out 10.8 ps later at
   SS), and routes only the clock nets that its edit changes.

   The column choice also holds every tile's spine skew 5 ps inside the
   clock check's bound of 150.8 ps (0.2 x period - 27 ps), at SS and FF.
   The lbist sessions measure each tile's clock pin and the top's registers
   at its spine edge as the clock check does, and the tile's own spine-edge
   insertion comes from the clock check on the tile's views. Run
   top-route-10's choice did not weigh the skew and left tile 7 at
   160.9 ps at SS, with the stage registers beside it at the far end of the
   top's tree.

   The tile's flow holds its cluster inputs 35 ps beyond their budget, in
   the flow's constraints only, which widens the end columns' window
   between cluster-input hold at FF and cluster-output hold at SS by about
   21 ps (scratch builds recorded in *Trial: a flow-only hold margin on the
   tile's cluster inputs*; 951 more instances in each tile, 25 ps of setup
   left at SS).

   The tiles' timing views carry one delay per arc, the late one, so the
   top timed on them, and sign-off, read a hold path that a tile launches
   later than it is: on the 128 paths from the tiles' spine outputs into
   the broadcast's return registers, flat timing read 18.1 to 22.4 ps less
   hold at SS and 7.0 to 9.7 ps less at FF than the views (run
   top-eco-2). Round 2 holds every path that a tile launches to the hold
   aim plus 23 ps at SS and 10 ps at FF, by delay buffers at the
   endpoints. The same spread lies on the paths into a tile's inputs
   (6.7 ps at FF at an end column's cluster input, run top-eco-4), which
   the column choice above covers with the same margin.

   In the test modes the ``hclk`` and ``tck`` trees hang behind their test
   clock muxes. The core input of each mux takes a tap of the core tree near
   the root, delayed by a chain of BUFx4 stages so that, with the mux and
   the tree behind it, the registers of that tree meet the core registers'
   mean. Fed from a register leaf instead, they came about 220 ps late.

Tile clock branches
   A tile's registers must meet the top's at both corners, because the
   cluster ports and the spine ports count from the top's mean register
   arrival. The tile is hardened, so its own tree (198.0 ps at SS and
   102.8 ps at FF from its views) cannot be shared. What the two levels
   share is the top's register tree from the root down to a tap, and what
   they do not share must scale alike between SS and FF.

   Per-stage delays were measured on every clock buffer of the routed top
   of run top-route-4 at both corners (``flow/scripts/clock_stage_delays.tcl``).
   The ratio of FF to SS delay of a stage depends on how much of it is wire,
   and so on the span of the net that the stage drives.

   .. list-table::
      :header-rows: 1

      * - span of the stage's net
        - BUFx8 stages, FF/SS
        - BUFx12 stages, FF/SS
        - wire delay at SS
      * - under 10 um
        - 0.54
        - 0.52
        - 0.5 to 0.8 ps
      * - 10 to 30 um
        - 0.54
        - 0.53 to 0.56
        - 1.5 to 2.8 ps
      * - 30 to 60 um
        - 0.56
        - 0.57 to 0.59
        - 6 to 11 ps
      * - 60 to 120 um
        - 0.55 to 0.58
        - 0.61 to 0.64
        - 12 to 24 ps
      * - over 120 um
        - none
        - 0.68
        - 37 ps

   The tile's own tree scales by 0.52 and the top's register tree, over its
   whole depth, by 0.55. Stages that span less than 30 um therefore scale
   like both, and the repeater chains of 100 to 170 um that feed the tiles
   scale by 0.64 to 0.68. With about 375 ps of such chain at SS
   ahead of the tiles, the tiles' registers came out some 35 ps behind the
   top's at FF by the stage figures, and 157 ps behind u_bcast's in the flat
   timing of run top-route-3, where the last stage's 140 um of wire also
   gave the tile pins 198.5 ps of clock slew.

   Branches taken from the register tree, with
   short stages and a buffer between each column's two pins, were built in
   run top-route-5. No tree net near an end column arrives early enough, so
   those columns still needed two 145 um stages from the root, and at global
   route the end tiles' cluster outputs missed hold by 69.2 ps, against
   12.3 ps with the chains. The chains therefore stay until the branches are
   balanced on global-route parasitics.

Resets
------

Every flop resets synchronously, except two in the TAP: the flag that
``trst_n`` sets and the ``tdo_en`` register. There is one reset input for each
clock domain.

* ``core_rst_n`` is asynchronous to every clock and enters through
  ``lbist_reset_sync``, where its assertion and release each take two
  ``core_clk`` edges. The tiles get it already synchronized on their
  ``core_rst_n`` port, pipelined through the broadcast stages.
* ``hresetn`` is released on an ``hclk`` edge, as AHB-Lite requires. The AHB
  slave, the ``hclk`` end of its crossing and its status copy reset on
  ``hresetn`` itself, so the first ``hclk`` edge with ``hresetn`` high takes a
  transfer. Only the core end of the crossing takes it through one ``hclk``
  flop and then ``lbist_reset_sync`` in ``core_clk``. ``ahb_hreadyout`` is high
  while ``hresetn`` is low.
* ``trst_n`` sets a flag asynchronously. While the flag is set it forces the
  TAP state, the instruction register and ``tdo_en`` to their reset values.
  ``trst_n`` also clears the falling-edge ``tdo_en`` register asynchronously,
  because no falling edge may come while ``tck`` is stopped. ``tdo`` is not
  driven while ``tdo_en`` is low, and its value is undefined until the first
  shift. The TAP is in Test-Logic-Reset at once, even with ``tck`` stopped.
  The first ``tck`` edge after ``trst_n`` rises clears the flag, and the TAP
  follows TMS from that edge.

A reset of one domain alone leaves the other two running. Each reset is also
synchronized into every domain that it exchanges a handshake with, so that
both ends of a crossing reset together. No port accepts a transfer while the
logic behind it is in reset. *Interface*, section Resets, gives the outcome at
the ports. In short, a core reset stops a session and memory BIST, resets the
tiles and the core ends of both crossings and keeps the SRAM contents. Until
the crossings are out of reset, AHB accesses to core-domain addresses answer
ERROR and the TAP reports the core reset in its status. A fabric reset drops
an AHB transfer in flight without repeating it, and a TAP reset does the same
for a TAP access. A running session continues through either of them.

The TAP crossing needs one more rule. Its ``tck`` end resets synchronously,
so while ``tck`` is stopped a core reset cannot clear it, and a request still
standing there would look new to the core end once the core is out of reset.
After a core reset the core end of the TAP crossing therefore stays closed
until the ``tck`` end has been reset on its own edges and has acknowledged
it. A request left standing while ``tck`` was stopped is never carried out a
second time.


Tile
----

.. list-table::
   :header-rows: 1
   :widths: 22 58 20

   * - unit
     - function
     - registers at W = 128
   * - ``lbist_tile_map``
     - double-buffered map of 1,536 bits (512 control-point enables and 1,024
       observation masks), with the shadow copy loaded from the map bus and
       the active copy from the shadow at a phase switch
     - 3,072
   * - ``lbist_tile_seq``
     - command decode, phase register, shift and capture counting,
       ``chan_se``, W-bit readout register
     - about 300 + W
   * - ``lbist_tile_compactor``
     - observation registers, mask, spatial XOR from 1,024 to W bits, one
       pipeline stage
     - 1,024 + W
   * - ``lbist_tile_misr``
     - four W-bit MISR slices, one per capture phase
     - 4W
   * - ``lbist_tile_prpg``
     - PRPG and phase shifter driving 128 registered scan channels
     - about 200
   * - ``lbist_tile_cpdrv``
     - 512 registered control-point drivers gated by the active enables
     - 512

A session is a list of up to 85 pattern groups. Each group has its own map,
pattern count and capture phase (0 to 3). Slice p accumulates every group of
phase p in the session. When group g ends, the tile copies slice phase(g) into
the readout register and returns it over ``sig_data``. The next group can
then start at once, even on the same phase.

Phase switch
~~~~~~~~~~~~

A phase switch is the boundary between two groups, started by a ``GROUP``
command at the tile's ports in cycle t. The control-point enables swap at
edge t + 3, and the new group's first outputs are at ``cp_out`` in cycle
t + 4. The masks and the slice tag swap at edge t + 5 + L, which is L + 2
cycles after the enables.

The two extra cycles are the registers on the loop through the cluster. The
``cp_out`` register adds one cycle before the cluster sees the new outputs,
and the cluster answers them at ``obs_in`` L cycles later, in cycle t + 4 + L.
The observation register ahead of the mask adds the second cycle, so the
first word of the new group meets the mask in cycle t + 5 + L. Every earlier
word is masked and compacted as the old group. A bit that the old group masks
because the cluster drives it unknown therefore never reaches the new slice.

Because every word meets the masks of its own group, the compactor takes a
word in every cycle of a running group and needs no idle cycle at a switch,
although one is allowed.

The phase register must reach all 1,536 enable and mask registers in one
cycle. It is built as several copies that synthesis keeps apart, and the
active map loads through clock gates (``lbist_clock_gate``) of about 32
registers each. Each copy then drives a few dozen of the roughly 48 gate
enables rather than 1,536 data pins.

The shadow map records which of its 24 beats have arrived since the last swap.
A switch that finds it incomplete sets ``MAP_INCOMPLETE`` and copies nothing,
and a mask beat that arrives before the pending mask swap sets
``MAP_OVERRUN``. *Interface* gives the exact windows.


Top
---

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - unit
     - function
   * - ``lbist_sched``
     - session table and its checks, pattern and capture-phase scheduling,
       map streaming from the map SRAMs, tile commands, signature compare
       against the golden SRAMs, pass and fail status per tile
   * - ``lbist_bcast``
     - map beats and commands to all eight tiles through two equal stages,
       and the return of their readouts through two stages of its own
   * - ``lbist_mbist``
     - one March C- engine running all six macros in lockstep with solid and
       checkerboard backgrounds, logging the first failure of each macro
   * - ``lbist_sram_256x128``, ``lbist_sram_256x64``
     - SRAM wrappers with the memory BIST mux on every input and a registered
       read path
   * - ``lbist_tap``
     - IEEE 1149.1 TAP with data registers for register and SRAM access and
       for status
   * - ``lbist_ahb``
     - AHB-Lite slave on ``hclk`` with the ``ID`` and ``STATUS`` registers and
       a handshake crossing into the core domain
   * - wrappers
     - ``lbist_clock_gate``, ``lbist_clock_mux``, ``lbist_sync`` and
       ``lbist_reset_sync``, the only places where their cells appear

Broadcast stage A stands at the strip's centre and stage B beside each tile's
pins. A phase command leaves the scheduler's command register in cycle 0, is
in stage A in cycle 1 and at the tile's ports in cycle 2, and reaches
``cp_out`` in cycle 6. The limit is 7. The count is the same in all eight
tiles because every tile sits behind the same two stages. Map beats and
configuration words take the same pipeline.

Every input on a tile's spine edge is registered next to its pin, and the top
drives it from stage B next to the tile. The budget across that boundary is
the project's own and is split evenly between the two sides.

The scheduler refuses a session with more groups than the map SRAMs hold or
with a group shorter than ``GROUP_MIN_CYCLES``, and a ``START`` while memory
BIST alone runs. It answers an ``MBIST_START`` during a session with ERROR.
A ``START`` write shows a running session with no result in
the ``hclk`` copy of the status at once, and an ``MBIST_START`` write that
the copy shows can be taken a running memory BIST, so a poll never returns
the previous run's result.


Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - instances
     - macro
     - contents
   * - ``u_map_ram0`` to ``u_map_ram3``
     - fakeram_256x128
     - maps, three rows of all four macros per group
   * - ``u_gold_ram0``, ``u_gold_ram1``
     - fakeram_256x64
     - golden entries, two rows of both macros per group

Golden entry g is the W-bit signature of slice phase(g) at the end of group g.
The exact bit layout of maps and goldens is given in *Interface*, section SRAM
access. Because March C- leaves every word holding its last background,
you must write the maps and goldens again after memory BIST.

A macro reads or writes only in a cycle in which its ``ce_in`` is high.
While it is low, the address, write-enable and data pins have no specified
value, and between streams the scheduler leaves unused rows on the address
pins of the map macros. Nothing may depend on those pins while the macro is
disabled, and no test checks them.

Every SRAM timing and power figure rests on the platform's abstract,
typical-only models of these macros and is an estimate.


Peak power
----------

The peak load is LBIST capture with every test point enabled while memory
BIST runs March C- on all six SRAMs. This is a supported operation (``START``
with ``WITH_MBIST``). The scheduler streams map 0 and latches golden entry 0
before memory BIST takes the SRAMs, then starts both together and compares
against the latched entry.

The top testbench's power workload runs this case, with every control-point
enable set in map 0. Its power window covers only the overlap of the running
group and memory BIST, about 4.6 us (5,120 March C- operations at 888.8 ps),
and the testbench prints the window's start and end (``peak_start_ns`` and
``peak_end_ns``). Afterwards the workload reloads the maps and goldens over
the crossing (about 33 us, estimate) and runs a passing session. The reload is
a functional test outside the window, because averaging it in would put the
tile power far below its peak.

SRAM power is taken as 5 mW per 256x128 macro and 3 mW per 256x64 macro,
26 mW for all six.


Floorplan
---------

The tile is drawn with its cluster edge at the south. Its outline is 3:1 at
52% utilization, about 148 x 49 um at the first estimate.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - tile edge
     - pins
   * - south (cluster)
     - ``obs_in`` starting at the keep-out, then ``cp_out``, then
       ``chan_out`` and ``chan_se`` at the east end, on M3 and M5
   * - north (spine)
     - map bus, readout, commands at the centre, ``scan_en``, ``test_mode``
   * - west
     - ``scan_in[7:0]``, ``scan_out[15:8]``
   * - east
     - ``scan_out[7:0]``, ``scan_in[15:8]``

A 14 x 14 um keep-out at the south-west corner is left for the cluster's
thermal and process monitor. It is a placement blockage and a routing
blockage on M1 to M4, and M5 pins may sit above it. Data flows north from the
observation registers along the south edge, through the mask and XOR funnel,
to the MISRs and readout near the spine edge. The map enters at the spine
edge and fans out to the masks behind the observation band and to the
control-point enables behind the output band.

The strip is about 760 x 110 um at the first estimate. The north row holds
tiles 0 to 3 in MX and the south row tiles 4 to 7 in R0. Every cluster edge
then lies on the strip's outer edge. A 12 um spine channel between the rows
carries the broadcast and the readouts, with each tile's stage B placed
beside its own pins. The channels between neighbouring tiles are plain.
The first and last SRAMs stand across the spine channel and block M1 to M4,
so every spine wire climbs from M4 to M5 and M6 in the channel's last
stretch before them. Global placement keeps the last 24 um of the channel
before the centre block at each end free of cells, which leaves that
stretch to the spine's vias; the scheduler's table stays in the centre
block. In run top-route-6 the table had spilled into that stretch, and every
marker that detailed routing left lay within 24 um of the first SRAM.

A centre block about 150 um wide, between columns 1 and 2, holds the six
SRAMs in one row (84 or 42 um tall, orientation R0 or MY only, pins facing
the logic channels). From the west the row holds two map macros, the two
golden macros and the other two map macros, each pair face to face across a
pin channel and the pairs back to back. The scheduler and broadcast root
sit at mid-height, the AHB slave at the north edge and the TAP and top scan
ports at the south edge.
The core clock root is at the centre, and the top's tree balances the tiles'
own insertion delay against its registers in the spine channel.


Power, layers and Vt
--------------------

VDD and VSS bumps alternate at a 48 um pitch over the whole die, and their
positions are the sources of the IR analysis. The IR limit of 3% at 1.25
times peak power is 2.4% at the workload's power. Because the drops of the two
levels add, the limit is split between them.

.. list-table::
   :header-rows: 1
   :widths: 10 20 50 20

   * - level
     - signal layers
     - power grid
     - IR share
   * - tile
     - M1 to M6
     - M1 and M2 rails, M5 and M6 straps, the M6 straps being its power pins
     - 0.4%
   * - top
     - M1 to M7
     - M7 straps down to the tiles and the centre block, denser over the SRAM
       row; 1.6 um M8 straps of alternating nets at a 5.2 um pitch over the
       whole strip; three 1.6 um M9 straps at a 5.4 um pitch under every bump
       pad, of the pad's net
     - 2.0%

The router takes the top's signals on M2 to M7 (``MIN_ROUTING_LAYER`` and
``MAX_ROUTING_LAYER`` of the top's flow settings), because M1 holds only the
cells' own pins and the rails. M8 and M9 carry power only; the deck allows
no M8 or M9 wire wider than 2 um, so no strap is as wide as a pad. The IR
sources lie on the M9 straps' centre lines, three along each strap of every
pad, and the flow stops after the grid is built if any of them lies off a
strap of its net.
A stock-width grid at this bump pitch and power density would drop several
percent, so IR is run on the placed top before routing. SLVT cells are at
most 32% of the cells at each level, and flops and clock buffers are RVT.


Scan
----

Flops are swapped to SDFHx1 and stitched in placement order by the project's
scripts, because the flow's ``scan_replace`` fails on ASAP7. Clock gates take
``scan_en`` on their test input. Each level has 16 chains, with lengths within
2% of each other.

Tile chains 0 to 7 run west to east and chains 8 to 15 east to west. Top chain
k starts at ``scan_in[k]`` and runs through its own top segment, then through
one chain in each of the eight tiles, to ``scan_out[k]``. It leaves the
centre block into one half of the strip, passes the two tiles of one row,
turns round the strip's end and comes back through the two tiles of the other
row, and then does the same in the other half. Every tile chain belongs to
exactly one top chain. Scan wiring therefore crosses only the gaps between
short edges and the strip's ends, and stays out of the spine channel.

A lockup latch (DLLx1) ends every tile chain and every top segment that
enters a tile, and stands at every clock-domain change inside a top segment.
The top's repair may size a lockup latch up (six DLLx2 in run top-route-4).
No stage of a synchronizer is the last flop before a lockup latch, because
the crossings check of sign-off requires a first stage to feed one flop of its
own clock and nothing else. The stitch at each level moves the last other flop
of the group to its end, and stops with an error if a group still ends on a
synchronizer stage. The tile has no synchronizer at present.
Three registers of the TAP are not swapped and stay off the chains: the
falling-edge ``tdo`` register, whose scan twin has only a QN output, and the
flag and the falling-edge ``tdo_en`` register that ``trst_n`` reaches
asynchronously, which have none.

The chain definitions are a hand-off view. ``make scan-defs`` traces them
from the routed databases of both levels, and *Integration notes*, section
Scan, gives their lengths and lockup latches.


Sizes and margins
-----------------

The register counts, areas and outlines below are estimates until the first
synthesis and placement replace them.

Tile registers
   The unit table gives 3,072 + (300 + W) + (1,024 + W) + 4W + 200 + 512 =
   5,108 + 6W registers, which is 5,876 at W = 128, 5,684 at W = 96 and 6,068
   at W = 160.

Tile outline
   As SDFHx1 (0.3645 um² each), the 5,876 registers take 2,142 um². An
   outline of 148 x 49 um (7,252 um²) at 52% holds 3,771 um² of cells, which
   leaves 1,629 um² for the other 18,100 or so instances, about 0.09 um²
   each. That lies between a NAND2xp5 (0.058 um²) and an XOR2xp5
   (0.131 um²). The outline follows from the cell area A as a width of
   sqrt(3A / 0.52) and a height of a third of that, and the first synthesis's
   area plus the growth measured through placement replaces this estimate.

Cluster edge
   The edge carries 1,024 + 512 + 128 + 1 = 1,665 pins. M3 pins on every
   fourth 36 nm track and M5 pins on every third 48 nm track are each
   144 nm apart, which gives 72 nm on average. The pins then need 120 um
   outside the keep-out and the tile at least 134 um. The planned 148 um
   leaves 14 um.

Strip
   Two rows of 49 um and the 12 um spine channel make 110 um. Four tiles
   (592 um) and the centre block (150 um) make 742 um, and the remaining
   18 um is split among the four gaps of each row. The six macros are each
   16.72 um wide and fill 100 um of the centre block's width.

Tile placement grid
   A tile's M4 edge pins have access points only where the tile's M4 tracks
   fall on the top's (48 nm pitch, 12 nm offset). Tile columns are on a
   0.432 um grid, which keeps the M3 and M5 tracks in step. The south row
   sits on a whole M4 pitch, at 0.576 um, and the mirrored north row at
   60.636 um, where its tracks fold onto the top's. The spine channel is then
   12.0 um wide. The die's height is rounded up to whole 0.27 um rows, which
   leaves the north row's cluster edge 0.654 um inside the strip's edge. A
   cluster edge may lie at most three rows (0.81 um) inside, so that the wire
   from each cluster port onto its tile pin crosses only that margin.

Centre block
   The row of macros keeps at least 3.5 um from the tiles at both ends, each
   pair's pin channel is at least 13.0 um wide, and the pairs stand at least
   2.0 um apart. They are lower limits because every macro's x is rounded up
   to the 0.054 um site grid. The pin channel holds the registers and memory
   BIST muxes on the macros' pins. Rows stop 1.5 um short of every macro and
   tile, so the back gaps take no cells and each end margin keeps the halos of
   a tile and its neighbouring macro apart. Six macros, three channels, two
   gaps and both margins need 150.3 um. Each macro sits on a whole M4 pitch,
   as near the strip's mid-height as that allows, so that its M4 pins fall on
   the top's tracks like the tiles' pins.

Map and golden rows
   A map of 1,536 bits takes 3 rows of the four 128-bit map macros, so
   256 rows hold 85 maps (``MAX_GROUPS``). A golden entry takes 2 rows of the
   two 64-bit golden macros, 256 bits, which holds any W up to 256 and leaves
   room for 128 entries.

Group length
   Counted from the ``GROUP`` command at the tile's ports, a group must cover
   the wait until the mask swap (L + 3 = 7 cycles) before the next map's
   mask beats may arrive, the 24 beats of that map, the path from the map
   SRAMs through the read register and the two broadcast stages (about 4
   cycles, estimate) and the readout of W/16 + 1 beats (9 at W = 128, 11 at
   W = 160). Added up as if they ran one after another, they take at most
   7 + 24 + 4 + 11 = 46 cycles, so ``GROUP_MIN_CYCLES`` = 64 leaves 18 cycles
   at the widest W.

Phase command
   Six cycles from the scheduler's command register to ``cp_out`` against the
   limit of 7, with one cycle spare.

Spine channel
   Beside the centre block each half of the channel carries about 160 wires.
   The broadcast takes 90 (1 + 5 + 64 map, 1 + 3 + 16 command), the readouts
   of the four tiles in that half take 4 x 17 = 68, and resets and test
   controls take the rest. The 12 um channel has 250 M4 and 187 M6 tracks,
   328 after the global router's 0.25 adjustment, and the wires use about
   half of them.

IR drop
   Each VDD bump serves 2 x 48 x 48 = 4,608 um². The shares of 0.4% and 2.0%
   add up to 2.4%, which is 3% divided by 1.25.

Scan chains
   A tile chain holds about 5,876 / 16 = 367 flops, and the 2% balance allows
   about 7 flops of difference.


Sizes measured
--------------

The tile synthesizes to 18,174 cells at W = 160, 6,027 of them flops (run
tile-w160). After the clock tree, hold repair and routing (run
tile-route-2) it places 24,578 instances, 2.4% above the planned 24,000.
Only 17,446 of them are the tile's own logic. The flow adds 3,618 hold cells,
1,457 clock tree cells (553 of them dummy loads), 1,773 port buffers and
284 repair buffers, scan buffers and lockup latches. Without those cells
the tile would be 27% below the plan.

The top is the level that grew. It synthesizes to 22,620 cells and places
27,474 instances in run top-route-4, against 14,000 planned. The
scheduler alone places 11,148, 80% of the planned figure.

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - part of ``lbist_top``
     - cells after synthesis
     - placed instances
     - flops
   * - ``lbist_sched`` (session table, register file, streaming, compare)
     - 11,623
     - 11,148
     - 2,575
   * - ``lbist_bcast``
     - 2,202
     - 2,280
     - 1,091
   * - six SRAM wrappers
     - 4,394
     - 4,878
     -
   * - ``lbist_mbist``
     - 1,565
     - 1,313
     -
   * - ``lbist_ahb`` with its crossing and status copy
     - 1,430
     - 1,360
     -
   * - ``lbist_tap`` with its crossing and status copy
     - 1,384
     - 1,313
     -
   * - reset synchronizers, test clock muxes, top level
     - 22
     - 15
     -
   * - cells added by the flow: clock tree with the tile clock chains
       (1,370, 482 of them dummy loads), hold cells (2,453), repair and port
       buffers (1,317), scan lockup latches and buffer (27)
     -
     - 5,167
     -
   * - total
     - 22,620
     - 27,474
     -

Most of the scheduler is the session table. Its 85 entries of 18 bits are
held in 1,530 flops, each entry behind its own clock gate, and are read
through six banks of sixteen for the START check and the prefetch of the
next group. The golden entry latched for the peak case adds W = 160 flops,
and the register bus's access, staging and SRAM row registers about 300
more, so these account for about 2,000 of the scheduler's 2,575 flops. The
SRAM wrappers, with the memory BIST mux, registered inputs and registered
read data on every macro, place another 4,878 instances, and the flow adds
5,167 cells at the top.

Figures come from the synthesis statistics of each level
(``synth_stat.txt``) and from counts by hierarchy in the routed databases.


Verification
------------

The reference model comes before the RTL. From a session (table, maps,
goldens, seed and shift length) and the cluster model it computes every tile
output, every readout beat and every compare result, for each W that
``lbist_pkg`` supports. Both testbenches are self-checking against it.

Both testbenches use one cluster model. L = ``CLUSTER_LATENCY``. The word at
``obs_in`` in cycle u is F applied to the tile outputs of cycle u - L. Before
any output the delay line holds zeros. For j = 0 .. 1023::

   F[j] = chan[j mod 128] XOR cp[j mod 512]
          XOR (cp[(5j + 7) mod 512] AND chan[(3j + 1) mod 128])
          XOR (chan_se AND chan[(j + 64) mod 128])

A test may name observation bits that the cluster drives unknown during one
group. The benches drive random values there, and such bits must be masked in
that group.

Note that at W = 128 every term of F folds onto itself: with no bit masked,
each folded word is 0, and a signature then depends only on which bits are
masked. The test cases therefore use random masks. At W = 96 and 160 this does
not happen, but a change of W back to 128 needs a cluster model with a term
that depends on j / 128.

You select a run with ``+test=NAME``.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - tile run
     - what it checks
   * - ``workload``
     - a long session with every enable set and every readout against the
       model, reporting the idle compaction cycles at switches
       (``bench_switch_idle_cycles``) and elsewhere
       (``bench_other_idle_cycles``)
   * - ``phases``
     - groups in all four capture phases, the ``chan_se`` pattern and the
       slice that each group reaches
   * - ``same_phase``
     - consecutive groups on one phase, with each readout taken from its own
       group
   * - ``unknown``
     - random values on bits masked in one group and unmasked in the next
   * - ``incomplete``
     - a ``GROUP`` command on an incomplete shadow map
   * - ``overrun``
     - a mask beat before the pending mask swap, and a map with every beat
       sent twice in consecutive cycles
   * - ``latency``
     - the cycle of every event of a phase switch and of ``END``
   * - ``reset``
     - a core reset in a running group and during a readout, the values
       after it and a command in the first cycle after it
   * - ``commands``
     - every command code, including the reserved ones and ``CLEAR`` in a
       running group

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - top run
     - what it checks
   * - ``workload``
     - the peak-power case with its power window, then the reload and a
       passing session, with the throughput of all eight tiles
   * - ``march_tap``
     - March C- on all six SRAMs started and read back through the TAP, and a
       ``STATUS`` read pipelined behind an ``MBIST_START`` write after an
       earlier March C- run has ended
   * - ``groups85``
     - a ``REG_ACCESS`` Update-DR while a ``START`` is checked against all 85
       table entries, with ``ERROR`` at the following capture, then a passing
       85-group session, unlisted addresses, AHB-Lite transfers of every size
       but a word and word transfers at unaligned addresses (each answered
       ERROR, a write leaving its register as it was), and a refused 86-group
       table
   * - ``short_group``
     - refused tables with a group shorter than ``GROUP_MIN_CYCLES`` and with
       a group of no pattern, at the case's ``SHIFT_LEN`` and at ``SHIFT_LEN``
       63 and 255, where every pattern lasts ``GROUP_MIN_CYCLES`` cycles or
       more
   * - ``one_group``
     - a session of exactly one group, run from AHB-Lite to a passing compare
   * - ``unknown``
     - random values on masked observation bits in all eight clusters
   * - ``same_phase``
     - a session with every group on one phase
   * - ``poll``
     - a second session polled from the first cycle after ``START``, then an
       AHB-Lite ``START`` after a passing session while memory BIST started
       from the TAP runs, polled until ``DONE`` or ``REFUSED``
   * - ``collide``
     - AHB and TAP accesses to one register or SRAM word in the same cycle,
       accesses during a session, with an ``MBIST_START`` from each port
       answered ERROR, and an AHB-Lite ``MBIST_START`` right after a
       ``START`` through the TAP
   * - ``reset_core``
     - a core reset alone during an AHB write and during a TAP access (with
       ``tck`` stopped), and an access in the first cycle after it
   * - ``reset_fabric``
     - ``hresetn`` alone during a transfer and a running session, a transfer
       in the first cycle after it, and a ``SEED`` write and a ``SEED`` read
       whose address phase is sampled by the first ``hclk`` edge with
       ``hresetn`` high
   * - ``reset_tap``
     - ``trst_n`` alone without ``tck`` during a running session, and a TAP
       access in the first cycle after it, then ``trst_n`` pulsed with ``tck``
       stopped low in Shift-DR, with ``tdo_en`` low until the next shift, and
       ``trst_n`` released with TMS 0 at the first rising ``tck`` edge, with
       ``tck`` running and stopped, then an ``IDCODE`` scan

On the final netlists you also run a scan shift through every chain, March C-
on all six SRAMs driven through the TAP and one LBIST pattern group. A short
four-state simulation checks that no control output is unknown after reset.


Planned figures
---------------

The sizes in Levels and names and in Sizes measured are measured, in the
runs named there. Every other instance count, area, outline, wire count,
duration and power figure on this page is a planning estimate, and the
measured figures for them are kept in the run records.
