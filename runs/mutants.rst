Mutation checks of both benches
===============================

The sign-off command's mutation check (``signoff run ... --only mutants``)
drew 30 mutants over all modules and 20 more in control logic at each level.
Both levels passed the bars at the first run. Each survivor was then read and
answered with a better test where a port can show it.

.. list-table::
   :header-rows: 1

   * - level, commit
     - all modules
     - control logic
     - time
   * - tile, 6dec01d (first run)
     - passed
     - 18 of 20
     - 41 s at 4 threads
   * - tile, after the phases and reset additions
     - 30 of 30
     - 19 of 20
     - 50 s at 3 threads
   * - tile, with the ``sig_data`` and doubled-beat checks
     - 30 of 30
     - 19 of 20
     - 62 s at 4 jobs
   * - top, 6dec01d (first run)
     - passed, 4 survivors
     - 17 of 20
     - 651 s at 4 threads
   * - top, after the collide and reset_core additions
     - 26 of 30 (3 proved equal)
     - 19 of 20
     - 676 s at 4 threads
   * - top, a685dc8 (clock-gate latch model, scan_en check)
     - 25 of 30 (3 proved equal)
     - 19 of 20 (2 proved equal)
     - 1,128 s at 2 threads
   * - top, 87307fa (RTL of *Top RTL after top-route-4*)
     - 25 of 30 (3 proved equal)
     - 19 of 20 (2 proved equal)
     - 670 s at 4 jobs
   * - top, f7f4efe (``MBIST_START`` answered ERROR during a session)
     - 24 of 30 (3 proved equal)
     - 19 of 20 (2 proved equal)
     - 753 s at 4 jobs

Survivors and their answers, as the tool printed them::

    survivor 108 (control): rtl/tile/lbist_tile_seq.sv:231: u_seq.start_stage[0] stuck at 0
    survivor 107 (control): rtl/tile/lbist_tile_seq.sv:154: u_seq.rst_n stuck at 1 ... u_seq.clear_stage
    survivor 105 (control): rtl/top/lbist_mbist.sv:126: u_core_reset_sync.stage2 stuck at 1 ... u_mbist.check_valid
    survivor 110 (control): rtl/top/lbist_tap.sv:178: 'access_request && access_ready' stuck at 0

* Tile 108: the pattern counter did not restart at a group's first output
  cycle. The tile bench's phases run now cuts groups in mid-pattern with
  ``GROUP`` and ``END``; the mutant fails with ``chan_se`` wrong at cycle 756.
* Tile 107: the clear stages keep shifting through a reset. The leftover
  clears act by edge r + 10 after the reset's first low cycle, before any
  beat, mask or compacted word can reach what they clear, so no input that
  the interface allows shows it. A reset one cycle after ``CLEAR`` is now in
  the reset run and passes on the mutant, as predicted. It stays a counted
  survivor.
* Top 105: March C- kept its read check after a core reset. The reset_core
  run now resets the core inside March C- on clean macros and requires clean
  logs (``MBIST_LOG0 0000185f shows a failure`` on the mutant).
* Top 110: ``REG_ACCESS`` never reported completion. The collide run now
  captures after one Run-Test/Idle cycle and requires matching data whenever
  ``DONE`` is set.
* Top 2, 25 and 26 are inside the tiles (readout reset, readout beat count,
  reset value of one enable) and do not reach the top's ports in any session
  that the scheduler can run; the tile bench catches mutants of that kind.
  A sweep of the core reset across a readout (40 runs, in a scratch copy)
  passed with each of them.
