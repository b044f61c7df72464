Run 5: global route after the two RTL changes
=============================================

The flow was run again from synthesis on the RTL with the offer controller's own slot counter and the
report unit's offer failure register (run 4), and with the trunk and pad nets named apart from their
buffers. Scripts and settings were otherwise those of run 4, at 8 threads.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 4
     - Run 5
   * - Logic cells at synthesis
     - 37,279 (8,005 flops)
     - 37,209 (8,101 flops)
   * - Placed setup WNS, ideal clocks
     - +0.079 ns (run 3)
     - +0.066 ns
   * - Setup after the tree, slow / hold, fast
     - +0.073 / +0.069 ns
     - +0.071 / +0.080 ns
   * - Register arrivals, placement parasitics
     - 2.108 to 2.574 ns (skew 0.466 ns)
     - 2.183 to 2.566 ns (skew 0.383 ns)
   * - Gate latencies against the trunk plan
     - within 65 ps
     - within 51 ps (sd 1.271 ns for 1.22)
   * - SRAM clock pins (plan 1.95 ns)
     - 1.901 to 2.000 ns
     - 1.898 to 1.992 ns
   * - Flops behind the six gates
     - 91.7%
     - 91.8% (7,416 of 8,082)
   * - Global route overflow
     - 0
     - 0 (21.3% usage)
   * - Setup at global route, slow
     - -1.688 ns, TNS -108.1 ns
     - -0.171 ns, TNS -0.389 ns
   * - Hold at global route, fast
     - +0.023 ns
     - +0.032 ns
   * - Utilization (cells and macros over the core)
     - 59.4%
     - 59.7%
   * - Run time at 8 threads
     - 
     - synthesis 10 s, placement 75 s, tree 209 s, global route 483 s

The worst path left is a configuration decode from the parser's field registers into the TTL clamp
register, which crosses from the middle of the west edge to the north-west corner::

    Startpoint: u_parser.tagged_q_reg
    Endpoint:   u_config.ttl_clamp_q[9]_reg
       1.285   10.107 ^ u_config.g3426/X (sg13g2_a21o_1)
               -0.171   slack (VIOLATED)

Timing is nearly met and the route has no overflow, so detailed routing was started from this database.
Whether it finished, and its figures, are recorded in the next run record when there is one. Not run here:
detailed routing results, extraction, the own clock scripts on a routed database, and the sign-off run.
