Integration notes
=================

You receive the LBIST strip as one block, ``lbist_top``, with its eight
hardened tiles (``u_tile0`` to ``u_tile7``) and six SRAMs already placed
inside. You place it once, on the die's centre spine, with the north row of
tiles facing clusters 0 to 3 and the south row facing clusters 4 to 7. The
port list is in *Interface*, section Top ports, and the design behind it in
*Specification*.


Instantiating the block
-----------------------

``lbist_top`` has no parameter for you to set. ``COMPACT_WIDTH`` and
``CLUSTER_LATENCY`` are fixed in ``lbist_pkg`` when the block is built, and
``ID`` reports the width in bits 15 to 8.

Connect ``clusterN_obs_in``, ``clusterN_cp_out``, ``clusterN_chan_out`` and
``clusterN_chan_se`` to cluster N. In functional use tie ``test_mode`` and
``scan_en`` to 0. ``ahb_hprot`` is not used.


Clocks and resets
-----------------

``core_clk`` must come from the same tree as the clusters' clock, because the
cluster budgets below are single-cycle paths between the tiles and the
clusters. ``hclk`` and ``tck`` are asynchronous to it. During scan test
``test_mode`` switches the ``hclk`` and ``tck`` trees to ``core_clk``, and
only ``core_clk`` needs to run (at up to 200 MHz in shift).

Apart from the TAP, every flop resets synchronously and each reset acts only
on edges of its own clock.

* ``core_rst_n`` may be asserted and released at any time. It is
  synchronized inside the block, and ``core_clk`` must run while it is low.
* ``hresetn`` must be released on an ``hclk`` edge, as AHB-Lite requires.
  ``ahb_hreadyout`` is high while it is low, and a transfer in the first
  cycle after the release is taken.
* ``trst_n`` resets the TAP at once, without a ``tck`` edge. TMS must be high
  on the first rising ``tck`` edge after ``trst_n`` rises.

Each reset may be applied alone. The effect on the other domains is given in
*Interface*, section Resets. After a core reset, give ``tck`` a few edges
before the first ``REG_ACCESS``, because the core end of the TAP crossing
stays closed until the TAP end has been reset on its own edges. Until then
``REG_ACCESS`` reports ``ERROR``.


AHB-Lite slave
--------------

Make every access a 32-bit word (``ahb_hsize`` 2), the only size that
the slave takes. Bursts are taken beat by beat. The input and output
budgets are 600 ps each way on ``hclk``.

``ID`` and ``STATUS`` are answered in the ``hclk`` domain. Every other
address is a core-domain resource reached through a handshake, which adds
wait states (about four ``hclk`` and three ``core_clk`` cycles) with
``ahb_hreadyout`` low. The slave answers with the two-cycle ERROR response in
two cases:

* A core-domain address while the core is in reset, or before the crossing
  has come out of reset.
* An SRAM window while a session or memory BIST runs.

Unlisted addresses read 0 and ignore writes. Configuration writes during a
session are ignored with OKAY. ``STATUS`` may be polled from the first cycle
after ``START``.


TAP
---

The TAP follows IEEE 1149.1 with a 4-bit instruction register. ``IDCODE`` is
selected in Test-Logic-Reset, and ``REG_ACCESS``, ``STATUS`` and ``BYPASS``
complete the set. Codes, lengths and fields are in *Interface*, section TAP.
``REG_ACCESS`` reaches the same registers and SRAM windows as AHB-Lite, at
the same addresses.

``tdo`` changes on the falling edge of ``tck``, and ``tdo_en`` is high in
Shift-IR and Shift-DR only and can serve as the pad's output enable. The
budgets are 9 ns each way at the 20 ns ``tck`` period.

An access starts at Update-DR and completes within four ``tck`` cycles.
Spend four cycles in Run-Test/Idle after each Update-DR of ``REG_ACCESS``
before the next Capture-DR, and the captured ``DONE`` bit will then be 1.

To run memory BIST from a tester, write ``CTRL`` with ``MBIST_START``, poll
``STATUS`` until ``MBIST_DONE`` is set and read the six ``MBIST_LOG``
registers. Memory BIST leaves every SRAM word holding its last background,
so write the maps and goldens again before the next session.


Cluster interface
-----------------

.. list-table::
   :header-rows: 1
   :widths: 34 16 50

   * - ports
     - budget
     - meaning
   * - ``clusterN_obs_in``
     - 400 ps
     - input delay after the ``core_clk`` edge, 0 ps minimum
   * - ``clusterN_cp_out``, ``clusterN_chan_out``, ``clusterN_chan_se``
     - 350 ps
     - output delay before the next ``core_clk`` edge, 0 ps minimum

