Top RTL after top-route-4: golden beat stage and proof points
=============================================================

The frozen RTL changed in three places, each for a reason read from a
report of the routed top: the readout compare of the scheduler got a
pipeline stage, and two groups of registers that the RTL check could not
prove were removed at their cause. No cycle count at any port changed, and
the model and the testbenches are unchanged.

Setup paths at SS
-----------------

Sign-off of run ``top-route-3`` missed setup in lbist, mbist and tap mode::

    slack    setup/lbist/SS: -0.034615 ns, u_sched/table_read_index[0] to u_sched/table_bank[57]; 52 of 21491 endpoints miss

Sign-off of run ``top-route-4`` reads, with the same line in tap mode::

    setup/lbist/SS fail -0.01206 ns (at least 0), u_core_reset_sync/second_stage/QN to u_sched/g_table[11].u_gate/gate_cell/ENA; 1 of 21496 endpoints miss, by 0.01206 ns in all
    setup/mbist/SS fail -0.021947 ns (at least 0), u_mbist/ram_wd[125]$_DFF_P_/QN to u_map_ram2/wd_q[123]$_DFF_P_/D; 9 of 21502 endpoints miss, by 0.1602 ns in all

Each group was timed again in ``openroad`` on the routed database with its
SPEF and ``constraints/lbist_top_lbist.sdc`` (and ``_mbist.sdc``), 60 paths
per mode at SS, which gives the same worst slacks as sign-off. For the worst
path of each group, the data path was split into logic levels, buffers and
wire, and the clock skew is the capture clock's arrival less the launch
clock's (all in ps):

.. list-table::
   :header-rows: 1

   * - group, run
     - slack
     - levels (delay)
     - buffers (delay)
     - wire
     - skew
     - cause
   * - ``compare_beat`` to ``window_fail``, top-route-3
     - -24.5
     - 8 (514.1)
     - 1 (79.5)
     - 91.4
     - -75.1
     - logic depth
   * - ``compare_beat`` to ``window_fail``, top-route-4
     - +9.5
     - 7 (464.9)
     - 1 (72.6)
     - 48.8
     - -119.1
     - logic depth
   * - ``table_read_index`` to ``table_bank``, top-route-3
     - -34.6
     - 8 (282.6)
     - 5 (178.8)
     - 207.4
     - -107.1
     - distance and fanout
   * - ``table_read_index`` to ``table_bank``, top-route-4
     - +15.8
     - 5 (197.0)
     - 5 (284.3)
     - 198.9
     - -46.0
     - distance and fanout
   * - SRAM ``rd_data`` to ``bus_rdata``, top-route-4
     - +29.5
     - 8 (348.3)
     - 1 (129.5)
     - 27.2
     - -189.9
     - launch clock behind the read clock gates
   * - ``u_core_reset_sync`` to the table clock gates, top-route-4
     - -12.1
     - 1 (52.9)
     - 5 (334.9)
     - 122.7
     - -201.3
     - distance and fanout
   * - ``u_mbist/ram_wd`` to the map write data, top-route-4
     - -21.9
     - 2 (81.4)
     - 5 (454.7)
     - 98.5
     - -135.4
     - distance and fanout

Only the readout compare has its delay in logic: the 10:1 multiplexer that
picks the golden beat by ``compare_beat``, the 16-bit compare with every
tile's beat, the reduction, the status-beat branch and the accumulation, in
one cycle. The other groups spend most of their data path in buffers and
wire, or lose it to clock arrival, and are left to placement and the clock
tree. A stage on the SRAM read would also add a cycle to every host read of
an SRAM word, which the AHB-Lite wait states show.

Golden beat stage
-----------------

