===========================
Lochan-FW integration notes
===========================

Lochan-FW comes to the chip as one flat hard block, ``lochan_fw``, in IHP
SG13G2. It sits beside the switch core, taps the 128-bit stream of admitted
frames on its west edge, returns one verdict per frame on the same edge, and
sends its report stream from the north edge to the CPU port across the die.
The behaviour at the ports is specified in the Lochan-FW interface
specification, and the structure, floorplan and budgets in the Lochan-FW plan.

The rules in these notes hold for releases 1.2 and 1.3, which have the same
ports, pins, outline, constraints and clock structure. Release 1.3 changes two
behaviours (see Changes from release 1.2) and is laid out afresh from its RTL.
The measured figures are from run 22, release 1.3 at commit 736cf80, and
every table that holds them says so. The pin, clock, port and scan figures are
written by ``make handoff`` (see Hand-off views) and by the flow's own clock
checks on run 22's database. The sign-off figures come from run 22's sign-off
run.

Outline and pins
================

The outline is frozen at a die of 2,562 x 1,708 um (3:2, long side east-west),
derived from 52% utilization of cells and macros over the core in the plan
(section Outline at RTL freeze). The core is inset about 30 um east and west
and about 23 um north and south. The SRAM column fills the east side of the
block, and the east edge has no pins.

Every signal pin is 0.30 x 1.00 um on the die edge. West-edge pins are on
Metal3, north and south pins on Metal2. In each group the pins are sorted by
name, with bus bits in index order, and they run from south to north on the
west edge and from west to east on the north and south edges.

.. list-table:: Pins, run 22, release 1.3 (die coordinates, pin centres)
   :header-rows: 1
   :widths: 22 9 10 8 31 20

   * - Group
     - Side
     - Layer
     - Pins
     - First and last pin
     - Range (um), pitch
   * - ``clk_core``
     - west
     - Metal3
     - 1
     - ``clk_core``
     - y = 29.82
   * - ``rst_core_n``
     - west
     - Metal3
     - 1
     - ``rst_core_n``
     - y = 49.98
   * - ``verdict_*``
     - west
     - Metal3
     - 6
     - ``verdict_permit`` to ``verdict_valid``
     - y = 374.64 to 425.04, 10.08
   * - ``tap_*``
     - west
     - Metal3
     - 163
     - ``tap_tdata[0]`` to ``tap_tvalid``
     - y = 581.70 to 1,126.02, 3.36
   * - ``report_*``
     - north
     - Metal2
     - 67
     - ``report_tdata[0]`` to ``report_tvalid``
     - x = 39.84 to 800.16, 11.52
   * - ``clk_tb``, ``rst_tb_n``, ``tb_seconds``
     - south
     - Metal2
     - 18
     - ``clk_tb`` to ``tb_seconds[15]``
     - x = 60.00 to 223.20, 9.60
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - south
     - Metal2
     - 17
     - ``scan_en`` to ``scan_out[7]``
     - x = 300.00 to 453.60, 9.60

Every pin of run 22 has the same centre as in release 1.2.

The floorplan keeps ``clk_core`` within 60 um of the
south-west corner, the tap pins beside the parser at the middle of the west
edge, and the report pins over the logic column. The report pins must stay
west of the SRAM column, because the SD buffer under the rest of the north
edge blocks Metal1 to Metal4.

Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 12 30 26 12 20

   * - Clock
     - Where it enters
     - Source
     - Frequency
     - Relation
   * - ``clk_core``
     - Port ``clk_core``, west edge, within 60 um of the south-west corner
     - Switch core clock root
     - 125 MHz
     - Main clock
   * - ``clk_tb``
     - Port ``clk_tb``, west part of the south edge
     - Reference oscillator of the time-sync block
     - 25 MHz
     - Asynchronous to ``clk_core``
   * - ``clk_scan``
     - Both clock ports, through the gateway's test multiplexer
     - Tester
     - 25 MHz
     - Scan shift only, replaces both clocks

The ``clk_core`` tree starts at the port. A trunk runs east along the south
edge and north along the seam between the logic column and the SRAM column,
and six regional gates and the ten SRAM clock pins hang from it. The SRAM
clock pins are planned 0.80 ns before the registers that capture their read
data. The chip sees the tree only through the block's latency, which the
Liberty model carries.

