Run 9: make signoff from a clean checkout
=========================================

``make signoff SIGNOFF_ARGS=--record`` ran in a fresh clone with an empty build folder, at 8 threads.
The stages up to detailed route ran at commit db14ace (the run was stopped after the route and
resumed, so that the repair stage ran at commit 905d0df; the stamps are keyed by content, so only
the repair stage and what follows were redone). Stage times: synthesis 9 s, scan 1 s, floorplan 2 s,
grid 1 s, placement 69 s, stitching 2 s, tree 274 s, global route 310 s, detailed route 1,366 s
(0 router markers; 52 antenna nets repaired, then 6, then none), post-route repair 756 s, final
26 s, GDS 4 s, views 76 s; the whole command 2,049 s after the resume, sign-off run included.

Sign-off verdict: SIGNOFF FAIL. Passed: 20 checks, among them equiv, rtl, crossings, antenna, drc,
corners, power (70.0 mW). Failed: grid, routing, lvs, parasitics (all from the 106 open nets below),
clocks and record (only their pending rows, which nothing failed under: the shift-mode port skew
now passes). Open: slack and electrical::

    setup/func/slow_1p08V_125C  -2.6025 ns, u_offer.g_way[1].u_way.u_memory.rdata_q[44]_reg/Q to
                                u_offer.hand_q[9]_reg/D; 149 of 16945 endpoints miss, by 314.4 ns in all
    hold/func/fast_1p32V_m40C   +0.098505 ns
    hold/shift/fast_1p32V_m40C  +0.098529 ns
    routing opens               106 of 57350 signal nets open: verdict_valid (hold29700/X ... does not
                                reach port verdict_valid), clock_pad_u_gate_parse_routed_1_net, ...

Own clock scripts on that database: register skew 0.552 ns (pass), gate share 91.8% with 6 gates
(pass), insertion 3.108 ns (fail), gates lookup -0.039, parse +0.075, insert -0.076, stats +0.145 ns
(within 150 ps), sd +0.197 and offer +0.167 ns (fail). These were read with clock pad nets among the
open nets, which have no parasitics, so they are not a measure of the intended tree. ``make`` stopped
after the clock scripts failed, so the damaged-input runs, the scan flush on the final netlist and
the four-state simulation did not run in this run.

Diagnosis
---------

* The open nets are the pads and hold buffers that the repair's shift-mode session added. That
  session destroyed their wires for the next session to route, but the functional session's
  incremental global route only reroutes nets changed after it starts, so they were never routed.
  The flow's own stages did not look for unrouted nets.
* The functional repair's first round, at a 1.0 ns slope limit, changed 942 cells; the next
  extraction read -5.75 ns, with an ``sg13g2_xor2_1`` driving 0.489 pF after the reroute. The second
  round came back to -2.60 ns.

Fix, in commit 300f3d8 (not yet run): one functional repair session (clock pads against the plan,
library slope limits, setup, hold, and hold with scan_en free), then the antenna session, which now
fails on any signal net without a wire (seen to count 106 on this run's database and 0 on run 7's
repaired one); no buffer-chain removal after routing; ``make -k`` for the own checks. The shift-mode
hold repair of the reset ports' removal checks goes with the shift session; run 8's trials had those
at -0.06 to -0.09 ns, so they may come back.
