# Lochan-FW

Lochan-FW is the SOME/IP service-discovery pinhole firewall of a zonal Ethernet gateway. It taps every frame
that the switch core admits from ten 1 Gb/s zone ports on a 128-bit stream, returns one verdict per frame in
frame order, and opens pinholes for the flows that SOME/IP-SD subscribes set up. The block is one flat level,
`lochan_fw`, in IHP SG13G2 at 125 MHz, with about 37,000 logic cells and ten SRAM macros (two-way cuckoo
tables of 1,024 pinholes and 512 offers, and a 4 KB SD message buffer), six regional clock gates on a planned
clock trunk, and eight scan chains.

![Routed block, run 6](runs/routed_run6.png)

The specification is [doc/interface.rst](doc/interface.rst) (ports and behaviour) and
[doc/plan.rst](doc/plan.rst) (architecture, floorplan, clocking). Integration notes are in
[doc/integration.rst](doc/integration.rst), the design review in [doc/design_review.rst](doc/design_review.rst)
and the run records in [runs/](runs/runs.rst).

## Status

The bench, coverage and mutant figures below come from the commit that carries this README. The flow
figures of runs 5 and 6 come from the RTL of commit e876ebb, which is the frozen RTL, and the flow scripts of
the commit that carries this README; run 4 and earlier used older RTL. Each row names its run, and [runs/](runs/runs.rst) has the records.

**Not signed off.** The first whole sign-off run on the routed database (run 6) fails on setup and hold
slack, on slew, load and fanout, and on port skew in shift mode; every such item stands in
signoff/pending with its figure. The RTL is frozen as it stands in commit e876ebb (see doc/plan.rst,
Outline at RTL freeze).

Closed:

- Specification, interface, design review table (DR-1 to DR-16 and R2-1 to R2-5), reference model, Murphi models
  of the pinhole table.
- Full RTL at full size (ten SRAMs, 1,024 pinhole rows, 512 offer rows, 4 KB SD buffer, STASH_DEPTH 4).
- Testbench: eleven runs pass on the RTL and on the synthesized and final netlists; coverage and mutants pass
  (26 of 30 and 16 of 20 caught).
- Flow through synthesis, scan replacement, floorplan, power grid, placement, scan stitching (eight chains, one
  lockup latch), clock trunk and trees, global route and detailed route, GDS.
- In the sign-off run on the routed database: equivalence with the synthesized netlist and with the RTL,
  structure, crossings, placement, macros, grid, routing (no marker, open or short), antennas, DRC (main and
  extra rules), LVS, power and static IR drop (0.11% per rail, fed only where the chip's TopMetal2 straps cross).
- Scan shift simulation through all eight chains passes on the routed netlist, and the four-state simulation
  on the synthesized netlist; each fails on a damaged copy.

Open:

- Setup -0.895 ns in func at the slow corner, hold -0.057 ns in func at the fast corner, and hold -1.559 ns in
  shift on the time-base crossing (run 6). A repair stage on extracted wires is the next flow stage.
- 27 slew, 39 capacitance and 2 fanout misses (run 6), and port skew 2.10 ns in shift mode on the tb_seconds
  port registers against 1.2 ns.
- On the routed database the own clock scripts find insertion delay 3.190 ns (limit 3.0), register skew
  0.864 ns (limit 0.6), and three gates 157 to 234 ps late against the trunk plan (tolerance 150 ps); the gate
  share passes at 91.8%.
- Hand-off views (LEF, Liberty per corner, SPEF) were not built from the run 6 database, runs/signoff.csv
  is not recorded, and `make signoff` has not yet been run from a clean checkout.
- The design is 37,209 logic cells against the planned 31,000 at the smallest stash depth (runs 2, 3 and 5).
- The locked planned size of 62,000 cells is twice the requirements' estimate of 31,000 (signoff/pending,
  row `limits-cells`).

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
| clk_core insertion delay | at most 3.0 ns | 3.190 ns routed (open); 2.566 ns on placement parasitics | run 6, run 5 |
| clk_core skew over registers | at most 0.6 ns | 0.864 ns routed (open), 1.168 ns with the SRAM pins; 0.383 ns on placement parasitics | run 6, run 5 |
| Flops behind the regional gates | at least 75%, 4 to 8 gates | 91.8% of 8,082, 6 gates | run 6 |
| Gate latency against the trunk plan | within 150 ps | lookup +68, insert +135, stats +128 ps; parse +160, sd +157, offer +234 ps (open) | run 6 |
| Outline | 3:2, 52% at RTL freeze | 2,562 x 1,708 um derived; trial outline 2,400 x 1,600 um at 59.4% | run 4, doc/plan.rst |
| Layers | Metal1 to Metal5 signals, TopMetal1 grid | held by flow/check.tcl at placement | CI |
| Static IR drop | at most 3% per rail | VDD 0.11% (1.34 mV), VSS 0.11% (1.37 mV) | run 6 |
| LVS | clean | clean | run 6 |
| Router markers, opens, shorts | none | none | run 6 |
| Setup, routed (slow, func) / hold (fast, func) | 0 ns | -0.895 ns (TNS -21.0) / -0.057 ns | run 6 |
| DRC (main and extra rules, macros as black boxes) | no marker | none | run 6 |
| Sign-off | SIGNOFF PASS | not signed off (run 6) | |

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
