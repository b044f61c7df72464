Run 4: clock trunk, trees and global route
==========================================

The trunk of ``flow/clock_trunk.tcl`` was built on the stitched placement (eight chains, one lockup latch)
from the south-west clock pin, east along the south edge and north along the seam between the logic
column and the SRAM column, with the six regional gates at the centroids of their regions and a leaf
buffer in line with each SRAM clock pin. The local trees below the gates and below the ungated taps came
from the tree builder with the tap nets listed. Figures below are from the flow's own reports at the slow
corner with placement parasitics, so they are estimates until the routed database is extracted.

.. list-table:: Clock figures after the tree (6_cts)
   :header-rows: 1

   * - Figure
     - Value
     - Limit
   * - Gate latencies against the trunk plan
     - within 65 ps (stats 1.074 for 1.14, offer 1.471 for 1.41)
     - 150 ps
   * - SRAM clock pins against the plan (1.95 ns)
     - 1.901 to 2.000 ns
     - 
   * - Register arrivals, all regions
     - 2.108 to 2.574 ns (skew 0.466 ns)
     - 0.6 ns skew, 3.0 ns insertion
   * - Flops behind the six gates
     - 7,322 of 7,986 clk_core flops (91.7%)
     - 75%
   * - Setup WNS, slow / hold WNS, fast
     - +0.073 ns / +0.069 ns
     - 

Global route
------------

The first global routes overflowed at the mouth of the offer channel and along it (1,678 and then 139
overflows with Metal2 and Metal3 adjustments of 0.65/0.50 and 0.40/0.30). With 0.40, 0.15, 0.10 and
0.05 on Metal2 to Metal5 it reached 0 overflow in 21 iterations, at 22% usage. Timing on global-route
parasitics then fell to -4.03 ns at the slow corner, and one round of repair took it to -1.69 ns
(TNS -108 ns, hold +0.023 ns at the fast corner)::

    Startpoint: u_config.order_done_q[0]_reg
    Endpoint:   u_offer.fail_valid_q_reg
       2.275    7.591 v u_report.g22563/Y (sg13g2_nand2_1)
       2.806   10.397 ^ u_offer.g12100/Y (sg13g2_nor3_2)
               -1.688   slack (VIOLATED)
    Startpoint: slot_q[1]_reg
    Endpoint:   u_offer.g_way[1].u_way.u_memory.u_macro_low (A_MEN)
       2.674    8.128 v g68/Y (sg13g2_nand2_1)
               -1.609   slack (VIOLATED)

Diagnosis and fix
-----------------

* The placer had put 595 offer-table cells in the SD channel and 706 SD cells in the offer channel, so
  their nets crossed the offer macros. Moving them back by script made setup worse (-0.64 ns at the tree),
  because the SD walker's paths to the offer controller then crossed the macros instead, and the move was
  taken out again.
* Both worst paths are single nets that leave the pinhole channel or the north-west corner and detour
  round the offer macros, driven by small gates. Two RTL changes answer them: the offer controller keeps
  its own copy of the slot counter (reset and clocked like the top's), and the report unit holds an offer
  failure in an input register, as it already did for pinhole failures (run 1), so that the offer
  controller's ready no longer depends on the configuration unit's request.
* The bench passes all eleven runs after both changes, and the mutation check still catches 26 of 30
  and 16 of 20.

Not done in this run: detailed routing, antenna repair, fill, GDS and the sign-off run on the routed
database. The clock figures above are not yet measured on a routed, extracted database.
