Run 6: first detailed route and the first whole sign-off run
============================================================

The global route of run 5 was routed in detail with ``flow/route.tcl`` (8 threads, 1,570 s: pin access,
detailed route, diodes on the antenna nets and a second detailed route), written out by
``flow/final.tcl`` and streamed by KLayout. The sign-off command then ran whole on that database and
GDS. No repair on extracted wires came between the route and the sign-off run.

.. list-table:: Sign-off run on the run 6 database
   :header-rows: 1

   * - Check
     - Result
   * - lock, design, size, bench, coverage, mutants, gatesim (RTL, synthesized and final netlists)
     - pass
   * - equiv, rtl, structure, crossings
     - pass
   * - placement, macros, grid, routing (0 router markers, no open or short), antenna
     - pass
   * - lvs
     - pass
   * - corners, parasitics, sdc, constrained, exceptions
     - pass
   * - power, ir
     - pass: 67.9 mW on the workload at the typical corner; drop 1.34 mV (0.11%) on VDD and 1.37 mV
       (0.11%) on VSS, fed only at the 248 points per rail where the chip's TopMetal2 straps cross the
       TopMetal1 straps
   * - slack
     - fail: setup -0.895 ns in func at the slow corner (118 of 16,942 endpoints, TNS -21.0 ns), hold
       -0.057 ns in func at the fast corner (2 endpoints), hold -1.559 ns in shift at the slow corner on
       the time-base register to its first synchronizer stages
   * - electrical
     - fail: 27 slew, 39 capacitance and 2 fanout misses at the slow corner
   * - clocks
     - fail: port skew 2.10 ns in shift at the slow corner (limit 1.2 ns) on the tb_seconds port registers
   * - drc
     - pass: no marker from the main and the extra rules (the kit's macros as black boxes, density not
       checked), 1,317 s
   * - record
     - fail: no recorded figures yet

The worst setup path is a lookup compare into the verdict reason register, where two small gates drive
72 to 126 fF of routed wire::

    Startpoint: u_ph_ctrl.compare_own_q_reg
    Endpoint:   u_lookup.push_reason_q[0]_reg
       1.4957    6.5969 ^ g736/Y (sg13g2_nor3_1)
               -0.8947   slack (VIOLATED)

Diagnosis and next step
-----------------------

* The routed wires are longer than the global route's estimate where nets cross the SRAM strips through
  the 20 um gap between the macro halves or go round through the logic column, so the setup misses and the
  slew and load misses lie on the same few long nets. A repair stage on extracted parasitics, with the
  extraction in a session of its own so that the router's patches are kept, is the next stage of the flow.
  It is not part of this run.
* The shift-mode hold and port-skew misses come from clocking the short clk_tb tree and the long clk_core
  tree from one port in shift mode. They need hold repair in shift mode on those paths and a clk_tb tree
  balanced to the clk_core registers.
* The scan shift simulation (``tests/scan/scan_shift.sh``) flushed its pattern through all eight chains of
  the netlist written from this database (1,012 and 1,013 flops a chain), with the 0011 part passing both
  reset synchronizers, and found no mismatch (25 s).

Worst paths by mode and corner
------------------------------

From the sign-off run's reports (``timing/MODE/CORNER/setup.rpt`` and ``hold.rpt``)::

    func slow_1p08V_125C setup      -0.895 ns  u_ph_ctrl.compare_own_q_reg -> u_lookup.push_reason_q[0]_reg
    func slow_1p08V_125C hold        0.178 ns  u_sd.u_writer.write_data_q[2]_reg -> u_sd.u_buffer.u_macro_low
    func typ_1p20V_25C setup         1.591 ns  report_tready -> u_report.report_tdata_q[17]_reg
    func typ_1p20V_25C hold          0.099 ns  u_lookup.u_verdict_queue.verdict_valid_q_reg -> verdict_valid
    func fast_1p32V_m40C setup       2.212 ns  report_tready -> u_report.report_tdata_q[17]_reg
    func fast_1p32V_m40C hold       -0.057 ns  u_sd.u_walker.learn_endpoints_q[46]_reg -> u_sd.u_walker.learn_endpoints_q[94]_reg
    shift slow_1p08V_125C setup     19.414 ns  u_reset_tb.stage2_q_reg -> scan_lockup_0
    shift slow_1p08V_125C hold      -1.559 ns  u_timebase.tb_gray_q[13]_reg -> u_timebase.g_sync_gray[13].u_sync.stage1_q_reg
    shift typ_1p20V_25C setup       19.545 ns  u_reset_tb.stage2_q_reg -> scan_lockup_0
    shift typ_1p20V_25C hold        -1.046 ns  u_timebase.tb_gray_q[13]_reg -> u_timebase.g_sync_gray[13].u_sync.stage1_q_reg
    shift fast_1p32V_m40C setup     19.617 ns  u_reset_tb.stage2_q_reg -> scan_lockup_0
    shift fast_1p32V_m40C hold      -0.774 ns  u_timebase.tb_gray_q[13]_reg -> u_timebase.g_sync_gray[13].u_sync.stage1_q_reg

Clock figures on the routed database
------------------------------------

Our clock scripts ran on the run 6 database with the sign-off run's slow-corner parasitics:

.. list-table::
   :header-rows: 1

   * - Figure
     - Routed
     - Limit
   * - Insertion delay, SRAM clock pins included
     - 3.190 ns at u_config.ttl_clamp_q[10]
     - 3.0 ns
   * - Skew over the clk_core registers
     - 0.864 ns (2.325 to 3.190 ns)
     - 0.6 ns
   * - Skew with the SRAM clock pins
     - 1.168 ns (2.022 to 3.190 ns)
     - reported only
   * - Flops behind the gates
     - 91.8% of 8,082, 6 gates
     - 75%, 4 to 8 gates
   * - Gate latency against the plan
     - lookup +68, insert +135, stats +128 ps; parse +160, sd +157, offer +234 ps
     - 150 ps
   * - SRAM clock pins against 1.95 ns
     - 2.022 to 2.184 ns
     - 

The routed clock wires are slower than the placement estimate by about 0.1 to 0.6 ns, most in the stats
tree, which spans the north-west corner. The trunk pads were set on placement parasitics and need setting
again on the routed wires, and the stats tree needs splitting.
