Run top-eco-3 (trial): slew repair in the ECO stage
===================================================

Trial line ``eco-slew`` (commit f156757, not merged): the ECO stage of run
top-eco-2 with ``repair_design`` (the flow's 20% slew and capacitance
margins) ahead of the setup and hold repair, and the resized cells freed
before legalisation (with them held, ``detailed_placement`` stopped on 4
overlaps, DPL-0033, once ``repair_design`` had grown 13 cells). Run on a
copy of top-route-8's build folder at 8 threads, then the final stage.

The stage's lines::

    [INFO RSZ-0034] Found 49 slew violations.
    [INFO RSZ-0039] Resized 13 instances.
    [INFO RSZ-0038] Inserted 39 buffers in 38 nets.
    [INFO RSZ-0032] Inserted 136 hold buffers.
    repaired slow setup     11.7, hold    11.1, hold tns       0.0
    repaired fast setup    157.4, hold     7.1, hold tns       0.0
    cells added 175, resized 16, moved 0; nets rerouted 389
    router: 1,974, 709, 687, 3, 0 violations in passes 0 to 4
    after   slow setup      6.8, hold    10.9, hold tns       0.0
    after   fast setup    163.0, hold    -7.4, hold tns     -15.3

``signoff run signoff/lbist_top.toml -D top_results=<the copy> --only
electrical,slack``::

    fail pending/slew/*: nothing fails under the pending row lbist_top:electrical:slew/*: remove the row
    fail hold/lbist/FF: -0.007425 ns (at least 0), u_sched/ram_macro[1]$_SDFFCE_PN0P_/QN to u_sched/map_host_ce[1]$_SDFF_PN0_/D; 3 of 21654 endpoints miss

(the same in every mode at FF; the port-buffer item stays a ``tool:`` row.)
The slew repair clears every slew miss of top-eco-2, but three hold paths
at FF that the repair had estimated at +7.1 ps or more came out at -7.4 ps
once routed; the capture register clocks 82 ps after the launching one at
FF (411.0 against 328.7 ps). Their cause was not read further. Not merged:
main keeps top-eco-2's stage, whose full sign-off is recorded. Next: a
second hold round on the routed result of this stage, or hold repair with
a margin for the wire that the route adds.