.. list-table:: Clock arrival from the clock pin, run 22, release 1.3
   :header-rows: 1
   :widths: 52 24 24

   * - Sinks
     - Slow (ns)
     - Fast (ns)
   * - Mean over the ``clk_core`` registers, midway between early and late
       (the reference of the port budgets)
     - 2.432
     - 1.077
   * - Mean over the ``clk_tb`` registers, as above
     - 2.374
     - 1.014
   * - Registers at the tap inputs and ``tap_tready``, late
     - 2.447 to 2.607
     - 1.086 to 1.165
   * - Registers at the verdict ports, late
     - 2.418 to 2.549
     - 1.063 to 1.121
   * - Registers at the report ports, late
     - 2.570 to 2.588
     - 1.140 to 1.156
   * - Registers at ``tb_seconds``, late
     - 2.508 to 2.512
     - 1.072 to 1.075
   * - SRAM clock pins, late
     - 1.722 to 1.828
     - not measured
   * - Every ``clk_core`` register, late (insertion limit 3.0 ns at slow)
     - 2.355 to 2.842
     - not measured
   * - Model clock tree path of ``clk_core``, minimum and maximum
     - 1.575, 2.648
     - 0.698, 1.207

Late arrivals include the 5% derate of the constraints. The figures come from
the trunk table below and from the port reports of the hand-off
(``reports/ports_slow.txt`` and ``reports/ports_fast.txt``). Sign-off takes
its own mean over the same registers. In run 22 it read 2.433 ns for
``clk_core`` at the slow corner.

The clock checks of the flow (``make clock-checks`` and
``make gate-enables``) read the routed block at the slow corner with extracted
parasitics and the 5% derate. The gate enable check reads sign-off's
extraction.

.. list-table:: Clock tree checks, run 22, release 1.3
   :header-rows: 1
   :widths: 52 24 24

   * - Check
     - Result
     - Limit
   * - Insertion delay, worst ``clk_core`` sink with the SRAM clock pins
     - 2.842 ns
     - 3.0 ns
   * - Skew over the 8,083 ``clk_core`` registers
     - 0.487 ns
     - 0.6 ns
   * - ``clk_core`` flops behind the six regional gates
     - 91.8%
     - at least 75%
   * - Regional gate latency against the trunk plan, worst
     - 124 ps late (``u_gate_offer``)
     - 150 ps
   * - Setup slack of the gate enables, worst
     - +3.759 ns (``u_gate_insert``)
     - reported only
   * - Port register skew from the mean, ``clk_core`` in ``func``, worst
       corner (sign-off)
     - 0.160 ns (slow)
     - 0.5 ns
   * - Port register skew from the mean, every clock, mode and corner
       (sign-off)
     - 0.220 ns (``clk_scan`` in ``shift``, slow)
     - 1.2 ns

The trunk plan (``flow/trunk_plan.tcl``) gives a target at the slow corner for
each regional gate and SRAM clock pin, and the specification's limit is 150 ps
between a gate's target and its routed latency. The table is written by
``flow/trunk_table.tcl`` into ``trunk_table.rst`` of the hand-off folder.