``u_sched/golden_beat`` is now a register, loaded one cycle ahead of its
compare from ``golden_index``, a counter that runs one beat ahead of
``compare_beat`` and rests at 0. The window still opens, compares and ends
in the same cycles, and ``golden_entry`` is loaded more than 30 cycles before
a window opens, so the earlier read of it changes nothing. The compare path
and the new stage, timed on the synthesized netlists (ideal clocks, no
wires, lbist constraints)::

    before  compare_beat[0] -> window_fail[7]   9 levels, 2 buffers, arrival 419.9 ps
    after   golden_beat[1]  -> window_fail[0]   7 levels, 1 buffer,  arrival 310.7 ps
    after   golden_index[0] -> golden_beat[4]   5 levels, 3 buffers, arrival 340.2 ps

The scheduler synthesizes to 10,727 cells instead of 11,536.

Proof points of the RTL check
-----------------------------

Sign-off of run ``top-route-4`` lists in ``rtl/points.txt``::

    undecided registers u_sched.window_fail[5]
    undecided registers u_sched.window_fail[6]
    undecided registers u_ahb.u_crossing.bus_addr[0]
    undecided registers u_ahb.u_crossing.bus_addr[1]
    undecided registers u_ahb.u_crossing.held_addr[0]
    undecided registers u_ahb.u_crossing.held_addr[1]
    only in the RTL: u_sched.check_product_low[2]

(run ``top-route-3`` had the same list without ``window_fail[6]``). The
same check on that run's synthesized netlist leaves the four address
registers to the random runs and ``check_product_low[2]`` unpartnered, but
proves ``window_fail``.

* ``window_fail``: each bit's next state hung on 185 registers through 340
  to 400 gates (the golden entry, the beat multiplexer and the compare). The
  proof decided them on the synthesized netlist, and gave up on one or two
  of them after the repairs of the layout. With the golden beat registered, each cone is 71 gates on 40
  registers, and a ``golden_beat`` bit 51 to 64 gates on 15 registers.
* ``u_ahb.u_crossing.held_addr[1:0]`` and ``bus_addr[1:0]``: the AHB-Lite
  slave sends only word addresses, so it fed these bits a constant. The
  check's read of the flattened RTL turns them into that constant
  (``assign \u_ahb.u_crossing.held_addr [1:0] = 2'h0``), while synthesis
  keeps the hierarchy, so the crossing kept them as registers fed by a TIELO
  cell. Their equality then holds only from the first access on, which a
  proof of next states cannot show. ``lbist_reg_crossing`` now carries address bits
  from ``ADDRESS_LSB`` up, 2 in the AHB-Lite slave and 0 in the TAP.
* ``check_product_low[2:0]``: the START check compares the group length
  with ``GROUP_MIN_CYCLES``, whose bits below 2^3 never matter, and these
  three bits of the low partial product never carry into the high one.
  Synthesis removed the three registers, and the check found the RTL's
  without a partner. The check now drops
  them before the register and compares in units of 8 cycles, which is
  exact for every count and factor (checked over all 4,096 pairs).

Results
-------

.. list-table::
   :header-rows: 1

   * - check
     - before
     - after
   * - ``signoff run --only lock,design,bench``
     - pass, 17 of 17
     - pass, 17 of 17 (runs 42 s)
   * - ``--only coverage``, lines and branches
     - 98.32% and 95.34%
     - 98.34% and 95.39%
   * - ``--only mutants``, all modules and control
     - 25 of 30 and 19 of 20
     - 25 of 30 and 19 of 20, the same six survivors
   * - ``--only rtl`` on the synthesized netlist
     - 6,020 of 6,024 registers proved, 4 on random runs, 1 register only in the RTL
     - 6,039 of 6,039 registers proved, none left to random runs
   * - setup at SS, routed
     - -34.6 ps (top-route-3), -12.1 ps lbist and -21.9 ps mbist (top-route-4)
     - not built

The RTL check with the new RTL ran on the synthesized netlist of this
commit only, through a copy of the flow's result folder given as
``top_results``; its one failing item is the ``lbist_top:rtl`` pending row,
under which nothing fails there. The routed database, its timing and the
RTL and equivalence checks on a final netlist wait for the next rebuild of
the top, and the effect of the new stage on routed setup is not measured.
The mutation bar is still missed by one mutant, as before the change. Gate
simulation, crossings and the other checks of the full sign-off were not
run on the new RTL.
