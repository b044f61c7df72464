# Lochan-FW

Lochan-FW is the SOME/IP service-discovery pinhole firewall of a zonal Ethernet gateway. It taps every frame
that the switch core admits from ten 1 Gb/s zone ports on a 128-bit stream, returns one verdict per frame in
frame order, and opens pinholes for the flows that SOME/IP-SD subscribes set up. The block is one flat level,
`lochan_fw`, in IHP SG13G2 at 125 MHz, with 37,170 logic cells and ten SRAM macros (two-way cuckoo tables of
1,024 pinholes and 512 offers, and a 4 KB SD message buffer), six regional clock gates on a planned clock
trunk, and eight scan chains, on a die of 2,562 x 1,708 um.

![Routed block, run 18](runs/routed_run18.png)

The specification is [doc/interface.rst](doc/interface.rst) (ports and behaviour) and
[doc/plan.rst](doc/plan.rst) (architecture, floorplan, clocking). Integration notes are in
[doc/integration.rst](doc/integration.rst), the design review in [doc/design_review.rst](doc/design_review.rst)
and the run records in [runs/](runs/runs.rst), which hold the history.

## Status

**Signed off: run 18 ends in SIGNOFF PASS** (29 checks passed, the lock included; not applicable:
frozen, rebuilt, levels, faults, and record, which a recording run writes rather than compares), and
every own script passes on its database: the clock checks (insertion, skew, gate share, trunk
latency) and their damaged copies, the scan flush through all eight chains of the final netlist and
its broken copy, the four-state simulation and its copy with a reset removed, the gate enable report
and the hand-off reports with their bad inputs.

Run 18 is one `make signoff SIGNOFF_ARGS=--record` at 8 threads from a fresh clone of commit 17d6a2d
with an empty build folder and the locked limits beside it, with nothing resumed (make exit 0 after
4 h 25 min, runs/18_clean_checkout.rst). Against run 17 it changes the global-route stage only: hold
is repaired there to 0.14 ns, and to 0.30 ns into the scan chains' first registers, which covers the
loss from estimate to extraction that run 17 measured (runs/17_hold_gap.txt), and the second setup
repair may buffer again after the rebuffer chains are taken out. The global-routed database met
setup (+0.039 ns, TNS 0) and hold (+0.132 ns at the fast corner), and the detailed route's extraction
met both before any routed repair (+0.051 ns and +0.062 ns); the routed repair and ECO changed 72
cells (run 17: 116). The commits after 17d6a2d change records and documents, and no input of any
stage.

Closed:

- Specification, interface, design review table (DR-1 to DR-16 and R2-1 to R2-5), reference model.
- Full RTL at full size (ten SRAMs, 1,024 pinhole rows, 512 offer rows, 4 KB SD buffer, STASH_DEPTH 4),
  with the stash rule of the interface specification (Insertion and refresh, step 5) that the Murphi
  pipeline model showed missing: a live entry is kept when the stash holds an expired one, and an
  expired entry in hand is dropped without a report.
