Integration notes
=================

You receive the LBIST strip as one block, ``lbist_top``, with its eight
hardened tiles (``u_tile0`` to ``u_tile7``) and six SRAMs already placed
inside. The routed strip is 743.04 x 109.35 um (run top-route-4). You place
it once, on the die's centre spine, with the north row of tiles facing
clusters 0 to 3 and the south row facing clusters 4 to 7. The port list is
in *Interface*, section Top ports, and the design behind it in
*Specification*.

The block is not signed off yet. The README lists what is open, and the
figures below that come from a run name it.


Instantiating the block
-----------------------

``lbist_top`` has no parameter for you to set. ``COMPACT_WIDTH`` (160) and
``CLUSTER_LATENCY`` (4) are fixed in ``lbist_pkg`` when the block is built,
and ``ID`` reports the width in bits 15 to 8.

Connect ``clusterN_obs_in``, ``clusterN_cp_out``, ``clusterN_chan_out`` and
``clusterN_chan_se`` to cluster N. In functional use tie ``test_mode`` and
``scan_en`` to 0. ``ahb_hprot`` and ``ahb_hburst`` are not used.


Pins
----

Every signal pin lies on the strip's north or south edge. The cluster ports
sit directly over their tile's cluster edge. The other pins sit on the
edges of the centre block, which holds the SRAMs between tile columns 1
and 2. Positions are x from the strip's west edge in the routed database of
run top-route-4.

.. list-table::
   :header-rows: 1
   :widths: 14 46 12 28

   * - edge
     - pins
     - layers
     - x (um)
   * - north
     - ``cluster0_*`` to ``cluster3_*`` (1,665 each)
     - M3, M5
     - 18.6 to 147.7, 166.8 to 295.8, 461.0 to 590.0, 609.1 to 738.2
   * - north
     - ``hclk``, ``hresetn``, every ``ahb_*`` port
     - M5
     - 367.2 to 436.6
   * - south
     - ``cluster4_*`` to ``cluster7_*`` (1,665 each)
     - M3, M5
     - as clusters 0 to 3
   * - south
     - ``core_clk``, ``scan_en``, ``test_mode``, ``scan_in[15:0]``
     - M5
     - 306.2 to 307.9
   * - south
     - ``core_rst_n``, ``tck``, ``trst_n``, ``tms``, ``tdi``, ``tdo``,
       ``tdo_en``
     - M5
     - 371.2 to 371.8
   * - south
     - ``scan_out[15:0]``
     - M5
     - 435.2 to 436.6

Each cluster port is a plain wire from the strip's edge onto the tile pin
beneath it. The tile drives every cluster output straight from a register
and takes every observation input into a register next to its pin, and the
strip adds no buffer of its own on these nets.

The budgets below are those of the constraints (``constraints/``). Each
counts from the mean arrival of the named clock at the strip's registers.
Every input is driven by a BUFx4, and each output is loaded with 5 fF,
``tdo`` and ``tdo_en`` with 10 fF.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - ports
     - ``lbist``, ``mbist``, ``tap``
     - ``shift``, ``capture`` (5 ns)
   * - ``clusterN_obs_in``
     - input 400 ps on ``core_clk``, minimum 0
     - as at speed
   * - ``clusterN_cp_out``, ``clusterN_chan_out``, ``clusterN_chan_se``
     - output 350 ps on ``core_clk``, minimum 0
     - as at speed
   * - ``ahb_*`` inputs, ``hresetn``
     - input 600 ps on ``hclk``
     - 600 ps on ``core_clk``
   * - ``ahb_hreadyout``, ``ahb_hrdata``, ``ahb_hresp``
     - output 600 ps on ``hclk``
     - 600 ps on ``core_clk``
   * - ``tms``, ``tdi``, ``tdo``, ``tdo_en``
     - 9 ns each way on ``tck``
     - 2 ns each way on ``core_clk``
   * - ``scan_in``
     - 355.5 ps on the clock of the register that heads the chain
       (``tck`` for chains 2 to 6, ``core_clk`` for the rest)
     - 2 ns on ``core_clk``
   * - ``scan_out``
     - 355.5 ps on ``core_clk``
     - 2 ns on ``core_clk``
   * - ``core_rst_n``, ``trst_n``
     - asynchronous, at most 888.8 ps to the registers they reach
     - as at speed

