Run 10: make signoff with the single-session routed repair
==========================================================

``make signoff SIGNOFF_ARGS=--record`` ran in a fresh clone of commit 0df03cf (flow of commit
300f3d8) with an empty build folder, at 8 threads. A second flow build at 4 threads shared the
machine for most of the run, so the stage times are longer than run 9's: synthesis 14 s, scan 2 s,
floorplan 3 s, grid 2 s, placement 111 s, stitching 3 s, tree 438 s, global route 703 s, detailed
route 2,573 s (0 router markers; antenna repair in three rounds), post-route repair 620 s, final
42 s, GDS 7 s, views 139 s; the sign-off run took 2,132 s, DRC being most of it.

Flow figures, from the flow's own OpenSTA on its own extraction, one corner per session:

.. list-table::
   :header-rows: 1

   * - Point
     - Setup, slow (ns)
     - Hold, fast (ns)
   * - global route, before its repair
     - -2.803
     - -0.008
   * - global route, after its repair
     - -0.492 (TNS -10.1)
     - +0.022
   * - detailed route, extracted, before the routed repair
     - -1.264 (TNS -107.7)
     - -0.062
   * - routed repair, changed nets on wire-load models
     - -0.179
     - +0.080
   * - final database, extracted
     - -0.783 (TNS -17.7)
     - -0.123; -0.389 at the slow corner

The routed repair added the clock pads, 25 buffers for slope and load, resized 43 cells, swapped pins
on 33 and added 61 hold buffers (167 cells changed, largest move 17.1 um). Its antenna session found
no antenna net, no router marker and no unrouted net, so the 106 open nets of run 9 are gone.

Sign-off verdict: SIGNOFF FAIL, 20 checks passed (DRC, antenna, equiv, rtl, crossings, power
70.0 mW, gatesim, mutants, among them). Routing, LVS and parasitics pass; they fail only on their
pending rows, which nothing failed under. The sign-off tool's own lines::

    fail setup/func/slow_1p08V_125C: -0.60289 ns (at least 0), u_lookup.stage_q[67]_reg/Q to
         u_lookup.push_reason_q[0]_reg/D; 55 of 16942 endpoints miss, by 6.608 ns in all
    fail hold/func/slow_1p08V_125C: -0.33693 ns (at least 0), en_lookup_q_reg/Q to
         u_parser.stage2_valid_q_reg/SCD; 39 of 16923 endpoints miss, by 4.058 ns in all
    fail hold/func/fast_1p32V_m40C: -0.091617 ns, the same path; 42 endpoints
    fail output_hold/func/slow_1p08V_125C: -0.15766 ns, u_lookup.u_verdict_queue.verdict_reason_q[0]_reg/Q
         to verdict_reason[0]; 4 of 80 endpoints miss
    fail port_skew/func/slow_1p08V_125C/clk_core: 0.74461 ns (at most 0.5),
         u_lookup.u_verdict_queue.space_q_reg/CLK at 2.443, mean 3.187; 146 of 315 port registers over
    fail pins: 80 supply pins are on no net of their kind: clock_pad_clk_tb_routed_4/VDD, ...
    error run (ir): the current of clock_pad_clk_tb_routed_4, clock_pad_clk_tb_routed_3,
         clock_pad_clk_tb_routed_2 and 37 more cannot be counted, since their supply pins are on no supply net
    fail slew/func/slow_1p08V_125C: 28 pins over; worst en_offer_q_reg/SCE 2.605 ns (at most 2.507),
         u_sd.u_buffer.u_macro_low/A_ADDR[1] 0.6614 ns (at most 0.5952)
    fail capacitance/func/slow_1p08V_125C: 35 pins over; worst place13641/X 351.2 fF (at most 300),
         u_offer.g_way[1].u_way.u_memory.u_macro_low/A_DOUT[24] 101.2 fF (at most 64)
    fail port_buffers: 7 ports meet logic with no buffer or pad between: report_tlast, report_tvalid,
         rst_core_n, rst_tb_n, scan_in[5] and 2 more

Diagnosis
---------

* **Pad on a shared trunk net.** The routed repair put each gate's pads in front of every load on the
  net that feeds the gate's clock pin. The parse gate had no pad from the tree stage, so that net
  was the trunk net of ``clock_seam_3``, and its one routed pad (``clock_pad_u_gate_parse_routed_1``,
  0.80 ns on the long trunk wire) went in front of the rest of the trunk as well: the SD, offer and
  stats branches arrived about 1.2 ns late. That gave the hold misses at the slow corner (the parse
  flops on the stats ungated tree, 3.67 ns against 2.45 ns at the launching flop), the port skew
  and an insertion delay well above 3.0 ns.
* **Pads without supply.** The routed pads match ``clock_*``, which the repair marks dont_touch
  before ``global_connect``; global_connect skips such cells (ODB-0383, a warning only), so 40 pads
  had no supply (grid) and the IR analysis could not count them. The flow had no check of its own
  for that.
* **Ports.** The flow never buffered its ports. Sign-off counts a port that meets exactly one
  register data pin as buffered, but not one that meets logic, several pins, or a scan data pin.
* **Reset synchronizers in shift.** Once the pad error is mended (trial below), the only hold misses
  left are the shift-mode removal checks of the two reset synchronizers, -0.085 ns at the slow and
  -0.078 ns at the fast corner. The functional constraints set those paths aside from hold, so no
  repair of the flow sees them.
* **Wire estimate at global route.** For a sample of 1,368 nets, the wire capacitance after detailed
  routing against the global-route estimate of the same nets: for nets estimated above 40 fF the
  median ratio is 1.05 to 1.07, but a tenth of them come out at 1.8 to 2.0 times the estimate. The
  global route is not biased; some long nets detour, and they set the routed setup figure (two
  small gates, ``sg13g2_xnor2_1`` and ``sg13g2_nand4_1``, drove 98 and 110 fF on the worst path).

Trial on this route (pad fix only)
----------------------------------

The routed repair with each gate's pads in front of the gate and its own ungated tap only, on run
10's detailed route: final setup -0.752 ns (TNS -13.9) at the slow corner, functional hold +0.204 ns
(slow) and +0.035 ns (fast), and in shift mode only the reset synchronizers' removal checks miss
(-0.085 ns slow, -0.078 ns fast). Flow figures, own OpenSTA.

Fixes, in commits 84b33e3, e1e1c6b and 43bff6c
----------------------------------------------

* A gate's routed pads go in front of the gate and its own ungated tap only.
* The routed pads get their supply before the dont_touch mark; the final stage fails on any supply
  pin on no net (seen to fail on run 10's repaired database with 80 pins).
* One port-buffer rule (``flow/ports.tcl``) at placement and again in the routed repair, where the
  scan inputs are stitched: a ``sg13g2_buf_2`` at each port that meets logic, several pins or a scan
  data pin; the stage fails if a port is left so.
* One ``sg13g2_dlygate4sd3_1`` in front of each reset synchronizer's reset pins in the routed repair,
  for the shift-mode removal check.
* The scan enable tree is repaired with the port free in the routed repair too (slope 2.6 ns at the
  ``SCE`` pins), and the hold repair there may use the delay cells, which the latch pattern
  ``sg13g2_dl*`` had barred.

Not addressed here: the routed setup miss (deep SD walker logic and the lookup compare path), and the
SRAM output pins over their 64 fF limit (``A_DOUT`` of offer way 1 at 101 fF), which the routed
repair's ``repair_design`` reported as repaired in its own estimate.
