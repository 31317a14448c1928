Design review
=============

Before any design work the plan was reviewed independently of its writing,
with only the requirements and the plan to hand. The review worked concrete
cases through the plan, recomputed its budgets and kept only the faults that
it could show with a failing case. The plan was fixed before the RTL was
written, and *Specification* and *Interface* describe the fixed design.

Testbench runs are named tile bench or top bench ``+test=NAME``. A layout run
is named by its run record, and a record marked pending has not been made
yet.

.. list-table::
   :header-rows: 1
   :widths: 5 15 30 7 25 18

   * - id
     - finding
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - Golden store too small for the signatures
     - A group ends with four W-bit slices but a golden row holds 128 bits,
       and at W = 160 one slice exceeds a row. Four rows per group wrap the
       8-bit address at group 64.
     - high
     - A group runs in one phase, and its golden entry is slice phase(g) at
       its end, in rows 2g and 2g + 1 for any W up to 256. More than 85 groups
       are refused.
     - top bench ``groups85``, the reference model's golden layout at
       W = 96, 128 and 160
   * - R2
     - A switch can copy a half-loaded map
     - A group shorter than the 24 map beats plus the SRAM latency switches
       with beats 0 to 7 of the new map and the rest of the old one, and a
       good cluster fails.
     - high
     - The shadow map keeps an arrival record, and a switch on an incomplete
       map sets ``MAP_INCOMPLETE`` and copies nothing. The scheduler refuses
       groups shorter than ``GROUP_MIN_CYCLES``.
     - tile bench ``incomplete``, top bench ``short_group``
   * - R3
     - First AHB transfer after ``hresetn`` is lost
     - The master writes one cycle after ``hresetn`` is released, while a
       two-stage synchronizer still holds the slave in reset, and the write
       ends OKAY without effect. TMS is lost the same way after ``trst_n``.
     - high
     - The AHB slave, the ``hclk`` end of its crossing and its status copy
       reset on ``hresetn`` itself, so the first ``hclk`` edge with
       ``hresetn`` high takes a transfer, and ``ahb_hreadyout`` is high in
       reset. Only the crossing's core end takes ``hresetn``, through a flop
       and a reset synchronizer in ``core_clk``. The TAP is fixed as in S4.
     - top bench ``reset_fabric`` and ``reset_tap``
   * - R4
     - A reset of one side of a handshake loses or repeats a transfer
     - A core reset during an AHB write clears the core side, so the
       acknowledge matches the request and the write ends OKAY without taking
       place. In the other order a finished write repeats and a session
       starts twice. The TAP crossing fails alike.
     - high
     - Each reset is synchronized into its partner domains so that both ends
       reset together, and core-domain addresses answer ERROR while the core
       is in reset.
     - top bench ``reset_core``, ``reset_fabric`` and ``reset_tap``
   * - R5
     - Memory BIST in the peak-power case overwrites goldens and maps
     - March C- ends on the checkerboard, and the deferred compare takes the
       background as golden entry g and all eight tiles fail. The next
       session streams the background as its maps.
     - high
     - The scheduler latches golden entry g before memory BIST takes the
       SRAMs, and maps and goldens are written again after memory BIST.
     - top bench ``workload``
   * - R6
     - Old-group words meet the new masks
     - Bit 17 is masked in group g, where the cluster drives it unknown, and
       unmasked in g + 1. The masks swap with the enables, but words that
       answer group g's outputs keep arriving for the cluster's latency, and
       X enters the MISR.
     - high
     - The masks and the slice tag swap later than the enables by the
       cluster's response latency, a constant in ``lbist_pkg`` (corrected by
       S1).
     - tile bench ``unknown``, top bench ``unknown``
   * - R7
     - Groups on one phase overwrite the slice being read
     - With every group in phase 0, group 1 starts into slice 0 one cycle
       after group 0 ends, while slice 0 is still being read out. The
       readout then mixes the two groups.
     - medium
     - A W-bit readout register in each tile, loaded when a slice closes.
     - tile bench ``same_phase``, top bench ``same_phase``
   * - R8
     - A poll after ``START`` returns the previous result
     - ``BUSY`` takes about six ``hclk`` cycles to come back through two
       synchronizers, and the first polls see ``DONE`` and the previous
       session's pass bits.
     - medium
     - A ``START`` write clears ``DONE`` and sets ``BUSY`` in the ``hclk``
       copy at once, and the core's copy replaces them only after the
       handshake.
     - top bench ``poll``
   * - R9
     - The first tile outline cannot hold 24,000 instances
     - 136 x 45 um at 52% holds 3,182 um² of cells. The registers as SDFHx1
       take 2,095 um², which leaves 0.060 um² for each of the other 18,000
       instances, less than a BUFx2.
     - high
     - The outline comes from the first synthesis's cell area and the growth
       through placement. The first estimate is about 148 x 49 um and the
       strip about 760 x 110 um.
     - runs/tile_width.rst and runs/tile_place.rst (run tile-w160)
   * - R10
     - The cluster edge is too short for its pins
     - 1,665 pins at 75 nm need 124.9 um, but a 136 um tile has 122 um
       outside the keep-out.
     - medium
     - The tile is at least 134 um wide with pins at 72 nm on M3 and M5, and
       M5 pins may sit above the keep-out.
     - floorplan check in CI, runs/tile_place.rst (global route, no overflow)
   * - R11
     - The spine channel is full on M4 and M6
     - Each half of the channel beside the centre block carried about 321
       wires (a 153-wire broadcast, four 33-bit readouts, 32 scan hops and
       controls) against 328 tracks.
     - medium
     - 64-bit map beats, a 16-bit readout per tile and scan wiring at the
       tiles' short edges leave about 160 wires.
     - runs/top_place.rst (spine channel track use)
   * - R12
     - The IR split leaves the top too little
     - Each VDD bump serves 4,608 um², 1.84 times the area per bump of a grid
       that drops 1.3% at 1.6 W/mm², so the top alone drops about 2.4%
       (estimate) and the sum exceeds the limit.
     - high
     - The split is 0.4% in the tile and 2.0% at the top, with M8 straps over
       the whole strip and three M9 straps under every bump pad (M9 takes no
       wire wider than 2 um), denser M7 over the SRAM row and IR run on the
       placed top before routing.
     - runs/top_place.rst (IR of the placed top), tile-route-2 (tile 0.37%), runs/top_route_3.rst (top 1.81% VDD, 1.87% VSS in sign-off)
   * - R13
     - No lockup latch where a top segment enters a tile
     - Chain k leaves its top segment into tile 0 with no latch at the
       boundary, because latches stood only at tile chain ends and domain
       changes.
     - low
     - A lockup latch also ends every top segment that enters a tile.
     - chain check in CI, netlist scan shift simulation
   * - R14
     - The platform's SRAM models corrupt writes
     - The platform models OR each write into the old word and drive X on the
       read data whenever the macro is not enabled. March C- then fails
       at address 0 after the opening w0.
     - medium
     - The project's own behavioural model with plain writes is the macros'
       model in its simulations and in sign-off, and the wrapper registers
       read data only from enabled reads.
     - top bench ``march_tap`` on RTL and netlist, which fails on OR-writes