In the functional modes nothing shifts, so the setup of ``scan_out`` and of
the scan inputs into ``core_clk`` registers is not checked there. ``tdo``
changes on the falling edge of ``tck``, and ``tdo_en`` is high in Shift-IR
and Shift-DR only, so it can serve as the pad's output enable.


Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 14 26 60

   * - clock
     - period
     - relation
   * - ``core_clk``
     - 888.8 ps (1.125 GHz), 5 ns in shift and capture
     - must come from the clusters' own tree, because the cluster budgets
       are single-cycle paths between the tiles and the clusters
   * - ``hclk``
     - 1.25 ns (800 MHz)
     - asynchronous to ``core_clk``
   * - ``tck``
     - 20 ns (50 MHz)
     - asynchronous to ``core_clk`` and ``hclk``

Timing uses 27 ps setup and 8 ps hold uncertainty on every clock. Every
crossing between the three domains goes through a synchronizer or a
handshake, and each is bounded by one core period.

The strip's own tree reaches its registers at a mean of 592.1 ps after the
``core_clk`` pin at SS and 335.2 ps at FF (run top-route-4). The tree step
of that run put the tiles' clock pins at 360.9 to 389.7 ps at SS, so that
the tiles' own insertion delay brings their registers level with that mean
at SS. At FF the tiles run behind it. Your clusters' tree must meet the
strip's registers at that arrival, because the cluster budgets count from
it.

While ``test_mode`` is 1, the test clock muxes at the roots of the ``hclk``
and ``tck`` trees select ``core_clk``. Only ``core_clk`` then needs to run,
and ``hclk`` and ``tck`` may be stopped.


Resets
------

Apart from the TAP, every flop resets synchronously. Each reset may be
applied alone, and the other two domains keep running.

.. list-table::
   :header-rows: 1
   :widths: 14 40 46

   * - reset
     - how to drive it
     - what it does alone
   * - ``core_rst_n``
     - At any time, asynchronous to every clock. ``core_clk`` must run while
       it is low, and the strip synchronizes it in two edges each way.
     - Stops a session and memory BIST, resets the tiles and the core ends of
       both crossings and keeps the SRAM contents. AHB accesses to
       core-domain addresses answer ERROR and ``REG_ACCESS`` reports
       ``ERROR`` until the crossings are out of reset.
   * - ``hresetn``
     - Released on an ``hclk`` edge, as AHB-Lite requires.
     - Resets the AHB slave and both ends of its crossing. A transfer in
       flight is dropped and not repeated, and a session and memory BIST go
       on. ``ahb_hreadyout`` is high during the reset, and you may start a
       transfer as soon as ``hresetn`` is high.
   * - ``trst_n``
     - At any time, with or without ``tck``.
     - Puts the TAP in Test-Logic-Reset at once and resets the core end of
       the TAP crossing. A TAP access in flight is dropped, and a session
       goes on.

After a core reset, give ``tck`` a few edges before the first
``REG_ACCESS``. The core end of the TAP crossing stays closed until the TAP
end has been reset on its own edges, and until then ``REG_ACCESS`` reports
``ERROR``. *Interface*, section Resets, gives every outcome at the ports.


Modes
-----

Each mode has its own constraint file, ``constraints/lbist_top_MODE.sdc``.
The internal case values hold the SRAM owner flops of the scheduler, which
select who drives the SRAM inputs.

.. list-table::
   :header-rows: 1
   :widths: 12 12 10 24 42

   * - mode
     - ``test_mode``
     - ``scan_en``
     - clocks
     - other case values
   * - ``lbist``
     - 0
     - 0
     - all three at speed
     - SRAMs owned by the session (``owner_mbist`` 0, ``owner_host`` 0)
   * - ``mbist``
     - 0
     - 0
     - all three at speed
     - SRAMs owned by memory BIST (``owner_mbist`` 1, ``owner_host`` 0)
   * - ``tap``
     - 0
     - 0
     - all three at speed
     - SRAMs owned by the register bus (``owner_host`` 1), bus access from
       the TAP only (``access_tap`` 1, no AHB request)
   * - ``shift``
     - 1
     - 1
     - ``core_clk`` at 5 ns on every tree
     - none
   * - ``capture``
     - 1
     - 0
     - ``core_clk`` at 5 ns on every tree
     - none