- Testbench: twelve runs pass on the RTL and on the synthesized and final netlists (run 18's sign-off);
  `stash_expiry` fails on the controller before the stash fix.
- Murphi models of the pinhole table on the stash rule of step 5, with two invariants that fail on the
  earlier rule (`make model`: both pass).
- Flow on the frozen outline: floorplan with 80 um strip gaps and read registers anchored at their
  SRAM pins, trunk plan version 6, layer values fitted to the extraction at global route, setup and
  hold margins at global route that cover the measured gap to the extraction (runs/18_estimate_gap.txt,
  runs/18_hold_gap.txt), three routed repair rounds (67, 5 and 0 cells changed in run 18), the routed
  ECO (no cell changed), GDS, views and hand-off (`make handoff`).
- Run 18's sign-off: setup, hold, recovery, removal, output and pulse-width checks in both modes at
  every corner, electrical, clocks and port skew, grid, IR drop, routing, antennas, DRC (0 markers),
  LVS, parasitics, crossings, equivalence, structure, power, gate-level simulation, coverage, mutants,
  size and the goals (die area and aspect). DRC took 3,278 s.

Open:

- The stash compares lose up to 0.521 ns from the global-route estimate to the extraction (run 18,
  runs/18_estimate_gap.txt) against their margin of 0.55 ns there: 0.03 ns to spare.
- On the flow's extraction setup fell from +0.051 ns to -0.016 ns over the first two routed repair rounds, whose
  changes were mostly trunk pads, before the third round's pin swaps brought it to +0.046 ns, on
  `u_timebase.now_q` into `u_offer.hand_q`; that path was not traced further. Sign-off read it at
  +0.222 ns, the design's worst.
- The global-route stage took 5,478 s in run 18 against 2,522 s in run 17, and the whole
  `make signoff` 4 h 25 min; its log does not time the steps, so the cost of each repair is not known.
- Mutants: three of 30 and four of 20 in control logic survive, each with its reason in doc/plan.rst
  (Test). Two change only idle power (the SD buffer enable stuck at 1, the parse gate forced open).
  They show at no port, the sign-off bench may not reach inside the design, and the mutation check
  reads the RTL without its assertions, so no bench check can catch them.
- The design is 37,170 logic cells against the plan's estimate of about 31,000 at the smallest stash
  depth.
- When a request's own key is dropped at the chain bound, the controller counts PH_INSERT as well as
  PH_FAIL, where the specification counts PH_FAIL only. The bench case `own_key_drop`, run by hand
  (`tb/run_bench.sh own_key_drop`) and not among the sign-off runs, provokes it and fails on
  PH_INSERT read as 1. The RTL is not changed in releases 1.0 to 1.2.
- The integration notes' tables still show run 17; run 18's figures are in its run record.

## Targets

Each figure is the latest measured one, with its run. Run 18 was made from commit 17d6a2d, and the
bench, coverage and mutant figures are from its sign-off as well.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Clock | `clk_core` 8.0 ns (125 MHz), `clk_tb` 40.0 ns, `clk_scan` 40.0 ns | met in both modes | run 18, sign-off |
| Setup, func (slow / typ / fast) | no violation | +0.222 / +1.586 / +2.216 ns, TNS 0 | run 18, sign-off |
| Hold, func (slow / typ / fast) | no violation | +0.326 / +0.199 / +0.109 ns | run 18, sign-off |
| Setup, shift (slow / typ / fast) | no violation | +18.343 / +18.892 / +19.217 ns | run 18, sign-off |
| Hold, shift (slow / typ / fast) | no violation | +0.325 / +0.199 / +0.109 ns | run 18, sign-off |
| Timing at global route | setup and hold met with a margin that covers the gap to the extraction | setup +0.039 ns (TNS 0), hold +0.132 ns; extraction before routed repair +0.051 / +0.062 ns | run 18, `7_grt_timing.txt`, `make estimate-gap`, `make hold-gap` |
| Clock uncertainty | setup 0.24 ns, hold 50 ps | set in both modes | run 18, sign-off `clocks` |
| Slew, load and fanout, SRAM pins included | no miss | none; worst SRAM input 0.528 ns against 0.595, worst SRAM output 11.8 fF against 64 | run 18, sign-off |
| `clk_core` insertion delay, SRAM pins included | at most 3.0 ns | 2.692 ns (planned 2.70) | run 18, `flow/clock_insertion.tcl` |
| `clk_core` register skew | at most 0.6 ns | 0.300 ns (0.983 ns with the SRAM pins, planned early) | run 18, `flow/clock_skew.tcl` |
| Flops behind the regional gates | 75% or more, 4 to 8 gates | 91.8% of 8,083, 6 gates | run 18, `flow/clock_gate_share.tcl` |
| Routed gate latency against the trunk plan (version 6) | within 150 ps | lookup -60, parse -41, insert -37, sd -79, offer -81, stats -44 ps | run 18, `flow/clock_trunk.tcl` |
| Gate enable setup slack against the gate's own clock | no violation | +3.09 (sd) to +4.51 ns (offer) | run 18, `make gate-enables` on sign-off's extraction |
| Outline | 3:2, die area 4,370,000 to 4,381,000 um2, aspect 1.49 to 1.51 | 2,562 x 1,708 um, 4,375,896 um2, aspect 1.50 | run 18, sign-off `goals` |
| Utilization | 52% at RTL freeze | 52.8% (sign-off: cells and macros over the core) | run 18, sign-off |
| Layers | Metal1 to Metal5 signals, TopMetal1 grid, no TopMetal2 | as planned | run 18, sign-off `routing`; `flow/check.tcl` in CI |
| Static IR drop | at most 3% per rail | VDD 1.11 mV (0.09%), VSS 1.49 mV (0.12%), fed at 264 points a rail | run 18, sign-off |
| DRC, LVS, antennas | clean | clean | run 18, sign-off |
| Lookup rate | 31.25 per us or more | 31.25 | bench `workload`, run 18 sign-off |
| Verdict latency | 14 cycles or less | 12 cycles | bench `workload`, run 18 sign-off |
| Size | about 31,000 cells (ceiling 62,000) | 37,170 logic cells, 8,102 flops, STASH_DEPTH 4 | run 18, synthesis |
| Power at the workload | none set | 69.09 mW (clock 24.86, macros 18.69) | run 18, sign-off |
| Coverage, mutants | sign-off's bars | lines 99.3%, branches 98.4%; mutants 27 of 30, 16 of 20 in control logic | run 18, sign-off (mutants 90% and 80%) |

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the reference model's self-test, the flow through placement and scan stitching with its checks (constraints that match
nothing, unconstrained endpoints, macro legality, supply connections, and the floorplan and scan check
`flow/check.tcl`, which must also fail on a damaged copy in each of outline, channels, strip gaps and macro
orientation), the sign-off command on the lock, the design, the bench, coverage and mutants, and the sign-off
command's early check on the placed database.

