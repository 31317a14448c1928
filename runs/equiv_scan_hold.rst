Equivalence at the top with the tiles' scan inputs held
=======================================================

The ``lbist_top:equiv:macros`` and ``lbist_top:rtl:macros`` rows stood as
``tool:`` rows: after stitching, 16 scan inputs of tiles 1 and 5 (the heads
of the top's chains 8 to 15) are driven by the top segment's lockup latches,
where the RTL drives them from the ``scan_in`` ports, and ``[[inserted]]``
ports take only the top's own ports.

Run again with signoff 1.6d on run top-eco-4's netlists
(``signoff run signoff/lbist_top.toml --only equiv,rtl -j 3``), as before::

    OPEN  equiv        5 of 6 items passed, 49 s
            fail macros: 16 of 9794 macro inputs differ from the synthesised netlist: u_tile5/scan_in[8], ...
    OPEN  rtl          5 of 6 items passed, 87 s
            fail macros: 16 of 9794 macro inputs differ from the RTL: u_tile5/scan_in[8], ...

The command's ``[[inserted]]`` hold takes instance pins as well as ports.
A tile reads its ``scan_in`` pins only while its ``scan_en`` is 1, and the
functional comparison already holds ``scan_en`` at 0, so
``signoff/lbist_top.toml`` now holds ``u_tile*/scan_in*`` at 0 in that
comparison too. The same command then gives::

    PASS  equiv        6 of 6 items passed, 35 s
            note: compared only with scan_en = 0, test_mode = 0, u_tile*/scan_in* = 0
    PASS  rtl          6 of 6 items passed, 48 s
            note: compared only with scan_en = 0, test_mode = 0, u_tile*/scan_in* = 0

Both rows are removed from ``signoff/pending``. What the hold leaves out,
the wiring of the tiles' scan inputs, is the scan shift simulation's
(``make scan-sim-top``, every chain of the top through the tiles on the
routed netlist).