* Top 30 moves the map macros' address pins while they are disabled, and 101
  is equal to the design from reset (the first streaming request always
  takes the delay's reset value).

The 105 and 110 checks depend on present timing: MBIST starting more than
about 180 cycles after the ``CTRL`` write, or a crossing faster than three
``tck`` cycles, would let those mutants pass unnoticed.

The clock-gate model change
---------------------------

Commit d83962d wrote the RTL clock gate as a latch open while the clock is
low, as the cell is, because the sign-off ``rtl`` check could not pair the
earlier negative-edge flop with the cell. The mutant draw takes each
expression's own text, so the draw in that module changed, and the top's
mutation check in a clean-clone CI trial then read::

    fail all: 83.333 % (at least 85), 25 of 30 caught (3 others proved equivalent)
    note: survivor 14 (all): rtl/common/lbist_clock_gate.sv:19: u_tile0.u_misr.g_slice[0].g_gate[0].u_gate.clk stuck at 1 in 'clk & enable_latched', in the logic of u_tile3.u_map.g_shadow[34].u_gate.gated_clk

With the clock stuck at 1 in that gate, its registers take their data when
the latched enable rises, in the low half of the same cycle, from the same
map-beat register, so they load the same value. They differ only when one
beat number arrives in two consecutive cycles, and the scheduler never sends
that. The other five survivors are as above. No test at the top's ports was
found for any of the six, so the top's mutation check is one short of its bar
and stands in ``signoff/pending``; the design and the draw were left as they
are. The tile's check still passes.

Top survivors at commit 87307fa
-------------------------------

The scheduler and crossing changes of the run record *Top RTL after
top-route-4* came after the last check, so the check was run again on the
current RTL (``signoff run signoff/lbist_top.toml --only mutants -j 4``). It
drew the same mutants and left the same six survivors::

    OPEN  mutants      1 of 2 items passed, 670 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (3 others proved equivalent)
            note: survivor 2 (all): rtl/tile/lbist_tile_seq.sv:312: u_tile4.u_seq.rst_n stuck at 1 as the condition of 'if (!rst_n) begin', in the logic of u_tile4.u_seq.sig_data
            note: survivor 14 (all): rtl/common/lbist_clock_gate.sv:19: u_tile0.u_misr.g_slice[0].g_gate[0].u_gate.clk stuck at 1 in 'clk & enable_latched', in the logic of u_tile3.u_map.g_shadow[34].u_gate.gated_clk
            note: survivor 25 (all): rtl/tile/lbist_tile_seq.sv:311: u_tile6.u_seq.beats_left[3] stuck at 1 (Yosys's $dff, pin Q, bit 3 of 4)
            note: survivor 26 (all): rtl/tile/lbist_tile_map.sv:135: bit 7 of a constant inverted in 'group_bits <= '0;', in the logic of u_tile4.u_map.g_enable[7].group_bits (Yosys's $mux, pin B, bit 7 of 32)
            note: survivor 30 (all): rtl/top/lbist_sched.sv:861: bit 3 of the value after 'if (stream_countdown == 4'd0) begin' stuck at 0, in the logic of u_sched.stream_step (Yosys's $mux, pin Y, bit 3 of 5)
            note: survivor 101 (control): rtl/top/lbist_sched.sv:709: u_sched.first_ready inverted as the condition of 'if (first_ready) begin', in the logic of u_sched.stream_delay

The command's own proofs of survivors 2, 25, 26 and 30 stopped at their CPU
limit without a verdict.

The survivors were then read for any input sequence at the top's ports with
``scan_en`` and ``test_mode`` at 0, and not only for the sessions that the
bench runs. Mutants 2, 14, 25 and 26 change no top output under any such
sequence. They are equivalent at this level, so no top test can catch them,
and they are answered in the tile bench instead (section Tile bench against
the tile survivors). Mutant 30 changes only the address pins of a disabled
macro (section Address pins of a disabled macro). No top bench run was added,
because none can fail on these five, and the top bench already has the twelve
runs that the command allows.

