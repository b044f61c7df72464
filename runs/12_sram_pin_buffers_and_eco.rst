Runs 12 to 14: three repair rounds, SRAM pin buffers, routed gate pads and the routed ECO
=========================================================================================

All three ran in one fresh clone with its own build folder, at 8 threads, with
``make signoff SIGNOFF_ARGS=--record``. The stamps are keyed by content, so each resume redid only
the stages whose inputs had changed.

Run 12: the three-round flow from a clean checkout
--------------------------------------------------

Commit 8891955, from an empty build folder. Repair trials at 6 threads shared the machine for most
of the run. Stage times: synthesis 19.5 s, scan 2.3 s, floorplan 3.4 s, grid 2.2 s, placement
126 s, stitching 3.5 s, tree 520 s, global route 1,191 s, detailed route 2,897 s, repair
(three rounds) 1,996 s, final 42 s, GDS 7 s.

* The tree and the detailed route are byte for byte those of run 11 (the same MD5 sums of
  ``6_cts.odb`` and ``8_route.odb``): the flow repeats exactly at 8 threads.
* The three rounds gave the flow's own figures of run 11 and of its third-round trial: -1.102, -0.887
  and -0.244 ns setup at the slow corner on the extraction before each round, hold +0.065 ns at the
  fast corner before the third.

Run 12 was stopped in its views stage, before the sign-off run, once a trial had shown the two
changes below; its route was kept for run 13.

Run 13: SRAM pin buffers and routed gate pads
---------------------------------------------

Resumed at commit 297b186 from run 12's route (repair stage onward).

Diagnosis from run 11:

* Its 55 SRAM pin misses at the slow corner were outputs (``A_DOUT``, 64 fF) driving their read
  register across the channel, and inputs (``A_ADDR``, ``A_DIN``, ``A_REN``; 0.5952 ns). A third round
  on run 11's database left them as they were: its ``repair_design`` reported::

      [INFO RSZ-0036] Found 42 capacitance violations.

  and inserted nothing, since it judges a net on an estimate of its wire.
* Run 11's insert gate got one routed pad in its second round for a shortfall of 0.058 ns, counted
  at 0.115 ns; the pad took the gate from 0.792 to 1.009 ns (+0.217; the parse gate's pad in the
  first round +0.211), which left the gate +0.159 ns over its plan and its ungated tap's flops at
  3.001 ns.

Fix: each routed repair round buffers every SRAM pin whose extracted net is over its limit at the
slow corner (an ``sg13g2_buf_2`` just outside the halo in line with the pin; kept from the setup
repair), and counts 0.21 ns for a pad in front of a gate. A first trial that buffered every pin over
three quarters of its limit (164 pins, 117 in the offer channel) congested the offer channel::

    [WARNING GRT-0115] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.

and a net there came back with 0.48 pF (setup -4.466 ns); it was not used.