.. list-table:: Trunk plan (sixth version) against run 22, release 1.3, slow
   corner, extracted parasitics, late arrival with the 5% derate
   :header-rows: 1

   * - Sink
     - Planned (ns)
     - Routed (ns)
     - Difference (ns)
   * - ``u_gate_lookup``
     - 0.65
     - 0.579
     - -0.071
   * - ``u_gate_parse``
     - 0.72
     - 0.641
     - -0.079
   * - ``u_gate_insert``
     - 0.67
     - 0.614
     - -0.056
   * - ``u_gate_sd``
     - 0.99
     - 1.046
     - +0.056
   * - ``u_gate_offer``
     - 0.81
     - 0.934
     - +0.124
   * - ``u_gate_stats``
     - 0.72
     - 0.640
     - -0.080
   * - ``u_ph_way0.u_sram.u_macro_low/A_CLK``
     - 1.75
     - 1.722
     - -0.028
   * - ``u_ph_way0.u_sram.u_macro_high/A_CLK``
     - 1.75
     - 1.777
     - +0.027
   * - ``u_ph_way1.u_sram.u_macro_low/A_CLK``
     - 1.75
     - 1.729
     - -0.021
   * - ``u_ph_way1.u_sram.u_macro_high/A_CLK``
     - 1.75
     - 1.798
     - +0.048
   * - ``u_offer.g_way[0].u_way.u_memory.u_macro_low/A_CLK``
     - 1.75
     - 1.828
     - +0.078
   * - ``u_offer.g_way[0].u_way.u_memory.u_macro_high/A_CLK``
     - 1.75
     - 1.792
     - +0.042
   * - ``u_offer.g_way[1].u_way.u_memory.u_macro_low/A_CLK``
     - 1.75
     - 1.739
     - -0.011
   * - ``u_offer.g_way[1].u_way.u_memory.u_macro_high/A_CLK``
     - 1.75
     - 1.778
     - +0.028
   * - ``u_sd.u_buffer.u_macro_low/A_CLK``
     - 1.75
     - 1.756
     - +0.006
   * - ``u_sd.u_buffer.u_macro_high/A_CLK``
     - 1.75
     - 1.757
     - +0.007
   * - Registers, mean of 8083
     - 2.55
     - 2.588 (2.355 to 2.842)
     - +0.038

Port timing
===========

Every port budget counts from the mean clock arrival at the block's registers
of the port's clock, at the same corner. The mean is taken over every register
of that clock, each midway between its early and late arrival, with the SRAMs
and clock gates left out. The constraints use the register nearest that mean
as the reference pin of each input and output delay. A budget applies in both
directions of an interface, and the minimum input and output delay is 0 ns.

Let L be that mean arrival, measured from the clock edge at the block's clock
pin. The chip meets a budget B when these hold:

* an input reaches the block's pin no later than L + B, and changes no earlier
  than L,
* the path from an output pin into the chip's register, setup included, takes
  no more than B before the next edge at L.

Within the block, every output comes straight from a flip-flop and every input
goes into flip-flops, except that ``verdict_ready`` and ``report_tready`` drive
the load enable of their output stage. No path runs from an input to an output.

The chip times the block with its Liberty model. The table gives the model's
worst arc of each interface at each corner, read from the Liberty files of
the hand-off (``reports/ports_slow.txt`` and ``reports/ports_fast.txt``). Setup
and hold are against the clock at the block's clock pin. Clock-to-output is
taken at the 10 fF load of the constraints.

.. list-table:: Port budgets and the timing model, run 22, release 1.3
   :header-rows: 1
   :widths: 28 10 10 13 13 13 13

   * - Ports
     - Clock
     - Budget (ns)
     - Setup or clock-to-output, slow (ns)
     - Same, fast (ns)
     - Hold, slow (ns)
     - Hold, fast (ns)
   * - ``tap_*`` inputs
     - clk_core
     - 3.2
     - setup -0.935
     - setup -0.489
     - 1.616
     - 0.733
   * - ``tap_tready``
     - clk_core
     - 3.2
     - 3.216
     - 1.419
     -
     -
   * - ``verdict_ready``
     - clk_core
     - 3.6
     - setup 0.378
     - setup 0.059
     - 1.584
     - 0.737
   * - ``verdict_*`` outputs
     - clk_core
     - 3.6
     - 3.458
     - 1.440
     -
     -
   * - ``report_tready``
     - clk_core
     - 4.4
     - setup 0.125
     - setup -0.044
     - 1.252
     - 0.585
   * - ``report_*`` outputs
     - clk_core
     - 4.4
     - 3.585
     - 1.564
     -
     -
   * - ``tb_seconds``
     - clk_tb
     - 16.0
     - setup -1.255
     - setup -0.573
     - 1.545
     - 0.670
   * - ``rst_core_n``, ``rst_tb_n``
     - own clock
     - 4.0
     - setup -0.760
     - setup -0.337
     - none
     - none
   * - ``scan_in`` in ``func``
     - clk_core, clk_tb for ``scan_in[0]``
     - 4.0
     - setup -0.690
     - setup -0.382
     - 1.892
     - 0.854
   * - ``scan_out`` in ``func``
     - clk_core
     - 4.0
     - 4.033
     - 1.744
     -
     -