The tile has the ``lbist`` and ``shift`` modes only, with the same
``test_mode`` and ``scan_en`` values.


Power
-----

The strip's grid was designed for a bump array of the whole die. VDD and
VSS bumps repeat at a 48 um pitch in both directions, with whole columns of
one net that alternate between VDD and VSS, and 16 um pads. Over the strip
there are two rows of 16 bumps, at y = 30.675 and 78.675 um, with the
first VDD column at x = 11.412 um and the first VSS column at
x = 59.412 um. The IR analysis takes its sources at these bumps
(``flow/top/lbist_top_bumps.toml``), so you must run it again if the chip's
bump map puts them elsewhere.

.. list-table::
   :header-rows: 1
   :widths: 12 58 30

   * - level
     - grid
     - IR share at the workload's power
   * - tile
     - M1 and M2 rails, M5 and M6 straps at a 5.4 um pitch, the M6 straps
       being the tile's power pins
     - 0.4%
   * - top
     - the same rails and M5 and M6 straps, M7 straps at a 10.8 um pitch
       (5.4 um over the tiles and 2.7 um over the SRAMs), 1.6 um M8 straps
       of alternating nets at a 5.2 um pitch, and three 1.6 um M9 straps at
       a 5.4 um pitch under every bump pad
     - 2.0%

M8 and M9 carry power only. The limit of 3% at 1.25 times peak power is
2.4% at the workload's power, and the drops of the two levels add, so it is
split as above.

The workload is the peak case: LBIST capture with every control point
enabled while memory BIST runs March C- on all six SRAMs. It is the top
testbench's ``workload`` run, whose power window runs from
``peak_start_ns`` to ``peak_end_ns`` (about 4.6 us). SRAM power is taken as
5 mW per 256x128 macro and 3 mW per 256x64 macro. Measured so far:

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - level
     - power at the workload
     - IR drop, VDD and VSS
     - run
   * - tile
     - 15.6 mW (tile testbench ``workload``)
     - 0.37% and 0.33%
     - tile-route-2
   * - top
     - 186 mW (estimate, SRAM and tile power assumed)
     - 1.81% and 1.87%
     - top-route-3

The IR analysis has not run on the database of run top-route-4.


Scan
----

Hold ``test_mode`` at 1 for the whole scan test. Shift with ``scan_en`` at 1
and capture with ``scan_en`` at 0, with ``core_clk`` at 5 ns (200 MHz), which
the test clock muxes put on every tree. Every chain shifts on the rising
edge of ``core_clk``. ``scan_out`` changes after the falling edge, when the
lockup latch that ends the last tile chain opens.

The strip has 16 chains, from ``scan_in[k]`` to ``scan_out[k]``. Each runs
through its own top segment and then through one chain of each of the
eight tiles. The table gives the flop counts, that is the shift cycles from
``scan_in`` to ``scan_out``, and the data at ``scan_out`` is the inverse of
the data at ``scan_in`` when the count is odd.

.. list-table::
   :header-rows: 1
   :widths: 8 10 30 34 18

   * - chain
     - segment
     - top lockup latches (after segment flop, clock tree)
     - tile chains in order
     - flops
   * - 0
     - 367
     - 367 ``core_clk``
     - tiles 1, 0 chain 8, tiles 4 to 7 chain 0, tiles 3, 2 chain 8
     - 3,379 (inverted)
   * - 1
     - 368
     - 368 ``core_clk``
     - as chain 0, with chains 9 and 1
     - 3,380
   * - 2
     - 368
     - 69 ``tck``, 102 ``hclk``, 368 ``core_clk``
     - as chain 0, with chains 10 and 2
     - 3,384
   * - 3
     - 368
     - 56 ``tck``, 78 ``hclk``, 368 ``core_clk``
     - as chain 0, with chains 11 and 3
     - 3,380
   * - 4
     - 368
     - 32 ``tck``, 54 ``hclk``, 368 ``core_clk``
     - as chain 0, with chains 12 and 4
     - 3,380
   * - 5
     - 368
     - 29 ``tck``, 104 ``hclk``, 368 ``core_clk``
     - as chain 0, with chains 13 and 5
     - 3,384
   * - 6
     - 368
     - 22 ``tck``, 57 ``hclk``, 368 ``core_clk``
     - as chain 0, with chains 14 and 6
     - 3,380
   * - 7
     - 368
     - 368 ``core_clk``
     - as chain 0, with chains 15 and 7
     - 3,384
   * - 8
     - 368
     - 368 ``core_clk``
     - tiles 5, 4 chain 8, tiles 0 to 3 chain 0, tiles 7, 6 chain 8
     - 3,380
   * - 9 to 15
     - 368
     - 368 ``core_clk``
     - as chain 8, with chains k and k - 8
     - 3,380 (9, 11, 12, 14), 3,384 (10, 13, 15)