Other targets:

| Target | What it does |
|---|---|
| `make place` | synthesis, scan replacement, floorplan, power grid and placement (checkpoints in `build/lochan_fw/`) |
| `make stitch cts grt route repair eco final gds views` | the later stages, each from the checkpoint before |
| `make signoff` | everything from a clean checkout to GDS and the views, then the full sign-off run, the own clock checks, the scan flush, the four-state simulation, the gate enable report and the hand-off |
| `make handoff` | the hand-off views into `build/lochan_fw/handoff/` (GDS, LEF, Liberty and SPEF per corner, netlist, SDC, trunk table, port and pin reports); `make handoff-bad` shows each report script failing on a bad input |
| `make estimate-gap` | the ten worst paths of the extraction timed again on the global-route estimate |
| `make hold-gap` | every endpoint within 0.40 ns of hold at the fast corner on the extraction and on the global-route estimate, with the loss by endpoint class |
| `make layer-rc-fit` | the layer values of `flow/layer_rc.tcl`, fitted to the extraction of a routed database |
| `make model` | the Murphi models of the pinhole table (needs the Debian package `rumur`; not in CI) |
| `tb/run_bench.sh [RUN...]` | the testbench runs on the RTL with Verilator; `own_key_drop` is a case outside the default list that fails on the known PH_INSERT deviation |
| `tests/scan/scan_shift.sh` | the scan shift simulation through all eight chains of the stitched netlist |
| `tests/xcheck/xcheck.sh` | the four-state simulation in Icarus (no control output unknown after reset) |

## Tools

The project needs the installed `signoff` command, which is its sign-off: only `SIGNOFF PASS` from it is
signed off. It also needs OpenROAD, Yosys (with `read_slang`), Verilator 5, Icarus Verilog, KLayout, Python 3
with NumPy, `jq` and `bc`, and the IHP SG13G2 kit with its SRAMs in `$PDK_ROOT`. `rumur` is needed only for
`make model`.

## Release

Release 1.2 is commit 9b68142, tagged `v1.2`. Releases 1.1 (commit 3b486fa, tag `v1.1`, the build of
run 17) and 1.0 (commit a428d22, tag `v1.0`, the build of run 16) stay as they were.

- Its build is that of run 18: one `make signoff SIGNOFF_ARGS=--record` from a clean checkout of
  commit 17d6a2d, SIGNOFF PASS with every own script passing. Commit 9b68142 adds only run 18's
  records (runs/signoff.csv, worst paths, estimate and hold gaps) and changes no input of any stage,
  so make rebuilds nothing for it.
- The sign-off command's release run, `signoff run signoff/lochan_fw.toml --release`, on 9b68142 in
  run 18's clone and build, ended in `SIGNOFF PASS lochan_fw: 30 passed; not applicable: frozen,
  rebuilt, levels, faults` in 843 s, with the lock judged, the record compared (19 of 19 items) and
  the pending list empty. Its DRC left out the kit's extra rules, which the release bars skip above
  10,000 cells; run 18's sign-off had run them clean (3,278 s).
- Against release 1.1 the RTL and the synthesized netlist are the same; the layout differs by the
  global-route changes of run 18 (hold margins of 0.14 and 0.30 ns, a second setup repair that may
  buffer). The integration notes' tables still give run 17's figures; run 18's are in its record.
- The open items above stay open in release 1.2. The hand-off views are built by `make handoff` into
  `build/lochan_fw/handoff/` and are not committed.