The model leaves these out, and the chip must allow for them itself:

* The ``shift`` mode. The model is written from the ``func`` constraints only.
  In shift, every port has a budget of 10.0 ns on ``clk_scan`` (40 ns), and
  the block's own sign-off covers it.
* The 5% derate and the clock uncertainty. Writing the model with and without
  them gave the same Liberty, so the chip applies its own.
* The input slope. Setup and hold are single values, computed with an ideal
  edge at the pin.
* A separate early clock-to-output. Each output arc has one table, and the
  chip's hold check on the outputs has no smaller figure to use.
* The reset bound. The reset ports carry setup arcs only, because inside the
  block they are bounded by a maximum delay of 8.0 ns to their synchronizers,
  with no hold check (see Resets).

We write the model from a copy of the ``func`` constraints without
``set_driving_cell``. With the driving cell in, the model would count the
delay of the constraints' port driver in every clock-to-output arc and clock
tree path, and the chip would then count its own driver on top of it.

Resets
======

``rst_core_n`` enters on the west edge at its south end and ``rst_tb_n`` on the
south edge beside the time-base pins. Both are active low, asserted
asynchronously and released inside the block through a synchronizer of their
own clock. The constraints give both reset ports the 4.0 ns input budget and
bound the path from each port to its synchronizer by a maximum delay of 8.0 ns
without a hold check. The synchronizer retimes the release, so the chip need
not time it against the block's clock.

* The tap carries no start-of-frame marker and the verdict port no tag, so the
  chip must reset the switch core's tap and verdict logic and the CPU port's
  report receiver with ``rst_core_n`` (finding DR-7 of the design review).
  Both sides then restart at a frame boundary. Without it the block could take
  the middle of a frame as a first beat after a core reset, and every later
  verdict would land on the wrong frame.
* After ``rst_core_n`` is released, ``tap_tready`` stays low for the two
  synchronizer cycles and the 512-cycle table clear, and the switch core must
  hold the stream meanwhile. The configuration returns to its reset values,
  with the default policy at deny.
* ``rst_tb_n`` may be asserted alone at any time, for example when the
  time-sync block restarts. The block keeps its pinholes and traffic, and the
  chip need not do anything.
* After a scan session ``rst_core_n`` must be asserted before functional
  operation resumes, because entering or leaving shift leaves the state
  undefined. The time-base domain needs no reset, because its registers reload
  at every ``clk_tb`` edge. They hold defined values two ``clk_tb`` edges after
  shift ends.

Time base
=========

``tb_seconds`` is a 16-bit seconds count in reflected binary Gray code. The
time-sync block must launch it from flip-flops on ``clk_tb``, within the
16 ns input budget, and advance it by one Gray step per second. The block
treats any other change as a time step, which it counts and reports and which
moves no expiry. When the count stops, or while ``rst_tb_n`` holds the time
base in reset, the block declares lost time after two prescaler seconds and
keeps time on ``clk_core``. The prescaler divisor is 125,000,000 after reset,
which is one second at 125 MHz.

The time base is the block's one asynchronous crossing. We keep a list of
every asynchronous crossing with the reason why it is safe, as *STA and Clock
Domain Crossings* recommends (section "Using the Constraints for Crossings").

.. list-table::
   :header-rows: 1
   :widths: 22 22 56

   * - From
     - To
     - Why it is safe
   * - ``tb_seconds`` register and tb-running flag on ``clk_tb``
     - First flops of their ``lochan_sync2`` synchronizers on ``clk_core``
     - Each bit passes a two-flop synchronizer (*Clock Domain Crossing (CDC)*,
       section "The two-flop synchronizer (single bit)"). The count is Gray
       coded, and a filter accepts a value only after three equal samples
       (*Clock Domain Crossing (CDC)*, section "Crossing multi-bit buses"). The
       paths are bounded by a maximum delay of 8.0 ns with clock latency
       ignored, so all bits arrive within one cycle of each other. The
       reference is taken only from a count filtered after the flag rose.

The constraints declare no clock group. An asynchronous clock group would only
hide the crossing from the timing reports and would say nothing about whether
it is safe (*STA and Clock Domain Crossings*, section "What STA Cannot Check").
A chip-level crossing check should find this crossing and no other inside the
block.

