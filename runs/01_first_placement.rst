Run 1: first synthesis and placement
====================================

The first full-size synthesis of the RTL, at stash depth 8, went through scan replacement, the planned
floorplan, the power grid and timing-driven placement.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Logic cells at synthesis
     - 45,629 (9,919 flops, 6 clock gates), plus 75 buffers, 2 ties and 10 macros
   * - Utilization
     - 58.8% at synthesis, 62.9% after placement (9,657 repair buffers, 10,340 tie cells)
   * - Setup at placement
     - WNS -0.221 ns, TNS -7.303 ns, 55 failing endpoints
   * - Hold (ideal clocks, not repaired)
     - -0.661 ns
   * - Run time at 8 threads
     - synthesis 11 s, scan 2 s, floorplan 2 s, grid 1 s, placement 96 s

Worst paths
-----------

All ten worst endpoints were one path, 52 of the 55 failing endpoints lay in the report queue::

    Startpoint: u_ph_ctrl.stash_valid_q[1]_reg
    Endpoint:   u_report.entry_q[1700]
    slack (VIOLATED)  -0.221

The path runs from the stash state through the pinhole failure handshake, across the die from the pinhole
channel to the north-west corner, into the arbiter and the write of the report queue. It is about 20 stages,
with two gates of about 1 ns each driving 70 to 110 fF of long wire.

Diagnosis and fix
-----------------

* The failure request is combinational at the controller, so the arbiter and the queue write sit behind a
  wire of about 2 mm. The report unit now takes the request into an input register first, one cycle
  before it meets the arbiter.
* The count was 47% over the planned 31,000 cells. The report queue alone was 8,726 cells (16 messages of
  128 bits). Run 2 sets the stash depth, and run 3 records the queue change.

Not checked in this run: hold repair, global routing, chains (not stitched yet).
