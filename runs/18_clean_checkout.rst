Run 18: hold margins at global route and a second setup repair that may buffer
================================================================================

Run 18 is one ``make signoff SIGNOFF_ARGS=--record`` at 8 threads in a fresh clone of commit
17d6a2d, with an empty build folder and the locked limits beside the clone, so that the lock is
judged. Nothing was resumed, and make exited with 0 after 15,919 s (4 h 25 min). Commit 17d6a2d
changes the global-route stage against run 17 (commit 381508a), for the two items that run 17 left
open:

* Hold is repaired at global route to ``GRT_HOLD_MARGIN`` = 0.14 ns (0.08 ns before), and into the
  scan chains' first registers to ``GRT_SCAN_HOLD_MARGIN`` = 0.30 ns, by a hold uncertainty on
  their clock pins that the step checks to move their worst hold by exactly the extra 0.16 ns and
  takes off before the reports. ``make hold-gap`` on run 17's databases (``17_hold_gap.txt``)
  measured the loss from estimate to extraction at up to 0.247 ns on those eight registers and up
  to 0.120 ns on every other class.
* After the chains of rebuffer cells are taken out, the second setup repair runs in an incremental
  global route of its own and may buffer; up to run 17 it could only resize and swap pins.

The RTL is that of runs 16 and 17. The CI command ran once beside the run, at low priority, during
synthesis, placement and the tree (about 7 min). Every stage took longer than in run 17, the
single-threaded ones too (synthesis 21.4 against 16.2 s, sign-off's DRC 3,278 against 2,051 s), so
part of the difference is the build machine, which was not the one of run 17; the global route's
doubling is the flow's (see below).

.. list-table:: Run 18 by stage (8 threads)
   :header-rows: 1

   * - Stage
     - Time (s)
     - Figures
   * - Synthesis
     - 21.4
     - 37,170 logic cells, 8,102 flops, 6 clock gates (as run 17)
   * - Scan, floorplan, grid
     - 3.4, 4.9, 4.7
     -
   * - Placement, stitching
     - 174.1, 4.3
     -
   * - Tree
     - 590.6
     -
   * - Global route
     - 5,478.3
     - -2.802 ns before repair, hold -0.043 ns; the scan chains' first registers at +0.104 ns of
       hold before repair. After the first repair -0.072 ns setup and +0.140 ns hold (336 hold
       buffers); after the rebuffer chains (11 and 8 cells) were taken out -0.497 ns; after the
       second repair, with buffering, +0.125 ns. At the end +0.039 ns (TNS 0), hold +0.132 ns,
       stash compares +0.494 ns, chains' first registers +0.338 ns, no overflow
   * - Detailed route
     - 3,286.9
     - 0 violations
   * - Repair, three rounds
     - 1,940.6
     - extraction before each round: setup +0.051, +0.021, -0.016 ns (TNS 0, 0, -0.016); hold
       +0.062, +0.074, +0.082 ns. 67, 5 and 0 cells changed (54 of the first round's are trunk
       pads against the plan, 6 SRAM pin buffers, 5 fanout buffers); the third round swapped the
       pins of 2 cells
   * - Routed ECO
     - 381.5
     - +0.046 ns, hold +0.082 ns on the flow's extraction; no cell changed
   * - Final, GDS, views, hand-off
     - 65.1, 11.9, 193.8, 69.3
     -

The stages took 12,231 s together, and the sign-off run with the own checks the other 3,688 s.
The global route took 5,478 s against 2,522 s in run 17. Its log does not time its steps, so the
shares of the hold repair to 0.14 ns and of the second setup repair are not known.

Estimate against extraction
---------------------------

The ``make estimate-gap`` and ``make hold-gap`` recipes were run on copies of run 18's global-route
and detailed-route databases and the detailed route's SPEF files, taken while the repair stage ran
(``18_estimate_gap.txt``, ``18_hold_gap.txt``):

* Setup: the detailed route's extraction read +0.051 ns (TNS 0) against +0.039 ns on the estimate,
  so setup was met before any routed repair. The three worst extracted paths are stash compares,
  +0.572 to +0.751 ns on the estimate and +0.051 to +0.249 ns extracted, a loss of 0.50 to 0.52 ns
  (0.405 ns in run 17). Their margin of 0.55 ns covered it by 0.03 ns only. The offer's compare
  paths into ``u_offer.hand_q`` now read 0.18 to 0.22 ns better extracted than estimated, as in
  run 15's table, and are no longer the design's worst on the estimate.
* Hold at the fast corner: +0.062 ns extracted, on an SRAM data input, against +0.132 ns on the
  estimate, over 15,858 endpoints within 0.40 ns on both. The largest loss by class: chain links
  0.131 ns, SRAM input pins 0.118, register pins 0.110, other input ports 0.069, and the chains'
  first registers 0.050 ns (two of the eight are within the 0.40 ns window). In run 17 the first
  extraction read -0.069 ns.

The routed repair and the ECO changed 72 cells in all (run 17: 116), and no round had a hold miss
to mend: the one hold buffer of the first round and the three of the second are to the routed
repair's margin of 0.08 ns. Setup fell from +0.051 to -0.016 ns on the flow's extraction over the
first two rounds, whose changes were mostly trunk pads, and the third round's two pin swaps brought
it to +0.046 ns at the ECO; the paths were not traced further.

Sign-off and own checks
-----------------------

The sign-off run ended in::

    SIGNOFF PASS lochan_fw: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

with the lock judged (2 of 2 items), the goals passed (6 of 6) and DRC clean in 3,278 s. The record
check wrote its 17 figures to ``runs/signoff.csv`` without comparing them, as a recording run does;
they are committed.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 18
     - Run 17
   * - Setup, func slow / typ / fast (ns)
     - +0.222 / +1.586 / +2.216, TNS 0
     - +0.296 / +1.636 / +2.250
   * - Hold, func slow / typ / fast (ns)
     - +0.326 / +0.199 / +0.109
     - +0.386 / +0.218 / +0.117
   * - Setup, shift slow / typ / fast (ns)
     - +18.343 / +18.892 / +19.217
     - +18.328 / +18.879 / +19.206
   * - Hold, shift slow / typ / fast (ns)
     - +0.325 / +0.199 / +0.109
     - +0.386 / +0.218 / +0.117
   * - Slope, load and fanout
     - no miss; worst SRAM input 0.528 ns against 0.595, worst SRAM output 11.8 fF against 64
     - no miss; 0.521 ns, 11.3 fF
   * - IR drop VDD / VSS
     - 1.11 mV (0.09%) / 1.49 mV (0.12%), fed at 264 points a rail
     - 1.08 mV / 1.49 mV
   * - Utilization (sign-off), power
     - 52.8%, 69.09 mW (clock 24.86, macros 18.69)
     - 52.7%, 69.08 mW
   * - Mutants, coverage
     - 27 of 30, 16 of 20 in control logic; lines 99.3%, branches 98.4%
     - the same

The worst paths of each mode and corner are in ``18_worst_paths.txt``. The worst func setup path
runs from ``u_timebase.now_q[0]`` to ``u_offer.hand_q[96]``, the path that the third repair round
read at -0.016 ns on the flow's extraction. The worst hold at the fast corner, +0.109 ns in both
modes, runs from ``u_parser.stage2_data_q[45]`` to ``u_parser.stage2_data_q[42]``.

Own checks on the final database, slow corner: insertion delay 2.692 ns over 8,093 sinks with the
SRAM clock pins (planned 2.70 ns, limit 3.0), register skew 0.300 ns, 0.983 ns with the SRAM pins,
gate share 91.8% of 8,083 flops behind 6 gates. The scan flush passed through all eight chains, the
four-state simulation passed, and the scan flush, the four-state simulation, the clock checks and
the hand-off reports each failed on their bad inputs.

.. list-table:: Gate latency (ns, routed) against trunk plan version 6, in force, and version 5
   :header-rows: 1

   * - Gate
     - Routed
     - Against v6 (ps)
     - Against v5 (ps)
     - Enable setup slack (ns)
   * - lookup
     - 0.590
     - -60
     - -30
     - +4.043
   * - parse
     - 0.679
     - -41
     - +59
     - +4.364
   * - insert
     - 0.633
     - -37
     - -177
     - +4.169
   * - sd
     - 0.911
     - -79
     - -99
     - +3.094
   * - offer
     - 0.729
     - -81
     - -91
     - +4.507
   * - stats
     - 0.676
     - -44
     - +56
     - +4.320

Every gate is within the 150 ps tolerance of version 6. Against version 5, insert would be outside
it, as in run 17. The SRAM clock pins are at 1.708 to
1.828 ns against 1.75 ns. The enable slack is each gate's enable setup slack against that gate's
own clock arrival, from ``make gate-enables`` on the sign-off's extraction.

What run 18 closes, and what it leaves
--------------------------------------

* The global-routed database meets setup at the slow corner (+0.039 ns, TNS 0) and hold at the fast
  corner (+0.132 ns), and its hold margin covered the measured loss: the first extraction read
  +0.062 ns. The routed repair and ECO changed 72 cells.
* Left thin: the stash compares lost 0.521 ns against their margin of 0.55 ns, and the global
  route's stage time doubled.

Release run
-----------

The sign-off command's release run was made on commit 9b68142, which changes no stage input against
17d6a2d (it adds the records of this run), in run 18's clone and build folder (843 s)::

    SIGNOFF PASS lochan_fw: 30 passed; not applicable: frozen, rebuilt, levels, faults

The lock was judged (2 of 2), the record check compared the run's figures with ``runs/signoff.csv``
(19 of 19 items passed), and the pending list is empty. Its DRC left out the kit's extra rules, which
the release bars skip for a design of over 10,000 cells; run 18's sign-off ran them clean (3,278 s).
Commit 9b68142 is release 1.2 (tag ``v1.2``). From the release run's clock check: port register
skew from the mean at most 0.129 ns for ``clk_core`` in ``func`` (slow) and 0.129 ns for
``clk_scan`` in ``shift`` (slow).
