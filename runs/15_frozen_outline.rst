Run 15: the frozen outline, trunk plan versions 5 and 6, fitted wire estimates
==============================================================================

Run 15 is the first run on the outline fixed at RTL freeze, 2,562 x 1,708 um. It is
``make signoff SIGNOFF_ARGS=--record`` at 8 threads from a fresh clone of commit 5fecc90, with an
empty build folder and the locked limits beside the clone, so that the lock is judged. Trials 30
to 32 ran before it at 6 threads on copies of the working tree.

Floorplan
---------

Run 14's routed database gave these densities by region (cell area over row area, fill
excluded): logic column 43.3%, pinhole channel 49.9%, offer channel 79.3%, SD channel 46.0%. The
offer channel was full along its whole length (69 to 86%), while the east ends of the pinhole and
SD channels were nearly empty (2 to 31%). Global route used 92% and 88% of the horizontal tracks
at the offer channel's west mouth, and the 20 um gaps between the strip halves through pinhole
way 1 and both offer ways were full (83 to 94% of their Metal2 and Metal4 tracks). Of the 338
signal nets that joined two channels, 193 would have been shorter through a gap.

The read registers of the SRAMs were not pulled west uniformly. Distance from pin to register
(mean / max, um):

.. list-table::
   :header-rows: 1

   * - Macros
     - Run 14
     - Register x less pin x (mean)
   * - Pinhole ways, both halves
     - 31 to 40 / 50 to 263
     - about 0
   * - Offer ways, high halves
     - 45 to 49 / 147 to 379
     - about -10
   * - Offer ways, low halves
     - 169 to 184 / 338 to 356
     - -145 to -155
   * - SD buffer, low half
     - 370 / 872
     - +324
   * - SD buffer, high half
     - 127 / 419
     - -85

Fix: the extra 162 um of width went 60 um to the gaps (80 um, wires only) and the rest to the
logic column (832 um); the extra height went mostly to the offer channel (187 um; pinhole
357 um, SD 358 um, reserve 20 um). Each read register, the time-base registers and
synchronizers, and the report output register are fixed beside their pins during global
placement and released after it (622 + 117 registers). At floorplan the utilization is 47.2%
(cells as synthesized).

The first floorplan with 80 um gaps stopped the grid::

    [ERROR PDN-0215] Unable to snap strap on TopMetal1 to grid, no routing grid defined for layer.

The 40 um of rows between the halos in each gap caused it (a gap of 20 um passed), so rows
shorter than 50 um are cut.

Global-route estimate against the extraction
--------------------------------------------

Run 14's ten worst paths at the slow corner (lookup compare paths and offer paths) read -1.10 to
-0.72 ns on the flow's extraction of the detailed route and -0.2 to +0.3 ns on the global-route
estimate. Split by cause, on the three lookup paths and the seven offer paths:

.. list-table::
   :header-rows: 1

   * - Component
     - Lookup paths (ns)
     - Offer paths (ns)
   * - Total loss
     - -2.25 to -2.28
     - -0.99 to -1.31
   * - Metal5 capacitance (platform 0.086, extraction 0.200 fF/um)
     - -1.43
     - -0.13 to -0.36
   * - Slow-corner capacitance scale 1.12, not in the estimate
     - -0.43 to -0.48
     - -0.43 to -0.48
   * - Other layers' values
     - within 0.05
     - within 0.05
   * - Residual (bundled nets, twice the vias)
     - -0.29
     - up to -0.54

Detours were no cause (routed nets 0.91 times their global-route length), nor were cell changes.
With layer values fitted to the extraction (``flow/layer_rc.tcl``, ``make layer-rc-fit``) and the
corner scale, the same ten paths read -0.82 to -0.24 ns on run 14's global-routed database. The
tree stage now estimates signal wires with the fitted values and repairs setup to 0.30 ns, and
global route repairs to 0.30 ns and to 10% inside every limit.

Trials 30 to 32: trunk plan versions 5 and 6
--------------------------------------------

Trial 30 built the first tree on the frozen outline to version 5 (registers 2.45 ns). Its first
start stopped in the tree stage's hold repair::

    [WARNING RSZ-3015] insertBufferBeforeLoads: no loads specified
    [ERROR RSZ-3009] insert_buffer failed on drvr_pin 'report_tready'.

With the report output register under its pin, ``report_tready`` needed a hold buffer in front of
its port buffer, which is dont_touch. Every hold repair now takes that mark off and puts it back.
In the second start the offer gate, 4 um nearer to the SD branch than to its own, was fed across
offer way 1; a gate now takes its clock from its own band. The tree then showed the model wrong:

