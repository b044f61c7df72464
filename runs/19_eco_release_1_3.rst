Run 19: release 1.2 rebuilt, and the ECO for the PH_INSERT rule
================================================================

Run 19 has two parts, made in one session on one machine at 8 threads.

* Release 1.2 was rebuilt with ``make gds views`` in a fresh clone of commit dbcc179 with an empty
  build folder (7,323 s to the GDS and views), and its sign-off configuration was run on it without
  ``--record``: ``SIGNOFF PASS lochan_fw: 30 passed; not applicable: frozen, rebuilt, levels,
  faults`` in 2,966 s, with the record compared (19 of 19 items within 2% of run 18's). The own
  clock checks, their damaged copies, the scan flush and its broken chain, the four-state
  simulation and the gate enable report gave run 18's figures to the picosecond.
* The ECO ran in the working checkout (commit cdf2db9, then the fanout buffers of commit
  5a31f3b) on that database, with ``make eco-route eco-gds eco-views`` and then
  ``signoff run signoff/lochan_fw_eco.toml --record`` and the own checks on the ECO's database.

Release 1.2's stages took (s): synthesis 16.0, scan 2.3, floorplan 3.3, grid 2.5, placement 116.0,
stitching 3.3, tree 367.4, global route 2,565.5, detailed route 2,236.7, repair 1,475.8, routed ECO
290.2, final 60.8, GDS 8.5, views 173.3. Global route met setup +0.039 ns and hold +0.132 ns, as in
run 18. This machine was faster than run 18's (global route 2,566 against 5,478 s).

This is not yet the single ``make signoff`` from a clean checkout that the ECO asks for. That run
is still to be made.

The change
----------

The patch ``eco/ph_insert_own_key.patch`` makes the controller count PH_INSERT when a kick-out
chain ends, and not when the entry dropped at the chain's bound is the request's own key. The
request key's place during a chain is kept in the low eleven bits of ``stash_hit_remaining_q``,
which a chain leaves idle, so no register is added. On the patched copy every bench run passes
(twelve runs, with ``own_key_drop`` after ``stash_expiry`` and ``other_key_drop`` after
``kickout``). On release 1.2's controller the ``stash_expiry`` run fails in its second part:

::

    BENCH FAIL run own_key_drop cycle 7831 frame 23 verdict 23 report 26: report message
    expected 0147000700000000 (low word up to 00000000), seen 0147000700000001

The sign-off command's function checks on the patched copy (lock, design, bench, coverage,
mutants) pass: lines 99.3%, branches 98.4%, mutants 27 of 30 and 16 of 20 in control logic, the
same counts as release 1.2. Resynthesis of the patched copy with
the frozen script gives the same 8,102 registers and state encodings as release 1.2, and 37,642
cells against 37,247.

Netlist difference
------------------

Instance lists of the two final netlists, fill cells left out:

.. list-table::
   :header-rows: 1

   * - Cells
     - Count
     - What
   * - Added
     - 94
     - 85 gates of the change (34 mux2, 14 inv, 5 o21ai, 4 xnor2, 4 nand2b, 3 nor4, 3 nand3,
       3 a22oi, 3 a221oi, 2 nor2, 2 nand4, 2 and4, 2 a21oi, 1 each of nor2b, nand3b, nand2 and
       a21o), 8 ``sg13g2_buf_2`` fanout buffers, 1 ``sg13g2_antennanp``
   * - Removed
     - 2
     - the next-state logic of ``u_ph_ctrl.evt_insert_q`` (one o21ai, one nand2)
   * - Moved or resized
     - 0
     -

The stage's own count of nets without wires after the edit was 178 (85 new nets, 82 nets that
gained a load, and the nets split by the 8 buffers). The sign-off figures are below.

First routed ECO: fanout
------------------------

The first ECO route (cdf2db9) gave a database on which every sign-off check that ran passed
except ``electrical``:

::

    FAIL  electrical   13 of 19 items passed, 117 s
            fail fanout/func/slow_1p08V_125C: 5 pins over; worst u_ph_ctrl.port_write_q[1]_reg/Q 17
            (at most 8), eco_own_key_10/Y 16 (at most 8)

The five pins were ``port_write_q[1]_reg/Q`` (17), two gates of the change (16 and 10), and
``slot_q[1]_reg/Q`` and ``stash_valid_q[3]_reg/Q`` (9 each, eight before the change). Yosys maps
the change without regard to the kit's fanout limit, and the stage's timing session read only
slack. The run was stopped during its DRC, after equivalence, frozen, gatesim, rtl and LVS had
passed. The stage now buffers each net of the change over the limit after legalization (doc/plan.rst,
ECO), which took 8 ``sg13g2_buf_2``, and the second route is the one recorded here.

ECO stage
---------

.. list-table::
   :header-rows: 1

   * - Step
     - Figures
   * - Edit, placement
     - 85 cells added, 2 swept; largest move from a cell's starting point in legalization
       157.3 um (an inverter whose pins lie far apart); 8 fanout buffers
   * - Incremental route
     - 0 router violations
   * - Antennas
     - one net over its ratio, one diode, then none
   * - Extraction, timing of the changed registers
     - flow's extraction: setup +0.046 ns (slow), hold +0.082 ns (fast), as release 1.2's
       final extraction; the 17 changed data pins at +1.09 ns setup or more and +0.31 ns hold or
       more, so no delay cell was added
   * - Time
     - route stage 954 s, GDS 11 s, views 186 s

