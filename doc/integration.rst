===========================
Lochan-FW integration notes
===========================

Lochan-FW comes to the chip as one flat hard block, ``lochan_fw``, in IHP
SG13G2. It sits beside the switch core, taps the 128-bit stream of admitted
frames on its west edge, returns verdicts on the same edge, and sends its
report stream from the north edge to the CPU port across the die. The planned
outline is 2,400 x 1,600 um. It is fixed at RTL freeze from the synthesized
area, and the present estimate would widen it to about 2,430 x 1,620 um (plan,
section Area and utilization). The behaviour at
the ports is specified in the Lochan-FW interface specification, and the
structure, floorplan and budgets in the Lochan-FW plan.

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

The block's ``clk_core`` tree starts at the port, and its registers sit about
2.6 ns behind it (3.0 ns at most). The port budgets in the plan (section
Constraints) count from the mean clock arrival at the block's port registers.
The chip closes the tap, verdict and report paths against the block's Liberty
model, which carries that latency. The report path crosses the die, and its
budget of 4.4 ns is the most generous of the three. Where the route needs
more, the chip can add a register slice, because the stream is valid/ready
and tolerates latency.

Resets
======

``rst_core_n`` enters on the west edge at its south end and ``rst_tb_n`` on the
south edge beside the time-base pins. Both are active low, asserted
asynchronously and released inside the block through a synchronizer of their
own clock.

* The tap carries no start-of-frame marker and the verdict port no tag. The
  chip must therefore reset the switch core's tap and verdict logic and the
  CPU port's report receiver with ``rst_core_n``, so that both sides restart at
  a frame boundary. Without it, the block could take the middle of a frame as
  a first beat after a core reset, and every later verdict would land on the
  wrong frame.
* After ``rst_core_n`` is released, ``tap_tready`` stays low for the two
  synchronizer cycles and the 512-cycle table clear. The switch core must
  hold the stream meanwhile.
* ``rst_tb_n`` may be asserted alone at any time, for example when the
  time-sync block restarts. The block keeps its pinholes and traffic, and
  the chip need not do anything.
* After a scan shift session ``rst_core_n`` must be asserted before functional
  operation resumes.

Time base
=========

``tb_seconds`` is a 16-bit seconds count in reflected binary Gray code. The
time-sync block must launch it from flip-flops on ``clk_tb``, within the
16 ns input budget, and it must advance by one Gray step per second. The block
treats any other change as a time step, which it counts and reports and which
moves no expiry. When the count stops, or while ``rst_tb_n`` holds the time
base in reset, the block declares lost time after two prescaler seconds and
keeps time on ``clk_core`` from then on. The prescaler divisor is 125,000,000
after reset, which is one second at 125 MHz.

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
       paths are bounded by a max delay of 8.0 ns with clock latency ignored,
       so all bits arrive within one cycle of each other. The reference is
       taken only from a count filtered after the flag rose.

The constraints declare no clock group. An asynchronous clock group would
only hide the crossing from the timing reports and would say nothing about
whether it is safe (*STA and Clock Domain Crossings*, section "What STA Cannot
Check"). The Gray count, the stability filter and the bounded max delay are
what make it safe, and the structural crossing check confirms the
synchronizers (*Clock Domain Crossing (CDC)*, section "CDC verification is not
STA"). A chip-level crossing check should find this crossing and no other
inside the block.

Scan
====

``scan_en``, ``scan_in[7:0]`` and ``scan_out[7:0]`` sit on the south edge.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Mode
     - Conditions
   * - ``func``
     - ``scan_en`` held at 0. ``clk_core`` and ``clk_tb`` run from their
       sources.
   * - ``shift``
     - ``scan_en`` at 1 and ``clk_scan`` at 25 MHz on both clock ports. All
       regional gates are forced on through its ``SCE`` pin. The internal resets
       follow the reset pins, which the tester holds high during the shift.

* The block holds eight chains of about equal length, stitched by location.
  The chain lengths come with the netlist.
* No chain ends on the first stage of a synchronizer, and a lockup latch sits
  wherever a chain passes from the ``clk_tb`` tree to the ``clk_core`` tree.
* Capture cycles run with ``scan_en`` at 0 and ``clk_scan`` on both ports.
  This turns the time-base crossing into a path on one clock whose hold is
  not checked, so patterns should treat the first synchronizer stages as
  unknown.

Known limitation
================

SOME/IP-SD has a TCP client open its connection before it subscribes. That
connection set-up meets no pinhole yet and takes the default policy, which is
deny after reset. The function defines pinholes only from subscribes, so it
has no rule for this case. With the default policy at deny, a TCP eventgroup
whose client waits for its connection before it subscribes cannot start. The
system software can add a static pinhole for a client whose endpoint is known
in advance, or set the default policy to permit.

Power and layers
================

* The supply pins are the TopMetal1 straps, VDD and VSS, vertical and 2.2 um
  wide, with one strap of each net every 75.6 um across the core.
* Signals use Metal1 to Metal5 and the block grid TopMetal1. The block has no
  shape on TopMetal2, which belongs to the chip, and its LEF obstructs Metal1
  to TopMetal1.
* The chip places one VDD and one VSS TopMetal2 strap in every 200 um of the
  block's height, with TopVia2 to the TopMetal1 straps that they cross. The
  block's static IR analysis feeds the grid only at those crossings. A wider
  pitch needs a new block analysis.
* The drops of block and chip add, so the 3% limit is shared between them.
  The block's own drop is estimated below 1 mV with the straps at 200 um, and
  the signed-off figure is in ``runs/``.
* The east edge has no pins, and the SRAM column fills it.

Hand-off views
==============

The Makefile builds all views from the routed database.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - View
     - Content
   * - GDS
     - Layout of the routed block
   * - LEF
     - Abstract with the signal pins on Metal2 and Metal3, the TopMetal1
       supply pins and obstructions from Metal1 to TopMetal1
   * - Liberty
     - Timing model at slow_1p08V_125C and at fast_1p32V_m40C
   * - Netlist
     - Verilog with the scan chains, after the last ECO
   * - SPEF
     - Parasitics extracted from the routed block
   * - SDC
     - One file per mode, ``func`` and ``shift``, as used for sign-off
   * - Trunk plan
     - Planned and routed latency of each regional gate and SRAM clock pin,
       side by side

The kit characterizes the SRAM fast view at 1.32 V and -55 C, and the fast
Liberty model of the block uses it together with the cells' -40 C corner.
