Run 17: the stash compare margin at global route and the shift hold of the Gray count
========================================================================================

Run 17 is one ``make signoff SIGNOFF_ARGS=--record`` at 8 threads in a fresh clone of commit
381508a, with an empty build folder and the locked limits beside the clone, so that the lock is
judged. Nothing was resumed, and make exited with 0 after 9,447 s (2 h 37 min). Commit 381508a
changes two things in the flow against run 16 (commit 32d0ee0), both for the two items that run 16
left open:

* Global route: the stash compare registers (``u_ph_ctrl.stash_hit_q``, ``u_ph_ctrl.stash_match_q``,
  ``u_lookup.stash_hit_q``) are repaired to ``GRT_STASH_MARGIN`` = 0.55 ns, all other endpoints to
  0.30 ns as before. Run 15's estimate read them 0.38 to 0.47 ns better than its extraction
  (``15_estimate_gap.txt``). The margin is a clock uncertainty on their capture pins, checked to move
  their worst slack by exactly the extra 0.25 ns and taken off before the reports.
* Every hold repair's shift part also lifts the functional hold exception on the first synchronizer
  stages, so that the Gray count and the running flag get their shift hold margin of 0.08 ns. On run
  16's routed database, the functional check read that path 0.030 ns below sign-off's shift figure.

The RTL is that of run 16.

.. list-table:: Run 17 by stage (8 threads)
   :header-rows: 1

   * - Stage
     - Time (s)
     - Figures
   * - Synthesis
     - 16.2
     - 37,170 logic cells, 8,102 flops, 6 clock gates
   * - Scan, floorplan, grid
     - 2.0, 2.9, 2.0
     -
   * - Placement, stitching
     - 116.8, 3.4
     -
   * - Tree
     - 441.2
     - setup +0.207 ns, hold +0.070 ns (fitted signal estimate); the shift part of the hold repair
       found 23 endpoints, the 17 first synchronizer stages among them, and put in 19 buffers
       (run 16: 6 endpoints, 2 buffers)
   * - Global route
     - 2,522.1
     - -2.802 ns before repair; stash compares -0.799 ns before, +0.550 ns after the repair and
       +0.479 ns after the last full route; at the end -0.064 ns (TNS -0.673), hold +0.083 ns, no
       overflow
   * - Detailed route
     - 2,086.9
     - 0 violations
   * - Repair, three rounds
     - 1,470.0
     - extraction before each round +0.142, +0.146, +0.146 ns (hold -0.069, +0.064, +0.078 ns);
       96, 14 and 6 cells changed, most of the first round's being trunk pads against the plan
   * - Routed ECO
     - 203.3
     - +0.146 ns, hold +0.080 ns on the flow's extraction; no cell changed
   * - Final, GDS, views, hand-off
     - 43.0, 6.5, 128.8, 55.3
     -

Estimate against extraction
---------------------------

``make estimate-gap`` on run 17's databases (``17_estimate_gap.txt``) times the ten worst paths of
the detailed route's extraction again on the global-route estimate:

* The worst extracted path is again a stash compare, ``u_ph_ctrl.compare_own_q`` to
  ``u_lookup.stash_hit_q``: +0.547 ns on the estimate, +0.142 ns extracted, a gap of -0.405 ns that
  the estimate's slack now covers. In runs 15 and 16 the same class read +0.425 ns on the estimate
  and +0.027 ns extracted.
* The other nine run from ``u_offer.hand_q[79]`` to the SD walker's learned endpoints and from
  ``u_ph_ctrl.compare_own_q`` to the lookup's push registers, with gaps of -0.132 to +0.071 ns, each
  covered by its estimated slack (+0.164 to +0.324 ns).
* The design's worst slack reads -0.064 ns on the estimate (TNS -0.673) and +0.142 ns on the
  extraction (TNS 0). The estimate's misses are the offer's deep compare paths into
  ``u_offer.hand_q``, which run 15's gap table read 0.21 to 0.26 ns worse on the estimate than
  extracted; the repair at global route stops at -0.072 ns on them (RSZ-0062), with 27 cell levels
  of small gates on the worst one.