Figures (own OpenSTA on the flow's extraction, which reads about 0.1 ns more pessimistic than
sign-off's):

.. list-table::
   :header-rows: 1

   * - Point
     - Run 11 / 12, setup slow (ns)
     - Run 13, setup slow (ns)
     - Run 13, hold fast (ns)
   * - detailed route, extracted
     - -1.102
     - -1.102
     - -0.051
   * - after round 1 (SRAM pins buffered: 76)
     - -0.887
     - -0.967
     - -0.004
   * - after round 2 (SRAM pins buffered: 7)
     - -0.244
     - -0.007
     - +0.074
   * - after round 3 (SRAM pins buffered: 0)
     - -0.099 (trial)
     - -0.102
     - +0.081

Round 1 changed 258 cells, round 2 31, round 3 5 (five hold delay cells; its setup repair swapped
the inputs of 3 gates). Stage times: repair (three rounds) 1,984 s, final 70 s, GDS 12 s, views
202 s; the sign-off run about 40 minutes (DRC 2,262 s).

Sign-off: ``SIGNOFF OPEN lochan_fw (not signed off): 26 passed; open: slack, electrical``. The tool's
lines for what did not pass::

    fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_sd.u_walker.entry_service_q[0]_reg/Q
         301.3 fF (at most 300)
    fail setup/func/slow_1p08V_125C: -0.006568 ns (at least 0), u_offer.g_way[1].u_way.u_memory.rdata_q[44]_reg/Q
         to u_offer.hand_q[112]_reg/D; 1 of 16943 endpoints miss, by 0.006568 ns in all
    (shift lists the same capacitance miss)

Every SRAM pin now passes. Every hold, removal and output hold check passes in both modes at every
corner (worst hold: func +0.257 / +0.173 / +0.102 ns, shift +0.238 / +0.117 / +0.056 ns at slow /
typical / fast). DRC, LVS, routing (0 opens, 0 router markers), antennas, grid, IR (VDD 1.10 mV,
0.092%; VSS 1.02 mV, 0.085%), clocks, crossings, equivalence, gate-level simulation and mutants
pass. Power 69.96 mW at the typical corner. Sign-off's utilization 60.0% of the trial core
(2,339.52 x 1,553.58 um).

Own checks on run 13's final database (slow corner), all passing::

    PASS insertion_delay: 2.985 ns at u_sd.u_walker.endpoint_port_q[13]_reg/CLK over 8092 sinks with the SRAM clock pins, limit 3.0 ns
    PASS register_skew: 0.409 ns over 8082 registers (2.576 to 2.985 ns), limit 0.6 ns
    INFO skew_with_srams: 1.032 ns (1.953 to 2.985 ns), the SRAM clock pins are planned early
    PASS gate_share: 91.8% of 8082 clk_core flops behind the gates, limit 75%
    PASS gate_count: 6 gates with flops behind them, 4 to 8 allowed
    PASS u_gate_lookup: 1.137 ns routed, 1.16 ns planned, -0.023 ns, tolerance 0.150 ns
    PASS u_gate_parse: 0.796 ns routed, 0.87 ns planned, -0.074 ns, tolerance 0.150 ns
    PASS u_gate_insert: 0.789 ns routed, 0.85 ns planned, -0.061 ns, tolerance 0.150 ns
    PASS u_gate_sd: 1.281 ns routed, 1.24 ns planned, +0.041 ns, tolerance 0.150 ns
    PASS u_gate_offer: 1.046 ns routed, 1.04 ns planned, +0.006 ns, tolerance 0.150 ns
    PASS u_gate_stats: 0.797 ns routed, 0.80 ns planned, -0.003 ns, tolerance 0.150 ns

Each clock script failed on the damaged copy and the trunk script on the wrong plan, as they must;
the scan flush passed through all eight chains of the final netlist and failed with a chain broken;
the four-state simulation passed and failed with a reset removed. The worst paths of run 13 at each
mode and corner are in ``13_worst_paths.txt``.

Run 14: the routed ECO
----------------------

Diagnosis from run 13: the repair rounds may not resize a register (``sg13g2_sdf*`` are barred
there, see flow/route_repair.tcl), and judge the nets that they change on a wire-load model. Both
of run 13's misses are register outputs on long routed nets: ``entry_service_q[0]`` at 301.3 fF,
and ``rdata_q[44]`` driving 150.6 fF at a 0.95 ns slope (1.00 ns clock to output) at the head of
the failing path. Round 3's setup repair found that path (-0.007 ns) and could only swap pins.

Fix (commit efa9a6e): a last scripted stage, the routed ECO (flow/route_eco.tcl), on the
extraction of the repaired database: each register output over 90% of its load limit, or over
100 fF with less than 0.15 ns of setup slack on that extraction, gets an ``sg13g2_buf_8`` beside
the register, driving all of its loads. Only the new buffers are legalized, only their nets are
routed again, and the stage stops if more than 40 registers qualify. Trial on run 13's repaired
database at 6 threads: 21 register outputs buffered (largest load 369.4 fF), own setup from -0.102
to +0.074 ns, hold +0.079 ns at the fast corner, no slew or load miss; the antenna session
repaired 5 nets and left none.

Run 14 resumed from run 13's repair stage at commit efa9a6e (ECO stage onward).

Stage times: ECO 789 s (extraction, 21 buffers, incremental route, antenna session), final 51 s,
GDS 7 s, views 161 s; the sign-off run about 40 minutes (DRC 2,082 s). The ECO buffered the same 21
register outputs as the trial, and its antenna session left no antenna net.

Sign-off::

    SIGNOFF PASS lochan_fw: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

The lock was not applicable because that clone had no locked limits beside it; ``signoff run --only
lock`` in the working tree, with an output folder of its own, passes (2 of 2 items). Figures from the
run (the worst paths at each mode and corner are in ``14_worst_paths.txt``):

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Worst setup (ns)
     - Worst hold (ns)
   * - func, slow
     - +0.114 (reset port bound; +0.231 register to register, ``compare_own_q`` to ``push_reason_q[0]``)
     - +0.257
   * - func, typical
     - +1.563
     - +0.174
   * - func, fast
     - +2.211
     - +0.102
   * - shift, slow / typical / fast
     - +18.232 / +18.840 / +19.198
     - +0.246 / +0.121 / +0.059

No endpoint misses, so TNS is 0 in every mode and corner. Electrical: no miss; the worst are an SRAM
input at 0.5872 ns against 0.5952 (``A_DIN[34]`` of offer way 1) and an SRAM output at 61.9 fF against
64 (``A_DOUT[38]`` of offer way 0), both at the slow corner. IR: VDD 1.10 mV (0.092%), VSS 1.02 mV
(0.085%). DRC: 862 rules, no marker. LVS: 167,072 instances, 56,917 nets and 275 ports compared, no
fault. Routing: 0 of 56,758 nets open, 0 router markers. Power 69.96 mW. Sign-off's utilization 60.0%
of the trial core.

Own checks after the sign-off run, on run 14's final database at the slow corner, all passing::

    PASS insertion_delay: 2.978 ns at u_sd.u_walker.endpoint_port_q[13]_reg/CLK over 8092 sinks with the SRAM clock pins, limit 3.0 ns
    PASS register_skew: 0.408 ns over 8082 registers (2.570 to 2.978 ns), limit 0.6 ns
    INFO skew_with_srams: 1.031 ns (1.947 to 2.978 ns), the SRAM clock pins are planned early
    PASS gate_share: 91.8% of 8082 clk_core flops behind the gates, limit 75%
    PASS gate_count: 6 gates with flops behind them, 4 to 8 allowed
    PASS u_gate_lookup: 1.130 ns routed, 1.16 ns planned, -0.030 ns, tolerance 0.150 ns
    PASS u_gate_parse: 0.790 ns routed, 0.87 ns planned, -0.080 ns, tolerance 0.150 ns
    PASS u_gate_insert: 0.774 ns routed, 0.85 ns planned, -0.076 ns, tolerance 0.150 ns
    PASS u_gate_sd: 1.275 ns routed, 1.24 ns planned, +0.035 ns, tolerance 0.150 ns
    PASS u_gate_offer: 1.040 ns routed, 1.04 ns planned, +0.000 ns, tolerance 0.150 ns
    PASS u_gate_stats: 0.791 ns routed, 0.80 ns planned, -0.009 ns, tolerance 0.150 ns

Each clock script failed on the damaged copy and the trunk script on the wrong plan, as they must;
the scan flush passed through all eight chains of the final netlist (``SCAN PASS``) and failed with a
chain broken; the four-state simulation passed and failed with a reset removed. runs/signoff.csv
holds this run's figures, written by ``signoff run --record``; the routed layout picture is
``routed_run14.png``, from the final stage.

Weaknesses left: the thin SRAM pin margins above (the SRAM pin rule acts only on a pin over its
limit, and a pin can move closer to it when a later round routes a net beside it), shift hold
+0.059 ns at the fast corner, and the flow's own extraction, which reads about 0.1 ns more
pessimistic setup than sign-off's and 12% more load (it flagged 21 register outputs where sign-off
found one).
