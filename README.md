# seymouria-dpd

seymouria-dpd is the iterative learning predistortion engine of a coherent
transmitter DSP. It streams a 1,024-sample drive frame per tributary (XI,
XQ, YI, YQ) to the transmit pattern buffer, captures the loopback from the
monitor receiver with fourfold averaging, finds the loopback delay by
correlation, filters the error against the target frame in the frequency
domain, and adds the filtered error, scaled by a learning gain, to the
drive frame. It is one flat block, `seymouria_dpd`, in ASAP7 at
1.0625 GHz, with about 50,000 standard cells and 20 fakeram macros in an
L-shaped outline around the monitor receiver.

![placed layout](runs/placed.png)

**Status: placed, not routed, not signed off.** The design has been taken
through synthesis, floorplan, scan flop swap, power grid and placement with
timing repair. Clock tree, routing, GDS and the full sign-off run have not
been done yet.

## Targets and results

RESULTS_TABLE

## Layout of the repository

| folder | content |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/` | self-checking testbench and the macro and cell models it uses |
| `model/` | bit-exact Python model and the generator of `tests/cases/` |
| `tests/` | model tests, generated bench vectors, four-state reset testbench, bad inputs for the project's own checks |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | synthesis, floorplan, scan, power grid, placement, stitch and report scripts |
| `scripts/` | the project's own checks (floorplan targets, four-state reset, scan shift) |
| `signoff/` | sign-off configuration and the locked limits |
| `doc/` | design plan, interface specification, verification plan, constraints, floorplan, power, integration notes, design review |
| `runs/` | run table and records of the runs that decided something |

## Tools

The project needs, on the path: `signoff` (the sign-off command; only
SIGNOFF PASS signs the block off), Yosys with read_slang, OpenROAD,
Verilator, Icarus Verilog, KLayout, Python 3 with numpy and pytest, and the
ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`. Nothing of the kit
or the flow is copied here.

## Commands

| command | what it does |
|---|---|
| `make ci` | the test command: model tests, sign-off of lock, design, bench, coverage and mutants, the flow through placement, `signoff --early` on the placed database, the floorplan and scan target check with its bad case, and the four-state reset check with its bad case |
| `make place` | synthesis to a placed database under `build/` |
| `make report` | placed timing at SS and FF in both modes |
| `python3 model/make_cases.py` | regenerates the bench vectors |

`.ci/run` installs what CI needs and calls `make ci`. `build/` may be a
link to a cache folder. Every stage is redone when the content of its
inputs changes.
