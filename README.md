# Lochan-FW

Lochan-FW is the SOME/IP service-discovery pinhole firewall of a zonal Ethernet gateway. It taps every frame
that the switch core admits from ten 1 Gb/s zone ports on a 128-bit stream, returns one verdict per frame in
frame order, and opens pinholes for the flows that SOME/IP-SD subscribes set up. The block is one flat level,
`lochan_fw`, in IHP SG13G2 at 125 MHz, with ten SRAM macros (two-way cuckoo tables of 1,024 pinholes and 512
offers, and a 4 KB SD message buffer), six regional clock gates on a planned clock trunk, and eight scan chains,
on a die of 2,562 x 1,708 um, with 37,440 logic cells. Release 1.3 (the PH_INSERT rule, and configuration
answers that are never dropped) is laid out afresh from its RTL and signed off.

![Routed block, release 1.3, run 22](runs/routed_run22.png)

The specification is [doc/interface.rst](doc/interface.rst) (ports and behaviour) and
[doc/plan.rst](doc/plan.rst) (architecture, floorplan, clocking). Integration notes are in
[doc/integration.rst](doc/integration.rst), the design review in [doc/design_review.rst](doc/design_review.rst)
and the run records in [runs/](runs/runs.rst), which hold the history.

## Status

**Release 1.3 is signed off.** Run 22 was one `make signoff SIGNOFF_ARGS=--record` from a clean checkout of
commit 736cf80 with an empty build folder: `SIGNOFF PASS lochan_fw: 29 passed; not applicable: frozen,
rebuilt, levels, faults, record`, and every own script passed (runs/22_release_1_3.rst). Its figures were
recorded in runs/signoff.csv at commit d3f41a0. The release run `signoff run signoff/lochan_fw.toml --release` on commit d3f41a0,
with that record and an empty pending list, gave `SIGNOFF PASS lochan_fw: 30 passed` (record 19 of 19), and
d3f41a0 is tagged `v1.3`.

Release 1.3's RTL (commit d828525) brings two rules of the interface specification into the design:

- PH_INSERT counts when a kick-out chain ends, and not when the entry dropped at the chain's bound is the
  request's own key. Releases 1.0 to 1.2 count it beside PH_FAIL there.
- A configuration answer is never dropped. It waits in the configuration unit while the report queue is
  full, and the tap stops while more than three answers wait. Releases 1.0 to 1.2 drop answers beyond the
  queue under report backpressure and count them in REPORT_DROP.

Release 1.3 is a new layout from that RTL on the frozen outline, not an ECO. The ECO that applied the
PH_INSERT rule alone to release 1.2's database (held route, run 20: `SIGNOFF PASS lochan_fw-eco`) stays in
`eco/` with its configuration `eco/lochan_fw_eco.toml`, and runs at commit ac708cd; make and CI do not build
it. Run 21, the first layout of release 1.3, stopped at global route on a dont_touch port buffer, which
commit 736cf80 mended (runs/21_global_route_port_buffer.rst).

Closed:

- Specification, interface, design review table (DR-1 to DR-16 and R2-1 to R2-5), reference model.
- Full RTL at full size (ten SRAMs, 1,024 pinhole rows, 512 offer rows, 4 KB SD buffer, STASH_DEPTH 4).
- Testbench: twelve sign-off runs, three of them with a second program (`kickout` then `other_key_drop`,
  `backpressure` then `report_stall`, `stash_expiry` then `own_key_drop`), pass on the RTL and on the
  synthesized and final netlists (run 22's sign-off). `report_stall` fails on release 1.2's report unit
  (ACKs 8 to 11 never leave, and the tap is never held), and `own_key_drop` on release 1.2's controller.
- Murphi models of the pinhole table (`make model`: both pass). They leave the event counters out.
- Flow on the frozen outline to GDS and views, the hand-off (`make handoff`), and sign-off in both modes.

Open:

- The clock tree has less margin than release 1.2's: insertion 2.842 ns against 3.0, register skew
  0.487 ns against 0.6, and the offer gate 124 ps late against a tolerance of 150 ps. No tree setting
  changed, and the cause in the new placement was not traced.
- The stash compares ended global route at +0.205 ns, against their repair target of 0.55 ns (the repair
  stopped with RSZ-0062). Three of them among run 22's ten worst paths lost 0.224 to 0.238 ns from the
  estimate to the extraction (runs/22_estimate_gap.txt), against up to 0.521 ns in run 18, and sign-off met
  setup at +0.290 ns; the margin at global route does not cover run 18's worst gap.
- Mutants: three of 30 and four of 20 in control logic survive, each with its reason in doc/plan.rst (Test).
- The design is 37,440 logic cells against the plan's estimate of about 31,000 at the smallest stash depth.
- In releases 1.0 to 1.2 the PH_INSERT and report-drop deviations stand.

## Targets

Each figure is release 1.3's, from run 22 (clean checkout of commit 736cf80): its sign-off run, its flow
reports and the own scripts that `make signoff` ran on its database. Release 1.2's figures (run 18, commit
17d6a2d) are beside them.

