Run 21: release 1.3 stopped at global route
===========================================

Run 21 was ``make signoff SIGNOFF_ARGS=--record`` in a fresh clone of commit 48980f3 with an
empty build folder, the first layout of release 1.3's RTL (the PH_INSERT rule, and
configuration answers that wait for a free report queue place). It stopped in the global-route
stage after 236 s. Synthesis gave 32,772 cells in Yosys's count, and the tree stage met setup at
+0.291 ns and hold at +0.065 ns on the placement estimate (``6_cts_timing.txt``).

::

    global route: setup -2.434 ns at slow, hold -0.049 ns at fast
    stash compares: 9 registers, worst setup -0.829 ns, repaired to 0.55 ns
    scan chains' first registers: 8, worst hold 0.178 ns, repaired to 0.30 ns
    [WARNING ODB-1211] InsertBufferBeforeLoads: Load pin 'port_buffer_tap_tready/A' is dont_touch. Cannot insert a buffer.
    [ERROR RSZ-3006] Failed to insert buffer before loads for net port_buffer_tap_tready_net27531
    Error: grt.tcl, 154 RSZ-3006

The slack before repair is in the range of earlier runs (run 18 read -2.802 ns there). The worst
paths were the static request from ``u_ph_ctrl.state_q`` through the configuration unit into
``u_ph_ctrl.entry_key_q`` (-2.43 ns) and ``u_config.order_read_q`` into the report queue's
``head_q`` and ``entry_q`` (-1.49 ns), both of which the repair closes in earlier runs.

Cause
-----

The placer put ``u_parser.tap_ready_q`` at (637, 926) um, about 600 um from its pin at the west
edge, and its output net also reaches ``u_parser.stage1_ready_q`` at x = 191 um. Design repair
wanted a buffer in front of the port's own buffer, which the flow marks dont_touch after
placement, and OpenROAD stopped instead of leaving the net. Hold repair met the same mark in run 10
and has taken it off around its own call since then.

Fix
---

``flow/repair.tcl`` now has ``repair_port_design``, which takes the mark off the port buffers for
the design repair and puts it back, and the global-route stage and the routed repair rounds call
it in place of ``repair_design`` (commit 736cf80). A buffer in front of the port's buffer keeps
the port on a buffer, as sign-off wants. Run 22 repeats the whole build from that commit.