A chain that begins on ``tck`` registers runs through the ``tck`` tree's
registers first, then the ``hclk`` tree's and then the ``core_clk`` tree's,
with a lockup latch at each change. Every top segment ends in a lockup latch
before its first tile. The lockup latches are DLLx1 or DLLx2 cells, open
while their clock is low. Inside the tiles, tile chains 0, 3, 6, 9 and 12
hold 376 flops and the others 377, and every tile chain ends in its own
lockup latch on the tile's ``core_clk``, so each chain has eight more lockup
latches, one at each tile exit.

Three registers of the TAP stay off the chains: the falling-edge ``tdo``
register and the two that ``trst_n`` reaches asynchronously, its flag and
the falling-edge ``tdo_en`` register.
Every other register is on a chain.

``make scan-defs`` traces the chains from the routed databases (runs
tile-route-2 and top-route-4) and writes a scan DEF in the DEF
``SCANCHAINS`` syntax and a table for each level into
``build/handoff/tile`` and ``build/handoff/top``. The table lists every
element of every chain in shift order with its cell, clock tree and
position. The top's files show each tile chain as one element of its flop
count (``BITS``), and its inside is taken from the tile's own files. The
generator fails if a chain does not run from its ``scan_in`` port to its
``scan_out`` port, if a register is on no chain, or if a lockup latch is
missing at a change of clock tree or at a tile entry, and ``make
scan-defs-fault`` shows it failing on a damaged tile.


Running LBIST
-------------

A session is set up and started through the register map of *Interface*,
from AHB-Lite or through the TAP. Write every register with a 32-bit word
access.

1. Write the maps of groups 0 to G - 1 into the map SRAMs and their golden
   entries into the golden SRAMs. A row is written by its lower words first
   and then its top word, which writes the whole row.
2. Write ``TABLE`` 0 to G - 1 with each group's pattern count and capture
   phase, then ``GROUPS`` (G), ``SHIFT_LEN`` and ``SEED`` (nonzero).
3. Check that ``BUSY`` and ``MBIST_BUSY`` in ``STATUS`` are both 0, and write
   ``CTRL`` with ``START`` (0x1).
4. Poll ``STATUS`` until ``DONE`` or ``REFUSED`` is 1, and test ``REFUSED``
   first. ``REFUSED`` set means that the table was refused, or that memory
   BIST was running, and nothing ran. Otherwise ``PASS`` set means every tile
   matched every golden entry, and with ``PASS`` clear ``TILE_FAIL`` gives
   the failing tiles, ``FAIL_GROUP`` the first failing group and
   ``MAP_ERROR`` a status flag reported by a tile.

``CTRL`` with ``START`` and ``WITH_MBIST`` (0x3) runs group 0 alone while
memory BIST runs on all six SRAMs, the peak-power case.

Through the TAP, load instruction ``REG_ACCESS`` (0010) once. Each access is
one 49-bit DR scan, least significant bit first: bits 31 to 0 are the write
data, 47 to 32 the byte address and bit 48 is 1 for a write. Update-DR
starts the access. Spend four ``tck`` cycles in Run-Test/Idle with ``tck``
running, and the next Capture-DR returns the result in the same scan that
carries the next access: bits 31 to 0 the read data, bit 32 ``DONE`` and
bit 33 ``ERROR``. After a ``START``, and whenever a ``START`` may be under
way from AHB-Lite, stay longer in Run-Test/Idle, by ``GROUPS`` + 8 core
cycles for each such ``START`` (*Interface*, section TAP). With 85 groups
that makes nine ``tck`` cycles for one ``START`` and 13 for two.
Instruction ``STATUS`` (0011) gives an 8-bit status (bit 0 ``CORE_RESET``,
1 ``BUSY``, 2 ``DONE``, 3 ``PASS``, 4 to 6 the memory BIST flags and 7
``REFUSED``) without a register access.

