Run 2: stash depth
==================

The stash depth is the parameter that the specification allows to move the size (4 to 12, planned 8).
We synthesized the same RTL at three depths with the flow's synthesis script.

.. list-table::
   :header-rows: 1

   * - STASH_DEPTH
     - Logic cells
     - Flops
   * - 4
     - 42,947
     - 9,426
   * - 8
     - 45,946
     - 9,958
   * - 12
     - 49,338
     - 10,490

Each stash entry costs about 800 cells (128 flops, its key compare and its multiplexers). Depth 4 comes
nearest the planned 31,000 cells, so it is the depth of the design. It is still 39% over the plan at this RTL.
The largest units at depth 4 were:

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
     - Flops
   * - u_report
     - 8,726
     - 2,275
   * - u_ph_ctrl
     - 7,182
     - 1,223
   * - u_sd
     - 6,645
     - 1,520
   * - u_lookup
     - 6,052
     - 1,144
   * - u_config
     - 3,442
     - 762
   * - u_offer
     - 2,865
     - 553
   * - u_parser
     - 2,787
     - 963
   * - u_counters
     - 2,617
     - 512
