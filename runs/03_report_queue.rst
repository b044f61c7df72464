Run 3: report queue and failure input register
==============================================

The report queue held 16 messages of 128 bits in flops, which made it the largest unit of the design (run 2).
Its sources cannot flood it: a pinhole failure waits at the controller until it is taken, configuration frames
are held off at the tap while three of their answers wait, and time events come at most once a second. We cut
the queue to four messages (the one being sent and three waiting) and changed the specification to match.
A message that finds the queue full is still dropped whole and counted.

The same run adds the input register for pinhole failure requests (run 1) and sets STASH_DEPTH to 4 (run 2).

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 1
     - Run 3
   * - Logic cells
     - 45,629
     - 36,980
   * - Flops
     - 9,919
     - 8,005
   * - Utilization at floorplan
     - 58.8%
     - 53.8%
   * - Placed WNS
     - -0.221 ns
     - +0.079 ns
   * - Placed TNS
     - -7.303 ns
     - 0.000 ns

The worst placed path is now the reset recovery check from the core reset synchronizer to a configuration
register, through the scan bypass multiplexer and a buffer chain (+0.079 ns with ideal clocks). The clock tree
will add the real reset tree.

The design is still 19% over the planned 31,000 cells at the smallest stash depth. We have not cut function to
close that gap.
