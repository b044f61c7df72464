# Lochan-FW

Lochan-FW is the SOME/IP service-discovery pinhole firewall of a zonal Ethernet gateway. It taps every frame
that the switch core admits from ten 1 Gb/s zone ports on a 128-bit stream, returns one verdict per frame in
frame order, and opens pinholes for the flows that SOME/IP-SD subscribes set up. The block is one flat level,
`lochan_fw`, in IHP SG13G2 at 125 MHz, with about 37,000 logic cells and ten SRAM macros (two-way cuckoo
tables of 1,024 pinholes and 512 offers, and a 4 KB SD message buffer), six regional clock gates on a planned
clock trunk, and eight scan chains.

![Placed block](runs/layout.png)

The specification is [doc/interface.rst](doc/interface.rst) (ports and behaviour) and
[doc/plan.rst](doc/plan.rst) (architecture, floorplan, clocking). Integration notes are in
[doc/integration.rst](doc/integration.rst), the design review in [doc/design_review.rst](doc/design_review.rst)
and the run records in [runs/](runs/runs.rst).

## Status

FIGURES_COMMIT

STATUS_TEXT

## Targets and results

TARGETS_TABLE

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the reference model's self-test, the flow through placement with its checks (constraints that match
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
