==============
Lochan-FW plan
==============

Lochan-FW is the SOME/IP service-discovery pinhole firewall of the zonal
gateway. It taps every frame that the switch core admits on a 128-bit stream,
returns one verdict per frame in frame order, and learns from the SD messages
that pass which flows to open. We sign it off flat in IHP SG13G2 as one level,
``lochan_fw``, at 125 MHz, with about 31,000 cells planned (37,300 logic cells
at the first synthesis with the smallest stash, see ``runs/``) and ten SRAM
macros. The
behaviour at the ports and registers is specified in the Lochan-FW interface
specification. This plan holds the structure, the clocking, the floorplan, the
power grid and the test plan, and it is kept up to date as the block changes.

Names
=====

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Name
   * - Level, top module, sign-off configuration
     - ``lochan_fw``, ``signoff/lochan_fw.toml``, locked limits in
       ``signoff/lochan_fw.limits.toml``
   * - Clocks (SDC names)
     - ``clk_core`` 8.0 ns on port ``clk_core``, ``clk_tb`` 40.0 ns on port
       ``clk_tb``, ``clk_scan`` 40.0 ns on both clock ports in shift mode
   * - Modes
     - ``func`` (main) and ``shift`` (scan shift, ``scan_en`` = 1, every clock
       gate forced on)
   * - Corners
     - slow_1p08V_125C, typ_1p20V_25C, fast_1p32V_m40C
   * - Resets
     - ``rst_core_n``, ``rst_tb_n``, active low, asserted asynchronously and
       released through a synchronizer of their own clock
   * - Port prefixes
     - ``tap_`` stream tap, ``verdict_`` verdict, ``report_`` report stream,
       ``tb_`` time base, ``scan_`` test
   * - Top parameter
     - ``STASH_DEPTH``, 4 (4 to 12 accepted; set from the first synthesis, see ``runs/``)

Targets
=======

Timing targets hold at the slow corner (1.08 V, 125 C) with 5% OCV, and hold
is checked at the fast corner as well.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Target
     - Limit
     - Measured by
   * - Setup and hold in ``func`` and ``shift``
     - no violation
     - sign-off
   * - Clock uncertainty
     - setup 0.24 ns, hold 50 ps
     - set in the constraints
   * - ``clk_core`` insertion delay to every sink, SRAM clock pins included
     - 3.0 ns
     - our clock script
   * - ``clk_core`` skew over the registers
     - 0.6 ns
     - our clock script
   * - Share of ``clk_core`` flops behind regional gates
     - 75% or more, behind 4 to 8 gates
     - our clock script
   * - Routed gate latency against the trunk plan
     - within 150 ps
     - our clock script
   * - Outline
     - 3:2 rectangle, long side east-west, fixed at RTL freeze from 52%
       utilization
     - floorplan check
   * - Signal and supply layers
     - Metal1 to Metal5 for signals, TopMetal1 for the grid, no TopMetal2
     - floorplan check
   * - Static IR drop
     - 3% per rail
     - sign-off
   * - Lookup rate
     - 31.25 per us or more
     - testbench, workload run
   * - Verdict latency
     - 14 cycles or less
     - testbench, workload run

No figure in this plan is a measured result. Figures from the flow and the
testbench are recorded in ``runs/``.

Units and clock regions
=======================

.. list-table::
   :header-rows: 1
   :widths: 18 28 12 42

   * - Unit
     - Modules
     - Region
     - Job
   * - Header parser
     - ``lochan_parser``
     - parse
     - Registers each beat, finds the EtherType past an optional tag, extracts
       the IPv4 fields, classifies the frame and builds the 109-bit key.
       Steers SD frames to the SD engine and configuration frames to the
       configuration unit. Its input registers and ``tap_tready`` are ungated.
   * - Lookup and verdict
     - ``lochan_lookup``, ``lochan_verdict_queue``
     - lookup
     - Hashes the key for both ways, waits for the lookup slot, compares the
       two rows, the stash and the entry in flight, and queues the verdict in
       frame order. The verdict output register is ungated.
   * - Pinhole ways
     - ``lochan_ph_way`` (two), each with ``lochan_sram_512x128``
     - insert
     - Multiplexes the slot owners onto the macros and holds the row
       register.
   * - Pinhole table controller
     - ``lochan_ph_ctrl``
     - insert
     - The only writer of the pinhole table. Serializes inserts, refreshes,
       deletes, kick-out moves, aging clears and the table clear, and holds
       the stash and the entry in flight.
   * - SD engine
     - ``lochan_sd_engine`` and its sub-modules, ``lochan_sram_256x128``
     - sd
     - Writes SD frames into the circular SD buffer, keeps the message queue,
       walks entries and options, and sends requests to the offer and pinhole
       controllers.
   * - Offer table
     - ``lochan_offer_ctrl``, ``lochan_offer_way`` (two)
     - offer
     - Lookup, add, overwrite and delete of offers.
   * - Aging
     - ``lochan_aging`` (one per table)
     - ungated
     - Scans both ways of a table in the aging slot and hands expired rows to
       their controller.
   * - Configuration, counters, report
     - ``lochan_config``, ``lochan_counters``, ``lochan_report``
     - stats
     - Decodes configuration frames, holds the registers and the sixteen
       counters, and queues report messages. The report output register is
       ungated.
   * - Time base
     - ``lochan_timebase``
     - clk_tb, ungated
     - Registers the count on ``clk_tb``, synchronizes and filters it, and
       keeps ``now``, the reference, the prescaler and the lost-time state.
   * - Top
     - ``lochan_fw``
     - ungated
     - Ports, reset synchronizers, slot counter, the six enable flops and
       gates.

SRAMs, clock gates and synchronizers sit behind the wrappers
``lochan_sram_512x128``, ``lochan_sram_256x128``, ``lochan_clock_gate``,
``lochan_sync2`` and ``lochan_reset_sync``. Shared constants and the hash
functions are in the package ``lochan_pkg``.

Data flow
---------

* The parser feeds one descriptor per frame to the lookup (key, class, and
  the default policy sampled for the frame). The lookup queues verdicts in
  frame order.
* SD frames go beat by beat from the parser to the SD engine, which has no
  backpressure and drops whole messages instead. The SD engine sends offer
  requests to the offer controller and pinhole requests to the pinhole
  controller.
* Configuration fields go from the parser to the configuration unit, which
  sends static adds and deletes to the pinhole controller and its reports to
  the report queue.
* Both controllers send insertion failures to the report queue. The time base
  sends time steps and lost time to it.
* ``now`` is a level that all units read.

Memories
========

.. list-table::
   :header-rows: 1
   :widths: 10 40 50

   * - Count
     - Macro
     - Use
   * - 4
     - RM_IHPSG13_1P_512x64_c2_bm_bist (784.48 x 191.34 um)
     - Pinhole ways 0 and 1, each 512 rows of 128 bits in a low and a high
       macro at one address
   * - 4
     - RM_IHPSG13_1P_256x64_c2_bm_bist (784.48 x 118.78 um)
     - Offer ways 0 and 1, each 256 rows of 128 bits
   * - 2
     - RM_IHPSG13_1P_256x64_c2_bm_bist
     - SD buffer, 256 rows of 128 bits

The wrappers tie the BIST inputs low and ``A_DLY`` high as the datasheet asks,
and they tie the bit mask high because each write is a full row. Read data go
straight from ``A_DOUT`` into a register beside the macro's pins, with no logic
between them, because the clock-to-data time of the 512x64 macro at the slow
corner is about 6.5 ns.

The SD buffer is one circular buffer of 256 rows with a queue of 16 messages.
Two fixed 2 KB slots would hold two messages however short they are, while a
burst from the ten ports brings ten at once. The circular buffer holds up to 16
messages within its 4 KB. The parser writes with priority and the SD engine
reads in the other cycles.

Pinhole ways and slots
======================

Each pinhole way runs a four-cycle frame on its single port. ``slot[1:0]`` is
an ungated counter in the top, reset to 0 and incremented every cycle. Slot s
is a cycle in which ``slot`` equals s.

.. list-table::
   :header-rows: 1
   :widths: 10 45 45

   * - Slot
     - Pinhole ways
     - Offer ways
   * - 0
     - Lookup read of both ways at the hashed rows
     - Controller
   * - 1
     - Controller
     - Controller
   * - 2
     - Aging read, the same row in both ways
     - Aging read
   * - 3
     - Controller
     - Controller

During the table clear after a core reset the controllers own all slots and
write one row per cycle in each way. One lookup every four cycles gives
31.25 M lookups/s, which is one 64-byte frame (four beats) every four cycles.
A frame with no lookup still takes its slot, so verdicts stay in order.

Row register timing
-------------------

An access presented in slot s is sampled by the macros at the edge that ends
slot s. Its data are on ``A_DOUT`` during slot s+1 and enter the row register
at the edge that ends slot s+1, so the row register holds them during slot
s+2 and keeps them until the next read arrives. The row register is clocked by
the insert gate, which opens at the edge after each read. Extra loads are
harmless because ``A_DOUT`` holds the last read. All owners of a way present
registered address and control, and the way multiplexes them by slot.

* A controller read in slot 1 is in the row register during slot 3, and the
  controller writes that row in slot 3 of the same frame.
* A controller read in slot 3 is in the row register during slot 1 of the next
  frame, and the write goes in that slot 1.
* The write in slot 3 depends on the row read in slot 1. The liveness and
  static test of that row and the write enable therefore form one path from
  the row register to the macro pins within a cycle (see SRAM timing).
* A kick-out chain alternates between the ways, so one way can write in a
  slot while the other reads, and a chain makes about one move every two
  cycles.

Lookup snapshot
---------------