An AHB-Lite access to ``ID`` or ``STATUS`` is answered in the ``hclk``
domain. Every other address crosses into the core domain with wait states
(``ahb_hreadyout`` low), and an SRAM window answers ERROR while a session or
memory BIST runs.


Running memory BIST
-------------------

1. Check that ``BUSY`` and ``MBIST_BUSY`` are both 0, and write ``CTRL``
   with ``MBIST_START`` (0x100) over AHB-Lite or ``REG_ACCESS``.
2. If the write is answered ERROR (over ``REG_ACCESS``, ``ERROR`` set in
   the next capture), memory BIST has not started, because a session runs
   or the core is in reset. Wait until ``BUSY`` is 0 and go back to step 1.
3. Poll ``STATUS`` (or the TAP's ``STATUS`` instruction) until
   ``MBIST_DONE`` is 1. March C- takes 5,120 core cycles, about 4.6 us.
4. If ``MBIST_FAIL`` is 1, read ``MBIST_LOG0`` to ``MBIST_LOG5`` (0x0020 to
   0x0034). Each holds the first failing read of its macro: the background,
   the read index and the row address.
5. Write the maps and goldens again before the next session, since March C-
   leaves every word holding its last background.


Cluster interface
-----------------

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

The tiles' spine-edge pins (map bus, commands, readout, ``scan_en`` and
``test_mode``) are connected inside ``lbist_top``, and nothing at the chip
level connects to them. The strip uses M1 to M7 for signals and M8 and M9
for power straps, so no chip signal can be routed across it.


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
     - ``lbist_tile_scan.def``, ``lbist_top_scan.def`` and their tables
       ``lbist_tile_scan.txt`` and ``lbist_top_scan.txt``

``make handoff`` collects every view of both levels in ``build/handoff``.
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

The tile's views are written with the edge at ``core_clk`` that the top's
pin buffers deliver: 30 ps at SS, 20 ps at TT and 15 ps at FF. A BUFx12
between each column's two tile pins drives both over a short wire, so the
edge follows the buffer's load and hardly its input. The view's arcs do not
follow the slew at its clock pin, so a copy whose edge differs is off by
about 0.2 ps per ps of slew. Without the pin buffers, the top's chains
delivered 112 to 186 ps (run top-route-4). The top's views have an ideal edge at their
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

The table is that of run top-route-4, before the top's ECO stage. On run
top-eco-4 the check passed at both levels and all three corners, with every
port within 1.9 ps of flat (``ahb_hrdata[7]`` at SS) and the top's view
sessions equal to sign-off in hold: 12.1 ps (SS), 12.3 ps (TT) and 7.1 ps
(FF) (``runs/top_eco_4.rst``, section View check); on run top-eco-6 it
passed again, largest port difference 1.9 ps.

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
with the handed-off netlist and SPEF. Flat timing counts the top's port
budgets from the register that the top's constraints name when the tiles
are hardened blocks, which is sign-off's reference register; over every
register of the strip the reference would lie 41.8 ps earlier at SS (run
top-eco-2). The top's ECO stage holds each hold path that a tile launches
to 23 ps (SS) and 10 ps (FF) above the hold aim on the views, for the
spread of the tiles' outputs (18.1 to 22.4 ps at SS and 7.0 to 9.7 ps at
FF into ``u_bcast/return_data``, run top-eco-2). The same margin holds the
paths into the tiles' cluster inputs, through the ECO's choice of each tile
column's clock delay, over every mode (6.7 ps of spread at FF at an end
column's cluster input, run top-eco-4). In run top-eco-6 flat timing meets
setup and hold in every mode at SS and FF (worst hold +2.2 ps at SS, from
``u_tile0/u_seq/sig_data[11]`` into ``u_bcast/return_data[11]``, where the
views read it 28 ps higher: the spread there exceeds the 23 ps margin).
