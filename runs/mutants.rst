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

Top survivors against the specification
---------------------------------------

The check at commit a685dc8 drew the same mutants and left the same six
survivors (table above). They were read again against *Interface*, each for
a stimulus at the top's ports that shows it. None was found. Five change
only what a tile does on an input that the scheduler never sends, or pins
that the specification gives no value for, and 101 is equivalent. No bench
run was added for them, because a run that cannot fail on any of them only
adds time.

.. list-table::
   :header-rows: 1
   :widths: 10 30 60

   * - mutant
     - change
     - why no top port shows it
   * - 2 (all)
     - ``u_tile4.u_seq.sig_data`` loses its reset
     - On the tile's first reset edge in a core reset that cuts a readout
       short, ``sig_data`` takes the next beat instead of 0, while
       ``sig_valid`` falls to 0. The scheduler is in reset before the tile,
       so its compare window has closed when that beat arrives, and it opens
       again only after the first group of a new session.
   * - 25 (all)
     - ``u_tile6.u_seq.beats_left[3]`` stuck at 1
     - The count never reaches 1 or 0, so ``sig_valid`` stays high and the
       status beat goes out as 0. The signature beats are unchanged. The
       scheduler reads only status bits 2 to 0, which are 0 in every session
       it can run (below), and reads ``sig_valid`` only inside its window.
   * - 26 (all)
     - reset and ``CLEAR`` set enable 231 of tile 4 instead of clearing it
     - The enable reaches ``cp_out`` only in a group that runs on the cleared
       map, which takes a ``GROUP`` that found the shadow map incomplete.
   * - 14 (all)
     - shadow gate 34 of tile 3 (low half of mask beat 17) passes its
       latched enable as the clock
     - The half loads half a cycle early. This shows only when beat 17
       arrives in two consecutive cycles, when it arrives in cycle t + 3 + L
       and so is written on the edge at which the masks load, or while
       ``scan_en`` is 1 (no functional run does that, see below). The
       scheduler sends beats 0 to 23 once each, in order, with beat 0 at
       t + 3 + L at the earliest.
   * - 30 (all)
     - ``u_sched.stream_step[3]`` cleared in the cycle in which a stream
       waits
     - ``map_func_addr`` moves for one cycle while ``map_func_ce`` is 0.
       *Interface* states no value for the address pins of a disabled macro,
       and the bench cannot see them, so the mutant is not observable under
       the specification.
   * - 101 (control)
     - ``first_ready`` inverted for ``stream_delay`` in ``SESSION_FIRST``
     - Equivalent (argument below).

A tile reports a status flag only after an input that no session sends. The
scheduler sends ``CLEAR``, ``SEED_LO``, ``SEED_HI``, ``SHIFT_LEN``,
``GROUP`` and ``END`` and never a reserved code, so ``CMD_ERROR`` stays 0.
It streams all 24 beats of map 0 before the first ``GROUP`` (``first_ready``
waits for the stream) and every later map inside the group before it, which
the refusal of groups under ``GROUP_MIN_CYCLES`` guarantees and an RTL
assertion checks at every group end, so ``MAP_INCOMPLETE`` stays 0. Each
later stream starts ``STREAM_WAIT`` + 1 cycles after its ``GROUP``, so its
mask beats come after the overrun window and ``MAP_OVERRUN`` stays 0. Note
that ``MAP_ERROR`` in ``STATUS`` and the flag branch of the top's compare are
therefore reached by no top session. The tile bench covers the flags (runs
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