The lookup address is registered at E5 and presented in the next slot 0. At
the edge that ends that slot 0 the macros sample the address, and the lookup
registers its compare of the key with all stash entries and the entry in
flight. The rows arrive in slot 2, and the row compare is registered at its
end.

The controller moves an entry only at an edge that ends slot 1 or slot 3, and
in the same edge as the macro write that places it. At each edge that ends a
slot 0, each live entry that the controller owns is therefore in its macro
row, in a stash register or in the in-flight register. The RTL asserts this
invariant.

Aging reads
-----------

The aging scanner reads one row of both ways in slot 2 and tests it during the
following slot 0. An expired learned row becomes a pending clear with the
controller through a handshake. The scanner holds its position while a result
waits. Its result, and any clear still pending for that row, are discarded
when ``write_strobe`` of that way hits the row at any edge after the read,
because the row may then hold a new or moved entry. The RTL asserts that no
aging clear writes a row that the controller wrote after the scan read it.

Kick-out and stash
------------------

The controller runs the insertion procedure of the interface specification.
A chain is bounded at 16 moves, a static row is never a victim, and an entry
whose homes are both static goes to the stash. An entry is dropped, counted
and reported only when the stash is full. Stash depth sets the insertion
success at high fill, not the throughput.

Verdict latency
===============

Edge En ends cycle n-1, so the first beat, which transfers in cycle 0, enters
the input register at E1.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Edge
     - Step
   * - E1 to E3
     - Beats 0 to 2 enter the input register. The ports lie in beat 2 with or
       without a tag.
   * - E4
     - Key and class registered
   * - E5
     - Hash and slot-aligned address registered
   * - E5 + w
     - Wait of w = 0 to 3 cycles for the lookup slot
   * - E6 + w
     - Macros sample the address, stash and in-flight compares registered
   * - E7 + w
     - Rows registered beside the macros
   * - E8 + w
     - Row compare registered
   * - E9 + w
     - Verdict registered on the port

The worst case is E12, and the verdict is valid in cycle 12, two cycles inside
the limit of 14. The hash is a 13-input XOR per row bit (four levels of XOR2).
The compare after each registered read is a 109-bit equality with the
liveness test beside it, about 3 ns of logic plus the wire across the channel.
A register-to-register path at the slow corner has about 6.7 ns after
uncertainty, setup, clock-to-Q and OCV on the clock.

Verdict backpressure is absorbed by the verdict queue, which holds all frames
in flight. ``tap_tready`` falls only in reset, during the table clear, when
that queue could overflow, or when short frames arrive faster than one every
four cycles.

Time base and the clock crossing
================================

``clk_tb`` clocks only the time-base register, the tb-running flag and the
``clk_tb`` reset synchronizer, all near the south pins. The registered Gray
count and the flag are the one asynchronous crossing. Each bit enters a
``lochan_sync2`` on ``clk_core``, and the count then passes the three-cycle
stability filter and the Gray decoder before it reaches the reference and
``now`` logic.

We declare no clock group between ``clk_tb`` and ``clk_core``. An asynchronous
clock group only removes the crossing from the timing reports. It says nothing
about whether a synchronizer is there, whether the bus is coherent, or whether
separately synchronized signals meet again (*STA and Clock Domain Crossings*,
section "What STA Cannot Check"). Without a group, any unintended path between
the two clocks stays in the reports as a violation. The crossing is safe for
these reasons:

