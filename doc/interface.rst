Interface
=========

This page gives everything that is seen at the ports of ``lbist_tile`` and
``lbist_top``: the port lists, the tile's command and map protocol, the
register map, the TAP, memory BIST and the outcome wherever two requests can
meet on one resource. Numbers that verification needs are given here once.
Sizes are those of ``lbist_pkg`` (``COMPACT_WIDTH`` is written W below).

Cycle numbers count rising edges of ``core_clk``. A register "loaded at edge
e" takes the value its input had in cycle e - 1 and holds it in cycle e.

Tile ports
----------

Every input on the spine edge is registered next to its pin. Every output is
driven straight from a register.

.. list-table::
   :header-rows: 1
   :widths: 22 8 10 60

   * - port
     - dir
     - width
     - meaning
   * - ``core_clk``
     - in
     - 1
     - core clock, 888.8 ps; 5 ns in scan shift
   * - ``core_rst_n``
     - in
     - 1
     - synchronous reset, active low, already synchronized to ``core_clk``
   * - ``obs_in``
     - in
     - 1024
     - observation bits from the cluster, one word every cycle
   * - ``cp_out``
     - out
     - 512
     - control-point values; bit i is 0 unless its enable is set
   * - ``chan_out``
     - out
     - 128
     - scan channel data into the cluster
   * - ``chan_se``
     - out
     - 1
     - scan enable of the cluster's channels
   * - ``map_valid``
     - in
     - 1
     - a map beat is present
   * - ``map_index``
     - in
     - 5
     - beat number, 0 to 23
   * - ``map_data``
     - in
     - 64
     - beat contents
   * - ``cmd_valid``
     - in
     - 1
     - a command is present
   * - ``cmd_op``
     - in
     - 3
     - command code
   * - ``cmd_arg``
     - in
     - 16
     - command argument
   * - ``sig_valid``
     - out
     - 1
     - a readout beat is present
   * - ``sig_data``
     - out
     - 16
     - readout beat; 0 in every cycle in which ``sig_valid`` is low
   * - ``scan_in``
     - in
     - 16
     - scan chain inputs (chains 0 to 7 enter on the west edge, 8 to 15 on the east edge)
   * - ``scan_out``
     - out
     - 16
     - scan chain outputs; 0 in the RTL, stitched after placement
   * - ``scan_en``
     - in
     - 1
     - scan shift enable; also the test input of every clock gate
   * - ``test_mode``
     - in
     - 1
     - held at 1 during scan test

Tile commands
-------------

A command is taken in each cycle in which ``cmd_valid`` is high.

.. list-table::
   :header-rows: 1
   :widths: 8 16 76

   * - code
     - name
     - action
   * - 0
     - ``CLEAR``
     - Stops a running group without a readout, clears the four MISR slices,
       the status flags, the shadow map's arrival record and the active map.
   * - 1
     - ``SEED_LO``
     - Loads ``cmd_arg`` into PRPG bits 15 to 0.
   * - 2
     - ``SEED_HI``
     - Loads ``cmd_arg`` into PRPG bits 31 to 16.
   * - 3
     - ``SHIFT_LEN``
     - Sets the shift cycles per pattern to ``cmd_arg[7:0]`` (1 to 255).
   * - 4
     - ``GROUP``
     - Phase command: ends the running group, if any, with a readout, swaps
       in the shadow map and starts a new group in capture phase
       ``cmd_arg[1:0]``.
   * - 5
     - ``END``
     - Ends the running group with a readout and stops.
   * - 6, 7
     - reserved
     - No action other than setting ``CMD_ERROR``.

The other ``cmd_arg`` bits are ignored. After reset the PRPG holds 1, the shift
length is 1, the active map is zero, no beat of the shadow map has arrived and
no group runs. Each unit registers ``core_rst_n`` once before use, so hold it
low for at least two cycles; a command or beat in the first cycle after its
release is taken.

``SEED_LO``, ``SEED_HI`` and ``SHIFT_LEN`` load at edge t + 3 and act from
cycle t + 4. A seed load replaces that edge's PRPG step. ``CLEAR`` clears the
status flags at edge t + 2 and the enables and the arrival record at edge
t + 3. As after ``END``, the outputs are 0 from cycle t + 4. The masks clear
(and compaction stops) at edge t + 5 + L and the slices at edge t + 7 + L; a
readout already under way still goes out. Beat numbers 24 to 31
are ignored.