.. list-table::
   :header-rows: 1
   :widths: 10 30 60

   * - mutant
     - change
     - why no top output changes
   * - 2 (all)
     - ``u_tile4.u_seq.sig_data`` loses its reset
     - ``beats_left`` is still reset, so ``sig_data`` differs only on the
       sequencer's first reset edge, where it takes the next beat instead
       of 0. With the core reset synchronizer low from cycle e, that is
       cycle e + 3 at the tile and cycle e + 5 at the scheduler, whose
       compare window the reset closed in cycle e + 1. The window opens
       again only after a group end, which needs a ``START`` that has
       crossed and been checked, hundreds of cycles later. This holds for
       a one-cycle reset at the synchronizer as well, since the broadcast
       stretches the tile's reset to two cycles.
   * - 25 (all)
     - ``u_tile6.u_seq.beats_left[3]`` stuck at 1
     - The count runs 11 to 8 and then 15 to 8 over and over, and never
       reaches 1 or 0. The ten signature beats are unchanged,
       ``sig_valid`` stays high outside readouts and the status beat goes
       out as 0. The scheduler reads ``sig_valid`` and ``sig_data`` only in
       its window and takes only the flag bits 2 to 0 from the status beat,
       which are 0 after every input sequence (below).
   * - 26 (all)
     - reset and ``CLEAR`` set enable 231 of tile 4 instead of clearing it
     - ``cp_out`` is the enable ANDed with ``chan_next``, which is 0 while
       ``run`` is 0, so an enable shows only in a running group. Every group
       starts with a ``GROUP`` that finds the shadow map complete (below),
       and that swap reloads the enable at edge t + 3, before the first
       output cycle t + 4.
   * - 14 (all)
     - shadow gate 34 of tile 3 (low half of mask beat 17) passes its
       latched enable as the clock
     - The half loads on the falling edge of the cycle in which beat 17 sits
       in the map register, half a cycle early and with the same data. It
       differs only when beat 17 sits there in two consecutive cycles, or
       when the masks copy on the next rising edge (beat 17 at the tile
       ports in cycle t + 3 + L). The scheduler sends one stream at a time
       as beats 0 to 23 in consecutive cycles, with beat 0 at t + 3 + L at
       the earliest. It also shows with ``scan_en`` at 1, which is not a
       functional mode.
   * - 30 (all)
     - ``u_sched.stream_step[3]`` cleared in the cycle in which a stream
       waits
     - The map macros' address pins move for one cycle while the macros are
       disabled (section Address pins of a disabled macro).
   * - 101 (control)
     - ``first_ready`` inverted for ``stream_delay`` in ``SESSION_FIRST``
     - Equivalent (argument below).

No input sequence at the top sets a tile's status flag. The scheduler's
command codes are 0 to 5, never a reserved one, so ``CMD_ERROR`` stays 0.
The command's proof agrees, since it replaced mutant 28 (the reserved-code
decode of tile 5 stuck at 0) as equivalent. The scheduler streams all 24
beats of map 0 before the first ``GROUP`` (``first_ready`` waits for the
stream) and every later map inside the group before it, which the refusal of
groups under ``GROUP_MIN_CYCLES`` guarantees and an RTL assertion checks at
every group end, so ``MAP_INCOMPLETE`` stays 0. A core reset resets the
scheduler and all tiles together, and a beat still in the broadcast stages is
dropped by the tile's pin register, which takes the port reset. Each later
stream starts ``STREAM_WAIT`` + 1 cycles after its ``GROUP``, so its first
beat reaches the tile ports in cycle t + 3 + L and its first mask beat eight
cycles later, after the overrun window, and ``MAP_OVERRUN`` stays 0. Note
that ``MAP_ERROR`` in ``STATUS`` and the flag branch of the top's compare are
therefore reached by no top input. The tile bench covers the flags (runs
``incomplete``, ``overrun`` and ``commands``).

Mutant 101 is equivalent. ``stream_delay`` is read only on an edge on which
``stream_request`` is 1, and each branch that sets ``stream_request`` writes
``stream_delay`` on the same edge. The mutant changes one of them, the branch
taken in ``SESSION_FIRST`` when ``first_ready`` is 1. There it holds
``stream_delay``, and on every earlier ``SESSION_FIRST`` edge it writes
``STREAM_WAIT`` (with more than one group). Entering ``SESSION_FIRST`` sets
``stream_request``, so ``first_ready`` is 0 in the first cycle there and at
least one such write comes first. The held value is then ``STREAM_WAIT``,
which the design writes. The request of map 0, made on entry, is read in
that first cycle and takes the 0 written by ``SESSION_SETUP`` in both. With
one group neither writes ``stream_delay`` in ``SESSION_FIRST``.
``stream_countdown`` is therefore equal on every edge, and nothing else reads
``stream_delay``.

Address pins of a disabled macro
--------------------------------

Mutant 30 leaves every macro read as it is, with the same row in the same
cycle. It changes what the four map macros' address pins hold in the one
cycle in which a later stream waits. A probe on the macro pins, in a scratch
build of the check's own mutated netlist that is not kept, showed on the
``same_phase`` run that the design moves those pins while ``ce_in`` is 0 as
well:

.. list-table::
   :header-rows: 1

   * - address pins, stream of map g (g from 1)
     - design
     - mutant 30
   * - after the last read of map g - 1
     - row 3g
     - row 3g
   * - after the request of map g
     - row 3g + 3
     - row 3g + 3
   * - one cycle later, while the stream waits
     - row 3g + 3
     - row 3g + 2
   * - first read of map g (``ce_in`` 1)
     - row 3g
     - row 3g