* Each bit ends in a two-flop synchronizer, which gives its first flop a full
  ``clk_core`` cycle to resolve (*Clock Domain Crossing (CDC)*, section "The
  two-flop synchronizer (single bit)").
* The count is Gray-coded, so a normal advance changes one bit and each sample
  is either the old or the new count (*Clock Domain Crossing (CDC)*, section
  "Crossing multi-bit buses").
* A time step can change many bits at once. The filter accepts only a value
  seen in three consecutive cycles, and a mix of old and new bits lasts at
  most two cycles. A value that the count did not have cannot reach ``now``.
* The paths from the registered count and flag to their first synchronizer
  flops are bounded by ``set_max_delay -ignore_clock_latency`` of one
  ``clk_core`` period (8.0 ns), and their hold is not checked. The bound keeps
  the arrivals of all bits within one cycle of each other, which the filter
  relies on (*STA and Clock Domain Crossings*, section "Using the Constraints
  for Crossings").
* The flag and the count are synchronized separately and meet in the
  reference logic. The reference is taken only from a value that the filter
  accepted from samples taken after the flag rose, so their relative timing
  cannot produce a wrong reference.

The structural crossing check of sign-off confirms that the crossing ends at
synchronizers with no logic in front of them, which timing analysis cannot do
(*Clock Domain Crossing (CDC)*, section "CDC verification is not STA").

The tb-running flag and the lost-time rule keep ``now`` moving while the time
base is stopped or in reset. ``now`` holds for two prescaler ticks and then
advances once per tick, so a long time-base reset ages pinholes as a stopped
count does.

Resets
======

Each reset pin enters a ``lochan_reset_sync`` of its own clock, which asserts
asynchronously and releases after two edges. While ``scan_en`` is high the
wrapper's multiplexer takes the internal reset from the pin, so that a pattern
shifted through the two synchronizer flops never resets the chains.

* ``rst_core_n`` alone resets all ``clk_core`` registers. After the release
  the controllers clear both tables in 512 cycles with ``tap_tready`` low.
* ``rst_tb_n`` alone resets the time-base register and the flag. The core
  keeps its state and traffic.
* The tap has no start-of-frame marker and the verdict port no tag. The
  integration rule is therefore that ``rst_core_n`` also resets the switch
  core's tap and verdict logic and the CPU port's report receiver.

Flops that hold control state, and all output flops, reset on the
synchronized reset. Wide data registers that are always written before use
have no reset.

Clock structure
===============

The clock enters at the south-west corner. A hand-placed trunk runs from the
port east along the south edge to the seam between the logic column and the
SRAM column, then north along the seam, with one branch east into each SRAM
channel. Trunk buffers stand along the logic column's east edge, because the
20 um seam is macro halo. The seam is a small tree, not a chain: the buffer at
its south end feeds the pinhole seam buffer and, directly, the offer seam
buffer, which feeds the SD seam buffer. Each channel branch has a buffer in
line with each half's clock pin, except the SD branch, whose first buffer
stands at the middle of the channel.

Six regional gates (``sg13g2_slgcp_1`` in ``lochan_clock_gate``, with ``SCE``
tied to ``scan_en``) hang from the trunk, one per region. Each gate stands at
the centroid of its flops and takes its clock from the nearest trunk buffer in
its own band (the logic column or one channel). The gates carry all
``clk_core`` flops except these, which hang from ungated taps of the trunk:

* the parser's input register and ``tap_tready``,
* the verdict and report output registers,
* the slot counter and the six enable flops,
* the synchronizers, the time-base logic and the aging scanners,
* the reset synchronizers.

These come to about 500 flops. With an estimated 8,600 flops in all, about
94% sit behind the gates against the required 75%. The share is counted from
the first synthesis (see ``runs/``). No other clock gate is inferred, and
enables inside a region are data-path multiplexers.

At idle the insert and offer gates still open one cycle in four, because the
aging reads load the row registers.

Enable rules
------------

A gated flop captures at edge k+1 only if its region's ``clock_enable`` is 1
in cycle k. ``clock_enable`` is the enable flop's output, and that flop loads
``enable_next`` computed in cycle k-1. A region must therefore predict one
cycle early. The modules follow these rules:

* Gating only suppresses edges at which, with the clock running, no register
  of the region would change. The function is the same as with all enables
  tied to 1, which is what shift mode does.
* ``enable_next`` is high when a register of the region will change at the
  edge after next. It collects the region's busy state now and next, each
  pending valid from another region (taken before its AND), and the
  ``enable_next`` of each region whose pulses this region samples without a
  handshake.
* Each valid or event pulse that leaves a gated region is ANDed with the
  source region's ``clock_enable``, and each ready that leaves it with the
  receiving region's ``clock_enable``. A transfer then happens only at an
  edge at which both sides are clocked. Handshakes from ungated logic need no
  AND.
* Each module exports its own ``enable_next`` term, and the top forms the
  region enables from them.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Region
     - ``enable_next`` in the top
   * - parse
     - parser term
   * - lookup
     - lookup term, parse term
   * - insert
     - pinhole controller term, both ways' ``read_issued``, lookup term
   * - sd
     - SD term, parse term
   * - offer
     - offer term (its ways' reads one cycle early included), SD term
   * - stats
     - configuration, counter and report terms, the terms of all other
       region (the counters sample their event pulses), and a pending time
       event

Enable timing
-------------

Each enable flop is placed beside its gate, and its output goes to ``GATE``
through a short wire with no logic. The decode sits in front of the enable
flop, where it has a full register-to-register cycle. The enable flop itself
is an ungated register. The skew limit keeps it near the register latency
(2.55 ns in version 6 of the trunk plan), while its gate's clock arrives at
0.7 to 1.0 ns. The enable path therefore loses the gate's latency advantage
from its cycle, and it still meets setup against its own gate's clock arrival
with a wide margin and no exception. The table was worked for an enable flop
at 2.60 ns and a gate at 1.30 ns; with 2.55 and 0.70 ns the setup slack is
about +4.7 ns. The clock scripts list each gate's enable setup slack against
its own clock arrival on the routed database.

.. list-table:: Enable path at the slow corner
   :header-rows: 1
   :widths: 60 20 20

   * - Item
     - Setup (ns)
     - Hold (ns)
   * - Enable flop clock 2.60, late 5% for setup, early 5% for hold
     - 2.73
     - 2.47
   * - Clock to Q and wire (0.45 and 0.10 late, 0.27 and 0 early)
     - 0.55
     - 0.27
   * - Arrival at ``GATE``
     - 3.28
     - 2.74
   * - Gate clock 1.30, early 5% plus one period for setup, late 5% for hold
     - 9.24
     - 1.37
   * - ``GATE`` setup 0.26 and uncertainty 0.24, or hold 0.19 and 0.05
     - 8.74
     - 1.61
   * - Slack
     - about +5.5
     - about +1.1

Trunk plan
==========

The trunk plan is the file ``flow/trunk_plan.tcl``, which the clock tree stage
and the post-route repair read. It gives a target latency at the slow corner,
with the 5% derate, for each regional gate and each SRAM clock pin, and one
register target for every region's flops. Each version was committed before
the tree that it planned was built:

* version 1, before run 4, from the trunk model alone;
* version 2, before run 7, with the tree delays and trunk stages of run 6's
  routed trees;
* version 3, for run 8, with band buffers, a routed allowance and the stats
  gate's target from run 7;
* version 4, before run 9, with the register target and the gate targets from
  run 8's routed band trees;
* version 5, for the frozen outline, before its first tree, from the trunk
  model with run 14's routed stage delays;
* version 6, before the second tree on the frozen outline, from the first
  trees on it (``runs/``).

Once a version is committed, routed latencies are brought to it by work on the
tree. If a version proves wrong, the next one is written before the next tree
is built, with the reason.

Trunk model
-----------

The model behind versions 5 and 6, from run 14's routed trunk at the slow
corner:

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Stage
     - Latency (ns)
   * - Port and its wire to the first trunk buffer
     - 0.03
   * - ``sg13g2_buf_16`` trunk stage, spans up to 950 um on Metal4 and Metal5
     - 0.19 (run 14: 0.13 to 0.29)
   * - Gate cell ``sg13g2_slgcp_1``
     - 0.19
   * - Gate driver and band buffer, ``sg13g2_buf_16``
     - 0.17 and 0.15
   * - Tree level below a band buffer (six levels for 1,000 flops or more)
     - 0.14
   * - ``sg13g2_buf_2`` pad, in front of a gate
     - 0.115, 0.21

Placement estimates of the trunk ran 0.07 to 0.21 ns faster than the routed
wires in runs 7 and 8. The tree stage therefore pads each gate and SRAM pin to
its target less a routed allowance of 0.10 ns, and the post-route repair adds
a pad wherever the extracted latency is still more than half a pad short of
its target. A pad in front of a gate also drives the wire on to the gate's
ungated tap, and run 11 routed two such pads at 0.211 and 0.217 ns, so the
post-route repair counts 0.21 ns for a gate pad and 0.115 ns for any other.

Under each gate come the gate cell and its driver, then one band buffer in
each band that holds the gate's flops (the logic column west of the SRAMs, and
each SRAM channel), then a tree with clusters of eight below each band buffer.
The bands keep every tree on one side of the SRAM strips, which a routed clock
wire can cross only through the gap between a strip's halves or round its west
end; in run 7 the trees that crossed gave the latest leaves, up to 0.9 ns
behind their region's mean. Every tree root is padded to the register target:
at the tree stage to the target less a tree allowance of 0.40 ns, on placement
estimates, since run 8's band trees routed between 0.09 ns earlier and 0.44 ns
later than estimated, and after routing to the target itself, on the
extraction.

Versions 5 and 6
----------------

Run 14's latest register, at 2.978 ns, 22 ps inside the insertion limit, was
an SD walker register. The SD gate sat behind seven trunk stages (1.27 ns
routed, one stage of 0.29 ns behind a seam buffer with six loads), its driver
and band buffer were ``sg13g2_buf_8`` at 0.25 ns each, and six tree levels
followed. The frozen outline adds about 160 um to the south run and 110 um to
the seam. Version 5 therefore changed the trunk before any tree was built on
the new outline:

* the offer seam buffer is fed from the south seam buffer directly, not
  through the pinhole seam buffer,
* the SD branch starts at the middle of the SD channel, with no buffer in line
  with the low half's clock pin,
* gate drivers, band buffers and ungated taps are ``sg13g2_buf_16``,
* each gate and SRAM leaf takes its clock from a trunk buffer in its own band.

With every stage at 0.19 ns, the SD band came to
0.03 + 5 x 0.19 + 0.19 + 0.17 + 0.15 + 6 x 0.14 = 2.33 ns, about 2.36 ns with
the longer wires, the latest band that no pad delays. Version 5 put the
registers at 2.45 ns, the gates at 0.62 to 1.01 ns and the SRAM pins at
1.65 ns.

The first tree on the frozen outline (trial 30, ``runs/``) proved the model
wrong. Its seam and branch buffers with four to six loads took 0.29 to 0.32 ns,
the SD band came to 2.41 ns on placement estimates, which would route at about
2.7 ns, and the offer and SD gates stood within 0.1 ns of their targets before
routing adds its 0.06 to 0.14 ns. Version 6 was written before the next tree.
It feeds each channel's gate from the seam buffer that starts its channel's
branch, on a spur of up to 700 um, which spares it the branch's stages, and it
takes its figures from the tree of trial 31, built that way:

* each gate target is that tree's placement estimate, plus the gain of the
  same gate from estimate to route in run 14 (0.06 to 0.14 ns, 0.01 ns less
  for the offer and SD gates); the tree
  stage then pads no gate, since each stands less than half a pad below its
  target less the routed allowance,
* the register target is the SD band, the latest that no pad delays, at
  2.26 ns estimated plus the 0.30 ns by which run 14's SD band routed later
  than its estimate: 2.55 ns,
* the SRAM clock pins stay 0.80 ns before the registers, at 1.75 ns.

With the bands within 0.15 ns of their mean, as in run 14, the latest register
is planned at 2.70 ns, 0.30 ns inside the limit. The early SRAM clock gives the
read path, the tightest path of the block (see SRAM timing), that time and
shrinks the macros' input hold. Their address and data inputs come straight
from registers and lose the same time from a full cycle. A leaf
``sg13g2_buf_4`` stands just outside the halo in line with each ``A_CLK`` pin,
386.4 um from the macro's west edge.

.. list-table:: Trunk plan, version 6
   :header-rows: 1
   :widths: 34 30 16 20

   * - Sink
     - Trunk stages from the port
     - Estimate, trial 31 (ns)
     - Target (ns)
   * - Gate lookup (1,139 flops)
     - south, seam south, seam pinhole
     - 0.59
     - 0.65
   * - Gate parse (634 flops)
     - south, seam south, seam offer
     - 0.65
     - 0.72
   * - Gate stats (2,155 flops)
     - as parse
     - 0.65
     - 0.72
   * - Gate insert (1,439 flops)
     - as lookup, spur into the pinhole channel
     - 0.60
     - 0.67
   * - Gate offer (530 flops)
     - as parse, spur into the offer channel
     - 0.68
     - 0.81
   * - Gate sd (1,520 flops)
     - as parse, seam SD, spur into the SD channel
     - 0.86
     - 0.99
   * - Pinhole ways, low and high halves
     - 4 and 5, and the leaf
     - 0.92 and 1.08 unpadded
     - 1.75
   * - Offer ways, low and high halves
     - 4 and 5, and the leaf
     - 1.00 and 1.15 unpadded
     - 1.75
   * - SD buffer, low and high halves
     - 5 and 6, and the leaf
     - 1.21 and 1.32 unpadded
     - 1.75
   * - Registers
     -
     - SD band 2.26
     - 2.55

Earlier versions had these gate targets, for lookup, parse, insert, sd, offer
and stats: version 1 1.27, 1.38, 1.28, 1.22, 1.41 and 1.14 ns; version 2 1.16,
1.27, 1.16, 1.24, 1.24 and 0.53 ns; version 3 as version 2 with stats at
0.80 ns; version 4 1.16, 0.87, 0.85, 1.24, 1.04 and 0.80 ns; version 5 0.62,
0.62, 0.81, 1.01, 0.82 and 0.62 ns. Versions 1 to 3 planned the registers at
2.35 ns and the SRAM pins at 1.95 ns, version 4 at 2.75 and 1.95 ns, version 5
at 2.45 and 1.65 ns.

The limits are 3.0 ns of insertion delay to every sink, SRAM pins included,
0.6 ns of skew over the ``clk_core`` registers, and routed gate latency within
150 ps of its target. Our clock scripts (``flow/clock_insertion.tcl``,
``flow/clock_skew.tcl``, ``flow/clock_gate_share.tcl``,
``flow/clock_trunk.tcl``) measure all four figures on the routed database,
report the skew with the SRAM pins included too, and list the planned and
routed latency of every gate and SRAM pin side by side for the hand-off.

SRAM timing
===========

The figures below are at the slow corner with 5% OCV and without common path
pessimism removal. The clock-to-data times are taken from the kit's Liberty at
0.2 ns clock slew and 10 fF load.

.. list-table:: Read path, ``A_DOUT`` to row register
   :header-rows: 1
   :widths: 52 16 16 16

   * - Item (ns)
     - 512x64, clock at 2.10
     - 512x64, clock at 2.60
     - 256x64, clock at 2.30
   * - SRAM clock, late 5%
     - 2.21
     - 2.73
     - 2.42
   * - Clock to ``A_DOUT`` (6.50 or 5.24), late 5%
     - 6.83
     - 6.83
     - 5.50
   * - Wire to the row register
     - 0.05
     - 0.05
     - 0.05
   * - Arrival
     - 9.08
     - 9.61
     - 7.97
   * - Row register clock 2.60 early 5%, plus one period
     - 10.47
     - 10.47
     - 10.47
   * - Setup 0.34 and uncertainty 0.24
     - 9.89
     - 9.89
     - 9.89
   * - Slack
     - +0.81
     - +0.29
     - +1.92

The SRAM inputs have large hold times at the slow corner (``A_DIN`` up to
1.05 ns, ``A_ADDR`` up to 0.85 ns). The early SRAM clock works in favour of
hold.

.. list-table:: Hold at ``A_DIN``, slow corner
   :header-rows: 1
   :widths: 52 24 24

   * - Item (ns)
     - SRAM clock at 2.10
     - SRAM clock at 2.60
   * - Launch register clock 2.60, early 5%
     - 2.47
     - 2.47
   * - Clock to Q (minimum), way multiplexer and wire
     - 0.47
     - 0.47
   * - Arrival before repair
     - 2.94
     - 2.94
   * - SRAM clock late 5%, plus hold 1.05 and uncertainty 0.05
     - 3.31
     - 3.83
   * - Slack before repair
     - -0.37
     - -0.89
   * - ``sg13g2_dlygate4sd3_1`` cells needed (0.51 ns each, early)
     - 1
     - 2

One delay cell on each macro input pin, 754 cells over the ten macros, is the
expected hold repair. The fast-corner SRAM view has hold times of 0.07 to
0.41 ns and is covered by the same repair. Note that the kit characterizes the
SRAM fast view at 1.32 V and -55 C, and we use it with the cells' -40 C
corner.

The controller's write in slot 3 runs from the row register through the
liveness and static test (about 2.0 ns), the write enable (0.5 ns), the way
multiplexer (0.4 ns) and the delay cell (0.7 ns) to ``A_WEN``. It arrives at
about 6.8 ns against a required time of about 8.9 ns (SRAM clock 2.10 early,
plus one period, less ``A_WEN`` setup 0.85 and uncertainty), which leaves about
2 ns.

The SRAM views limit an output's load to 64 fF and an input's slope to
0.5952 ns. Every read register stands in line with its output pin during
global placement (see Logic column), so an ``A_DOUT`` net is a few tens of um
long. The global-route repair works to 10% inside every library limit, SRAM
pins included, on wire values fitted to the extraction (see Wire estimates).
The routed repair judges a net that it changes on an estimate, and run 11 ended
with 39 SRAM outputs and 16 SRAM inputs over these limits at the slow corner,
unchanged by a third round. In each round of the routed repair, every SRAM pin
whose extracted net at the slow corner is over 90% of its limit therefore gets
an ``sg13g2_buf_2`` of its own, just outside the halo in line with the pin: an
output's buffer drives all of its loads, an input's drives that pin alone, and
the setup repair may not take these buffers out. The 10% leave sign-off's
extraction a margin; run 14, which buffered only pins over the limit itself,
ended with pins at 97% of their limits (61.9 fF and 0.587 ns). On run 11's
route, buffering every pin over three quarters of its limit (164 pins, 117 in
the offer channel of that floorplan) congested the offer channel, and a net
there came back with 0.48 pF.

Wire estimates
--------------

Runs 11 to 14 lost 0.9 to 1.1 ns of setup between the global-route estimate
and the extraction of the detailed route, which took three routed repair
rounds and an ECO stage to win back. On run 14's ten worst paths the loss was
2.25 ns on the lookup compare paths and 1.0 to 1.3 ns on the offer paths. It
came from two causes. The platform's layer values give Metal5 0.086 fF/um where
the extraction finds 0.200 fF/um, and global route puts long nets behind small
gates on Metal5 (a ``nor3_1`` read 26 fF estimated against 74 fF extracted,
and its stage 0.59 ns against 1.48 ns): 1.43 ns on the lookup paths. The
estimate also left out the 1.12 capacitance scale of the slow corner, 0.43 to
0.48 ns on every path. Detours were no cause (routed nets were 0.91 times their
global-route length), nor were cell changes.

The global-route stage therefore takes layer values fitted by least squares to
the extraction of run 14's detailed route (26,432 nets, ``flow/layer_rc.tcl``,
written by ``make layer-rc-fit``), with each corner's capacitance scale and the
routed vias counted into the resistance:

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - Layer
     - R, platform (ohm/um)
     - R, fitted
     - C, platform (fF/um)
     - C, fitted (nominal)
   * - Metal2
     - 2.535
     - 2.73
     - 0.169
     - 0.157
   * - Metal3
     - 1.543
     - 1.21
     - 0.183
     - 0.191
   * - Metal4
     - 0.631
     - 0.767
     - 0.166
     - 0.159
   * - Metal5
     - 0.684
     - 0.928
     - 0.086
     - 0.200

With these values run 14's global-routed database reads the ten paths at
-0.82 to -0.24 ns against -1.10 to -0.72 ns extracted. The 0.28 to 0.54 ns
that remain sit on small gates driving nets in full bundles (0.23 to 0.26 fF/um)
with twice the global route's vias, so the global-route repair works to a setup
margin of 0.30 ns. The clock nets read 0.2 to 0.3 ns late with these values;
the tree stage keeps the platform's values, on which the trunk model's
allowances were measured.

On run 15's databases (``make estimate-gap``) the gap changed sign by path
class. The stash compares, from the lookup key to the stash hit and match
registers, read 0.38 to 0.47 ns better on the estimate than extracted: the
lookup key fans out to every stash compare in full bundles. The offer's deep
compare paths into ``u_offer.hand_q`` read 0.21 to 0.26 ns worse on the
estimate. Runs 15 and 16 left the stash compares at +0.43 to +0.57 ns at global
route, short of their gap plus the routed repair's 0.05 ns, and the global-route
database ended at -0.065 ns on the offer paths. From run 17 on, the stash
compare registers are repaired at global route to a margin of their own,
``GRT_STASH_MARGIN`` = 0.55 ns, by a clock uncertainty on their capture pins
that applies to the paths that end there and to no other path. The step
checks that their worst slack moves by exactly the extra 0.25 ns, and fails
otherwise (seen to fail with a wrong base uncertainty). The uncertainty is
taken off before the stage's reports, which list the stash compares' worst
setup on its own line. In run 17 the stash compares ended global route at
+0.479 ns and the worst of them read +0.547 ns on the estimate against
+0.142 ns extracted (``runs/17_estimate_gap.txt``), and the detailed route's
extraction met setup before any routed repair. The offer paths still read
-0.064 ns on the estimate in run 17.

The offer paths' miss came from the order of the stage's two repairs. The
first repair left them at -0.072 ns with chains of 11 and 8 rebuffer cells on
them; taking those chains out cost 0.425 ns, and up to run 17 the second repair
could only resize and swap pins (``-skip_buffering``), which won back only part
of it. From run 18 on, the second repair runs in an incremental global route of
its own and may buffer again. On run 17's tree (the same code at 7 threads) the
first repair ended at -0.072 ns, the chain removal at -0.497 ns, the second
repair at +0.125 ns and the stage at +0.039 ns, TNS 0.

Hold did not carry over either: run 17 read +0.083 ns at global route and
-0.069 ns on the first extraction. ``make hold-gap`` times hold at the fast
corner endpoint by endpoint on both databases (``runs/17_hold_gap.txt``, 15,911
endpoints within 0.40 ns on both). The scan chains' first registers lost 0.135
to 0.247 ns: a scan input meets its first register's scan data pin over a long
wire, whose delay the estimate overstates, and the port buffer comes only in the
routed repair. Every other class lost at most 0.120 ns (chain links 0.120,
register pins 0.112, SRAM pins 0.099, other input ports 0.076). From run 18 on,
global route repairs hold to ``GRT_HOLD_MARGIN`` = 0.14 ns and the chains' first
registers to ``GRT_SCAN_HOLD_MARGIN`` = 0.30 ns, the second by a hold
uncertainty on their clock pins that is checked to move their worst hold by
exactly the extra 0.16 ns (seen to fail with a wrong base uncertainty) and is
taken off before the reports, which list the chains' first registers on a line
of their own. On run 17's tree the stage ended at +0.132 ns of hold, and
+0.494 ns on the stash compares.

Run 18, from a clean checkout with this flow, gave the same figures at the end
of global route (setup +0.039 ns, TNS 0; hold +0.132 ns; scan chains' first
registers +0.338 ns; no overflow), and the extraction of its detailed route met
both before any routed repair: setup +0.051 ns (TNS 0) and hold +0.062 ns at the
fast corner (``runs/18_estimate_gap.txt``, ``runs/18_hold_gap.txt``). The
largest hold loss was 0.131 ns, on a chain link, and 0.050 ns on the chains'
first registers. The stash compares lost up to 0.521 ns from estimate to
extraction, so their margin of 0.55 ns covered them by 0.03 ns only. The routed
repair changed 67, 5 and 0 cells in its three rounds (54 of the first round's
being trunk pads against the plan) and the routed ECO none. The cost is time:
the stage took 5,478 s against run 17's 2,522 s. Its log does not time the
steps, so how that splits between the hold repair to 0.14 ns (336 buffers)
and the second setup repair is not known.

The repair rounds may not resize a register, and they judge the nets that they
change on a wire-load model, so a register output on a long routed net can
stay slow or over its load limit: run 13's sign-off found one register output
at 301.3 fF against 300 fF and its one setup miss (-0.007 ns) behind a
register output at 150.6 fF and a 0.95 ns slope. A last scripted stage, the
routed ECO, therefore reads the extraction of the repaired database and puts an
``sg13g2_buf_8`` beside each register whose output load at the slow corner is
over 90% of its limit, or over 100 fF with less than 0.15 ns of setup slack on
that extraction. Only the new buffers are legalized and only their nets are
routed again; the stage stops if more than 40 registers qualify.

Constraints
===========

The constraints are arranged by clock and interface, one file per mode.

* In ``func``, ``clk_core`` has a period of 8.0 ns and ``clk_tb`` of
  40.0 ns, and ``scan_en`` is held at 0 by case analysis.
* In ``shift``, ``clk_scan`` has a period of 40.0 ns on both clock ports, and
  ``scan_en`` is held at 1, which opens all gates through ``SCE``.
* All clocks have an uncertainty of 0.24 ns for setup and 0.05 ns for hold,
  and cells and nets are derated by 0.95 early and 1.05 late.

Port budgets apply in both directions of an interface and are measured from
the mean clock arrival at the port registers. Minimum input and output delays
are 0 ns. Each port is driven by ``sg13g2_buf_4`` and loaded with 10 fF.

.. list-table:: Port budgets
   :header-rows: 1
   :widths: 30 20 50

   * - Ports
     - Budget (ns)
     - Clock
   * - ``tap_*``
     - 3.2
     - ``clk_core``
   * - ``verdict_*``
     - 3.6
     - ``clk_core``
   * - ``report_*``
     - 4.4
     - ``clk_core``
   * - ``tb_*``
     - 16.0 (input)
     - ``clk_tb``
   * - Other ports in ``func``
     - 4.0
     - ``clk_core`` (``rst_tb_n`` on ``clk_tb``)
   * - All ports in ``shift``
     - 10.0
     - ``clk_scan``

Each timing exception has a written reason beside it:

* The registered Gray count and the flag into their first synchronizer flops
  get ``set_max_delay -ignore_clock_latency 8.0`` and ``set_false_path
  -hold``. The reason is given in Time base and the clock crossing.
* ``rst_core_n`` and ``rst_tb_n`` into their reset synchronizers get
  ``set_max_delay 8.0`` and ``set_false_path -hold``, because their assertion
  is asynchronous by design and their release is timed from the synchronizer
  outputs.

The reset bound keeps the clock latency at both ends. The release leaves the
chip within the 4.0 ns port budget after the mean clock arrival, as at any
other port, and must reach the synchronizer's first stage by the next edge
there. Its wire therefore has the period less the input delay and the
recovery time, about 3.5 ns. Until run 14 the bound carried
``-ignore_clock_latency``, which drops only the capture clock's latency, since
an input delay counts from a register's clock arrival: the wire then had the
period less the input delay and the whole clock latency, about 1.1 ns, and run
14 met it by 0.114 ns.

The ``shift`` constraints carry no such exception: there the reset ports are
timed like any other port, and their synchronizer flops, clocked later than the
mean arrival, missed the removal check by up to 0.085 ns (run 10). The routed
repair puts one ``sg13g2_dlygate4sd3_1`` in front of each synchronizer's reset
pins, and every hold repair of the flow takes the reset ports' removal with the
scan enable free and the same 0.08 ns margin as hold, which is how the reset
pins reach the flops in shift (run 14's sign-off read ``rst_tb_n`` at
+0.087 ns of removal slack at the fast corner in shift, unrepaired). The
tightest shift hold of run 14, +0.059 ns at the fast corner, is another path:
the registered Gray count into the first synchronizer stage, which in shift
joins the ``clk_tb`` and ``clk_core`` trees under one clock. Up to run 16 the
flow repaired hold under the functional constraints only, where that path has
no hold check, and it ended at +0.038 ns at the fast corner in run 16's
sign-off, against the flow's 0.08 ns margin. From run 17 on, the shift part of
every hold repair also lifts the functional hold exception on the first
synchronizer stages. Both functional clocks rise together every 40 ns, as
``clk_scan`` does, so the functional hold check between them is the same-edge
check of shift; on run 16's routed database it read +0.008 ns for the path that
sign-off read at +0.038 ns, 0.030 ns on the safe side. A delay cell on the
crossing keeps the structure that sign-off's crossings check asks for: a copy
of run 16's final database with one on a Gray bit passed that check. In run
17 the tree stage's shift hold repair put 17 buffers on these crossings, the
crossings check passed, and sign-off read +0.300 ns for them at the fast corner
in shift.

Every port that switches has a buffer of its own: a port whose net meets
anything but one buffer, one delay cell or one register's ``D`` or ``Q`` gets
an ``sg13g2_buf_2`` at its pin, at placement and again after stitching, in the
routed repair (the scan inputs). ``scan_en`` is constant in both modes and the
clock ports get their trees.

No clock group and no other false path is declared. After the clock tree is
built, the constraints are read again so that the port budgets refer to the
propagated mean arrival.

Floorplan
=========

The outline was fixed at RTL freeze (see Outline at RTL freeze) and is the
specification's: a die area of 4,370,000 to 4,381,000 um2 with an aspect
ratio of 1.49 to 1.51.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Item
     - Size
   * - Die
     - 2,562 x 1,708 um (3:2, long side east-west, 4,375,896 um2)
   * - Core
     - 2,501.76 x 1,663.20 um at (30.24, 22.68), 440 rows of 3.78 um and
       5,212 sites of 0.48 um across
   * - Logic column
     - x = 0 to 832.48 um for cells, west edge
   * - SRAM column
     - x = 852.48 to 2,501.44 um, two 784.48 um macros 80 um apart
   * - Macro halo
     - 20 um on every side, a placement blockage with no cells

Core coordinates are used from here on. A die coordinate is the core
coordinate plus (30.24, 22.68).

SRAM column
-----------

The low half of each way sits on the west at x = 852.48 um and the high half
on the east at x = 1,716.96 um. The east edge lies at 2,501.44 um, flush with
the core edge to within one site. From south to north:

.. list-table::
   :header-rows: 1
   :widths: 22 26 14 19 19

   * - Block
     - Instances
     - Orientation
     - y (um)
     - Height (um)
   * - Pinhole way 0
     - ``u_ph_way0*`` macros
     - MX, pins up
     - 0
     - 191.34
   * - Pinhole channel
     -
     -
     - 191.34
     - 356.76
   * - Pinhole way 1
     - ``u_ph_way1*`` macros
     - R0, pins down
     - 548.10
     - 191.34
   * - Reserve
     -
     -
     - 739.44
     - 20.34
   * - Offer way 0
     - ``u_offer*way0*`` macros
     - MX, pins up
     - 759.78
     - 118.78
   * - Offer channel
     -
     -
     - 878.56
     - 187.40
   * - Offer way 1
     - ``u_offer*way1*`` macros
     - R0, pins down
     - 1,065.96
     - 118.78
   * - SD channel
     -
     -
     - 1,184.74
     - 357.50
   * - SD buffer
     - ``u_sd*`` macros
     - R0, pins down
     - 1,542.24
     - 118.78

The script finds the macros by master and instance name, places them at R0 or
MX only, rounds each origin down to the site and row grid, and fixes them.
Pinhole way 0 sits on the south core edge and the SD buffer on the north edge,
each within one row. The pin edges of both ways of a table face their channel.
Pinhole way 1 and offer way 0 face each other with edges that carry no pins,
and the reserve between them keeps only their halos. Metal5 straps cross each
macro's Metal4 supply pins.

The macros block Metal1 to Metal4, and TopMetal1 carries only the grid, so a
signal crosses an SRAM strip only round its west end or through the gap between
its halves. In run 14, with halves 20 um apart, 338 signal nets joined two
channels, and for 193 of them the gap was the shorter way; the gaps through
pinhole way 1 and both offer ways were full (83 to 94% of their Metal2 and
Metal4 tracks), and 300 to 380 nets passed each strip's west end. We therefore
spend 60 um of the frozen outline's extra width on the gaps, which gives each
about 250 vertical tracks on Metal2 and Metal4. The cost is a high half 60 um
further east: its clock and data wires grow by that much, about 10 ps on a
buffered trunk stage. The 40 um between the halos in a gap carry no rows,
because rows that short stopped the grid's TopMetal1 straps (PDN-0215), so the
gap holds wires only.

Logic column
------------

From south to north the logic column holds the time base beside the south
pins, the lookup and verdict logic beside the verdict pins, the parser at the
middle of the west edge beside the tap pins, and the report output register
under the report pins on the north edge. The lookup's key, address and compare
registers sit at the west end of the pinhole channel beside the row registers.

The global placer drops timing-driven mode in a design that has regions, so no
unit is fenced. A few registers are fixed beside the pins that they serve while
the global placer runs, and the placer draws their logic after them; they are
released before legalization:

* each register loaded by an SRAM read output, in line with its pin, in the
  first or second row outside the halo (622 registers),
* the time-base registers, the ``clk_tb`` reset synchronizer and both stages
  of the crossing's synchronizers, in three rows beside the south time-base
  pins,
* the report output register, in two rows under the report pins.

The SRAMs' data pins spread over each macro's whole width. In run 14 the
placer pulled the read registers of the offer ways' low halves about 150 um
west of their pins and those of the SD buffer's low half about 320 um east, and
76 SRAM pins needed a buffer once routed. The configuration registers and the
counters are left where timing-driven placement puts them, in the middle of the
logic column: the counters sample event pulses from every region and the
configuration registers are read by the parser, the lookup and both
controllers. This replaces the earlier plan of a north-west corner for them.

Area and utilization
--------------------

The estimate below was made before synthesis. The first synthesis gave 45,629
logic cells at stash depth 8, far above the plan, with the report queue of 16
messages as the largest unit. We set the stash depth to 4 (42,947 cells) and
cut the report queue to four messages, which gave 36,980 cells and 53.8%
utilization at the floorplan. The frozen RTL had 37,209 logic cells and 8,101
flops (run 5), 20% above the planned 31,000; with the stash fix of run 15 it
has 37,170 and 8,102. The estimate of about 31,000 cells is the plan's, and
the specification's size limit is a ceiling of twice that, because synthesis
settings alone move the count by half. The smallest stash depth (4) is the
nearest that the RTL comes to the estimate. The runs in ``runs/`` give the
figures unit by unit.

.. list-table:: Macro area
   :header-rows: 1
   :widths: 50 50

   * - Item
     - um2
   * - 4 x 784.48 x 191.34
     - 600,409.6
   * - 6 x 784.48 x 118.78
     - 559,083.2
   * - Ten macros
     - 1,159,492.8 (31.8% of the core)
   * - Core, 2,340 x 1,560
     - 3,650,400

The standard-cell area is an estimate until the first synthesis. We take the
average of twelve common cells from the kit's LEF, a scan flop for each
register, and the register count of each unit.

.. list-table:: Cell sizes from sg13g2_stdcell (um2, rows of 3.78 um)
   :header-rows: 1
   :widths: 50 50

   * - Cell
     - Area
   * - inv_1
     - 5.44
   * - nand2_1, nor2_1
     - 7.26
   * - and2_1, a21oi_1, o21ai_1, nand3_1, buf_2
     - 9.07
   * - a22oi_1
     - 10.89
   * - xor2_1, xnor2_1
     - 14.52
   * - mux2_1
     - 18.14
   * - Mean of these twelve
     - 10.28
   * - sdfrbpq_1 (scan flop with reset)
     - 63.50
   * - dlygate4sd3_1 (hold delay cell)
     - 16.33

.. list-table:: Flops by unit (estimate)
   :header-rows: 1
   :widths: 22 60 18

   * - Unit
     - Main registers
     - Flops
   * - Parser
     - Input register 162, key and class 117, configuration bytes 160, SD
       beat path 148, field and state registers
     - 760
   * - Lookup and verdict
     - Descriptor queue of four keys, addresses, compares, verdict queue and
       output register
     - 570
   * - Pinhole channel
     - Row registers, stash, in flight, in hand, write data (see Channel
       sizes)
     - 1,792
   * - Offer table
     - Row registers, write data, request
     - 514
   * - SD engine
     - Message queue 464, option index 800, entry, walker and buffer write
       path
     - 1,700
   * - Configuration
     - Registers 49, static request 111, report word and state
     - 260
   * - Counters
     - 16 x 32
     - 512
   * - Report
     - Queue of 16 messages of 128 bits (2,048), skid words, output register.
       Cut to four messages after the first synthesis (``runs/``).
     - 2,260
   * - Time base, aging, top
     - Synchronizers, filter, ``now``, prescaler, scanners, slot counter,
       enable flops
     - 250
   * - Total
     -
     - about 8,600

.. list-table:: Standard-cell estimate
   :header-rows: 1
   :widths: 60 40

   * - Item
     - Value
   * - 8,600 scan flops at 63.50
     - 546,100 um2
   * - The other 22,400 of 31,000 cells at 10.28
     - 230,300 um2
   * - Hold cells (754) and clock buffers (about 300)
     - 16,700 um2
   * - Standard cells in all
     - 793,100 um2
   * - Utilization, (793,100 + 1,159,493) / 3,650,400
     - 53.5%
   * - With one cell in five a flop instead
     - 665,400 um2, 50.0%

At 52% the core holds 0.52 x 3,650,400 - 1,159,493 = 738,700 um2 of standard
cells, which is 23.8 um2 per cell at 31,000 cells, or a flop share of about
24%. Our register count gives 28% and lies about 54,000 um2 above that. The
outline is fixed at RTL freeze from the synthesized area, with a core of
(cell area + 1,159,493) / 0.52 at 3:2. With this estimate that would be about
2,373 x 1,582 um (die 2,433 x 1,622 um), and the extra height would go to the
channels and the extra width to the logic column. The report queue is the
largest single store, ahead of the stash, and the first synthesis shows which
area we really have.

Outline at RTL freeze
---------------------

The RTL is frozen from the commit that adds this section (its hash is in the
README). Later RTL changes need a reason from a report, a review finding or a
failing test, and each is recorded in ``runs/``. Coverage joins CI from the
freeze on.

We measured the utilization of the first routed database, the global-routed
database of run 4 (``7_grt.odb``), as cells and macros over the core, with no
fill or decap in it:

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Item
     - Value
   * - Standard cells (55,794 instances after repair and the clock tree)
     - 998,228 um2
   * - Macros
     - 1,159,493 um2
   * - Core of the trial outline, 2,339.52 x 1,553.58 um
     - 3,634,631 um2
   * - Utilization
     - 59.4%

At 52% the core must hold (998,228 + 1,159,493) / 0.52 = 4,149,463 um2. With
the trial floorplan's insets (30.24 um east and west, 22.68 um south and
23.74 um north) a die of W x H with W = 1.5 H gives a core of
(W - 60.48) x (H - 46.42), which reaches that area at H = 1,706.6 um. We round
up to a die of 2,562 x 1,708 um (3:2, long side east-west, 4,375,896 um2),
whose core of 2,501.52 x 1,661.58 um (4,156,494 um2) gives 51.9%. The extra
162 um of width goes to the logic column and the extra 108 um of height to the
channels, in proportion to their density at run 4. The outline joined the
specification's limits as a die area and an aspect ratio, and the flow builds
it from run 15 on; the floorplan section gives how the extra width and height
were spent, which differs from the split planned here.

