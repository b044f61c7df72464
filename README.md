# Lochan-FW

Lochan-FW is the SOME/IP service-discovery pinhole firewall of a zonal Ethernet gateway. It taps every frame
that the switch core admits from ten 1 Gb/s zone ports on a 128-bit stream, returns one verdict per frame in
frame order, and opens pinholes for the flows that SOME/IP-SD subscribes set up. The block is one flat level,
`lochan_fw`, in IHP SG13G2 at 125 MHz, with about 37,000 logic cells and ten SRAM macros (two-way cuckoo
tables of 1,024 pinholes and 512 offers, and a 4 KB SD message buffer), six regional clock gates on a planned
clock trunk, and eight scan chains.

![Routed block, run 11](runs/routed_run11.png)

The specification is [doc/interface.rst](doc/interface.rst) (ports and behaviour) and
[doc/plan.rst](doc/plan.rst) (architecture, floorplan, clocking). Integration notes are in
[doc/integration.rst](doc/integration.rst), the design review in [doc/design_review.rst](doc/design_review.rst)
and the run records in [runs/](runs/runs.rst).

## Status

The bench, coverage and mutant figures below come from the commit that carries this README. Flow
figures name their run; runs 5 to 11 use the frozen RTL of commit e876ebb. Run 11 is a
`make signoff` from a clean checkout whose repair stage and sign-off ran with the flow of commit
a6e8ec2 (runs/11_two_round_repair.rst). The commit that carries this README adds a third repair
round to the flow (tried on run 11's database only) and otherwise changes documents and records.

**Not signed off.** Run 11 ends in SIGNOFF FAIL: one setup endpoint misses by 0.076 ns in func at
the slow corner, and 16 slew and 39 capacitance misses remain, nearly all on SRAM pins. The other
fails of that verdict are pending rows that nothing failed under any more (grid, routing, LVS,
parasitics, record), which this commit removes. Every item stands in signoff/pending with its
figure. The RTL is frozen as it stands in commit e876ebb (see doc/plan.rst, Outline at RTL freeze).

Closed:

- Specification, interface, design review table (DR-1 to DR-16 and R2-1 to R2-5), reference model, Murphi models
  of the pinhole table.
- Full RTL at full size (ten SRAMs, 1,024 pinhole rows, 512 offer rows, 4 KB SD buffer, STASH_DEPTH 4).
- Testbench: eleven runs pass on the RTL and on the synthesized and final netlists; coverage and mutants pass
  (26 of 30 and 16 of 20 caught).
- Flow through synthesis, scan, floorplan, grid, placement (with a buffer at each switching port),
  stitching (eight chains, one lockup latch), clock trunk with band trees below the six gates, global
  route, detailed route, two post-route repair rounds on extracted wires, GDS and hand-off views
  (LEF, Liberty and SPEF per corner, each corner in its own session).
- Run 11, in the sign-off run: every hold, removal and output hold check in both modes at every corner;
  clocks (port skew included); grid; IR drop (VDD 1.10 mV, VSS 1.03 mV, 0.09% each); routing (no open,
  no router marker); LVS; parasitics; antennas; crossings; equivalence with the synthesized netlist
  and with the RTL; structure; power; gate-level simulation; mutants.
- DRC clean in runs 6, 9 and 10 (main and extra rules, macros as black boxes).
- Scan flush through all eight chains passes on the final netlist of run 11 (and of run 6), and the
  four-state simulation on the synthesized netlist; each fails on a damaged copy (run 11).
- runs/signoff.csv holds run 11's figures, written by the sign-off command's --record.

Open:

- Setup -0.076 ns in func at the slow corner, one endpoint (run 11, sign-off): the lookup compare path
  into the verdict reason register. A third repair round on run 11's database gave +0.085 ns setup and
  +0.057 ns hold in sign-off's slack check alone (not a full sign-off run); the flow runs that third
  round since the commit that carries this README, and that flow has not yet run end to end.
- 16 slew and 39 capacitance misses at the slow corner (run 11), nearly all SRAM pins: read outputs
  over their 64 fF limit and address and data inputs over their 0.595 ns slope limit.
- Own clock checks on run 11 (slow corner): insertion delay 3.001 ns against 3.0 (open), the insert
  gate 0.159 ns after its planned latency (tolerance 0.150, open); register skew 0.426 ns, gate share
  91.8% behind 6 gates and the other five gates pass. Each check fails on the damaged copy.
- The design is 37,286 logic cells (sign-off's count) against the planned 31,000 at the smallest stash
  depth (runs 2, 3 and 5).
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
| Setup, routed (slow, func) / hold (fast) | 0 ns | -2.603 ns (TNS -314) / +0.099 ns, sign-off | run 9 |
| Setup, routed (slow, func) / every hold check | 0 ns | -0.076 ns, one endpoint (open) / all pass, sign-off | run 11 |
| Setup after a third repair round (slow, func) / hold | 0 ns | +0.085 / +0.057 ns, sign-off's slack check alone on a trial database | run 11 trial |
| Slew and load at the slow corner | no miss | 16 slew, 39 capacitance misses, nearly all SRAM pins (open) | run 11 |
| Static IR drop | at most 3% per rail | VDD 1.10 mV, VSS 1.03 mV (0.09% each) | run 11 |
| LVS, routing, grid, clocks (port skew) | pass | pass | run 11 |
| clk_core insertion / register skew, routed | 3.0 / 0.6 ns | 3.001 ns (open) / 0.426 ns | run 11 |
| Gate latency against the trunk plan | within 150 ps | insert +159 ps (open); lookup -24, parse +140, sd +65, offer +20, stats +8 ps | run 11 |
| Sign-off | SIGNOFF PASS | SIGNOFF FAIL | run 11 |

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
