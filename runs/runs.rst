Runs
====

One line per run of the flow that decided something. Slack is at the slow corner (1.08 V, 125 C) with 5%
derate and 0.24 ns setup uncertainty, from the flow's own OpenSTA report of the stage named. Hold is at the
fast corner unless the stage is before the clock tree, where it is the slow corner with ideal clocks and is not
repaired. Cell counts are logic cells (flops and clock gates included, buffers and ties aside) at synthesis.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL
     - Stage reached
     - Cells
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Utilization
     - Record
   * - 1
     - stash 8, report queue 16
     - placement
     - 45,629
     - -0.221
     - -7.303
     - -0.661 (ideal)
     - not run
     - not run
     - 58.8% synth, 62.9% placed
     - ``01_first_placement.rst``
   * - 2
     - stash 4, 8, 12
     - synthesis
     - 42,947 / 45,946 / 49,338
     - 
     - 
     - 
     - 
     - 
     - 
     - ``02_stash_depth.rst``
   * - 3
     - stash 4, report queue 4, failure input register
     - placement
     - 36,980
     - +0.079
     - 0.000
     - 
     - not run
     - not run
     - 53.8% floorplan
     - ``03_report_queue.rst``
   * - 4
     - as run 3
     - global route
     - 37,279
     - -1.688
     - -108.1
     - +0.023 (fast)
     - 0
     - not run
     - 59.4% (cells and macros over the core)
     - ``04_clock_tree_global_route.rst``
   * - 5
     - as run 4, with the offer slot counter and the offer failure register
     - global route
     - 37,209
     - -0.171
     - -0.389
     - +0.032 (fast)
     - 0
     - not run
     - 59.7%
     - ``05_global_route_after_rtl_fixes.rst``
   * - 6
     - as run 5
     - detailed route, sign-off run
     - 37,209
     - -0.895
     - -21.0
     - -0.057 (fast, func)
     - 0
     - 0 router markers
     - 59.7%
     - ``06_first_routed_signoff.rst``
   * - 7
     - as run 5
     - detailed route, repair trial
     - 37,209
     - -0.982 routed; -0.788 after the repair trial
     - -98.7; -31.6
     - -0.162; +0.016 after
     - 0
     - 0 router markers
     - 59.8%
     - ``07_clk_tb_padding_and_routed_repair.rst``
   * - 8
     - as run 5
     - detailed route, four repair trials
     - 37,209
     - -0.722 at global route
     - -1.27
     - +0.045 (fast)
     - 0
     - 0 router markers
     - 59%
     - ``08_banded_trees.rst``
   * - 9
     - as run 5
     - make signoff from a clean checkout
     - 37,286 (sign-off's count)
     - -2.603 (sign-off)
     - -314.4
     - +0.099 (fast)
     - 0
     - DRC clean; 106 open nets
     - 
     - ``09_first_clean_checkout_signoff.rst``
   * - 10
     - as run 5
     - make signoff from a clean checkout, one repair session
     - 37,286 (sign-off's count)
     - -0.603 (sign-off); -0.783 own extraction
     - -6.6 (sign-off)
     - -0.337 (sign-off, slow, func; pad on the trunk)
     - 0
     - DRC clean; 0 open nets, 0 router markers
     - 54.0% (sign-off's utilization check)
     - ``10_single_session_repair.rst``
   * - 11
     - as run 5
     - make signoff from a clean checkout, port buffers, two repair rounds
     - 37,286 (sign-off's count)
     - -0.076 (sign-off, one endpoint); -0.244 own extraction
     - -0.076 (sign-off)
     - all hold checks pass (sign-off)
     - 0
     - see the record; 0 open nets, 0 router markers
     - sign-off's utilization check passes
     - ``11_two_round_repair.rst``
   * - 12
     - as run 5
     - make signoff from a clean checkout (commit 8891955), three repair rounds; stopped before sign-off
     - 37,286 (sign-off's count)
     - -0.244 own extraction before round 3 (as run 11)
     - -0.509 (own)
     - +0.065 (own, fast)
     - 0
     - not run
     - not run
     - ``12_sram_pin_buffers_and_eco.rst``
   * - 13
     - as run 5
     - run 12 resumed at repair (commit 297b186): SRAM pin buffers, gate pads at 0.21 ns; sign-off run
     - 37,286 (sign-off's count)
     - -0.007 (sign-off, one endpoint); -0.102 own extraction
     - -0.007 (sign-off)
     - all hold checks pass (sign-off)
     - 0
     - clean (2,262 s); 0 open nets, 0 router markers
     - 60.0% (sign-off, trial core)
     - ``12_sram_pin_buffers_and_eco.rst``
   * - 14
     - as run 5
     - run 13 resumed at the routed ECO (commit efa9a6e); sign-off run
     - 37,286 (sign-off's count)
     - +0.114 (sign-off; +0.231 register to register); +0.074 own extraction (trial)
     - 0 (sign-off)
     - all hold checks pass (sign-off), worst +0.059
     - 0
     - clean (2,082 s); 0 open nets, 0 router markers; SIGNOFF PASS
     - 60.0% (sign-off, trial core)
     - ``12_sram_pin_buffers_and_eco.rst``
   * - trial 30
     - stash fix (37,170 cells)
     - global route, frozen outline, trunk plan version 5 (6 threads)
     - 37,257 (synthesis, all cells)
     - -0.420 at global route, fitted estimate; -2.989 before its repair
     - -34.3
     - +0.072
     - 0
     - not run
     - 47.2% floorplan
     - ``15_frozen_outline.rst``
   * - trial 31
     - as trial 30
     - tree only: gates on spurs from the seam (6 threads)
     - as trial 30
     - +0.066 (tree, platform estimate)
     - 0
     - +0.070
     - 
     - 
     - 
     - ``15_frozen_outline.rst``
   * - trial 32
     - as trial 30
     - tree only: fitted signal wires, 0.30 ns margin (6 threads)
     - as trial 30
     - +0.207 (tree, fitted estimate)
     - 0
     - +0.070
     - 
     - 
     - 
     - ``15_frozen_outline.rst``
   * - 15
     - as trial 30
     - make signoff from a clean clone of 5fecc90 to detailed route, resumed at fd5c075 from the repair stage; trunk plan version 6; SIGNOFF PASS
     - 37,247 (sign-off's count)
     - +0.122 (sign-off); +0.027 own extraction before repair; -0.065 at global route
     - 0 (sign-off)
     - all hold checks pass (sign-off), worst +0.038 (shift, fast)
     - 0
     - clean (2,153 s); 0 open nets, 0 router markers
     - 52.7% (sign-off)
     - ``15_frozen_outline.rst``
   * - 16
     - as trial 30
     - make signoff from a clean clone of 32d0ee0 with an empty build folder, nothing resumed; SIGNOFF PASS
     - 37,247 (sign-off's count)
     - +0.122 (sign-off); +0.027 own extraction before repair; -0.065 at global route
     - 0 (sign-off)
     - all hold checks pass (sign-off), worst +0.038 (shift, fast)
     - 0
     - clean (2,107 s); 0 open nets, 0 router markers
     - 52.7% (sign-off)
     - ``16_clean_checkout.rst``
   * - 17
     - as trial 30
     - make signoff from a clean clone of 381508a with an empty build folder, nothing resumed; stash compares repaired to 0.55 ns at global route, shift hold of the Gray count repaired; SIGNOFF PASS
     - 37,247 (sign-off's count)
     - +0.296 (sign-off); +0.142 own extraction before repair; -0.064 at global route
     - 0 (sign-off)
     - all hold checks pass (sign-off), worst +0.117 (func and shift, fast)
     - 0
     - clean (2,051 s); 0 router markers
     - 52.7% (sign-off)
     - ``17_clean_checkout.rst``
   * - 18
     - as trial 30
     - make signoff from a clean clone of 17d6a2d with an empty build folder, nothing resumed; hold repaired to 0.14 ns at global route (0.30 ns into the scan chains' first registers), second setup repair there may buffer; SIGNOFF PASS
     - 37,247 (sign-off's count)
     - +0.222 (sign-off); +0.051 own extraction before repair; +0.039 at global route
     - 0 (sign-off; 0 at global route)
     - all hold checks pass (sign-off), worst +0.109 (func and shift, fast); +0.062 own extraction before repair; +0.132 at global route
     - 0
     - clean (3,278 s); 0 router markers
     - 52.8% (sign-off)
     - ``18_clean_checkout.rst``
   * - 19
     - as trial 30, and the ECO patch
     - release 1.2 rebuilt from a clean clone of dbcc179 (its sign-off: SIGNOFF PASS, record 19 of 19); the PH_INSERT ECO on its final database (5a31f3b): 85 gates, 8 fanout buffers, 2 cells removed; ECO sign-off fails only the goal nets_rerouted (278 against 190)
     - 37,642 (patched copy, sign-off's count)
     - +0.222 (sign-off, both); +0.920 through the change
     - 0 (sign-off)
     - all hold checks pass (sign-off), worst +0.109 (func and shift, fast), both; +0.251 through the change
     - 0
     - clean (2,959 and 2,650 s); 0 router markers
     - 52.8% (sign-off)
     - ``19_eco_release_1_3.rst``
   * - 20
     - as run 19
     - the PH_INSERT ECO again on run 19's rebuild of release 1.2, with the held route (d7f7a98): 180 nets routed where run 19 rerouted 278, no clock net changed; ECO sign-off SIGNOFF PASS (31 passed, nets_rerouted 182 against 190), run without ``--record``
     - 37,642 (patched copy, sign-off's count)
     - +0.222 (sign-off)
     - 0 (sign-off)
     - all hold checks pass (sign-off), worst +0.109 (func and shift, fast)
     - 0
     - clean (2,820 s); 29 held-route markers, none a miss of the kit's tables
     - 52.8% (sign-off)
     - ``20_held_route.rst``
   * - 21
     - release 1.3 (PH_INSERT rule, answers never dropped)
     - make signoff from a clean clone of 48980f3; stopped at global route with RSZ-3006 (design repair in front of the dont_touch port buffer of tap_tready)
     - 37,440 (synthesis)
     - -2.434 at global route before repair; +0.291 after the tree
     - 
     - -0.049 at global route before repair
     - 0
     - not run
     - 
     - ``21_global_route_port_buffer.rst``
   * - 22
     - as run 21
     - make signoff from a clean clone of 736cf80 with an empty build folder, nothing resumed; design repair may buffer in front of a port buffer; SIGNOFF PASS
     - 37,440 (sign-off's count)
     - +0.290 (sign-off); +0.044 own extraction before repair; +0.021 at global route
     - 0 (sign-off; 0 at global route)
     - all hold checks pass (sign-off), worst +0.114 (func and shift, fast); -0.007 own extraction before repair; +0.128 at global route
     - 0
     - clean (2,579 s); 0 router markers
     - 52.7% (sign-off)
     - ``22_release_1_3.rst``