Timing by mode and corner (sign-off)
------------------------------------

Both from the sign-off reports (worst slack in ns; TNS is 0 in every case). Release 1.2 is run 19's
rebuild, which equals run 18 to the picosecond.

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup, release 1.2
     - Setup, ECO
     - Hold, release 1.2
     - Hold, ECO
   * - func, slow
     - +0.222
     - +0.222
     - +0.325
     - +0.325
   * - func, typ
     - +1.586
     - +1.586
     - +0.199
     - +0.199
   * - func, fast
     - +2.216
     - +2.216
     - +0.109
     - +0.109
   * - shift, slow
     - +18.343
     - +18.343
     - +0.325
     - +0.325
   * - shift, typ
     - +18.892
     - +18.892
     - +0.199
     - +0.199
   * - shift, fast
     - +19.217
     - +19.217
     - +0.109
     - +0.109

The worst paths are the same in both (``19_worst_paths.txt``). The worst path through the change's
cells, timed on sign-off's extraction by ``flow/path_stages.tcl``, has +0.920 ns of setup at the
slow corner (``slot_q[1]_reg`` to ``stash_hit_remaining_q[5]_reg``) and +0.251 ns of hold at the fast
corner (``stash_valid_q[3]_reg`` through a fanout buffer to ``stash_row_q[510]_reg``).
``19_path_stages.txt`` gives these and the worst setup and hold paths of each mode stage by stage.

Clocks, own checks (slow corner, extracted)
-------------------------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2 (run 19 rebuild)
     - ECO
   * - Insertion delay with the SRAM pins (limit 3.0 ns)
     - 2.692 ns
     - 2.692 ns
   * - Register skew (limit 0.6 ns)
     - 0.300 ns
     - 0.300 ns
   * - Skew with the SRAM pins
     - 0.983 ns
     - 0.984 ns
   * - Gate share (at least 75%, 4 to 8 gates)
     - 91.8% of 8,083, 6 gates
     - 91.8% of 8,083, 6 gates
   * - Gate latency against trunk plan version 6 (within 150 ps)
     - lookup -60, parse -41, insert -37, sd -79, offer -81, stats -44 ps
     - the same
   * - Gate enable setup slack (sign-off's extraction)
     - +3.094 (sd) to +4.507 ns (offer), insert +4.169 ns
     - +3.094 to +4.507 ns, insert +4.157 ns
   * - Scan flush, eight chains
     - 0 mismatches
     - 0 mismatches
   * - Four-state simulation
     - XCHECK PASS (synthesized netlist)
     - XCHECK PASS (patched copy's synthesized netlist)
   * - LEF
     - 2,291 lines
     - equal line for line (``eco/lef_compare.sh``; it fails on a LEF with ``clk_core`` moved)

Sign-off of the ECO
-------------------

``signoff run signoff/lochan_fw_eco.toml --record`` took 2,660 s (DRC 2,650 s) and ended in

::

    SIGNOFF FAIL lochan_fw-eco (not signed off): 29 passed; failed: goals; not applicable:
    rebuilt, levels, faults, record
    FAIL  goals        10 of 11 items passed, 0 s
            fail nets_rerouted: 278 (at most 190)

Every other check passed: both modes at every corner, electrical, ``equiv`` against the patched
copy's synthesis (6 of 6), ``rtl`` against the patched RTL, ``gatesim`` on both netlists (24 of 24,
``own_key_drop`` and ``other_key_drop`` among the runs), ``frozen`` (7 of 7, with ports, pins, pin
order, outline, clock tree and placement kept), DRC (0 markers), LVS, antennas, IR drop (1.489 mV,
0.12%) and power (69.12 mW against 69.09). Its figures were written to ``runs/signoff.csv`` under
``lochan_fw-eco``. The frozen figures were cells_added 93 (the diode is not counted), cells_removed
2, cells_resized 0, cells_moved 0 and nets_rerouted 278.

The 278 nets are 93 new nets, 183 existing nets whose wires changed and 2 removed nets. The change
itself touches 85 existing nets, so the detailed router, which runs over the whole block, rerouted
about 100 neighbouring nets as well, two clock leaf nets of the insert band among them. The goal of
190 was derived from the change alone. It was not raised; the item stands in ``signoff/pending``
and the ECO configuration is not signed off. The next step is a route that holds the other nets'
wires, routing only the changed nets.

Left open
---------

* ``nets_rerouted`` is 278 against its goal of 190, so the ECO configuration is not signed off.
* The single ``make signoff`` from a clean checkout of one commit, recording the ECO's figures,
  and the release runs of both configurations have not been made, so release 1.3 is not yet
  tagged.
* The largest legalizing move of a new cell was 157.3 um from its starting point; the cell was not
  traced further.
* The change's logic covers every move of a chain, but only two directed cases reach the
  request-key tracking (``own_key_drop``, ``other_key_drop``); the sign-off mutants placed none in
  the new lines.