The review also estimated that the SRAM inputs need about five hold buffers
each at the fast corner, about 3,500 in all, and the top's instance count
must include them.


Second reading
--------------

A second reading of the fixed plan found six more cases, each of which failed
on the plan as it stood. The plan was fixed again as below.

.. list-table::
   :header-rows: 1
   :widths: 5 15 30 7 25 18

   * - id
     - finding
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - Masks and slice tag swapped two cycles early
     - The plan swapped them L cycles after the enables, but the ``cp_out``
       register and the observation register each add a cycle, so one word
       of the old group got the new mask and entered the new slice.
     - high
     - Swap them L + 2 cycles after the enables (*Interface*, phase switch
       timing).
     - tile bench ``unknown`` and ``latency``, top bench ``unknown``
   * - S2
     - The power workload diluted the peak
     - About 4.6 us of March C- was averaged with about 33 us of reload over
       the crossing, and the tile power came out far below the peak.
     - medium
     - The power window is the overlap of LBIST capture and memory BIST
       only, and the testbench prints its start and end. The reload stays as
       a functional test outside it.
     - top bench ``workload``, the power check's window
   * - S3
     - A core reset with ``tck`` stopped could repeat a TAP request
     - The ``tck`` end of the crossing resets synchronously, so it gets no
       edge and still shows the last request to the core end coming out of
       reset.
     - high
     - The core end stays closed after a core reset until the ``tck`` end has
       been reset on its own edges and has acknowledged it.
     - top bench ``reset_core`` (with ``tck`` stopped)
   * - S4
     - ``trst_n`` could not reset the TAP without ``tck``
     - With a synchronized ``trst_n`` the TAP stayed in its old state until
       ``tck`` ran, and the first ``tck`` edges after the release were
       ignored.
     - high
     - A flag set asynchronously by ``trst_n`` and cleared by the first
       ``tck`` edge after release forces the TAP state, instruction and
       ``tdo_en`` to reset values, and ``trst_n`` also clears the
       falling-edge ``tdo_en`` register asynchronously. The TAP is in
       Test-Logic-Reset at once and follows TMS from the first rising edge
       after the release.
     - top bench ``reset_tap``
   * - S5
     - The next map could overwrite shadow masks before their swap
     - Mask beats of the next map sent right after a ``GROUP`` command
       overwrite masks that the delayed swap has not copied yet.
     - high
     - The scheduler sends the next map so that its beats reach the tiles'
       ports from cycle t + 3 + L on (a wait included in
       ``GROUP_MIN_CYCLES``), and a tile sets ``MAP_OVERRUN`` on an earlier
       mask beat.
     - tile bench ``overrun``, top bench ``workload`` and ``groups85``
   * - S6
     - Scan capture between clock domains was not timed
     - With ``test_mode`` 1 all three trees run from ``core_clk``, so paths
       from ``hclk`` and ``tck`` registers to core registers are same-edge
       paths whose hold no mode checked.
     - medium
     - A capture mode (``test_mode`` 1, ``scan_en`` 0, 5 ns, the three trees
       synchronous) is timed for setup and hold.
     - the capture mode in the top's sign-off configuration; the flow repairs its hold at global route with ``scan_en`` free (runs/top_route_3.rst: register paths met, 68 to 72 AHB-Lite input ports still miss)