Every tile output is driven straight from a register, and every observation
input goes into a register next to its pin. The cluster's own paths to and
from these pins must fit the budgets above.

The cluster's response latency must equal ``CLUSTER_LATENCY`` (4 cycles).
The word that the cluster returns on ``obs_in`` in cycle u must answer the
tile outputs of cycle u - 4. With any other latency the masks and slices
change on the wrong words at every phase switch, and the latency can only be
changed by rebuilding the tile. Every observation bit that the cluster drives
unknown during a group must be masked in that group's map.

Each tile leaves a 14 x 14 um area free of cells and of M1 to M4 routing at
the observation end of its cluster edge, for the cluster's thermal and
process monitor. It is the south-west corner in the south row and, because
the north row is mirrored (MX), the north-west corner there. Tile pins on M5
may sit above it.


Spine pins and abutment
-----------------------

The tiles' spine-edge pins (map bus, commands, readout, ``scan_en`` and
``test_mode``) are all connected inside ``lbist_top`` by the broadcast stage
beside each tile, and nothing at the chip level connects to them. The cluster
ports of tile N lie on the strip's outer edge directly over tile N's cluster
edge. Each cluster abuts the strip and connects straight across.

The AHB-Lite pins are on the north edge of the centre block, and the TAP and
scan pins on its south edge. The strip uses M1 to M7 for signals and M8 and
M9 for power straps. No chip signal can be routed across it.


Scan
----

The block has 16 scan chains, from ``scan_in[k]`` to ``scan_out[k]``. Shift
them with ``test_mode`` 1 and ``scan_en`` 1 at 5 ns on ``core_clk``. Each top
chain runs through its own segment of the top and then through one of the 16
chains of each tile, passing all eight tiles. A lockup latch stands at every
tile entry and exit and at every clock-domain change. Each chain holds about
2,900 tile flops plus its top segment (estimate). The exact order is in the
scan chain definitions.


Power
-----

The strip's power grid assumes VDD and VSS bumps alternating at a 48 um
pitch over the whole die, with its M8 and M9 straps under every bump. The IR
analysis takes its sources at those bump positions and must be run again if
the chip's bump map moves. The limit of 3% at 1.25 times peak power is
split as 0.4% in the tile and 2.0% at the top. The analysis assumes 5 mW for
each 256x128 macro and 3 mW for each 256x64 macro.


SRAM models
-----------

The macros are the platform's fakeram_256x128 and fakeram_256x64. In the
project's simulations their model is the project's own behavioural model of
both macros, with plain writes, because the platform's models OR each write
into the old word and return X while the macro is not enabled. Use the same
model when you simulate the block. The platform's timing models of the macros
are abstract and typical only, and the SRAM timing and power figures that
rest on them are estimates.


Hand-off views
--------------

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - view
     - contents
   * - GDS
     - tile and top layouts
   * - LEF
     - abstracts of the tile and the top
   * - Liberty
     - timing models of the tile and the top
   * - netlist
     - tile and top netlists with the scan chains stitched
   * - SPEF
     - extracted parasitics of the tile and the top
   * - SDC
     - one file per mode, ``lbist`` and ``shift`` for the tile and
       ``lbist``, ``mbist``, ``tap``, ``shift`` and ``capture`` for the top
   * - scan chains
     - the chain definitions of both levels, with every lockup latch

The Makefile builds every view from a clean checkout.


Status
------

The block is not signed off yet. The status table in the README lists what
is open.


Timing views
------------

Each level is handed off with a Liberty view for SS, TT and FF, written
from its routed database by ``make handoff`` (``flow/scripts/tile_views.tcl``
and ``flow/scripts/top_views.tcl``). The views model the ``lbist`` mode. Each
corner is written in an OpenROAD session of its own, with only that
corner's libraries loaded, and in that session:

* the routed wires are extracted and read back from the SPEF that is handed
  off, which is the same extraction that sign-off times;
* the ``lbist`` constraints are read without ``set_driving_cell``, because
  the timing model would count the driver into every arc;
* the SPEF is read again after the constraints and again just before the
  model is written, because the timer otherwise keeps reduced nets from the
  port budgets' arrival queries and the model comes out derated.

