Run 11: make signoff with port buffers and two routed repair rounds
===================================================================

``make signoff SIGNOFF_ARGS=--record`` in a fresh clone with an empty build folder, at 8 threads.
The stages up to detailed route ran at commit 43bff6c; the run was then resumed at commit 4c16077
(two repair rounds), stopped in the second round by RSZ-3006 (below), and resumed at commit
a6e8ec2, so that the repair stage and what follows ran with the flow of a6e8ec2. The stamps are
keyed by content, so only the repair stage and what follows were redone at each resume. Repair
trials on run 10's route shared the machine for most of the run, so the stage times are longer
than an unshared run's: synthesis 22 s, scan 2 s, floorplan 4 s, grid 2 s, placement 146 s,
stitching 4 s, tree 636 s, global route 1,415 s, detailed route 2,721 s (0 router markers),
post-route repair 1,742 s (two rounds), final 57 s, GDS 7 s, views 179 s.

Flow figures (own OpenSTA on its own extraction, one corner per session):

.. list-table::
   :header-rows: 1

   * - Point
     - Setup, slow (ns)
     - Hold, fast (ns)
   * - global route, after its repair
     - -0.215 (TNS -0.24)
     - +0.019
   * - detailed route, extracted
     - -1.102 (TNS -72.2)
     - -0.051
   * - first repair round, changed nets on wire-load models
     - -0.080
     - +0.081
   * - after the first round, extracted
     - -0.887 (TNS -21.8)
     - +0.046
   * - second repair round, changed nets on wire-load models
     - +0.056
     - +0.082
   * - final database, extracted
     - -0.244
     - +0.065 (func), +0.028 (shift)

The placement stage buffered nine ports (``report_tlast``, ``report_tready``, ``report_tvalid``,
``rst_core_n``, ``rst_tb_n``, ``tap_tready``, ``verdict_permit``, ``verdict_ready``,
``verdict_valid``), and the first repair round three scan inputs that met a scan data pin
(``scan_in[2]``, ``[3]``, ``[5]``) and the two reset delay cells. The first round added the clock
pads against the trunk plan, 47 buffers for slope, load and fanout at the 1.5 ns slope limit, resized
73 cells and added 23 hold buffers (187 cells changed, largest move 21.3 um); the second round
changed 24 cells (largest move 6.7 um). Both rounds' antenna sessions found no antenna net, no
router marker and no unrouted net.

The second round's first start stopped with::

    [WARNING ODB-1211] InsertBufferBeforeLoads: Load pin 'clock_pad_clock_ungated_insert_10/A' is dont_touch. Cannot insert a buffer.
    [ERROR RSZ-3006] Failed to insert buffer before loads for net clock_pinhole_1_net

The first round had left its dont_touch mark on the clock cells in the database; the repair now
takes it off for the pads and sets it again (commit a6e8ec2).

Sign-off
--------

The sign-off tool's own lines for what is not passed (the rest of the verdict is in the README)::

    fail setup/func/slow_1p08V_125C: -0.076471 ns (at least 0), u_ph_ctrl.compare_own_q_reg/Q to
         u_lookup.push_reason_q[0]_reg/D; 1 of 16943 endpoints miss, by 0.07647 ns in all
    fail slew/func/slow_1p08V_125C: 16 pins over; worst u_sd.u_buffer.u_macro_low/A_ADDR[1] 0.6615 ns
         (at most 0.5952), u_offer.g_way[0].u_way.u_memory.u_macro_low/A_DIN[9] 0.6547 ns (at most 0.5952)
    fail capacitance/func/slow_1p08V_125C: 39 pins over; worst
         u_offer.g_way[1].u_way.u_memory.u_macro_low/A_DOUT[24] 87.17 fF (at most 64),
         u_offer.g_way[0].u_way.u_memory.u_macro_low/A_DOUT[39] 82.27 fF (at most 64)
    fail capacitance/func/typ_1p20V_25C: 21 pins over (the same SRAM outputs)
    fail capacitance/func/fast_1p32V_m40C: 2 pins over (the same SRAM outputs)
    (the shift mode lists the same slew and capacitance misses)

Every hold, removal and output hold check passes in both modes at every corner; clocks (port skew
included), grid, IR, routing, LVS, parasitics and the port-buffer rule pass. The worst paths at each
mode and corner are in ``11_worst_paths.txt``.

Diagnosis
---------

* The setup miss is the lookup compare path of runs 6 and 10 (``compare_own_q`` through an
  ``sg13g2_xnor2_1``, ``sg13g2_nor4_1`` and ``sg13g2_nand4_1`` into the verdict reason register), now
  one endpoint at -0.076 ns at sign-off (own extraction -0.244 ns).
* The slew and capacitance misses are almost all SRAM pins: outputs (``A_DOUT``, 64 fF limit) that
  drive their read register across the channel, and address and data inputs (0.595 ns slope limit).
  The routed repair's ``repair_design`` counts them as repaired on wire-load models; once routed they
  are over again.

Third round, trial on run 11's database
---------------------------------------

The routed repair ran once more, as a third round, on run 11's repaired database, with the flow
scripts of commit a6e8ec2 at 6 threads, followed by its antenna session and the flow's own timing:
own extraction -0.244 ns before, wire-load estimate +0.010 ns after the edits (12 cells changed,
largest move 17.1 um), -0.099 ns once routed and extracted; every hold check met in both modes
(worst +0.028 ns in shift at the fast corner). Sign-off's slack and electrical checks alone, run on
that database with ``signoff run --only slack,electrical`` and an output folder of their own::

    figures: period_ns=8 setup_slack_ns=0.085472 hold_slack_ns=0.056623

Slack then passes (its only failure is the pending row); electrical is unchanged (16 slew and 39
capacitance misses). The flow's repair stage now runs three rounds; that flow has not yet run from
a clean checkout, and the figures above are not a sign-off run.

Own checks after the sign-off run
---------------------------------

From ``make -k`` after the sign-off run, on run 11's final database at the slow corner::

    FAIL insertion_delay: 3.001 ns at en_insert_q_reg/CLK over 8092 sinks with the SRAM clock pins, limit 3.0 ns
    PASS register_skew: 0.426 ns over 8082 registers (2.575 to 3.001 ns), limit 0.6 ns
    INFO skew_with_srams: 1.030 ns (1.971 to 3.001 ns), the SRAM clock pins are planned early
    PASS gate_share: 91.8% of 8082 clk_core flops behind the gates, limit 75%
    PASS gate_count: 6 gates with flops behind them, 4 to 8 allowed
    FAIL u_gate_insert: 1.009 ns routed, 0.85 ns planned, +0.159 ns, tolerance 0.150 ns
    (lookup -0.024, parse +0.140, sd +0.065, offer +0.020, stats +0.008 ns: pass)

Each clock script failed on the damaged copy, as it must. The scan flush passed through all eight
chains of the final netlist (``SCAN PASS``) and failed with a chain broken; the four-state simulation
passed and failed with a reset removed. Sign-off verdict: SIGNOFF FAIL, 22 checks passed (DRC clean
in 2,308 s, density not checked); failed only on the pending rows grid, routing, LVS, parasitics and
record, which nothing failed under and which are now removed; open: slack and electrical.
runs/signoff.csv holds this run's figures, written by ``signoff run --record``. The worst paths at
each mode and corner are in ``11_worst_paths.txt``, written by ``runs/excerpt_paths.py``; the routed
layout picture is ``routed_run11.png``, from the final stage.