.. list-table::
   :header-rows: 1

   * - Figure (placement estimate)
     - Version 5 model (routed)
     - Trial 30
     - Trial 31
   * - Seam and branch buffers with 4 to 6 loads
     - 0.19
     - 0.29 to 0.32
     - 0.29 to 0.32
   * - Gate sd / offer
     - 0.98 / 0.79
     - 0.986 / 0.816
     - 0.864 / 0.678
   * - SD band, mean
     - 2.33
     - 2.407
     - 2.264

Routing adds 0.06 to 0.14 ns to a gate and about 0.30 ns to the SD band (run 14), so trial 30's
SD band would have routed near 2.7 ns against a register target of 2.45. Trial 31 fed the
insert, offer and SD gates on spurs from the seam buffers that start their branches, and version
6, written before run 15's tree, took its targets from trial 31: registers 2.55 ns, SRAM pins
1.75 ns, gates at the estimate plus run 14's routed gain. Trial 32 (the tree stage with fitted
signal wires and the 0.30 ns margin) showed that a gate target more than half a pad above its
estimate plus the routed allowance gets a pad: the SD gate was padded from 0.867 to 1.037 ns and
its band to 2.421 ns. Version 6 therefore keeps each gate within that.

Trial 30 ran global route with the fitted values but the tree stage's old repair: the estimate
read -2.989 ns before repair, ``repair_design`` inserted 1,101 buffers, the setup repair reached
-0.327 ns over 1,271 endpoints, and the stage ended at -0.420 ns (TNS -34.3) after the final
route, in 1,939 s at 6 threads. With the tree stage's repair on fitted wires (trial 32), the
tree stage ends at +0.207 ns on its estimate.

Run 15
------

``make signoff SIGNOFF_ARGS=--record`` at 8 threads in a fresh clone of commit 5fecc90 with an empty
build folder, beside the locked limits. Its first start stopped at the first routed repair round::

    Error: route_repair.tcl, 248 rst_core_n reaches 0 synchronizer reset pins, not 2

The hold repairs at the tree and at global route now take the reset ports' removal with the scan
enable free, and they had put a delay cell in front of ``rst_core_n``'s synchronizer and one in
front of ``rst_tb_n``'s port buffer, so the routed step's search from the port found nothing.
Commit fd5c075 finds the synchronizer pins by name and leaves a net already driven by a delay
cell. The same clone was brought to fd5c075 and ``make signoff`` resumed: the stamps are keyed by
content, and fd5c075 changes no input of the stages up to detailed route, so only the repair stage
onward ran again. Run 15 is therefore not one commit from an empty folder.

.. list-table:: Run 15 by stage (8 threads)
   :header-rows: 1

   * - Stage
     - Time (s)
     - Figures
   * - Synthesis
     - 16.1
     - 37,170 logic cells, 8,102 flops, 6 clock gates
   * - Scan, floorplan, grid
     - 2.1, 2.9, 2.3
     - 47.2% utilization (cells as synthesized)
   * - Placement, stitching
     - 117.5, 3.3
     - 50% utilization; 739 anchors (622 SRAM read registers)
   * - Tree
     - 381.9
     - setup +0.207 ns, hold +0.070 ns (fitted signal estimate); no gate pad
   * - Global route
     - 2,325.3
     - -2.802 ns before repair; 1,013 buffers by repair_design; -0.065 ns (TNS -0.725), hold +0.083 ns at the end, no overflow
   * - Detailed route
     - 2,041.3
     - 0 violations at the fifth iteration, antennas clean
   * - Repair, three rounds
     - 1,258.5
     - extraction before each round +0.027, -0.104, -0.035 ns (hold -0.056, +0.076, +0.080 ns); 81, 1 and 0 cells changed; 5 SRAM pins buffered (all inputs)
   * - Routed ECO
     - 286.2
     - -0.082 ns on the flow's extraction; one register output buffered (``en_stats_q``, 164 fF)
   * - Final, GDS, views
     - 47.9, 7.2, 151.4
     -

Run 14 for comparison: extraction before the first round -1.102 ns (TNS -72.2), 76 SRAM pins
buffered in the first round, 21 register outputs buffered by the ECO, global route 1,191 s,
detailed route 2,897 s, repair 1,984 s.

Global-route estimate against the extraction, ten worst paths of each run (``runs/15_estimate_gap.txt``,
``make estimate-gap``):