Known limitation
================

SOME/IP-SD has a TCP client open its connection before it subscribes. That
connection set-up meets no pinhole yet and takes the default policy, which is
deny after reset (finding DR-4 of the design review). The function defines
pinholes only from subscribes, so it has no rule for this case, and a TCP
eventgroup whose client waits for its connection before it subscribes cannot
start under default deny. The system software can add a static pinhole for a
client whose endpoint is known in advance, or set the default policy to
permit.

Power grid and power
====================

.. list-table::
   :header-rows: 1
   :widths: 16 16 68

   * - Layer
     - Owner
     - Use
   * - Metal1 to Metal5
     - block
     - Signals. Metal1 follow-pin rails, and Metal5 straps over the SRAMs.
   * - TopMetal1
     - block
     - Block grid and supply pins. VDD and VSS straps, vertical, 2.2 um wide,
       one strap of each net every 75.6 um over the whole core height. In
       run 22 (release 1.3) there are 33 of each, VSS from x = 43.84 to
       2,463.04 um and VDD from x = 81.64 to 2,500.84 um.
   * - TopMetal2
     - chip
     - The block has no shape on it. The chip's straps cross the TopMetal1
       straps and connect to them with TopVia2.

The static IR analysis of the block assumes one VDD and one VSS TopMetal2
strap of the chip in every 200 um of the block's height. It feeds each
TopMetal1 strap only where such a strap would cross it, at y = 100 um and then
every 200 um (``flow/power_sources.tcl``, which writes the feed points that
sign-off reads). A wider pitch of the chip's straps needs a new block
analysis, because the Lochan-FW plan (section IR-drop estimate) puts the drop
of a TopMetal1 strap fed only at its two ends at about 11 mV.

Sign-off reads 264 feed points a rail, eight on each of the 33 straps, written
from the frozen grid.

The drops of block and chip add, so the specification's 3% per rail is shared
between them. The block's part is small, and the rest is left to the chip's
TopMetal2 and the package.

.. list-table:: Power and IR drop, run 22, release 1.3 (sign-off)
   :header-rows: 1
   :widths: 50 50

   * - Figure
     - Value
   * - Power at the workload (final netlist, extracted parasitics, testbench
       workload at 125 MHz, typical corner)
     - 69.59 mW
   * - Clock network, part of the above
     - 25.43 mW
   * - SRAM macros, part of the above
     - 18.69 mW
   * - Static IR drop, VDD
     - 1.13 mV (0.095% of 1.20 V)
   * - Static IR drop, VSS
     - 1.54 mV (0.128%)
   * - Share of the 3% limit used by the block (36 mV at 1.20 V)
     - about 4%

SRAM test pins
==============

The ten SRAM macros sit behind wrappers that tie the BIST inputs low
(``A_BIST_EN``, ``A_BIST_CLK`` and the BIST address, data, mask and enables),
tie ``A_DLY`` high as the datasheet asks, and tie the bit mask high because
every write is a full row. No BIST pin of a macro reaches a block port, so the
chip cannot run the macros' BIST. Scan covers the logic around the macros but
not their arrays.

Scan
====

``scan_en``, ``scan_in[7:0]`` and ``scan_out[7:0]`` sit on the south edge.
Chain i runs from ``scan_in[i]`` to ``scan_out[i]``.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Mode
     - Conditions
   * - ``func``
     - ``scan_en`` held at 0. ``clk_core`` and ``clk_tb`` run from their
       sources.
   * - ``shift``
     - ``scan_en`` at 1 and ``clk_scan`` at 25 MHz on both clock ports. Every
       regional gate is forced on through its ``SCE`` pin. The internal resets
       follow the reset pins, which the tester holds high during the shift.

.. list-table:: Scan chains, run 22, release 1.3 (``reports/scan_chains.txt``)
   :header-rows: 1
   :widths: 40 60

   * - Item
     - Value
   * - Scan flops
     - 8,102 in eight chains
   * - Chain length
     - 1,012 or 1,013 flops, so a load takes 1,013 shift cycles (40.5 us at
       25 MHz)
   * - Lockup latch
     - One, ``scan_lockup_0`` on chain 0, open while ``clk_tb`` is low,
       where the chain passes from its 19 ``clk_tb`` flops to the
       ``clk_core`` tree
   * - Synchronizers
     - 19, each first stage followed in its chain by its second stage, so no
       chain ends on a first stage

