Run 22: release 1.3 laid out from its RTL
=========================================

Run 22 was one ``make signoff SIGNOFF_ARGS=--record`` in a fresh clone of commit 736cf80 with an
empty build folder, at 8 threads, on release 1.3's RTL (the PH_INSERT rule, and configuration
answers that wait for a free report queue place). It is run 21 with the design repair of the
global-route stage and the routed repair rounds allowed to buffer in front of a port's buffer
(runs/21_global_route_port_buffer.rst).

Stages
------

.. list-table:: Run 22 by stage (8 threads)
   :header-rows: 1

   * - Stage
     - Time (s)
     - Figures
   * - Synthesis
     - 27.2
     - 37,440 logic cells, 8,102 flops, 6 clock gates (release 1.2: 37,170)
   * - Scan, floorplan, grid
     - 3.7, 6.2, 3.5
     -
   * - Placement, stitching
     - 176.7, 4.1
     -
   * - Tree
     - 482.6
     - setup +0.291 ns, hold +0.065 ns on the placement estimate
   * - Global route
     - 2,436.5
     - -2.434 ns before repair, hold -0.049 ns; after the first repair -0.019 ns and hold +0.140 ns
       (914 buffers for 1,175 slope misses, 347 hold buffers); after the rebuffer chains were taken
       out -0.335 ns; after the second repair -0.008 ns (both with the stash compares' extra
       uncertainty). At the end +0.021 ns (TNS 0), hold +0.128 ns, stash compares +0.205 ns,
       chains' first registers +0.271 ns, no overflow
   * - Detailed route
     - 2,561.8
     - 0 violations
   * - Repair, three rounds
     - 1,340.7
     - extraction before each round: setup +0.044, +0.112, +0.112 ns (TNS 0); hold -0.007, +0.084,
       +0.084 ns; 72, 2 and 0 cells changed
   * - Routed ECO
     - 335.3
     - +0.112 ns, hold +0.084 ns on the flow's extraction; one buffer behind
       ``u_ph_ctrl.compare_own_q`` (104.9 fF)
   * - Final, GDS, views
     - 63.5, 10.9, 168.4
     -

The stages took 7,621 s together.

The stash compares ended global route at +0.205 ns, against +0.494 ns in run 18, although they
are repaired there to 0.55 ns: the first repair stopped with RSZ-0062 on
``u_lookup.stash_hit_q_reg``. ``make estimate-gap``, run afterwards on a copy of run 22's build
(runs/22_estimate_gap.txt), times the ten worst paths of the first extraction again on the
global-route estimate of ``7_grt.odb``. Three of them end at stash compare registers, from
``u_ph_ctrl.compare_own_q``, and lost 0.224 to 0.238 ns, against up to 0.521 ns in run 18. The
offer's compares from ``u_timebase.now_q`` into ``u_offer.hand_q`` read 0.28 to 0.35 ns better on
the extraction than on the estimate.

::

    | u_ph_ctrl.compare_own_q_reg/Q | u_lookup.stash_hit_q_reg/D       | +0.402        | +0.164          | -0.238          |
    | u_ph_ctrl.compare_own_q_reg/Q | u_ph_ctrl.stash_hit_q[2]_reg/D   | +0.589        | +0.352          | -0.237          |
    | u_ph_ctrl.compare_own_q_reg/Q | u_ph_ctrl.stash_match_q[2]_reg/D | +0.661        | +0.437          | -0.224          |

Clock tree
----------

The flow's own clock checks on the final database (``make clock-checks``) pass, with less margin
than release 1.2's run 18:

::

    PASS insertion_delay: 2.842 ns at u_offer.hand_q[0]_reg/CLK over 8093 sinks with the SRAM clock pins, limit 3.0 ns
    PASS register_skew: 0.487 ns over 8083 registers (2.355 to 2.842 ns), limit 0.6 ns
    PASS gate_share: 91.8% of 8083 clk_core flops behind the gates, limit 75%
    PASS u_gate_offer: 0.934 ns routed, 0.81 ns planned, +0.124 ns, tolerance 0.150 ns

.. list-table:: Clock figures, release 1.2 (run 18) and release 1.3 (run 22)
   :header-rows: 1

   * - Figure
     - Run 18
     - Run 22
   * - Insertion delay, SRAM pins included
     - 2.692 ns
     - 2.842 ns
   * - Register skew
     - 0.300 ns
     - 0.487 ns
   * - Gate latency against the plan (lookup, parse, insert, sd, offer, stats)
     - -60, -41, -37, -79, -81, -44 ps
     - -71, -79, -56, +56, +124, -80 ps

The offer and SD gates now land late against the plan, and the latest register sits behind the
offer gate. No tree setting was changed between the runs, so the difference comes from the new
netlist's placement; which cells of the offer branch lengthened it was not traced.

Sign-off
--------

::

    PASS  slack        42 of 42 items passed, 99 s
    PASS  drc          3 of 3 items passed, 2579 s
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS lochan_fw: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

.. list-table:: Sign-off figures, release 1.2 (run 18) and release 1.3 (run 22)
   :header-rows: 1

   * - Figure
     - Run 18
     - Run 22
   * - Setup, func, slow / typ / fast (ns)
     - +0.222 / +1.586 / +2.216
     - +0.290 / +1.618 / +2.231
   * - Hold, func, slow / typ / fast (ns)
     - +0.326 / +0.199 / +0.109
     - +0.372 / +0.211 / +0.114
   * - Setup, shift, slow (ns)
     - +18.343
     - +18.299
   * - Logic cells (sign-off's count)
     - 37,170
     - 37,440
   * - Cell area (um2)
     - 1,037,180
     - 1,034,188
   * - Wire length (um)
     - 4,056,400
     - 4,049,348
   * - Power at the workload (mW)
     - 69.09
     - 69.59
   * - IR drop, VDD / VSS (mV)
     - 1.11 / 1.49
     - 1.13 / 1.54
   * - DRC time (s)
     - 3,278
     - 2,579

The worst setup path is ``u_ph_ctrl.entry_key_q[29]`` into ``u_lookup.push_hit_q``, and the worst
hold path the scan link ``u_parser.stage2_data_q[66]`` to ``[76]`` at the fast corner. Mutants: 27 of
30 and 16 of 20 in control logic caught, the same survivors as on release 1.2. Coverage: lines
99.3%, branches 98.4%.

Own checks and release run
--------------------------

Every own script that ``make signoff`` runs passed, and each failed on its bad input as it must:
the clock checks (above) and their damaged copy, the scan flush (8 chains, 0 mismatches; 256 with
chain 0 broken), the four-state simulation (and its failure with a reset removed), the gate enables
(+3.759 ns at ``u_gate_insert`` to +4.742 ns at ``u_gate_lookup``) and the hand-off with its three bad
inputs. ``make signoff`` exited 0 after 10,716 s. The release run, ``signoff run
signoff/lochan_fw.toml --release`` on commit d3f41a0 with run 22's build, gave ``SIGNOFF PASS
lochan_fw: 30 passed`` with the record compared (19 of 19).