Channel sizes
-------------

A channel's cell rows are its height less the two 20 um halos, and a row spans
the SRAM column width of 1,588.96 um. The channel heights follow from the
cells in each at no more than about 55% row density.

.. list-table::
   :header-rows: 1
   :widths: 16 12 12 20 22 18

   * - Channel
     - Height (um)
     - Rows
     - Row area (um2)
     - Cells (um2, estimate)
     - Density
   * - Pinhole
     - 320
     - 74
     - 444,500
     - 189,100 (stash 8)
     - 43%
   * - Offer
     - 100
     - 15
     - 90,100
     - 46,200
     - 51%
   * - SD
     - 350
     - 82
     - 492,500
     - 151,500
     - 31%
   * - Logic column
     - 1,557
     - 412
     - 1,138,000
     - about 406,300 (the rest)
     - 36%

.. list-table:: Pinhole channel content at stash depth 8
   :header-rows: 1
   :widths: 64 18 18

   * - Item
     - Cells
     - um2
   * - Flops (row registers 256, stash 1,024, in flight 128, in hand 128,
       write data 256)
     - 1,792
     - 113,800
   * - Eleven 109-bit compares (two rows, eight stash entries, the entry in
       flight), 109 XNOR2 and 37 NAND3 each
     - 1,606
     - 21,100
   * - Eleven liveness tests
     - 495
     - 5,100
   * - Load multiplexers of the stash, flight and hand registers
     - 1,300
     - 23,600
   * - Controller logic
     - 2,000
     - 20,600
   * - Hold cells on the four macros' inputs
     - 304
     - 5,000
   * - Total
     - 7,497
     - 189,100

