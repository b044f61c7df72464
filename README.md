# Lochan-FW

Lochan-FW is the SOME/IP service-discovery pinhole firewall of a zonal Ethernet gateway. It taps every frame
that the switch core admits from ten 1 Gb/s zone ports on a 128-bit stream, returns one verdict per frame in
frame order, and opens pinholes for the flows that SOME/IP-SD subscribes set up. The block is one flat level,
`lochan_fw`, in IHP SG13G2 at 125 MHz, with ten SRAM macros (two-way cuckoo tables of 1,024 pinholes and 512
offers, and a 4 KB SD message buffer), six regional clock gates on a planned clock trunk, and eight scan chains,
on a die of 2,562 x 1,708 um. Release 1.2 is signed off. Release 1.3 (the PH_INSERT rule and configuration
answers that are never dropped) is laid out afresh from its RTL.

![Routed block, release 1.2, run 18](runs/routed_run18.png)

The specification is [doc/interface.rst](doc/interface.rst) (ports and behaviour) and
[doc/plan.rst](doc/plan.rst) (architecture, floorplan, clocking). Integration notes are in
[doc/integration.rst](doc/integration.rst), the design review in [doc/design_review.rst](doc/design_review.rst)
and the run records in [runs/](runs/runs.rst), which hold the history.

## Status

**Release 1.2 is signed off** (run 18, SIGNOFF PASS, and its release run; run 19 rebuilt it exactly).

**Release 1.3 is not yet signed off.** Its RTL (commit d828525) brings two rules of the interface
specification into the design:

- PH_INSERT counts when a kick-out chain ends, and not when the entry dropped at the chain's bound is the
  request's own key. Releases 1.0 to 1.2 count it beside PH_FAIL there.
- A configuration answer is never dropped. It waits in the configuration unit while the report queue is
  full, and the tap stops while more than three answers wait. Releases 1.0 to 1.2 drop answers beyond the
  queue under report backpressure and count them in REPORT_DROP.

Release 1.3 is a new layout from that RTL on the frozen outline, not an ECO. The ECO that applied the
PH_INSERT rule alone to release 1.2's database (held route, run 20: `SIGNOFF PASS lochan_fw-eco`) stays in
`eco/` and runs at commit ac708cd; make and CI no longer build it. Run 21, the first layout of release 1.3,
stopped at global route on a dont_touch port buffer (runs/21_global_route_port_buffer.rst). Run 22, one
`make signoff SIGNOFF_ARGS=--record` from a clean checkout of commit 736cf80, is the run that is to sign it off.

Closed:

- Specification, interface, design review table (DR-1 to DR-16 and R2-1 to R2-5), reference model.
- Full RTL at full size (ten SRAMs, 1,024 pinhole rows, 512 offer rows, 4 KB SD buffer, STASH_DEPTH 4).
- Testbench: twelve sign-off runs, three of them with a second program (`kickout` then `other_key_drop`,
  `backpressure` then `report_stall`, `stash_expiry` then `own_key_drop`), pass on release 1.3's RTL
  (`signoff run --only lock,design,bench,mutants,coverage` in CI on d828525 and later). `report_stall` fails
  on release 1.2's report unit (ACKs 8 to 11 never leave, and the tap is never held).
- Coverage and mutants on release 1.3's RTL in CI: lines 99.3%, branches 98.4%, mutants 27 of 30 and 16 of
  20 in control logic.
- Murphi models of the pinhole table (`make model`: both pass). They leave the event counters out.
- The flow through placement and stitching with its checks (CI).

Open:

- Release 1.3's layout and sign-off (run 22), the release run and the v1.3 tag.
- The stash compares lost up to 0.521 ns from the global-route estimate to the extraction in run 18
  (runs/18_estimate_gap.txt) against their margin of 0.55 ns there: 0.03 ns to spare.
- Run 18's repair rounds dipped to -0.016 ns setup on the flow's extraction before the third round; that path
  was not traced further.
- Mutants: three of 30 and four of 20 in control logic survive, each with its reason in doc/plan.rst (Test).
- The design is about 37,000 logic cells against the plan's estimate of about 31,000 at the smallest stash
  depth.
- In releases 1.0 to 1.2 the PH_INSERT and report-drop deviations stand.

## Targets

Each figure is release 1.2's, signed off in run 18 (commit 17d6a2d), whose bench, coverage and mutant
figures are from its sign-off as well. Run 19's rebuild of release 1.2 gave the same figures. Release 1.3's
figures come from run 22 once it has ended.

| Target | Limit | Measured, release 1.2 | Run, commit |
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
| `make signoff` | everything from a clean checkout to the GDS and views, then the sign-off configuration (`SIGNOFF_ARGS=--record` renews runs/signoff.csv, `--release` applies the release bars), the own clock checks and their damaged inputs, the scan flush, the four-state simulation, the gate enable report and the hand-off |
| `make handoff` | the hand-off views into `build/lochan_fw/handoff/` (GDS, LEF, Liberty and SPEF per corner, netlist, SDC, trunk table, port and pin reports); `make handoff-bad` shows each report script failing on a bad input |
| `make estimate-gap` | the ten worst paths of the extraction timed again on the global-route estimate |
| `make hold-gap` | every endpoint within 0.40 ns of hold at the fast corner on the extraction and on the global-route estimate, with the loss by endpoint class |
| `make layer-rc-fit` | the layer values of `flow/layer_rc.tcl`, fitted to the extraction of a routed database |
| `make model` | the Murphi models of the pinhole table (needs the Debian package `rumur`; not in CI) |
| `tb/run_bench.sh [RUN...]` | the testbench runs on the RTL with Verilator, each second program as a run of its own |
| `tests/scan/scan_shift.sh` | the scan shift simulation through all eight chains of the stitched netlist |
| `tests/xcheck/xcheck.sh` | the four-state simulation in Icarus (no control output unknown after reset) |

## Tools

The project needs the installed `signoff` command, which is its sign-off: only `SIGNOFF PASS` from it is
signed off. It also needs OpenROAD, Yosys (with `read_slang`), Verilator 5, Icarus Verilog, KLayout, Python 3
with NumPy, `jq` and `bc`, and the IHP SG13G2 kit with its SRAMs in `$PDK_ROOT`. `rumur` is needed only for
`make model`.

## Release

Release 1.2 is commit 9b68142, tagged `v1.2`, the build of run 18. Releases 1.1 (commit 3b486fa, tag
`v1.1`, the build of run 17) and 1.0 (commit a428d22, tag `v1.0`, the build of run 16) stay as they were.

- Run 18 was one `make signoff SIGNOFF_ARGS=--record` from a clean checkout of commit 17d6a2d, SIGNOFF
  PASS with every own script passing, and the release run `signoff run signoff/lochan_fw.toml --release`
  on 9b68142 ended in SIGNOFF PASS (30 passed, record 19 of 19, pending empty).
- Run 19 rebuilt release 1.2 from commit dbcc179, whose stage inputs are those of 17d6a2d, and its sign-off
  compared equal to run 18's record.
- The hand-off views of release 1.2 were built into `build/lochan_fw/handoff/` and are not committed.

No commit is tagged for release 1.3 yet. It needs run 22's SIGNOFF PASS with every own script passing, the
recorded figures committed, and the release run on that commit.