The specification gave no value for these pins, and a production block
should not give one. Every read and write of the kit's macros is qualified by
``ce_in``, the design already drives unused rows there at every stream, and
holding them would need an enable on every address register for no function.
SRAM power is taken as a fixed figure per macro, so the one extra toggle per
map does not move it. *Specification*, section Memories, now says that the
address and data pins of a disabled macro are free. Note also that the
command's bench may not reach inside ``dut``, so a bench check on those pins
could not be written even where a value is stated. The command sets aside a
survivor that changes only a RAM's pins while idle, but its analysis of
mutant 30 did not finish, so 30 stays a counted survivor.

Tile bench against the tile survivors
-------------------------------------

Survivors 2, 14, 25 and 26 were written into a scratch copy of the tile RTL,
one at a time and without the RTL assertions, and the tile bench ran all nine
of its runs on each. Before the additions below it caught only two of them:

.. list-table::
   :header-rows: 1

   * - mutant, as a tile mutant
     - tile bench before
     - tile bench after
   * - 2, ``sig_data`` loses its reset
     - passes every run
     - ``reset`` fails
   * - 14, shadow gate 34 clocked by its latched enable
     - passes every run
     - ``overrun`` fails
   * - 25, ``beats_left[3]`` stuck at 1
     - every run fails
     - every run fails
   * - 26, enable 231 set by reset and ``CLEAR``
     - ``reset`` and ``commands`` fail
     - ``reset`` and ``commands`` fail

The tile bench now checks that ``sig_data`` is 0 in every cycle in which
``sig_valid`` is low, which *Interface* now states and the RTL already did.
Its ``reset`` run ends with a two-cycle reset from the fourth beat of a
readout, and a readout cut short that way is no longer counted as expected.
Its ``overrun`` run has a third session in which every beat of map 0 comes
twice in consecutive cycles, random data first, so the later beat must be the
one that is swapped in (*Interface*, section Where requests meet). This
covers every shadow gate. The new checks failed on the mutants as they must,
in the ``reset`` run on mutant 2 and in the ``overrun`` run on mutant 14::

    BENCH FAIL: 1 mismatches, first at cycle 924 sig_data: expected 0 with sig_valid 0, got a24f
    BENCH FAIL: 2 mismatches, first at cycle 738 sig_data signature of case group 0: expected 544fb8629ce1f15d23897f2743c92ad722082ce6, got 421756d6c3a41efd2bb58f19cc0785709c8d922f

The unchanged design passed all nine runs, and again from three random starts
(``+verilator+rand+reset+2``).

The top's check therefore stays one short of its bar and its row stays in
``signoff/pending``. The design, the draw and the top bench are unchanged.
The top bench passed in that state (``--only lock,design,bench``), with its
runs taking 45 s in all, above the command's guide of 40 s, while a tile route
ran on 8 threads beside it.

Scan enable in functional runs
------------------------------

The functional constraints take setup off the paths through the tiles'
scan inputs, because no register takes a scan input while ``scan_en`` is 0.
The top bench now checks that premise in each of its twelve runs
(``workload``, ``march_tap``, ``groups85``, ``short_group``, ``one_group``,
``unknown``, ``same_phase``, ``poll``, ``collide``, ``reset_core``,
``reset_fabric`` and ``reset_tap``), all of them functional. ``scan_en`` and
``test_mode`` must be 0 on every ``core_clk`` edge and at every change, from
the core reset's release to the end of the run, and each run prints how long
they were held::

    [   71435.6 ns] scan_en and test_mode held at 0 for 80399 core cycles from the core reset's release

The scan shift and capture simulations (``sim/``) are outside the bench and
are not covered. The check was run once on a bad input, a one-cycle pulse of
``scan_en`` after the session of ``one_group``
(``+test=one_group +scan_en_pulse_ns=1300``), and failed as it must::

    [    1300.0 ns] MISMATCH scan_en changed to 1, test_mode 0, between core edges
    [    1300.5 ns] MISMATCH scan_en 1, test_mode 0 in functional run one_group
    [    1373.3 ns] scan_en or test_mode high in 1 of 1500 core cycles from the core reset's release
    BENCH FAIL: 2 mismatches, first: scan_en changed to 1, test_mode 0, between core edges

