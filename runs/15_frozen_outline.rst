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
corner scale, the same ten paths read -0.82 to -0.31 ns on run 14's global-routed database. The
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