Phase switch timing
~~~~~~~~~~~~~~~~~~~

Let a ``GROUP`` command be at the tile's ports in cycle t, and let L be
``CLUSTER_LATENCY``, the cluster's response latency: the word at ``obs_in`` in
cycle u answers the outputs of cycle u - L.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - cycle or edge
     - event
   * - cycle t + 1
     - command register holds the command
   * - cycle t + 2
     - phase register (replicated) holds the new phase and the switch strobe
   * - edge t + 3
     - active control-point enables load from the shadow map
   * - cycle t + 4
     - first output cycle of the new group at ``cp_out``, ``chan_out`` and ``chan_se``
   * - edge t + 5 + L
     - active masks and the slice tag load; the first word masked and
       compacted as the new group is the one at ``obs_in`` in cycle t + 4 + L
   * - edge t + 7 + L
     - the readout register loads the ended group's slice
   * - cycles t + 8 + L on
     - ``sig_valid`` is high for W/16 + 1 consecutive cycles

The masks swap L + 2 cycles after the enables: one cycle for the ``cp_out``
registers and one for the observation registers ahead of the mask. Words at
``obs_in`` up to cycle t + 3 + L belong to the old group, are masked with its
masks and go into its slice. The compactor therefore takes a word in every
cycle of a running group, with no idle cycle at a switch. ``END`` follows the
same timing: outputs return to 0 from cycle t + 4, and words from cycle
t + 4 + L on are not compacted.

