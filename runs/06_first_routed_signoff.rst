Run 6: first detailed route and the first whole sign-off run
============================================================

The global route of run 5 was routed in detail with ``flow/route.tcl`` (8 threads, 1,570 s: pin access,
detailed route, diodes on the antenna nets and a second detailed route), written out by
``flow/final.tcl`` and streamed by KLayout. The sign-off command then ran whole on that database and
GDS. No repair on extracted wires came between the route and the sign-off run.

.. list-table:: Sign-off run on the run 6 database
   :header-rows: 1

   * - Check
     - Result
   * - lock, design, size, bench, coverage, mutants, gatesim (RTL, synthesized and final netlists)
     - pass
   * - equiv, rtl, structure, crossings
     - pass
   * - placement, macros, grid, routing (0 router markers, no open or short), antenna
     - pass
   * - lvs
     - pass
   * - corners, parasitics, sdc, constrained, exceptions
     - pass
   * - power, ir
     - pass: 67.9 mW on the workload at the typical corner; drop 1.34 mV (0.11%) on VDD and 1.37 mV
       (0.11%) on VSS, fed only at the 248 points per rail where the chip's TopMetal2 straps cross the
       TopMetal1 straps
   * - slack
     - fail: setup -0.895 ns in func at the slow corner (118 of 16,942 endpoints, TNS -21.0 ns), hold
       -0.057 ns in func at the fast corner (2 endpoints), hold -1.559 ns in shift at the slow corner on
       the time-base register to its first synchronizer stages
   * - electrical
     - fail: 27 slew, 39 capacitance and 2 fanout misses at the slow corner
   * - clocks
     - fail: port skew 2.10 ns in shift at the slow corner (limit 1.2 ns) on the tb_seconds port registers
   * - drc
     - see the README; the deck's run is the longest of the checks
   * - record
     - fail: no recorded figures yet

The worst setup path is a lookup compare into the verdict reason register, where two small gates drive
72 to 126 fF of routed wire::

    Startpoint: u_ph_ctrl.compare_own_q_reg
    Endpoint:   u_lookup.push_reason_q[0]_reg
       1.4957    6.5969 ^ g736/Y (sg13g2_nor3_1)
               -0.8947   slack (VIOLATED)

Diagnosis and next step
-----------------------

* The routed wires are longer than the global route's estimate where nets cross the SRAM strips through
  the 20 um gap between the macro halves or go round through the logic column, so the setup misses and the
  slew and load misses lie on the same few long nets. A repair stage on extracted parasitics, with the
  extraction in a session of its own so that the router's patches are kept, is the next stage of the flow.
  It is not part of this run.
* The shift-mode hold and port-skew misses come from clocking the short clk_tb tree and the long clk_core
  tree from one port in shift mode. They need hold repair in shift mode on those paths and a clk_tb tree
  balanced to the clk_core registers.
* The own clock scripts and the scan shift simulation were not run on this database.
