Design review
=============

The plan was reviewed in one round by three reviewers, who had only the requirements and the plan. Each
looked for one kind of failure across the whole design: ordinary operation; limits, errors and mode changes;
and the budgets. Each finding below came with a concrete failing case, and the plan was fixed. A second
reading of the plan against the same two documents raised five more cases (R2-1 to R2-5), which were folded
into the specification in the same way. The last column names the test or run that exercises the finding,
and says so where it exercises only part of it. Runs are testbench runs (``+test=NAME``) unless marked
otherwise, and their results are in the README and in ``runs/``.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - DR-1
     - A ready input captured only in a flop lets an output register show the same beat twice, so a verdict
       or report word is repeated and every later verdict shifts by one frame.
     - serious
     - Every output comes from a flop, and each ready input drives the load enable of its own output stage,
       which is the only logic allowed behind an input.
     - ``backpressure`` (random ``verdict_ready`` and ``report_tready``, each verdict and word checked once and
       in order)
   * - DR-2
     - A server offers one service over UDP and TCP. With one endpoint per offer row a UDP subscriber gets a
       pinhole to the TCP port.
     - serious
     - The offer table is keyed by service, instance, VLAN and protocol, so two transports take two rows.
     - ``sd_learning`` (dual-transport offer, one UDP and one TCP subscriber, both permitted)
   * - DR-3
     - Two eventgroups of one client share a pinhole. The shorter TTL or a stop-subscribe would close it
       early.
     - serious
     - A refresh only moves an expiry later, and a stop-subscribe leaves the pinhole to age out.
     - ``sd_learning`` (two eventgroups, one stopped, flow permitted until the longer TTL)
   * - DR-4
     - A TCP client connects before it subscribes, and its SYN meets no pinhole.
     - serious
     - None in the function, which defines pinholes only from subscribes. Stated as a limitation in the
       interface specification and the integration notes.
     - ``sd_learning`` (set-up before the subscribe gets the default policy, the flow is permitted after it)
   * - DR-5
     - The aging scan reads an expired row, the controller writes a new pinhole into it, and the queued clear
       then erases the new pinhole without a report.
     - serious
     - The controller cancels a pending clear when it writes that row first. R2-1 extends the rule to the scan
       pipeline itself.
     - ``aging`` (inserts into rows being scanned), RTL assertion that no clear hits a row written since its
       read, Murphi model of the pinhole table
   * - DR-6
     - The seconds count steps back or forward, and the modular compare keeps expired pinholes open for hours
       or clears live ones.
     - serious
     - "now" is owned by clk_core and advances only on a +1 change of the count. Any other change is a time
       step, counted and reported, that advances nothing.
     - ``aging`` (backward and forward steps, step counter, no expiry extended or cut)
   * - DR-7
     - ``rst_core_n`` alone in mid-frame. With no start marker on the tap the block would parse a later beat as a
       first beat and shift every verdict.
     - serious
     - The integration notes require ``rst_core_n`` to reset the switch core's tap and verdict logic and the CPU
       port's report receiver as well. The specification states what happens to frames cut by the reset.
     - ``reset_core`` (reset in mid-traffic, switch-side model reset with it, transfer in the first cycle after
       release)
   * - DR-8
     - In shift mode a 0 shifted into the reset synchronizer would reset every clk_core flop and clear the
       chains.
     - serious
     - Each reset synchronizer wrapper takes its internal reset from the pin while ``scan_en`` is high.
     - Scan shift simulation through every chain with a 0011 prefix, on the stitched and on the final netlist
   * - DR-9
     - clk_tb stops or the count freezes. "now" stays put and a pinhole stays open for ever.
     - serious
     - A clk_core prescaler declares time lost after two seconds without an advance, counts and reports it, and
       advances "now" until the count moves again.
     - ``time_lost`` (clk_tb stopped, small divisor, expiry and report checked)
   * - DR-10
     - A 170 um pinhole channel cannot hold the row, stash and in-flight registers and the compares at stash
       depth 8.
     - serious
     - The pinhole channel is about 320 um, and the channel heights are derived again from the first
       synthesis.
     - Placement with the per-channel density of the floorplan report, and a global route without overflow,
       at stash depth 4 (runs 4 and 5). Depth 8 was only placed (run 1).
   * - DR-11
     - Two macros side by side in a 1,579 um column leave half a halo between them and no room for trunk
       buffers.
     - minor
     - SRAM column about 1,590 um, logic column about 730 um, trunk buffers along the logic column's east edge.
     - Floorplan check in CI (halos and keep-outs)
   * - DR-12
     - Report pins over the SD buffer sit above macro blockage on Metal1 to Metal4.
     - minor
     - Report pins only over the logic column.
     - Floorplan check in CI (pin sides and ranges)
   * - DR-13
     - A full stash at the kick-out bound with a static pinhole in hand could only drop the static entry.
     - minor
     - A static row is never a kick-out victim. A failure drops the entry in hand and reports it with its key.
     - ``kickout`` (high fill with static entries, failure report, every static entry still hits)
   * - DR-14
     - Stash entries are never aged, so an expired one permits its flow again after a wrap.
     - minor
     - Each stash entry is compared with "now" and dropped when expired.
     - ``aging`` (a stashed pinhole expires)
   * - DR-15
     - A TTL of 2 s arriving late in a second dies about 1 s later.
     - minor
     - Expiry is now + min(TTL, clamp) + 1, with the clamp at most 32766 s.
     - ``aging`` and the reference model (TTL 1 and TTL at the clamp)
   * - DR-16
     - After ``rst_tb_n`` the flag can reach the core before the new count has passed the filter, and the
       filter's reset value would be taken as the time.
     - minor
     - The first stable count after the flag rises is the reference and advances nothing.
     - ``reset_tb`` (time-base reset alone in mid-traffic, count change in the first cycle after release)
   * - R2-1
     - The scan reads an expired row, the controller writes a static pinhole into that row one edge later,
       before the compare has raised a pending clear. There is then no pending clear to cancel, and the clear
       that follows erases the static pinhole.
     - serious
     - The scan keeps the row address from its read edge. Its result, and any pending clear of that row, are
       discarded if the controller writes the row at any edge after the read. Both tables.
     - ``aging`` (inserts into rows between their scan read and their clear, both tables), RTL assertion,
       Murphi pipeline model with the rule. The failing run without the rule is described in the plan, and the
       model has no switch to repeat it.
   * - R2-2
     - Two fixed 2 KB message slots lose the third message of any back-to-back burst, such as ten subscribes
       that follow one multicast offer.
     - serious
     - The SD buffer is one circular buffer of 256 rows with a queue of 16 messages (start row, length, VLAN,
       tag).
     - ``sd_burst`` (ten subscribes from ten zone ports back to back, all learned)
   * - R2-3
     - Frames without a lookup had no defined verdict. Read as "default policy", SD offers are dropped under
       default deny and nothing is ever learned.
     - serious
     - A class table gives the permit and reason for every class. SD and ARP are always permitted,
       configuration and truncated frames always denied, the rest follow the default policy.
     - ``frames`` (every class, tagged and untagged), ``sd_learning`` under default deny
   * - R2-4
     - An entry in hand whose two homes are both static was dropped although the stash was empty, so about 4%
       of subscribes fail with 100 static rows per way.
     - serious
     - Such an entry goes into the stash, as at the chain bound, and is dropped only when the stash is full.
     - ``kickout`` (keys built from the model's hash with both homes static)
   * - R2-5
     - The plan both held "now" and advanced it during a long time-base reset.
     - serious
     - The lost-time rule also applies while the tb-running flag is low. "now" holds for two prescaler seconds
       and then advances once per prescaler second.
     - ``reset_tb`` (time-base reset longer than two prescaler seconds)

The same review found no failing case in the verdict latency (worst E12 against 14), the lookup snapshot of
stash and entry in flight, the gate enables, the SRAM read path, the 109-bit compare, the port budgets, the SRAM
input hold, the insertion delay, the gate share, the IR drop, the Gray crossing and the SD buffer drop counts.
Those were plan figures. The measured figures are in ``runs/`` and the README, each with the run that gave it.