At the top the count from the scheduler's command register is: broadcast stage
A in cycle 1, stage B (the tile's ports, t = 2) in cycle 2, command register
3, phase register 4, enables 5 and ``cp_out`` in cycle 6, within the limit of
7 and equal for all eight tiles.

Map beats
~~~~~~~~~

A map is 24 beats of 64 bits. Beats 0 to 7 carry the control-point enables
(beat b holds enables 64b + 63 to 64b) and beats 8 to 23 the observation masks
(beat 8 + b holds masks 64b + 63 to 64b). An enable of 1 turns a control point
on. A mask bit of 1 blocks that observation bit from the compactor.

A beat at the ports in cycle u is written into the shadow map at edge u + 2.
The shadow map records which beats have arrived since its last swap.

* At edge t + 3 of a ``GROUP`` command the enables are copied only if all 24
  beats have arrived, so a beat at the ports in cycle t or earlier is part of
  the swapped map. Otherwise ``MAP_INCOMPLETE`` is set, nothing is copied (the
  masks are not copied at t + 5 + L either) and the arrival record is kept.
  The ended group is still read out and the new group runs on the old active
  map.
* After a good swap the arrival record of beats 0 to 7 is cleared at edge
  t + 3 and that of beats 8 to 23 at edge t + 5 + L. A beat written on the
  same edge as its clear counts as arrived.
* A beat of 8 to 23 at the ports in cycles t + 1 to t + 2 + L would overwrite
  a mask that has not been copied yet. It is still written, and
  ``MAP_OVERRUN`` is set. The next map's mask beats must therefore be at the
  ports no earlier than cycle t + 3 + L.

Patterns and outputs
~~~~~~~~~~~~~~~~~~~~

The PRPG is a 32-bit Galois LFSR with feedback ``PRPG_POLY``
(x^32 + x^22 + x^2 + x + 1): next = (s << 1) XOR (s[31] ? PRPG_POLY : 0). It
advances once in every output cycle of a running group and holds otherwise,
so it runs on across groups until the next ``SEED_LO`` or ``SEED_HI``.

In every output cycle, with s the PRPG state before it advances:

* ``chan_out[c]`` = s[a] XOR s[b] XOR s[d], with a = c mod 32,
  b = (a + 5 + 2 floor(c/32)) mod 32 and d = (a + 13 + 3 floor(c/32)) mod 32;
* ``cp_out[i]`` = enable[i] AND (``chan_out[i mod 128]`` XOR
  ``chan_out[(i mod 128 + 17 + 32 floor(i/128)) mod 128]``), from the values of
  the same cycle;
* ``chan_se`` is 1 for the first ``SHIFT_LEN`` cycles of each pattern and 0
  for the next p + 1 (capture in phase p, 0 to 3).

A pattern therefore lasts ``SHIFT_LEN`` + p + 1 cycles, and patterns run back
to back from the first output cycle of a group. With no group running the
three outputs are 0.

Compaction
~~~~~~~~~~

Each word taken from ``obs_in`` is registered, masked and folded to W bits:
bit k of the folded word is the XOR of obs[j] AND NOT mask[j] over every j with
j mod W = k. It is registered once more and then enters the MISR slice of its
group's phase. Each slice is a Galois MISR: next = (s << 1) XOR
(s[W-1] ? poly : 0) XOR data, where poly holds the terms of the feedback
polynomial below x^W (``misr_poly()`` in ``lbist_pkg``). Slices are cleared
only by ``CLEAR`` and reset, so slice p accumulates every group of phase p in a
session.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - W
     - feedback polynomial
   * - 96
     - x^96 + x^10 + x^9 + x^6 + 1
   * - 112
     - x^112 + x^11 + x^6 + x^4 + 1
   * - 128
     - x^128 + x^7 + x^2 + x + 1
   * - 144
     - x^144 + x^7 + x^4 + x^2 + 1
   * - 160
     - x^160 + x^5 + x^3 + x^2 + 1 (the built block)

These are the supported widths. For any other W the package falls back to the
taps of W = 128 (x^W + x^7 + x^2 + x + 1).

Readout
~~~~~~~

When a group ends, its slice is copied into the readout register and sent
over ``sig_data`` in W/16 + 1 consecutive beats: beats 0 to W/16 - 1 carry the
signature, least significant 16 bits first, and the last beat is the status.

.. list-table::
   :header-rows: 1
   :widths: 15 25 60

   * - status bit
     - name
     - set by (sticky until ``CLEAR`` or reset)
   * - 0
     - ``MAP_INCOMPLETE``
     - a ``GROUP`` command that found the shadow map incomplete
   * - 1
     - ``MAP_OVERRUN``
     - a mask beat in the window before the pending mask swap
   * - 2
     - ``CMD_ERROR``
     - a reserved command code
   * - 4 to 3
     - phase
     - the capture phase of the group read out
   * - 15 to 5
     - 0
     -

The flags are sampled when the readout register loads, at edge t + 7 + L.

A group must last at least W/16 + 2 cycles so that readouts do not overlap;
the scheduler's ``GROUP_MIN_CYCLES`` (64) is far above that.

Top ports
---------

.. list-table::
   :header-rows: 1
   :widths: 28 8 10 54

   * - port
     - dir
     - width
     - meaning
   * - ``core_clk``
     - in
     - 1
     - core clock
   * - ``core_rst_n``
     - in
     - 1
     - core reset, active low, asynchronous to every clock
   * - ``hclk``, ``hresetn``
     - in
     - 1
     - AHB-Lite clock and reset (``hresetn`` is released on an ``hclk`` edge)
   * - ``ahb_hsel``, ``ahb_hwrite``, ``ahb_hready``
     - in
     - 1
     - AHB-Lite select, direction and previous transfer's ready
   * - ``ahb_haddr``
     - in
     - 16
     - byte address
   * - ``ahb_htrans``
     - in
     - 2
     - transfer type
   * - ``ahb_hsize``, ``ahb_hburst``
     - in
     - 3
     - only 32-bit transfers at word-aligned addresses are accepted; any other
       size, or an address with bit 1 or 0 set, is answered ERROR and not carried
       out; bursts are taken beat by beat
   * - ``ahb_hprot``
     - in
     - 4
     - not used
   * - ``ahb_hwdata``
     - in
     - 32
     - write data
   * - ``ahb_hreadyout``
     - out
     - 1
     - transfer done; high from the first ``hclk`` edge with ``hresetn`` low
   * - ``ahb_hrdata``
     - out
     - 32
     - read data
   * - ``ahb_hresp``
     - out
     - 1
     - 0 OKAY, 1 ERROR (two-cycle response)
   * - ``tck``, ``trst_n``, ``tms``, ``tdi``
     - in
     - 1
     - IEEE 1149.1 test access port
   * - ``tdo``, ``tdo_en``
     - out
     - 1
     - test data out, and its enable (high in Shift-IR and Shift-DR)
   * - ``clusterN_obs_in``
     - in
     - 1024
     - observation bits of cluster N (N = 0 to 7)
   * - ``clusterN_cp_out``
     - out
     - 512
     - control points of cluster N
   * - ``clusterN_chan_out``
     - out
     - 128
     - scan channels of cluster N
   * - ``clusterN_chan_se``
     - out
     - 1
     - channel scan enable of cluster N
   * - ``scan_in``, ``scan_out``
     - in, out
     - 16
     - top scan chains; ``scan_out`` is 0 in the RTL
   * - ``scan_en``, ``test_mode``
     - in
     - 1
     - scan shift enable; test mode selects ``core_clk`` for every tree

Tile N is instance ``u_tileN`` and serves cluster N. Tiles 0 to 3 form the
north row, west to east, and tiles 4 to 7 the south row.

Register map
------------

Every register is 32 bits wide and is reached by word address from AHB-Lite
and, with the same addresses, from the TAP's ``REG_ACCESS`` register. Over
AHB-Lite, ``ID`` and ``STATUS`` answer in the ``hclk`` domain. Every other
address, unlisted ones included, is a core-domain address reached through a
four-phase handshake (about 10 ``hclk`` cycles for a write, with
``ahb_hreadyout`` low meanwhile). A write to ``CTRL`` with ``START`` while
no session or memory BIST runs is answered only after the session table has
been checked, and holds the core's register bus for up to ``GROUPS`` + 8 core
cycles. After reset ``GROUPS`` and every ``TABLE`` entry are 0, ``SHIFT_LEN``
and ``SEED`` are 1. Writing 0 to ``SHIFT_LEN`` or ``SEED`` is not refused, and
must be avoided.

Unlisted addresses read 0 and ignore writes. Bits that a register does not
list read 0 and ignore writes (for example ``STATUS`` bits 31 to 24 and
``GROUPS`` bits 31 to 7), and ``CTRL`` reads 0. A write to a read-only
register is ignored and answered OKAY. A ``REG_ACCESS`` read of ``STATUS``
returns the core's own status, not the ``hclk`` copy, so its ``CORE_RESET``
bit reads 0.

.. list-table::
   :header-rows: 1
   :widths: 16 14 8 62

   * - address
     - name
     - access
     - contents
   * - 0x0000
     - ``ID``
     - RO
     - 0x4C42_xx01, with W in bits 15 to 8
   * - 0x0004
     - ``CTRL``
     - WO
     - bit 0 ``START`` (start a session), bit 1 ``WITH_MBIST`` (with
       ``START``: the peak-power case), bit 8 ``MBIST_START``
   * - 0x0008
     - ``STATUS``
     - RO
     - see below
   * - 0x000C
     - ``GROUPS``
     - RW
     - bits 6 to 0: groups in the session, 1 to 85
   * - 0x0010
     - ``SHIFT_LEN``
     - RW
     - bits 7 to 0: shift cycles per pattern, 1 to 255
   * - 0x0014
     - ``SEED``
     - RW
     - PRPG seed, nonzero
   * - 0x0020 + 4m
     - ``MBIST_LOG``\ m
     - RO
     - first failure of macro m (0 to 3 the map macros, 4 and 5 the golden
       macros): bit 12 ``FAIL``, bit 11 background (0 solid, 1 checkerboard),
       bits 10 to 8 read index, bits 7 to 0 address
   * - 0x0400 + 4g
     - ``TABLE``\ g
     - RW
     - group g (0 to 84): bits 15 to 0 pattern count, bits 17 and 16 capture phase
   * - 0x8000 + 0x1000m + 16r + 4w
     - map macro m
     - RW
     - row r (0 to 255), word w (0 to 3, word 0 is bits 31 to 0) of map macro m (0 to 3)
   * - 0xC000 + 0x800m + 8r + 4w
     - golden macro m
     - RW
     - row r, word w (0 or 1) of golden macro m (0 or 1)

``STATUS`` bits: 0 ``BUSY`` (a session runs), 1 ``DONE`` (the last session
ended), 2 ``PASS`` (it ended with every tile passing), 3 ``REFUSED`` (the last
``START`` was refused), 4 ``MBIST_BUSY``, 5 ``MBIST_DONE``, 6 ``MBIST_FAIL``
(any macro failed), 7 ``CORE_RESET`` (the core domain is in reset), 15 to 8
``TILE_FAIL`` (one bit per tile), 22 to 16 ``FAIL_GROUP`` (the first group that
failed in any tile, 127 if none), 23 ``MAP_ERROR`` (a tile reported a status
flag).

The ``hclk`` copy is refreshed from a snapshot of the core's status, and a
new snapshot is taken as soon as the last one has been acknowledged, every
4.3 to 6.4 ns at the rated clocks. The copy shows a change of the core's
status within two snapshots, at most 10.2 ns or nine ``hclk`` cycles after
the ``core_clk`` edge that made it.

A write to ``CTRL`` with ``START`` puts the ``START`` override on the
``hclk`` copy for every read that follows it (``BUSY`` set, ``DONE``,
``PASS``, ``REFUSED``, ``TILE_FAIL`` and ``MAP_ERROR`` clear, ``FAIL_GROUP``
127). A write with ``MBIST_START`` and without ``START`` puts the
``MBIST_START`` override on it instead (``MBIST_BUSY`` set, ``MBIST_DONE``
and ``MBIST_FAIL`` clear), provided that the copy shows neither ``BUSY`` nor
``MBIST_BUSY`` and no ``START`` override is in place. The copy follows the
core again only after two snapshots taken after the core has answered the
write, so a poll after either write never ends on the previous run's result.
A write that is answered ERROR loses its override with the answer. A later
``START`` starts its override again. For a ``START`` or
``MBIST_START`` that is refused or ignored see Where requests meet.

SRAM access
~~~~~~~~~~~

The macros have no write mask. A write to any word but the top one of a row
(word 3 of a map macro, word 1 of a golden macro) goes to a staging register;
a write to the top word writes the whole row from the staging register and
that word. One staging register serves all six macros and both AHB and the
TAP, and it keeps its contents after a top-word write. A read returns the
addressed word of the row. SRAM windows answer with ERROR while a session or
MBIST runs.

Maps lie in the map macros: group g takes rows 3g to 3g + 2 of all four. Row
3g + r of macro m holds map bits 128(4r + m) + 127 to 128(4r + m), that is
beats 2(4r + m) and 2(4r + m) + 1. Golden entry g, the expected W-bit signature
of slice phase(g) at the end of group g, lies in rows 2g and 2g + 1 of both
golden macros: bits 63 to 0 in golden macro 0 row 2g, 127 to 64 in macro 1 row
2g, 191 to 128 in macro 0 row 2g + 1 and 255 to 192 in macro 1 row 2g + 1.
Bits W to 255 of a golden entry are ignored.

Sessions
~~~~~~~~

``START`` is refused, with ``REFUSED`` set and nothing else changed, when
``GROUPS`` is 0 or above 85, or when any group g below ``GROUPS`` has a
pattern count of 0 or lasts fewer than ``GROUP_MIN_CYCLES`` (64) cycles, a
group lasting (``SHIFT_LEN`` + phase + 1) times its pattern count. It is
refused in the same way while memory BIST alone runs. A ``START`` while a
session runs is ignored.

A session sends ``CLEAR``, the seed and the shift length to every tile,
streams map 0, then sends ``GROUP`` for each group, exactly as many cycles
apart as the group lasts, and ``END`` after the last. The next group's map is
streamed while a group runs, starting after its mask swap. Each readout is
compared with golden entry g in every tile; a tile fails on a signature
mismatch or a nonzero status flag. ``DONE`` and ``PASS`` are set when the last
readout has been compared.

With ``WITH_MBIST`` the session runs group 0 alone while March C- runs on all
six macros: the scheduler streams map 0 and latches golden entry 0, then starts
MBIST and group 0 together, and compares against the latched entry. March C-
leaves every map and golden word holding its last background, so maps and
goldens must be written again before the next session.

Memory BIST
-----------

``MBIST_START`` runs March C- (``{⇕(w0); ⇑(r0,w1); ⇑(r1,w0); ⇓(r0,w1);
⇓(r1,w0); ⇕(r0)}``, the reference document's Table 2) on all six macros in
lockstep, first with the solid background (0 is all zeros) and then with the
checkerboard (0 is 0x5555... at even addresses and 0xAAAA... at odd ones; 1 is
its inverse). ⇕ runs upwards. One operation is issued per cycle, 5,120 in
all. The reads are numbered 0 to 4 in order (the r0 of the second element is
0, the final r0 is 4). A macro's log keeps its first failing read only. The
64-bit macros take the low 64 bits of each pattern.

TAP
---

The instruction register has 4 bits and captures 0001. ``tdo`` changes on the
falling edge of ``tck``. ``trst_n`` low resets the controller to
Test-Logic-Reset without a ``tck`` edge.

.. list-table::
   :header-rows: 1
   :widths: 12 18 10 60

   * - code
     - name
     - length
     - data register
   * - 0001
     - ``IDCODE``
     - 32
     - 0x4C42_5401 (selected in Test-Logic-Reset)
   * - 0010
     - ``REG_ACCESS``
     - 49
     - shifted in: bits 31 to 0 write data, 47 to 32 address, 48 write.
       Update-DR starts the access. Captured: bits 31 to 0 the last read data,
       32 ``DONE`` (the last access has completed), 33 ``ERROR`` (it was
       refused because the core was in reset, the window was busy or the
       previous access was still in flight), 48 to 34 zero. A misaligned
       address reads as an unlisted one
   * - 0011
     - ``STATUS``
     - 8
     - captured: bit 0 ``CORE_RESET``, 1 ``BUSY``, 2 ``DONE``, 3 ``PASS``,
       4 ``MBIST_BUSY``, 5 ``MBIST_DONE``, 6 ``MBIST_FAIL``, 7 ``REFUSED``
   * - 1111
     - ``BYPASS``
     - 1
     - also every unlisted code

Data shifts least significant bit first. An access started by Update-DR
reaches the core domain on the second rising ``tck`` edge after Update-DR, and
its result returns on ``tck`` edges too, so ``tck`` must keep running after
Update-DR until ``DONE`` has been captured. The access completes within four
``tck`` cycles, plus ``GROUPS`` + 8 core cycles for each ``START`` checked on
the register bus ahead of it or by it. A tester that spends that time in
Run-Test/Idle before the next Capture-DR reads ``DONE`` as 1.

Where requests meet
-------------------

The register bus in the core domain serves one access at a time, from
AHB-Lite or from the TAP. Each port has at most one access outstanding, so
the two can only meet there, at the SRAMs and in the session control.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - case
     - outcome
   * - AHB and TAP access the same core register or SRAM word
     - Both are carried out, one at a time, in the order their requests reach
       the core domain. If both arrive in the same ``core_clk`` cycle, the AHB
       access goes first. A read returns the value after every earlier
       access.
   * - AHB and TAP write rows of the SRAMs at the same time
     - Both ports write the one staging register. A top-word write stores
       whatever the staging register holds at that moment, so lower words
       written by the other port in between end up in the row. The host must
       keep the lower-word writes and the top-word write of one row on one
       port, or order them itself.
   * - A register access while a session runs
     - Registers are read normally, and a ``TABLE`` read waits behind the
       session's own table reads. Writes to ``GROUPS``, ``SHIFT_LEN``,
       ``SEED`` and ``TABLE`` are ignored and answered OKAY. While memory BIST
       alone runs, these writes are taken.
   * - An SRAM window access while a session or memory BIST runs
     - Answered ERROR and not carried out, from the cycle that memory BIST is
       started until it is no longer busy, and for the whole session.
       Nothing reaches the staging register.
   * - ``START`` while a session runs
     - Ignored and answered OKAY. ``REFUSED`` is not set. Over AHB-Lite the
       ``hclk`` copy of ``STATUS`` shows the ``START`` override (section
       Register map) until two snapshots after the write has been answered,
       and then follows the core, which shows the running session and in the
       end its result. A poll cannot tell that session from one of its own,
       so start sessions from one port only, and check that ``BUSY`` is clear
       before you write ``START``.
   * - ``START`` while memory BIST alone runs
     - Refused and answered OKAY. ``REFUSED`` is set and nothing else
       changes. Over AHB-Lite the ``hclk`` copy of ``STATUS`` shows the
       ``START`` override until two snapshots after the write has been
       answered, and then the core's status with ``REFUSED`` set, so a poll
       until ``DONE`` or ``REFUSED`` is 1 ends on ``REFUSED``.
   * - ``MBIST_START`` while a session runs
     - Answered ERROR over AHB-Lite, and with ``DONE`` and ``ERROR`` set in
       the ``REG_ACCESS`` capture. Nothing changes, and this holds in the
       peak-power case too. A write that got the ``MBIST_START`` override,
       because the ``hclk`` copy did not show the session yet, loses it with
       the answer.
   * - ``MBIST_START`` while memory BIST alone runs
     - Ignored and answered OKAY. The ``hclk`` copy of ``STATUS`` gets no
       override when it already shows ``MBIST_BUSY``, and keeps following
       the core, so a poll ends on the result of the run under way.
   * - ``START`` and ``MBIST_START`` in one write
     - Handled as a ``START``, and bit 8 is ignored. Memory BIST runs only if
       ``WITH_MBIST`` is also set, as the peak-power case.
   * - ``START`` refused with ``WITH_MBIST`` or ``MBIST_START`` set
     - Nothing starts. ``WITH_MBIST`` without ``START`` has no effect.
   * - Memory BIST and a session on one SRAM
     - Only in the peak-power case. The scheduler reads map 0 and golden
       entry 0 first, and memory BIST owns all six macros from its start
       until it is no longer busy. The session makes no SRAM access in that
       time, since it holds a single group. Memory BIST can end before or
       after the group.
   * - ``REG_ACCESS`` Update-DR while the previous access is still in flight
     - The new access is refused and not carried out. ``DONE`` and ``ERROR``
       are set at once, and every capture reads both as 1 until the next
       access that is taken, although the earlier access still completes.
       If that earlier access is a read, its data still replaces the last
       read data. A tester that keeps to the Run-Test/Idle time of section
       TAP has no access refused this way.
   * - TAP ``STATUS`` captured soon after a ``START`` or ``MBIST_START``
     - The TAP's copy of the status follows the core through its own
       snapshot handshake and has no override for either write. It shows a
       change of the core's status within two snapshots, about seven
       ``tck`` cycles, and a capture before that returns the previous values.
   * - ``MBIST_LOG`` or ``STATUS`` read while memory BIST runs
     - The logs are cleared when memory BIST starts and show the first
       failure found so far in each macro. ``MBIST_FAIL`` is the OR of the
       logs' ``FAIL`` bits and can rise before ``MBIST_DONE``.
   * - A tile command while a group runs
     - Taken as listed in Tile commands. ``CLEAR`` stops the group without a
       readout, and a readout already under way still goes out.
   * - A map beat and a ``GROUP`` command at the tile's ports in one cycle
     - The beat is part of the map that the command swaps in (section Map
       beats).
   * - Two map beats with one beat number before a swap
     - The later beat overwrites the earlier one.
   * - Two group ends in a tile closer than W/16 + 2 cycles
     - The second readout restarts ``sig_data`` at its first beat, and the
       beats left of the first readout are lost. The scheduler never sends
       groups this short.

Resets
------

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - reset alone
     - effect
   * - ``core_rst_n``
     - Stops a session and MBIST, resets the tiles (through the broadcast
       pipeline) and the core ends of both crossings. SRAM contents are kept.
       While it is low, and until the crossings have reset, AHB accesses to
       core-domain addresses answer ERROR, ``REG_ACCESS`` reports ``ERROR``
       and ``STATUS.CORE_RESET`` is 1. The core end of the TAP crossing stays
       closed after the reset until the TAP side has been reset on its own
       ``tck`` edges, so a request left standing while ``tck`` was stopped is
       never carried out again. An access in flight when ``core_rst_n``
       falls may have been carried out although it is answered ERROR. An
       access in the first cycle after the core is out of reset is carried
       out. ``clusterN_cp_out``, ``clusterN_chan_out`` and
       ``clusterN_chan_se`` of all eight clusters are 0 from the fifth
       ``core_clk`` edge, counting the first edge that samples
       ``core_rst_n`` low as the first, until a session starts a group.
   * - ``hresetn``
     - Resets the AHB slave, its ``hclk`` registers and both ends of the AHB
       crossing, so a transfer in flight is dropped and not repeated. A
       running session and MBIST continue. ``ahb_hreadyout`` is high from the
       first ``hclk`` edge with ``hresetn`` low. A transfer whose address
       phase is sampled by the first ``hclk`` edge with ``hresetn`` high is
       taken, and it may get wait states: a ``STATUS`` read waits for the
       first copy from the core, and a core-domain access waits for the
       crossing to reopen.
   * - ``trst_n``
     - Resets the TAP controller at once and, through synchronizers, the core
       end of the TAP crossing. A session started from the TAP continues.
       ``tdo_en`` is 0 from ``trst_n`` falling until the next Shift-IR or
       Shift-DR, with or without ``tck``.