The tile's views are written with a 150 ps edge at ``core_clk``, the middle
of the 112 to 186 ps that the top's tree delivers to the eight tile clock
pins. The view's arcs do not follow the slew at its clock pin, so a copy
whose edge differs from 150 ps is off by about 0.2 ps per ps of slew
(about 7 ps at either end). The top's views have an ideal edge at their
clock ports.

.. list-table:: Hand-off files (``build/handoff/tile`` and ``build/handoff/top``)
   :header-rows: 1
   :widths: 36 64

   * - file
     - contents
   * - ``NAME.gds``, ``NAME.lef``
     - layout and abstract
   * - ``NAME.v``
     - routed netlist without fill, decap, taps and supply pins, for
       timing and simulation
   * - ``NAME_pg.v``
     - routed netlist with every cell and the supply pins, for LVS and power
   * - ``NAME_slow.spef``, ``NAME_typ.spef``, ``NAME_fast.spef``
     - extracted parasitics for SS, TT and FF (one RC set, so the three
       files are equal), with ``|`` as the divider because the flat names
       contain slashes
   * - ``NAME_slow.lib``, ``NAME_typ.lib``, ``NAME_fast.lib``
     - timing views for SS, TT and FF, without on-chip variation
   * - ``NAME_MODE.sdc``
     - constraints of each mode, written out whole with every object and
       reference pin spelled out, in ps and fF (the reasons for the
       exceptions are in ``constraints/``)
   * - ``NAME_chains.txt``
     - scan chain definitions

``make handoff`` stops unless the tile's views were written from the
database that passed the tile's sign-off, and the top's views are written on
those same tile views.

``make view-check`` checks the views of both levels at every corner in two
ways:

* Every data port is timed through the view, in a harness that holds one
  instance of it, and flat, on the handed-off netlist and SPEF. Both sides
  use the ``lbist`` constraints without derates, with the port budgets
  counted from the clock's edge at its port. Setup and hold must agree
  within 2 ps at every port. At an output, hold is compared with the flat
  late arrival from the same launching edge, for the reason given below.
* The slack that each view session reads must be within 5 ps of sign-off's
  figure for the same database and tile views. The 5 ps covers the driving
  cells, which sign-off keeps and the sessions leave out.

``make view-check-fault`` writes a tile view the way that the views of runs
tile-route-2 and top-route-3 were written, with the wires extracted but never
read into the timer, and the check fails it (``chan_out[0]`` setup 207.1 ps through the
view, 147.1 ps flat).

The results on run top-route-4 with the tile of run tile-route-2 follow.
The sign-off figures of the top come from ``signoff run
signoff/lbist_top.toml --only slack`` on these tile views.

.. list-table::
   :header-rows: 1
   :widths: 14 10 26 25 25

   * - level
     - corner
     - largest port difference
     - view session setup (sign-off)
     - view session hold (sign-off)
   * - tile
     - SS
     - 1.3 ps
     - 67.5 ps (71.2 ps)
     - 40.3 ps (40.2 ps)
   * - tile
     - TT
     - 1.2 ps
     - 131.4 ps (132.3 ps)
     - 22.3 ps (22.3 ps)
   * - tile
     - FF
     - 1.2 ps
     - 165.3 ps (165.7 ps)
     - 12.9 ps (12.1 ps)
   * - top
     - SS
     - 1.6 ps
     - -12.1 ps (-12.1 ps)
     - -10.9 ps (-9.3 ps)
   * - top
     - TT
     - 1.5 ps
     - 143.6 ps (143.0 ps)
     - -28.0 ps (-28.4 ps)
   * - top
     - FF
     - 1.4 ps
     - 196.8 ps (196.7 ps)
     - -36.3 ps (-36.5 ps)

When you time the block through its views, note what a Liberty timing model
cannot carry:

* There is one clock-to-output delay for each edge, the late one. Hold at an
  output through the view is therefore optimistic by the output's spread
  between its early and late paths: up to 21.3 ps (SS) and 9.7 ps (FF) at the
  tile's ``cp_out``, and up to 179.9 ps (SS) and 85.5 ps (FF) at the top's
  ``ahb_hreadyout``.
* The views carry no on-chip variation. Your derates scale the view's delay
  arcs, but not its setup and hold margins, which leaves the input checks
  about 5% of the inside path (up to 21 ps at SS on the tile) optimistic.
* The top's view has no arc for ``core_rst_n`` and ``trst_n``. Their paths
  are bounded by ``set_max_delay`` to registers inside the block.

Paths between the top and the tiles are therefore signed off flat
(``make flat-timing``), and hold at the block's outputs should be checked
with the handed-off netlist and SPEF.