Each stash entry adds 128 flops, a compare, a liveness test and 128 load
multiplexers, about 12,800 um2. At depth 12 the pinhole channel holds
240,400 um2 (54%), and at depth 4 it holds 137,800 um2 (31%), so the 320 um
channel covers the whole accepted range. The offer channel is the tightest
(514 flops for two row registers, write data and request, two 45-bit compares
and 300 hold cells). Its west end opens onto the logic column, which takes any
overflow of controller logic, and the reserve above pinhole way 1 can give it
20 um or more. Channel heights are derived again from the first synthesis, and
the floorplan script reports each channel's cell area and density (see
``runs/``).

The floorplan check in CI holds the placed utilization to 45% to 60%.

Pins
====

West-edge pins are on Metal3 (horizontal), and north and south pins on Metal2
(vertical). Positions are die coordinates.

.. list-table::
   :header-rows: 1
   :widths: 12 32 10 12 34

   * - Edge
     - Pins
     - Count
     - Pitch (um)
     - Position
   * - West
     - ``clk_core``
     - 1
     -
     - y = 29.82 um
   * - West
     - ``rst_core_n``
     - 1
     -
     - y = 49.98 um
   * - West
     - ``verdict_*``
     - 6
     - 10.08
     - y = 374.64 to 425.04 um
   * - West
     - ``tap_*``
     - 163
     - 2.94
     - y = 561.54 to 1,037.82 um
   * - North
     - ``report_*``
     - 67
     - 9.60
     - x = 39.84 to 673.44 um
   * - South
     - ``clk_tb``, ``rst_tb_n``, ``tb_seconds``
     - 18
     - 9.60
     - x = 60.00 to 223.20 um
   * - South
     - ``scan_en``, ``scan_in``, ``scan_out``
     - 17
     - 9.60
     - x = 300.00 to 453.60 um
   * - East
     - none
     - 0
     -
     -