A pulse at 500 ns, while the session was being loaded, also opened every
clock gate for one cycle and broke the session that followed. The scan
check's line came first there as well.

Set-aside analysis with more time
---------------------------------

The command sets aside a survivor that only moves a RAM's pins while it is
idle, but its analysis of survivor 30 did not finish. With the top's
patience raised from 6 to 20 for one run (``--only mutants -j 4``, on the
RTL of commit 1f150dd, 661 s), the verdict and the six survivors were the
same (``fail all: 83.333 % (at least 85), 25 of 30 caught (3 others proved
equivalent)``), so the patience stays at 6.

Top survivors at commit f7f4efe
-------------------------------

The scheduler's new response branch for an ``MBIST_START`` during a session
added mutation sites, so the draw moved by one number after its first
mutant (``signoff run signoff/lbist_top.toml --only coverage,mutants -j 4``,
753 s)::

    OPEN  mutants      1 of 2 items passed, 753 s
            fail all: 80 % (at least 85), 24 of 30 caught (3 others proved equivalent)
            note: survivor 2 (all): rtl/top/lbist_sched.sv:361: bit 29 of a constant inverted in 'end else if (mbist_refused) begin', in the logic of u_sched.bus_rdata (Yosys's $mux, pin B, bit 29 of 32)
            note: survivor 3 (all): rtl/tile/lbist_tile_seq.sv:312: u_tile4.u_seq.rst_n stuck at 1 as the condition of 'if (!rst_n) begin', in the logic of u_tile4.u_seq.sig_data
            note: survivor 14 (all): rtl/common/lbist_clock_gate.sv:19: u_tile0.u_misr.g_slice[0].g_gate[0].u_gate.clk stuck at 1 in 'clk & enable_latched', in the logic of u_tile3.u_map.g_shadow[34].u_gate.gated_clk
            note: survivor 26 (all): rtl/tile/lbist_tile_seq.sv:311: u_tile6.u_seq.beats_left[3] stuck at 1 (Yosys's $dff, pin Q, bit 3 of 4)
            note: survivor 27 (all): rtl/tile/lbist_tile_map.sv:135: bit 7 of a constant inverted in 'group_bits <= '0;', in the logic of u_tile4.u_map.g_enable[7].group_bits (Yosys's $mux, pin B, bit 7 of 32)
            note: survivor 31 (all): rtl/top/lbist_sched.sv:875: bit 3 of the value after 'if (stream_countdown == 4'd0) begin' stuck at 0, in the logic of u_sched.stream_step (Yosys's $mux, pin Y, bit 3 of 5)
            note: survivor 101 (control): rtl/top/lbist_sched.sv:723: u_sched.first_ready inverted as the condition of 'if (first_ready) begin', in the logic of u_sched.stream_delay

Survivors 3, 14, 26, 27, 31 and 101 are the earlier 2, 14, 25, 26, 30 and
101, with the same reading as above. Survivor 2 is new. It sets bit 29 of
the read data that the scheduler returns with the ERROR answer to an
``MBIST_START`` during a session. No port shows read data with an ERROR
answer: the AHB-Lite slave leaves ``ahb_hrdata`` unchanged when the response
carries an error, and the TAP replaces its last read data only after a read
that was answered without one. The mutant therefore changes no top output
under any input, and no top test can catch it. The top's check is now two
short of its bar (26 of 30 needed), and its row in ``signoff/pending``
states the new count. The design, the draw and the top bench were left as
they are.

Two faults that passed the benches at commit 3489811
----------------------------------------------------

Two one-line faults, outside the command's draw, passed every CI test on a
clean checkout of commit 3489811. Each changes what ``lbist_top`` shows at
its ports:

* ``rtl/top/lbist_ahb.sv``, line 92: a transfer is taken when it is a word
  transfer *or* word-aligned, instead of both. The bench's AHB-Lite master
  drove only word transfers at word addresses, so no run could tell.
* ``rtl/top/lbist_sched.sv``, line 609: the START check's zero-pattern flag
  is never written. The ``short_group`` run refused a group of no pattern
  only at its case's ``SHIFT_LEN`` of 15. There the group-length bound
  refuses it as well, and the zero test alone decides only when
  ``SHIFT_LEN`` + phase + 1 is 64 or more.

Commit 31a0182 answers both with bench phases and changes no RTL:

* The master takes ``HSIZE`` per transfer. ``groups85`` sends twelve
  transfers to local and crossing registers, reads and writes. Some are of
  another size than a word (byte, halfword, doubleword and 256-bit); the
  others are word transfers at byte 1, 2 or 3 of a word. Each must be
  answered ERROR, and ``SEED`` and ``SHIFT_LEN`` must read back unchanged.
* ``short_group`` also requires a refusal at ``SHIFT_LEN`` 63 (group 2 of no
  pattern, phase 0) and 255 (phase 3).
* ``tests/cases/bench_fault_*.patch`` hold the two faults. ``make
  bench-faults`` (a CI step) copies the tracked files, applies each fault and
  runs ``signoff run signoff/lbist_top.toml --only design,bench`` on the
  copy. Each patch names the run that must fail.

Results (``signoff run ... --only design,bench``, about 75 s each):

.. list-table::
   :header-rows: 1

   * - bench, RTL
     - result
   * - 31a0182, RTL as committed
     - PASS, 17 of 17 items
   * - 31a0182, AHB fault
     - FAIL: ``groups85``, 13 mismatches, first ``byte write at a word
       address: AHB write of 0x0014 with HSIZE 0 answered OKAY, expected
       ERROR``. The eleven transfers that the fault takes are all answered
       OKAY, and ``SEED`` and ``SHIFT_LEN`` read back changed.
   * - 31a0182, scheduler fault
     - FAIL: ``short_group``. The START at ``SHIFT_LEN`` 63 is taken and the
       outputs move from 5,274.3 ns (``outputs not 0 with no group
       running``). The run then ends on its 20 us watchdog.
   * - 3489811 (``make bench-faults`` in a scratch worktree, with this
       commit's target and patches)
     - the target fails: ``the bench did not fail on the fault`` for both
       patches, so that bench passes with either fault

On the bench of 31a0182 the command's own draw is unchanged (``signoff run
signoff/lbist_top.toml --only mutants -j 8``, 520 s): 24 of 30 caught,
3 proved equal, the same seven survivors as at f7f4efe above. Top coverage
with this bench (``--only coverage -j 4``, 113 s) is 98.28% of lines and
95.40% of branches, against 98.05% and 95.21% before.

Not run on this bench: the command's ``gatesim`` check (every run on the
synthesized and final netlists). This session's build folder held no top
netlist, and the next full sign-off runs it.

Routes to the bar tried at commit d2f2f55
-----------------------------------------

The top's figure stays at 24 of 30, two short of the bar and one short of
the 25 of 30 that the RTL before f7f4efe reached. The RTL and the draw are
not changed, and three routes to a better figure were tried.

* A monitor of the tiles' own port rules at the top. *Interface* states that
  ``sig_data`` is 0 in every cycle in which ``sig_valid`` is low and that
  ``sig_valid`` is high for W/16 + 1 consecutive cycles of a readout.
  Survivors 3 and 26 break these rules at the ports of ``u_tile4`` and
  ``u_tile6``. A probe that only reads ``dut.u_tileN.sig_valid`` and the
  tiles' reset ports, in a scratch copy of the bench, fails the command's
  design check (``--only design``)::

      FAIL  design       13 of 14 items passed, 1 s
              fail bench/inside: 16 places where the bench reaches inside the design: tb/lbist_top_tb.sv:2407 dut.u_tile7, ...

  The command's bench may read only the top's ports, and a tile's ports are
  inside the top. The monitor was therefore not added.
* A core reset during a readout. With the same probe, every fall of a tile's
  reset port in the twelve runs came with all eight ``sig_valid`` low (15 in
  ``reset_core``, one at power-on in each other run), so no run resets the
  core during a readout. The earlier sweep of the core reset across a
  readout (40 runs) passed with survivors 3 and 26 applied, since the
  scheduler's compare window closes first, so such a phase would not
  change the figure and was not added.
* More time for the command's equivalence proofs. With the top's patience
  raised from 6 to 20 in a scratch copy (``--only mutants -j 5``, 650 s),
  the draw, the verdict and the seven survivors were the same. The proofs
  run under a fixed CPU limit of 20 s (``prlimit --cpu=20`` in each
  ``proofs/proofN.log.cmd``) at both settings, so the patience does not
  reach them.

Each survivor is therefore read as above: none changes a top output under
any input with ``scan_en`` and ``test_mode`` at 0, and the tile bench
catches the kinds that lie in the tiles.
