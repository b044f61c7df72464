# Lochan-FW

Lochan-FW is the SOME/IP service-discovery pinhole firewall of a zonal Ethernet gateway. It taps every frame
that the switch core admits from ten 1 Gb/s zone ports on a 128-bit stream, returns one verdict per frame in
frame order, and opens pinholes for the flows that SOME/IP-SD subscribes set up. The block is one flat level,
`lochan_fw`, in IHP SG13G2 at 125 MHz, with about 37,000 logic cells and ten SRAM macros (two-way cuckoo
tables of 1,024 pinholes and 512 offers, and a 4 KB SD message buffer), six regional clock gates on a planned
clock trunk, and eight scan chains.

![Routed block, run 14](runs/routed_run14.png)

The specification is [doc/interface.rst](doc/interface.rst) (ports and behaviour) and
[doc/plan.rst](doc/plan.rst) (architecture, floorplan, clocking). Integration notes are in
[doc/integration.rst](doc/integration.rst), the design review in [doc/design_review.rst](doc/design_review.rst)
and the run records in [runs/](runs/runs.rst).

## Status

The bench, coverage and mutant figures below come from the commit that carries this README. Flow
figures name their run; runs 5 to 14 use the frozen RTL of commit e876ebb. Run 14 is a
`make signoff SIGNOFF_ARGS=--record` in one clone with its own build folder: the stages up to
detailed route ran from an empty folder at commit 8891955 (run 12), the repair stage at 297b186
(run 13) and the routed ECO stage onward, with the sign-off run and the own checks, at efa9a6e with
the pending list of aa1d187 (runs/12_sram_pin_buffers_and_eco.rst). The stamps are keyed by content,
so a resume redoes only the stages whose inputs changed. The commits after aa1d187 change
documents and records only.

**Signed off: run 14 ends in SIGNOFF PASS** (28 checks passed; not applicable: lock, frozen, rebuilt,
levels, faults, record). The lock was not applicable there only because that clone had no locked limits
beside it; `signoff run --only lock` in the working tree passes (2 of 2 items). The RTL is frozen
as it stands in commit e876ebb (see doc/plan.rst, Outline at RTL freeze).

Closed:

- Specification, interface, design review table (DR-1 to DR-16 and R2-1 to R2-5), reference model, Murphi models
  of the pinhole table.
- Full RTL at full size (ten SRAMs, 1,024 pinhole rows, 512 offer rows, 4 KB SD buffer, STASH_DEPTH 4).
- Testbench: eleven runs pass on the RTL and on the synthesized and final netlists; coverage and mutants pass
  (26 of 30 and 16 of 20 caught).
- Flow through synthesis, scan, floorplan, grid, placement (with a buffer at each switching port),
  stitching (eight chains, one lockup latch), clock trunk with band trees below the six gates, global
  route, detailed route, three post-route repair rounds on extracted wires (with a buffer at each SRAM
  pin over its limit), the routed ECO stage (buffers behind slow or heavily loaded register outputs),
  GDS and hand-off views (LEF, Liberty and SPEF per corner, each corner in its own session).
- Run 14, in the sign-off run: every setup, hold, recovery, removal, output and pulse-width
  check in both modes at every corner (func setup +0.114 ns at the slow corner on the reset port
  bound, +0.231 ns register to register; worst hold +0.059 ns, shift at the fast corner); electrical
  (no slew, load or fanout miss); clocks (port skew included); grid; IR drop (VDD 1.10 mV, 0.092%; VSS
  1.02 mV, 0.085%); routing (no open, no router marker); antennas; DRC (862 rules, 2,082 s); LVS;
  parasitics; crossings; equivalence with the synthesized netlist and with the RTL; structure; power
  (69.96 mW); gate-level simulation; mutants.