| Target | Limit | Measured, release 1.3 | Source in run 22 | Release 1.2, run 18 |
|---|---|---|---|---|
| Clock | `clk_core` 8.0 ns (125 MHz), `clk_tb` 40.0 ns, `clk_scan` 40.0 ns | met in both modes | sign-off | met |
| Setup, func (slow / typ / fast) | no violation | +0.290 / +1.618 / +2.231 ns, TNS 0 | sign-off | +0.222 / +1.586 / +2.216 ns |
| Hold, func (slow / typ / fast) | no violation | +0.372 / +0.211 / +0.114 ns | sign-off | +0.326 / +0.199 / +0.109 ns |
| Setup, shift (slow / typ / fast) | no violation | +18.299 / +18.863 / +19.196 ns | sign-off | +18.343 / +18.892 / +19.217 ns |
| Hold, shift (slow / typ / fast) | no violation | +0.372 / +0.211 / +0.114 ns | sign-off | +0.325 / +0.199 / +0.109 ns |
| Timing at global route | setup and hold met with a margin that covers the gap to the extraction | setup +0.021 ns (TNS 0), hold +0.128 ns, stash compares +0.205 ns; first extraction +0.044 / -0.007 ns, after the repair rounds +0.112 / +0.084 ns | `7_grt_timing.txt`, `8_1_repair_timing_*.txt` | +0.039 / +0.132 ns, stash compares +0.494 ns |
| Clock uncertainty | setup 0.24 ns, hold 50 ps | set in both modes | sign-off `clocks` | set |
| Slew, load and fanout, SRAM pins included | no miss | none; worst SRAM input 0.526 ns against 0.595, worst SRAM output 11.95 fF against 64 | sign-off | none |
| `clk_core` insertion delay, SRAM pins included | at most 3.0 ns | 2.842 ns | `flow/clock_insertion.tcl` | 2.692 ns |
| `clk_core` register skew | at most 0.6 ns | 0.487 ns (1.120 ns with the SRAM pins, planned early) | `flow/clock_skew.tcl` | 0.300 ns |
| Flops behind the regional gates | 75% or more, 4 to 8 gates | 91.8% of 8,083, 6 gates | `flow/clock_gate_share.tcl` | 91.8%, 6 gates |
| Routed gate latency against the trunk plan (version 6) | within 150 ps | lookup -71, parse -79, insert -56, sd +56, offer +124, stats -80 ps | `flow/clock_trunk.tcl` | -60, -41, -37, -79, -81, -44 ps |
| Gate enable setup slack against the gate's own clock | no violation | +3.76 (insert) to +4.74 ns (lookup) | `make gate-enables` on sign-off's extraction | +3.09 to +4.51 ns |
| Port register skew | sign-off's bars | `clk_core` 0.160 ns (func, slow), `clk_scan` 0.220 ns | sign-off `clocks` | |
| Outline | 3:2, die area 4,370,000 to 4,381,000 um2, aspect 1.49 to 1.51 | 2,562 x 1,708 um, 4,375,896 um2, aspect 1.50 | sign-off `goals` | the same |
| Utilization | 52% at RTL freeze | 52.7% (cells and macros over the core) | sign-off | 52.8% |
| Layers | Metal1 to Metal5 signals, TopMetal1 grid, no TopMetal2 | as planned | sign-off `routing`; `flow/check.tcl` in CI | as planned |
| Static IR drop | at most 3% per rail | VDD 1.13 mV (0.09%), VSS 1.54 mV (0.13%), fed at 264 points a rail | sign-off | 1.11 mV, 1.49 mV |
| DRC, LVS, antennas | clean | clean (DRC 2,579 s) | sign-off | clean |
| Lookup rate | 31.25 per us or more | 31.25 | bench `workload`, sign-off | 31.25 |
| Verdict latency | 14 cycles or less | 12 cycles | bench `workload`, sign-off | 12 cycles |
| Size | about 31,000 cells (ceiling 62,000) | 37,440 logic cells, 8,102 flops, STASH_DEPTH 4 | synthesis | 37,170 |
| Power at the workload | none set | 69.59 mW (clock 25.43, macros 18.69) | sign-off | 69.09 mW |
| Coverage, mutants | sign-off's bars | lines 99.3%, branches 98.4%; mutants 27 of 30, 16 of 20 in control logic | sign-off (90% and 80%) | the same |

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

Release 1.3 is commit d3f41a0, tagged `v1.3`: the build of run 22 (one `make signoff SIGNOFF_ARGS=--record`
from a clean checkout of 736cf80, whose stage inputs d3f41a0 keeps), with its record committed and the
release run on d3f41a0 passing (30 passed, record 19 of 19). Later commits change documents only.
Release 1.2 is commit 9b68142, tagged `v1.2`, the build of run 18 (one `make signoff` from a clean checkout
of 17d6a2d and the release run on 9b68142, both SIGNOFF PASS). Releases 1.1 (commit 3b486fa, tag `v1.1`,
run 17) and 1.0 (commit a428d22, tag `v1.0`, run 16) stay as they were. The hand-off views are built by
`make handoff` into `build/lochan_fw/handoff/` and are not committed.
