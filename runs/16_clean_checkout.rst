Run 16: one commit from a clean checkout
=========================================

Run 16 is the closure run on the frozen outline made the way the sign-off needs it: one
``make signoff SIGNOFF_ARGS=--record`` at 8 threads in a fresh clone of commit 32d0ee0, with an
empty build folder and the locked limits beside the clone, so that the lock is judged. Nothing
was resumed. Commit 32d0ee0 holds the flow of run 15 with the routed repair fix of fd5c075, and it
changes only records, documents, comments of two flow scripts and the IR feed points against the
commit that run 15 finished at.

Other work ran on the machine beside it during the tree and the global route (the CI command on
another clone, the Murphi models at two threads and testbench builds), so the global route took
longer than in run 15. No stage's thread count was changed.

.. list-table:: Run 16 by stage (8 threads)
   :header-rows: 1

   * - Stage
     - Time (s)
     - Figures
   * - Synthesis
     - 17.4
     - 37,170 logic cells, 8,102 flops, 6 clock gates
   * - Scan, floorplan, grid
     - 2.9, 3.2, 2.3
     -
   * - Placement, stitching
     - 120.4, 3.2
     -
   * - Tree
     - 422.3
     - setup +0.207 ns, hold +0.070 ns (fitted signal estimate)
   * - Global route
     - 3,244.1
     - -2.802 ns before repair; -0.065 ns (TNS -0.725), hold +0.083 ns at the end, no overflow
   * - Detailed route
     - 2,227.5
     - 0 violations, 0 antenna nets, 0 unrouted nets
   * - Repair, three rounds
     - 1,214.0
     - extraction before each round +0.027, -0.104, -0.035 ns (hold -0.056, +0.076, +0.080 ns); 81, 1 and 0 cells changed
   * - Routed ECO
     - 254.3
     - -0.082 ns on the flow's extraction; one buffer (``en_stats_q``, 164.3 fF)
   * - Final, GDS, views
     - 42.5, 7.0, 135.7
     -

Every figure of the flow equals run 15's: the stages repeat exactly at a fixed thread count, and
run 15's resumed stages had the same inputs as this run's.

Sign-off and own checks
-----------------------

The sign-off run ended in::

    SIGNOFF PASS lochan_fw: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

with the lock judged (2 of 2 items), the goals passed (6 of 6) and DRC clean in 2,107 s. The record
check wrote its 17 figures to ``runs/signoff.csv`` without comparing them, as a recording run does,
and they equal the committed ones. ``make signoff`` took 2 h 50 min (10,201 s) in all and exited with 0.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 16
   * - Setup, func slow / typ / fast (ns)
     - +0.122 / +1.589 / +2.217, TNS 0
   * - Hold, func slow / typ / fast (ns)
     - +0.279 / +0.183 / +0.106
   * - Setup, shift slow / typ / fast (ns)
     - +18.356 / +18.901 / +19.223
   * - Hold, shift slow / typ / fast (ns)
     - +0.236 / +0.102 / +0.038
   * - IR drop VDD / VSS
     - 1.12 mV (0.09%) / 1.49 mV (0.12%), fed at 264 points a rail
   * - Utilization (sign-off), power
     - 52.7%, 69.06 mW (clock 24.84, macros 18.69)
   * - Mutants, coverage
     - 27 of 30, 16 of 20 in control logic; lines 99.3%, branches 98.4%

The IR analysis now reads the feed points written from the frozen grid, 33 straps a rail and 264
points, where run 15 read the 248 points of the trial outline. The worst drops did not move.

Own checks on the final database, slow corner: insertion delay 2.667 ns over 8,093 sinks with the
SRAM clock pins (planned 2.70 ns), register skew 0.287 ns, 0.966 ns with the SRAM pins, gate share
91.8% of 8,083 flops behind 6 gates, gates -84 to -24 ps against version 6, SRAM clock pins 1.701 to
1.833 ns against 1.75. Gate enable slack +3.059 (sd) to +4.724 ns (stats). The scan flush, the
four-state simulation, the clock checks and the hand-off reports each failed on their bad inputs.

Left open by run 16: the global route ends at -0.065 ns against its 0.30 ns margin, and the shift
hold on the Gray count into its first synchronizer stage is +0.038 ns against the flow's 0.08 ns.

Release run
-----------

The sign-off command's release run was made on commit a428d22, which changes no stage input against
32d0ee0, in run 16's clone and build folder (608 s)::

    SIGNOFF PASS lochan_fw: 30 passed; not applicable: frozen, rebuilt, levels, faults

The record check compared the run's figures with ``runs/signoff.csv`` (19 of 19 items passed). Its
DRC left out the kit's extra rules, which the release bars skip for a design of over 10,000 cells;
the sign-off of run 16 had run them clean. Commit a428d22 is release 1.0 (tag ``v1.0``).

Before the release run, a dry run of ``make -n signoff`` in the same clone started the sign-off
command, because make runs a recipe line that holds ``$(MAKE)`` even with ``-n``. It was stopped,
but it had emptied the clone's ``build/signoff/lochan_fw``. The figures of run 16 above had been
read from that folder's report before then.