Each group of the 273 pins is spread at a whole number of tracks over the
span that its neighbouring logic covers, and each pin is 0.30 x 1.00 um.

* The 163 tap pins belong beside the parser, in 540 um at the middle of the
  west edge. That gives 3.31 um, rounded down to seven Metal3 tracks
  (2.94 um), so the band is 476.3 um long.
* The six verdict pins sit 24 tracks (10.08 um) apart around y = 400 um,
  beside the lookup and verdict logic in the south half.
* The report pins must stay over the logic column (die x below 730 um),
  because the SD buffer under the rest of the north edge blocks Metal1 to
  Metal4. Spreading 67 pins over 660 um gives 9.85 um, rounded down to 20
  Metal2 tracks (9.60 um), so the band ends at x = 673.44 um.
* The south pins use the same pitch in the west part of the edge, beside the
  time base, because ``clk_tb`` should drive a short tree and pinhole way 0
  fills the south edge of the SRAM column.
* ``clk_core`` lies within 60 um of the south-west corner, where the trunk
  starts, and ``rst_core_n`` just above it.

Power grid
==========

.. list-table::
   :header-rows: 1
   :widths: 16 16 68

   * - Layer
     - Direction
     - Use
   * - Metal1
     - horizontal
     - Follow-pin rails, 0.44 um, on every row boundary
   * - Metal5
     - horizontal
     - Macro straps, 2.0 um wide, one strap of each net every 15 um (offset
       3 um) over each macro. They cross the macros' Metal4 pins (``VDD!`` and
       ``VDDARRAY!`` to VDD, ``VSS!`` to VSS) with a via array at each pin.
   * - TopMetal1
     - vertical
     - Block grid and supply pins, 2.2 um wide, one strap of each net every
       75.6 um (offset 13.6 um) over the whole core, with via stacks to the
       rails and Metal5 straps that they cross
   * - TopMetal2
     - horizontal
     - Not used by the block. The chip's straps cross the TopMetal1 straps.