- Own clock checks on run 14's final database (slow corner): insertion delay 2.978 ns (limit 3.0), register skew 0.408 ns (limit
  0.6; 1.031 ns with the early-planned SRAM clock pins), gate share 91.8% of 8,082 flops behind 6 gates,
  every gate within 0.080 ns of the trunk plan (lookup -30, parse -80, insert -76, sd +35, offer 0,
  stats -9 ps). Each check fails on a damaged copy, and the trunk check on a wrong plan.
- Scan flush through all eight chains passes on the final netlist of run 14, and the four-state
  simulation on the synthesized netlist; each fails on a damaged copy (run 14).
- runs/signoff.csv holds run 14's figures, written by the sign-off command's --record.

Open:

- Thin margins in run 14, listed as weaknesses: an SRAM data input at 0.587 ns against its 0.595 ns
  slope limit and an SRAM read output at 61.9 fF against 64 fF (slow corner), shift hold +0.059 ns at
  the fast corner, and the reset port bound +0.114 ns at the slow corner.
- The design is 37,286 logic cells (sign-off's count) against the planned 31,000 at the smallest stash
  depth (runs 2, 3 and 5).
- The locked planned size of 62,000 cells is twice the requirements' estimate of 31,000 (signoff/pending,
  row `limits-cells`).
- The trial outline of 2,400 x 1,600 um stays in the flow (sign-off's utilization 60.0% in run 14);
  the 3:2 outline for 52% at RTL freeze, 2,562 x 1,708 um, is derived in doc/plan.rst and not yet
  used.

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
| Setup, routed (slow, func) / hold (fast) | 0 ns | -2.603 ns (TNS -314) / +0.099 ns, sign-off | run 9 |
| Setup, routed (slow, func) / every hold check | 0 ns | -0.076 ns, one endpoint / all pass, sign-off | run 11 |
| Setup, routed (slow, func) / every hold check | 0 ns | -0.007 ns, one endpoint / all pass, sign-off | run 13 |
| Setup, routed (slow, func) / every hold check | 0 ns | +0.114 ns (+0.231 register to register) / all pass, worst +0.059 ns, sign-off | run 14 |
| Slew and load, every corner | no miss | none; worst SRAM input 0.587 ns against 0.595, SRAM output 61.9 fF against 64 | run 14 |
| Static IR drop | at most 3% per rail | VDD 1.10 mV (0.092%), VSS 1.02 mV (0.085%) | run 14 |
| DRC, LVS, routing, antennas, grid, clocks (port skew) | pass | pass (DRC 2,082 s) | run 14 |
| clk_core insertion / register skew, routed | 3.0 / 0.6 ns | 2.978 / 0.408 ns | run 14 |
| Flops behind the regional gates | at least 75%, 4 to 8 gates | 91.8% of 8,082, 6 gates | run 14 |
| Gate latency against the trunk plan | within 150 ps | lookup -30, parse -80, insert -76, sd +35, offer 0, stats -9 ps | run 14 |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS | run 14 |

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
| `make stitch cts grt route repair eco final gds views` | the later stages, each from the checkpoint before |
| `make signoff` | everything from a clean checkout to GDS and the hand-off views, then the full sign-off run and the own clock checks |
| `make model` | the Murphi models of the pinhole table (needs the Debian package `rumur`; not in CI) |
| `tb/run_bench.sh [RUN...]` | the testbench runs on the RTL with Verilator |
| `tests/scan/scan_shift.sh` | the scan shift simulation through all eight chains of the stitched netlist |
| `tests/xcheck/xcheck.sh` | the four-state simulation in Icarus (no control output unknown after reset) |

## Tools

The project needs the installed `signoff` command, which is its sign-off: only `SIGNOFF PASS` from it is
signed off. It also needs OpenROAD, Yosys (with `read_slang`), Verilator 5, Icarus Verilog, KLayout, Python 3,
`jq` and `bc`, and the IHP SG13G2 kit with its SRAMs in `$PDK_ROOT`. `rumur` is needed only for `make model`.