Clock structure review
----------------------

The tile clock branches of *Specification*, section Tile clock branches, were
reviewed before they were built, with only the requirements and the
specification's clocking sections to hand. The review worked the cluster
ports, the spine ports and the test clock muxes through the structure at SS
and FF in every mode. Its twelve findings are below. The structure was then
built in run top-route-5 with the fixes marked there, and failed at global
route: the end columns still hang on long stages from the root, and their
tiles' cluster outputs missed hold by 69.2 ps. The tree keeps its chains for
now (*Specification*, section Tile clock branches), and C1, C3, C8 and C12
apply to them as well. Following C3, the chains are now balanced after
global route on the offsets measured at both corners (run top-route-6:
within 10 ps of the top's mean at SS and 20 ps at FF at global route). Run
top-route-7 took that balance through sign-off: on the extracted wires the
top's mean insertion came out 63.6 ps lower at SS than the global route's
estimate, the end columns' tiles clocked late, and their cluster inputs
missed hold by 39.3 ps at FF while their outputs kept 54 to 90 ps
(``runs/top_route_7.rst``). A column ECO on the routed database could not
clear both sides at both corners with BUFx4 stages, so C1's tile budgets
were then taken as the fix. They were tried at 75 and 50 ps and not kept
(``runs/tile_route_3.rst``). The column ECO instead now times every mode at
SS and FF, one session each, moves a column in threshold-flavour steps of
about a third of a BUFx4, and holds the cluster ports to the views' spread
above the hold aim (``runs/top_eco_5.rst``). In run top-eco-6 flat timing
meets setup and hold in every mode at SS and FF, which covers C3, C6 and
C10; C1 and C12 stay unbuilt.

.. list-table::
   :header-rows: 1
   :widths: 5 15 30 7 25 18

   * - id
     - finding
     - failing case
     - severity
     - fix
     - covered by
   * - C1
     - Port budgets get no reconvergence credit
     - The cluster ports count from a reference register, so sign-off
       derates both clock paths over their whole 575 ps at SS. A
       flop-driven cluster output that needs 18.3 ps of hold in the tile's
       own run needs 47.7 ps at the top at FF, and about 67 ps at SS.
     - high
     - Tighten the tile's own cluster-port budgets by that gap plus the
       measured offset between the levels, so that the tile repairs these
       paths inside itself. Not built yet: it needs a new tile run.
     - pending (tile constraints and a new tile run)
   * - C2
     - A gated net could be chosen as a tap
     - A tile hung behind a clock gate loses its clock whenever the gate's
       enable is low, and timing shows nothing.
     - high
     - Only nets that reach the root through buffers alone are candidates.
     - run top-route-5 (416 candidate nets), not kept
   * - C3
     - The FF offset estimate uses the whole tree's ratio for its upper part
     - The lower levels of the register tree scale by 0.52 to 0.53, so the
       part above a tap scales by 0.565 to 0.572, and the end columns carry
       long stages at 0.61 to 0.68. The estimate moves from -8.5 ps to
       between -4 and +6 ps.
     - medium
     - Accept the branches on the offsets measured at both corners, first
       in the tree step and then in the flat timing of the routed strip.
     - the tree step's per-tile offsets at SS and FF, and flat timing
       (passes in every mode, run top-eco-6)
   * - C4
     - No fallback when no nearby net is early enough
     - Near the strip's ends the register tree arrives about 200 ps after
       the pin target, so no net within 60 um qualifies.
     - medium
     - The branch starts further up the tree, or at the root, and reaches
       the column in stages of the shortest span (60, 75, 90 or 115 um)
       that arrives in time. The step stops if none does.
     - run top-route-5: the end columns took two 145 um stages from the root; not kept
   * - C5
     - The 1 ps per um rule was ambiguous
     - Taken as a delay it over-predicts wire delay five times, and a
       column would land about 48 ps early.
     - medium
     - Distance only decides how many stages a branch needs. The delay
       cells are sized on the timed arrival after the branch is placed.
     - run top-route-5, not kept
   * - C6
     - Spine hold depends on the tap lying above the tile's own broadcast
       registers
     - With only the root in common, the hold need at SS rises from 30.4 to
       63.4 ps.
     - medium
     - The latest net that still reaches the column in time is taken, which
       near a column lies on the path to that column's broadcast registers.
       Not enforced as a rule.
     - flat timing hold into the tiles' spine inputs
   * - C7
     - Tile insertion is taken from the views
     - A view written with a driving cell carries about 25 ps that the layout
       lacks.
     - medium
     - The tile's views are written from the routed tile, one corner per
       session, from constraints without ``set_driving_cell``.
     - ``make tile-views``; flat timing against the top on the views
   * - C8
     - The test clock mux taps match the core mean at SS only
     - At FF the ``hclk`` and ``tck`` registers come 12 to 17 ps early, and
       capture hold needs 52.7 ps at FF.
     - medium
     - Not changed yet. Tapping the register tree near each mux by the tile
       branch rule would share most of the path.
     - sign-off capture and shift hold at FF
   * - C9
     - Clock gates could go untimed in the capture repair session
     - An ICG whose test enable is held at 1 passes no rising edge in the
       timer.
     - medium
     - The clock gates' test enable is ``scan_en``, which the repair session
       leaves free. The ECO's mode sessions, which hold ``scan_en`` at 1 in
       shift and capture, read the kit's sequential Liberty without the
       clock gates' ``when`` condition, as sign-off does.
     - sign-off capture hold; the ECO's mode sessions (run top-eco-5)
   * - C10
     - Offsets were measured once, at the tree step
     - A rebuilt tree or an ECO moves a tap net, and nothing measures again.
     - medium
     - The tile pins stay off the tree builder and the branches are rebuilt
       on every tree run. The flat timing measures the routed strip.
     - flat timing on every routed run
   * - C11
     - A branch loads a built net after the mean is measured
     - About 12 fF on a tree net moves the registers under it by 5 to
       10 ps at SS.
     - low
     - The mean is measured again after the branches and after repair.
     - the tree step's balance lines (run top-route-5: the mean rose from 570.9 to 639.1 ps at SS)
   * - C12
     - No limit on the offset between the levels
     - A tile register 25 ps from the tile's mean plus a 6 ps offset lies
       outside 30 ps of the top's mean.
     - low
     - Not set yet. It goes with the tile budgets of C1.
     - pending