Capture cycles run with ``scan_en`` at 0 and ``clk_scan`` on both ports. This
turns the time-base crossing into a path on one clock whose hold is not
checked, so patterns should treat the first synchronizer stages as unknown.

Changes from release 1.2
========================

Release 1.3 changes two behaviours at the ports, and both bring the design to
the Lochan-FW interface specification.

* PH_INSERT counts when a kick-out chain ends, and not when the entry dropped
  at the chain's bound is the request's own key (section Insertion and
  refresh). Releases 1.0 to 1.2 count PH_INSERT beside PH_FAIL in that case.
* A configuration answer is never dropped (sections Tap and Report messages).
  While the report queue is full the answer waits in the configuration unit,
  and ``tap_tready`` falls while more than three answers wait. Releases 1.0 to
  1.2 drop answers beyond the queue under report backpressure and count them
  in REPORT_DROP. A chip that holds ``report_tready`` low for long now sees
  the tap stop once configuration frames arrive, as the specification says.

Ports, pin placement rules, outline, constraints, clock structure, trunk plan
and scan structure are those of release 1.2. The block is laid out afresh from
release 1.3's RTL with the same flow, so every cell has a new place and the
timing model, the SPEF, the netlist and the scan chain order are new. The chip
takes every view from release 1.3's hand-off.

Hand-off views
==============

``make handoff`` builds the hand-off from the routed database into
``build/lochan_fw/handoff/``, after the ``views`` and ``gds`` stages. It copies
what those stages wrote, writes the trunk table and the reports, and commits
none of it. The scan chain report is the stitching stage's. Each corner's
Liberty model and SPEF come from an OpenROAD session with only that corner
loaded.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - File
     - Content
   * - ``lochan_fw.gds``
     - Layout of the routed block
   * - ``lochan_fw.lef``
     - Abstract with the signal pins on Metal2 and Metal3, the TopMetal1
       supply pins, and obstructions from Metal1 to TopMetal1
   * - ``lochan_fw_slow.lib``, ``lochan_fw_fast.lib``
     - Timing model at slow_1p08V_125C and at fast_1p32V_m40C, from the
       extracted parasitics
   * - ``lochan_fw.v``
     - Netlist with the scan chains, after the flow's routed ECO
   * - ``lochan_fw_slow.spef``, ``lochan_fw_fast.spef``
     - Parasitics extracted from the routed block
   * - ``sdc/func.sdc``, ``sdc/shift.sdc``
     - The committed constraints of both modes, as sign-off reads them
   * - ``sdc/lochan_fw_func.sdc``, ``sdc/lochan_fw_shift.sdc``
     - The same constraints written out by the timing tool at the slow corner,
       with each reference pin resolved to a register, for a reader without
       the sign-off installation
   * - ``trunk_table.rst``
     - Planned and routed latency of every regional gate and SRAM clock pin
   * - ``reports/ports_slow.txt``, ``reports/ports_fast.txt``
     - Mean clock arrivals, port register arrivals, and the model's worst arcs
       per interface
   * - ``reports/pins.txt``
     - Pin groups of the LEF with side, layer, range and pitch, and the supply
       straps
   * - ``reports/scan_chains.txt``
     - Chain lengths, the lockup latch and the synchronizer pairs

The committed SDC files source ``/opt/signoff/sdc.tcl`` for the mean clock
arrival, so a chip that does not have the sign-off installation reads the
written-out copies. The SPEF files carry the corner's capacitance scale in
their header (``*C_UNIT 1.12 PF`` at slow and ``0.88 PF`` at fast), and a
reader must honour that unit. The kit characterizes the SRAM fast view at
1.32 V and -55 C, and the fast model uses it with the cells' -40 C corner.

Each report script fails with a message when its input is incomplete: the
trunk table on a gate or SRAM pin of the plan that the database lacks or that
has no arrival, or on a gate or SRAM that the plan lacks, the pin report on a
pin off the die edge or outside its group, and the port report on an
interface without its arcs. ``make handoff-bad`` shows each of them failing on
a damaged input.