.. list-table::
   :header-rows: 1

   * - Run
     - Estimate
     - Extraction
     - Extraction less estimate
   * - 14, platform values
     - +0.263 to +1.341
     - -1.102 to -0.723
     - -2.28 to -0.99
   * - 14, fitted values (same database)
     - -0.822 to -0.237
     - -1.102 to -0.723
     - -0.54 to -0.28
   * - 15, fitted values
     - -0.034 to +0.565
     - +0.027 to +0.265
     - -0.47 to +0.26

The estimate is now within half a nanosecond of the extraction either way, and the design's worst
slack rose from -0.065 ns on the estimate to +0.027 ns extracted. The stash compare paths
(``u_lookup.stage_q`` to ``u_ph_ctrl.stash_hit_q``) still read 0.38 to 0.47 ns better on the
estimate; the 0.30 ns margin of the global-route repair did not cover them, and the global route
did not reach it (-0.065 ns at its end), so the estimate met neither setup nor its margin.

Sign-off and own checks
-----------------------

The sign-off run at fd5c075 ended in::

    SIGNOFF PASS lochan_fw: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

with the lock judged (2 of 2 items) and the goals passed (6 of 6: die area 4,375,896 um2, aspect
1.50, lookup rate 31.25 per us, verdict latency 12 cycles). Worst paths of each mode and corner
are in ``runs/15_worst_paths.txt``; the figures in ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 14 (trial outline)
     - Run 15
   * - Setup, func slow / typ / fast (ns)
     - +0.114 / +1.563 / +2.211
     - +0.122 / +1.589 / +2.217
   * - Worst func slow path
     - reset port bound
     - ``u_timebase.now_q[0]`` to ``u_offer.hand_q[96]``
   * - Hold, func slow / typ / fast (ns)
     - +0.257 / +0.174 / +0.102
     - +0.279 / +0.183 / +0.106
   * - Setup, shift slow / typ / fast (ns)
     - +18.23 / +18.84 / +19.20
     - +18.36 / +18.90 / +19.22
   * - Hold, shift slow / typ / fast (ns)
     - +0.246 / +0.121 / +0.059
     - +0.236 / +0.102 / +0.038
   * - Worst SRAM input slope, output load (slow)
     - 0.587 ns, 61.9 fF
     - 0.535 ns, 10.8 fF
   * - IR drop VDD / VSS
     - 1.10 mV / 1.02 mV
     - 1.12 mV (0.09%) / 1.49 mV (0.12%)
   * - DRC
     - 0 (2,082 s)
     - 0 (2,153 s)
   * - Utilization (sign-off)
     - 60.0%
     - 52.7%
   * - Power (typical)
     - 69.96 mW
     - 69.06 mW
   * - Insertion delay, register skew (own, slow)
     - 2.978, 0.408 ns
     - 2.667, 0.287 ns
   * - Gates against the plan (own)
     - -80 to +35 ps (version 4)
     - -84 to -24 ps (version 6)

The reset port bound, now with the clock latency at both ends, is no longer among the worst
paths. The shift hold at the fast corner fell to +0.038 ns on the Gray count into its first
synchronizer stage (``u_timebase.tb_gray_q[2]`` to ``g_sync_gray[2].u_sync.stage1_q``): in shift
that path joins the ``clk_tb`` and ``clk_core`` trees, and the flow's hold repairs, under the
functional constraints, set it aside. It is listed as open.

Own checks on the final database, slow corner, flow's extraction: insertion delay 2.667 ns at
``u_ph_ctrl.now_q[12]_reg`` over 8,093 sinks with the SRAM clock pins (planned 2.70 ns); register
skew 0.287 ns (2.380 to 2.667 ns), 0.966 ns with the SRAM pins; gate share 91.8% of 8,083 flops
behind 6 gates; every gate within 84 ps of version 6; SRAM clock pins 1.701 to 1.833 ns against
1.75. Each check failed on the damaged copy and the trunk check on the wrong plan. Gate enables on
sign-off's extraction (``make gate-enables``): insert +4.072, lookup +3.844, offer +4.543, parse
+4.416, sd +3.059 and stats +4.724 ns of setup slack, enable flops at 2.494 to 2.658 ns and gates at
0.601 to 0.910 ns. The scan flush passed through all eight chains of the final netlist and failed
with a chain broken; the four-state simulation passed and failed with a reset removed. The
hand-off (``make handoff``, 48.9 s) wrote the views, the trunk table and the port and pin reports,
and each report script failed on its bad input.

Not done in run 15: the routed repair and ECO were not needed at scale (82 cells), but the global
route still ended short of its margin; no run of one commit from an empty folder was made; the
views were not compared with sign-off's extraction.