The Metal5 pitch is under half the 38.8 um height of the macros' periphery
supply pins, so that each pin is crossed at least twice. It gives 12 or 13
straps of each net over a 512x64 macro and about 8 over a 256x64 macro, and
it takes about a quarter of the Metal5 tracks over the macros. No signal
needs those tracks, because the channels carry the east-west traffic.

The chip will place one VDD and one VSS TopMetal2 strap in every 200 um of
the block's height. The static IR analysis feeds the TopMetal1 straps only
where those straps would cross them, at y = 100 um and then every 200 um.

Power estimate
--------------

The power is an estimate until the workload run gives the activity for the
power analysis. The SRAM energies come from the kit's typical Liberty.

.. list-table::
   :header-rows: 1
   :widths: 30 50 20

   * - Consumer
     - Basis
     - mW
   * - Pinhole ways, 4 macros
     - An access in every slot at 80.0 pJ (a write of the 512x64)
     - 40.0
   * - Offer ways, 4 macros
     - Aging read one slot in four at 49.6 pJ, and as much again for
       controller traffic
     - 12.4
   * - SD buffer, 2 macros
     - A write or read in every cycle of an SD burst at 63.4 pJ
     - 15.9
   * - Logic and clock tree
     - 31,000 cells at 10 fF and activity 0.15 (8.4 mW), about 40 pF of clock
       load at every edge (7.2 mW), rounded up
     - 20
   * - Estimate
     - Sum
     - 88.3

We size the grid for 200 mW, more than twice the estimate, which is 185 mA at
the slow corner's 1.08 V, or 5.1e-8 A/um2 over the core. The limit is 3% of
the supply, 32 mV per rail at 1.08 V.

IR-drop estimate
----------------

.. list-table::
   :header-rows: 1
   :widths: 34 50 16

   * - Path
     - Model
     - mV
   * - TopMetal1 strap between two feeds
     - 0.77 mA over 200 um (5.1e-8 x 75.6 x 200), R = 0.021 x 200 / 2.2 =
       1.9 ohm, IR / 8
     - 0.18
   * - Via stack from a rail to TopMetal1
     - 29 uA (a rail feeds two rows, 5.1e-8 x 7.56 x 75.6) through about
       18 ohm (five cuts of 20 ohm in each of Via1 to Via4, and TopVia1)
     - 0.52
   * - Metal1 rail between two straps of its net
     - 0.38 uA/um at 0.31 ohm/um over 75.6 um, i r L^2 / 8
     - 0.08
   * - At a standard cell
     - Sum of the three
     - 0.78
   * - TopMetal1 strap over a 512x64 macro
     - 9.3 mA of the macro (10 mW at an access every cycle) over its area,
       6.2e-8 A/um2, as in the first line
     - 0.22
   * - TopVia1 where a Metal5 strap crosses TopMetal1
     - 74 uA (9.3 mA over 12 straps, per 75.6 um of 784 um) through four
       cuts (1 ohm)
     - 0.07
   * - Metal5 strap between two TopMetal1 straps
     - 74 uA, R = 0.103 x 75.6 / 2.0 = 3.9 ohm, IR / 8
     - 0.04
   * - At a macro supply pin
     - Sum of the three
     - 0.33

The estimate is below 1 mV, about 0.07% of the supply, far inside the 3%
limit. The via stacks are the largest term. Because the drops of block and
chip add, this leaves almost the whole limit to the chip's TopMetal2 and
package. Fed only at the two ends of each TopMetal1 strap, 1,560 um apart,
the strap alone would drop about 11 mV, so the analysis depends on the chip's
strap pitch. The sign-off IR analysis gives the real figure (see ``runs/``).

Scan
====

* Full scan. All flops are replaced by kit scan flops after synthesis and
  before the power grid is built.
* Eight chains of about equal length, stitched by location inside a region.
  At about 8,600 flops that is about 1,075 flops per chain and 43 us to load
  one pattern at 25 MHz. The chain lengths come from the scan stitching run.
* No chain crosses from the ``clk_tb`` tree to the ``clk_core`` tree without a
  lockup latch, and no chain ends on the first stage of a synchronizer.
* In shift mode ``clk_scan`` drives both clock ports, ``scan_en`` opens all
  gates through ``SCE``, and the reset multiplexers take the internal resets
  from the pins.
* ``scan_in`` and ``scan_out`` sit on the south edge. ``scan_out`` is tied to
  0 in the RTL until the chains are stitched.

Test
====

The specification and a Python reference model come before the RTL. The
self-checking top-level testbench is written from the specification by
another engineer than the RTL's author, and it checks each verdict, report
word and counter against the model. A run is chosen with the plusarg
``+test=NAME``.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Run
     - Covers
   * - ``workload``
     - Back-to-back minimum frames from the ten zone ports with SD learning
       and aging running. It prints ``FIGURE lookups_per_us`` (goal 31.25 or
       more) and ``FIGURE verdict_latency_cycles`` (the worst latency without
       verdict backpressure, limit 14), and its activity feeds the power
       analysis.
   * - ``sd_learning``
     - Offers, stop-offers, subscribes and stop-subscribes, the major-version
       rule, and malformed messages and entries. DR-2 (one service offered
       over UDP and TCP, with one subscriber of each, both permitted). DR-3
       (two eventgroups on one endpoint, one of them stopped, the flow
       permitted until the longer TTL). DR-4 (a TCP set-up before the
       subscribe gets the default policy, and the flow is permitted after it).
   * - ``sd_burst``
     - R2-2 (a burst of SD frames from all ten ports into the circular buffer
       and its 16-message queue, all learned), drops for a full buffer and a
       frame over 2,048 bytes, and a full queue: 24 short subscribes behind a
       40-entry message, of which 15 are held and learned and 9 dropped and
       counted in SD_DROP.
   * - ``kickout``
     - DR-13 (high fill with static entries, the failure report, every static
       entry still hits), R2-4 (an entry whose homes are both static goes to
       the stash), a full stash dropping the entry in hand, lookups during
       moves, stash entries deleted one at a time, and an entry sent back over
       its row at the second move of a chain.
   * - ``aging``
     - DR-5 (an insert into a row between its aging read and its clear, with
       the assertion), R2-1 (the discard of a scan result after any later
       write to the row), DR-6 (time steps backward and forward, no expiry extended or
       cut, the step counter), DR-14 (a stashed pinhole expires), DR-15
       (expiry at the clamp and at TTL 1), and aging across a wrap of ``now``.
   * - ``config``
     - All opcodes and status values, counter read and clear, and a policy change
       taking effect from the next frame.
   * - ``backpressure``
     - DR-1 (random ``verdict_ready`` and ``report_tready``, every verdict and
       report word exactly once and in order), report queue overflow and
       REPORT_DROP.
   * - ``frames``
     - R2-3 (every class and reason code), tagged and untagged frames, short
       and unparsed frames, IPv4 options and fragments.
   * - ``reset_core``
     - DR-7 (``rst_core_n`` alone in mid-traffic, the switch-side model reset
       with it, and a transfer offered in the first cycle after the release).
   * - ``reset_tb``
     - DR-16 (``rst_tb_n`` alone in mid-traffic, and a time-base change in the
       first cycle after the release), and R2-5 (a time-base reset longer than
       two prescaler ticks, during which ``now`` advances by the lost-time
       rule).
   * - ``time_lost``
     - DR-9 (``clk_tb`` stopped with a small prescaler divisor, checking
       expiry and the TIME_LOST report).
   * - ``stash_expiry``
     - The stash rule of Insertion and refresh, step 5: a live entry sent to
       a full stash that holds an expired learned entry is kept (PH_AGED, no
       PH_FAIL), and an expired entry in hand at a full stash is dropped
       without a report. Stash entries deleted one at a time, with lookups of
       the others after each delete.
   * - ``own_key_drop``
     - After ``stash_expiry``: the request's own key dropped at the chain
       bound counts PH_FAIL and not PH_INSERT.
   * - ``other_key_drop``
     - After ``kickout``: a path entry dropped at the chain bound after the
       request was written counts PH_INSERT and PH_FAIL.
   * - ``report_stall``
     - After ``backpressure``: configuration answers under a held report
       stream stop the tap, none is dropped, and all leave in order.

The other checks are these:

* DR-8 is covered by the scan shift simulation after scan insertion, which
  shifts a 0011 pattern through each chain, passing the reset synchronizer
  flops.
* A short four-state simulation (Icarus) shows that no control output is
  unknown after reset.