So the detailed route's extraction met setup before any routed repair, and the routed repair and
ECO changed 116 cells in all (run 16: 82). Hold did not carry over as well: +0.083 ns at global
route became -0.069 ns on the first extraction (the first round's hold repair put in 18 buffers).

Sign-off and own checks
-----------------------

The sign-off run ended in::

    SIGNOFF PASS lochan_fw: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

with the lock judged (2 of 2 items), the goals passed (6 of 6) and DRC clean in 2,051 s. The record
check wrote its 17 figures to ``runs/signoff.csv`` without comparing them, as a recording run does;
they are committed.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 17
     - Run 16
   * - Setup, func slow / typ / fast (ns)
     - +0.296 / +1.636 / +2.250, TNS 0
     - +0.122 / +1.589 / +2.217
   * - Hold, func slow / typ / fast (ns)
     - +0.386 / +0.218 / +0.117
     - +0.279 / +0.183 / +0.106
   * - Setup, shift slow / typ / fast (ns)
     - +18.328 / +18.879 / +19.206
     - +18.356 / +18.901 / +19.223
   * - Hold, shift slow / typ / fast (ns)
     - +0.386 / +0.218 / +0.117
     - +0.236 / +0.102 / +0.038
   * - IR drop VDD / VSS
     - 1.08 mV (0.09%) / 1.49 mV (0.12%), fed at 264 points a rail
     - 1.12 mV / 1.49 mV
   * - Utilization (sign-off), power
     - 52.7%, 69.08 mW (clock 24.87, macros 18.69)
     - 52.7%, 69.06 mW
   * - Mutants, coverage
     - 27 of 30, 16 of 20 in control logic; lines 99.3%, branches 98.4%
     - the same

The worst paths of each mode and corner are in ``17_worst_paths.txt``. The worst func setup path now
runs from ``en_stats_q`` to ``u_ph_ctrl.entry_key_q[52]``; the worst shift hold at the fast corner,
+0.117 ns, from ``u_config.prescaler_divisor_q[26]`` to ``u_timebase.prescale_q[26]``. The Gray
count and the running flag into their first synchronizer stages read +0.300 ns of shift hold at the
fast corner at worst (``tb_gray_q[13]``), against +0.038 ns in run 16. That figure is from the
release run's timing tables (``sta.tsv``) on the same database, since that run emptied the sign-off
folder of run 17 before it was read.

Own checks on the final database, slow corner: insertion delay 2.741 ns over 8,093 sinks with the
SRAM clock pins (planned 2.70 ns, limit 3.0), register skew 0.381 ns, 1.035 ns with the SRAM pins,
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
     - 0.575
     - -75
     - -45
     - +3.848
   * - parse
     - 0.646
     - -74
     - +26
     - +4.227
   * - insert
     - 0.616
     - -54
     - -194
     - +4.149
   * - sd
     - 1.030
     - +40
     - +20
     - +3.133
   * - offer
     - 0.906
     - +96
     - +86
     - +4.714
   * - stats
     - 0.643
     - -77
     - +23
     - +4.333

Every gate is within the 150 ps tolerance of version 6. Against version 5, insert would be outside
it. The SRAM clock pins are at 1.705 to 1.798 ns against 1.75 ns. The enable slack is each gate's
enable setup slack against that gate's own clock arrival, from ``make gate-enables`` on the
sign-off's extraction.

Left open by run 17
-------------------

* The global-route estimate misses setup by 0.064 ns (TNS -0.673) on the offer's compare paths into
  ``u_offer.hand_q``, which the estimate reads pessimistically; the extraction meets them.
* The global route's hold margin of 0.08 ns does not cover the hold gap: +0.083 ns at global route
  against -0.069 ns on the first extraction, a gap of 0.15 ns.

Release run
-----------

The sign-off command's release run was made on commit 3b486fa, which changes no stage input against
381508a (it adds the records of this run), in run 17's clone and build folder (582 s)::

    SIGNOFF PASS lochan_fw: 30 passed; not applicable: frozen, rebuilt, levels, faults

The record check compared the run's figures with ``runs/signoff.csv`` (19 of 19 items passed), and
the pending list is empty. Its DRC left out the kit's extra rules, which the release bars skip for a
design of over 10,000 cells; run 17's sign-off ran them clean (2,051 s). Commit 3b486fa is release
1.1 (tag ``v1.1``). From the release run's clock check: port register skew from the mean at most
0.137 ns for ``clk_core`` in ``func`` (slow) and 0.169 ns for ``clk_scan`` in ``shift`` (slow).
