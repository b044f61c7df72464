# Lochan-FW

Lochan-FW is the SOME/IP service-discovery pinhole firewall of a zonal Ethernet gateway. It taps every frame
that the switch core admits from ten 1 Gb/s zone ports on a 128-bit stream, returns one verdict per frame in
frame order, and opens pinholes for the flows that SOME/IP-SD subscribes set up. The block is one flat level,
`lochan_fw`, in IHP SG13G2 at 125 MHz, with about 37,000 logic cells and ten SRAM macros (two-way cuckoo
tables of 1,024 pinholes and 512 offers, and a 4 KB SD message buffer), six regional clock gates on a planned
clock trunk, and eight scan chains.

![Placed block, run 5](runs/layout.png)

The specification is [doc/interface.rst](doc/interface.rst) (ports and behaviour) and
[doc/plan.rst](doc/plan.rst) (architecture, floorplan, clocking). Integration notes are in
[doc/integration.rst](doc/integration.rst), the design review in [doc/design_review.rst](doc/design_review.rst)
and the run records in [runs/](runs/runs.rst).

## Status

The bench, coverage and mutant figures below come from the commit that carries this README. The flow
figures of run 5 come from the RTL of commit e876ebb, which is the frozen RTL; run 4 and earlier used older
RTL. Each row names its run, and [runs/](runs/runs.rst) has the records.

**Not signed off.** The RTL, the testbench, the flow through global routing and the clock trunk are in place;
detailed routing, the GDS and a full sign-off run on a routed database are not done yet. The RTL is frozen
as it stands in commit e876ebb (see doc/plan.rst, Outline at RTL freeze).

Closed:

- Specification, interface, design review table (DR-1 to DR-16 and R2-1 to R2-5), reference model, Murphi models
  of the pinhole table.
- Full RTL at full size (ten SRAMs, 1,024 pinhole rows, 512 offer rows, 4 KB SD buffer, STASH_DEPTH 4).
- Testbench: eleven runs pass on the RTL; coverage and mutants pass (26 of 30 and 16 of 20 caught).
- Flow through synthesis, scan replacement, floorplan, power grid, placement and scan stitching (eight chains,
  one lockup latch), with the floorplan and scan check; the sign-off command's early check passes on the
  stitched placement.
- Scan shift simulation through all eight chains and the four-state simulation pass on the stitched and the
  synthesized netlists, and each fails on a damaged copy.
- Clock trunk by script from the trunk plan, regional trees, timing repair after the tree, and a global route
  with no overflow.

Open:

- Setup at global route is -0.171 ns (run 5), a configuration decode from the parser into the TTL clamp
  register; detailed routing was started from that database but its result is not recorded here.
- Detailed routing, antenna repair, fill, GDS, hand-off views, IR analysis, and the full sign-off run on a
  routed database (DRC, LVS, extracted timing, power, drop, gate simulation of the final netlist).
- The clock figures are estimates on placement parasitics; the own clock scripts have not run on a routed
  database.
- The design is 37,279 logic cells against the planned 31,000 at the smallest stash depth (runs 2 and 3).
- Items listed in signoff/pending, among them the locked planned size of 62,000 cells, which is twice the
  requirements' estimate of 31,000 (row `limits-cells`).

## Targets and results

| Target | Goal | Measured | From |
|---|---|---|---|
| Lookups per microsecond | at least 31.25 | 31.25 | bench `workload` |
| Verdict latency | at most 14 cycles | 12 cycles | bench `workload` |
| Size | about 31,000 cells | 37,209 logic cells (8,101 flops), STASH_DEPTH 4 | run 5 |
| Placed setup, slow corner, ideal clocks | WNS no worse than -0.4 ns | +0.066 ns, TNS 0 | run 5 |
| Setup after the tree (slow) / hold (fast) | 0 ns | +0.071 / +0.080 ns, placement parasitics | run 5 |
| Setup at global route (slow) | 0 ns | -0.171 ns, TNS -0.389 ns (open) | run 5 |
| Hold at global route (fast) | 0 ns | +0.032 ns | run 5 |
| Global route overflow | 0 | 0 | run 5 |
| clk_core insertion delay | at most 3.0 ns | 2.566 ns latest register, placement parasitics | run 5 |
| clk_core skew over registers | at most 0.6 ns | 0.383 ns, placement parasitics | run 5 |
| Flops behind the regional gates | at least 75%, 4 to 8 gates | 91.8%, 6 gates | run 5 |
| Gate latency against the trunk plan | within 150 ps | within 51 ps, placement parasitics | run 5 |
| Outline | 3:2, 52% at RTL freeze | 2,562 x 1,708 um derived; trial outline 2,400 x 1,600 um at 59.4% | run 4, doc/plan.rst |
| Layers | Metal1 to Metal5 signals, TopMetal1 grid | held by flow/check.tcl at placement | CI |
| Static IR drop | at most 3% per rail | not run | |
| DRC, LVS | no marker | not run (no GDS yet) | |
| Sign-off | SIGNOFF PASS | not run on a routed database | |

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the reference model's self-test, the flow through placement and scan stitching with its checks (constraints that match
nothing, unconstrained endpoints, macro legality, supply connections, and the floorplan and scan check
`flow/check.tcl`, which must also fail on a damaged copy), the sign-off command on the lock, the design, the
bench, coverage and mutants, and the sign-off command's early check on the placed database.

Other targets:

| Target | What it does |
|---|---|
| `make place` | synthesis, scan replacement, floorplan, power grid and placement (checkpoints in `build/lochan_fw/`) |
| `make stitch cts grt route final gds views` | the later stages, each from the checkpoint before |
| `make signoff` | everything from a clean checkout to GDS and the hand-off views, then the full sign-off run and the own clock checks |
| `make model` | the Murphi models of the pinhole table (needs the Debian package `rumur`; not in CI) |
| `tb/run_bench.sh [RUN...]` | the testbench runs on the RTL with Verilator |
| `tests/scan/scan_shift.sh` | the scan shift simulation through all eight chains of the stitched netlist |
| `tests/xcheck/xcheck.sh` | the four-state simulation in Icarus (no control output unknown after reset) |

## Tools

The project needs the installed `signoff` command, which is its sign-off: only `SIGNOFF PASS` from it is
signed off. It also needs OpenROAD, Yosys (with `read_slang`), Verilator 5, Icarus Verilog, KLayout, Python 3,
`jq` and `bc`, and the IHP SG13G2 kit with its SRAMs in `$PDK_ROOT`. `rumur` is needed only for `make model`.