* DR-10 is covered by the placement run with per-region density from the
  floorplan script and a global route without overflow. DR-11 and DR-12 are
  covered by the floorplan check in CI (halos, keep-outs, pin sides and
  ranges).
* Two small Murphi models of the pinhole table run outside CI with
  ``make model``. The message model lets the steps of the controller, the
  aging scan, the requesters and the lookups interleave in any order, and it
  leaves out the slot frame, the row registers, the table clear, the expiry
  wrap, the PH_AGED counter and the wait for the PH_FAIL report. The pipeline
  model follows the slot frame cycle by cycle with every key on the same two
  homes, and it leaves out the table clear, the
  clock gate, the PH_AGED counter, the expiry values, the offer table and the
  hash functions. Both check DR-5 and R2-1.

The pipeline model follows the controller's own slot use. Every job access is
presented in slot 1: the read of both homes, then each step's write together
with the read of the next home. The rows read are registered at the end of
slot 3 and the step is planned at the end of slot 0, so each step of a
kick-out chain takes one frame. Slot 3 carries only pending aging clears, so
clears run while a job is in progress. Each clear runs in the slot 3 five
cycles after its scan read, and a write to its row at the edge where it is
accepted withdraws it. When the other home of the entry in hand is static,
the entry goes back into the home it came from, unless the entry written there
is static too, in which case it goes to the stash. Every write in a chain
counts as a move, including the key's own first write, and at the bound the
entry in hand is stashed. A dropped entry is hidden from lookups at once
while the controller waits for its PH_FAIL report. A delete clears every valid
copy of its key, live or expired.

The models are 2 ways of 2 rows (1 row in the message model), 4 keys, a stash
of 1 and a chain bound of 2. With two threads the pipeline model explores
8,410,866 states in about 185 s and the message model 545,640 states in about
21 s. With the discard rule taken out, the pipeline model fails with an aging
clear that erases a row written after its scan read (24 edges), which the
``aging`` bench run covers at full size.

Both models follow the stash rule of the interface specification (Insertion
and refresh, step 5). An entry sent to the stash takes a free place, or else a
place that holds an expired learned entry, and it is dropped only when every
place holds a live entry. The pipeline model fixes the outcome at the apply
edge, where the controller registers the liveness of the entry and of the
stash places, and acts on it at the next edge. Both models record each entry
dropped at a full stash as it was when dropped, and check two more invariants:

* No live entry is dropped while the stash holds an expired entry that has not
  been dropped yet.
* No PH_FAIL is raised for an entry that had expired when it was dropped.

Both were run against the earlier rule, in which a full stash counted valid
entries and every dropped entry was reported. The first invariant fails when a
learned key expires in the stash and a new learn of that key finds both homes
static (34 edges in the pipeline model, 18 steps in the message model). The
second fails when an entry expires during a kick-out chain and reaches the full
stash at the bound (42 edges, 21 steps). These were the two defects that the
models first showed, and the controller now follows the rule. The
``stash_expiry`` bench run provokes both cases and fails on the controller
before the change (``runs/``).

The models also showed that under this slot use a clear offer is always taken
by the end of slot 2, so the scanner's re-read and the cancel of a pending
clear by a later write never act. Only the withdrawal at acceptance does. The
logic stays as a guard, and we list this as a weakness. In the message model an
expired entry in hand is still dropped at its next move without a report,
where the controller and the pipeline model move it on. Liveness is judged at
the apply edge, as the controller's registered views do, so an expiry in the
one cycle between that view and the drop is not counted against the first
invariant.

Releases 1.0 to 1.2 count PH_INSERT as well as PH_FAIL when a request's own
key is dropped at the chain bound, and ``own_key_drop`` fails on them. The
models leave the event counters out, so they do not check this rule.

* The sign-off command runs the testbench on the RTL and the netlists with
  coverage and mutants, and it checks equivalence, the clock crossing, timing
  in both modes, the layout and the power grid.

The figures of each run are recorded in ``runs/`` when the run has been made.

Known weaknesses of the tests, found by the mutation check, the models or by
reading, are kept here until a test answers them:

* The mutation check on the RTL with the stash fix catches 27 of 30 mutants and
  16 of 20 in control logic. The SD walker's read flush is now caught by
  ``sd_learning``, and a stale chain row at the second move of a kick-out
  (control mutant 107) by ``kickout``. Three of the 30 survive. The
  controller's match of stash entry 2 inverts a bit that flips back at every
  clock, and the delete's apply edge always comes two clocks after the load,
  so no port sees it. The SD buffer enabled in idle cycles and the parse gate
  forced open change only power. The specification states no idle behaviour
  at the ports, and the sign-off bench may not reach inside the design, so no
  bench check catches them. An RTL assertion would not catch them either,
  because the mutation check reads the RTL without its assertions. Four control mutants survive:

  * 95, the offer table's ready taken as 1 at the tap: both clears start at
    the same reset release and the pinhole clear (513 cycles) outlasts the
    offer clear (256), so ``tap_tready`` waits for the pinhole clear anyway.
  * 98, the stash input's liveness flag without its reset: it is read only in
    the stash state and loaded at every controller clock, the entering edge
    included, so its reset value is never seen.
  * 106, the SD reader's busy inverted: its only effect at the ports is that a
    TIME_STEP or TIME_LOST report leaves one cycle earlier, which the
    specification leaves open.
  * 109, pinhole way 0's SRAM enable stuck at 1: the extra reads change the row
    register only in slots in which no user samples it.

  Port traces of all twelve runs under 95, 98 and 109 equal the unmutated
  ones.
* A handshake between two regions completes one cycle later with the gates
  working than with them forced open, as the enable rules make it. The bench
  runs with the gates working only.
* Situation (a) of ``stash_expiry`` catches the old stash rule only when the
  count advances within about three cycles of the stash step, a timing taken
  from the controller as it is. A controller that reached that step three or
  more cycles earlier could fail the run while correct. Situation (b) has a
  window of about 50 cycles.
* The four-state simulation reads the synthesized netlist, because Icarus
  cannot read one construct of the configuration unit.

Release 1.3
===========

Release 1.3 brings two rules of the interface specification into the RTL: the
PH_INSERT count of a kick-out chain, and configuration answers under report
backpressure. It is laid out afresh from its RTL on the frozen outline with the
frozen flow, and signed off with ``signoff/lochan_fw.toml``.

PH_INSERT at the end of a chain
-------------------------------

A first step that writes the request key into a live home displaces a victim
and starts a kick-out chain, so the count waits for the chain's outcome. If
the request key comes back into the hand and is dropped at the sixteenth move,
only PH_FAIL counts (Insertion and refresh).

* A first step that writes the key and reads on (``plan_next_read_q``) does
  not count. The chain counts PH_INSERT when it ends: at a move into a row
  that is not live (``HAND_CLEAR``), at a stash placement, or at a drop at the
  bound (a PH_FAIL report taken or an expired entry discarded) unless the
  entry dropped is the request key.
* The request key is followed through the chain. Every move takes into the
  hand the entry at the row that it writes, and the port registers hold that
  way and row at the apply edge. The first move records the row of the
  request key. A later move that writes that row takes the request key into
  the hand, and a move that writes the request key from the hand records its
  new row.

Following the key needs eleven bits: one for "the request key is in the
hand", one for its way and nine for its row. They live in the low bits of
``stash_hit_remaining_q``, which holds the remaining time of a stash entry that
a refresh hits and is read only at the apply edge of a chain's first step. It
loads its stash value only at a first step. No register is added, because a
new one would add a sink to a gated clock leaf that is already at the kit's
fanout limit of eight.

The bench covers the rule with ``own_key_drop`` (the request and a resident
learned entry swap in one home row until the sixteenth move drops the
request's own key at a full stash) and ``other_key_drop`` (a path of five
learned entries and a twin, so that the request is written at move 11 and a
path entry is dropped after move 16). Their keys come from
``tests/cases/own_key_drop_keys.py`` and ``tests/cases/other_key_drop_keys.py``.
The sign-off command takes at most twelve runs, so the testbench accepts a
second program with ``+then=NAME``, which runs after both resets as a run of
its own. Five hand mutations of the new logic (the row compare of
``move_takes_own`` removed, the take never made, the end of a chain in a free
row never counted, the first move's place never recorded, the own-key test of
the drop removed) each fail one of ``other_key_drop``, ``own_key_drop`` and
``kickout``.

Configuration answers under report backpressure
-----------------------------------------------

The configuration unit keeps the answers of decoded frames in an order queue
of eight. The report queue grants an answer ahead of every event message, but
only while it has a free place (``cfg_msg_ready`` is the queue's not-full), so
an answer is never dropped. While more than three answers wait,
``config_space`` holds the tap, which leaves room for the five frames that can
still arrive. Event messages that find the queue full are dropped and counted
in REPORT_DROP. The stats clock stays on while an answer
waits, and the assertion ``a_answer_kept`` in the report unit checks that a
granted answer enters the queue. The bench run ``report_stall``
(``+test=backpressure +then=report_stall``) holds ``report_tready`` low while
eleven SET_POLICY frames arrive from port 10, checks that the tap stops, and
after the release reads every ACK in order and REPORT_DROP as 0.

ECO scripts for release 1.2
---------------------------

The PH_INSERT change alone was also made as a functional ECO on release 1.2's
final database, with the change's nets routed while every other wire was held.
Its scripts, patch and configuration stay in ``eco/`` (``eco/eco.mk``,
``eco/lochan_fw_eco.toml``, ``eco/held_route.py``) and run at commit
``ac708cd``, whose Makefile includes ``eco/eco.mk``. The RTL now holds the
patch, so make and CI no longer build them. The method and its figures are in
the run records of runs 19 and 20.
