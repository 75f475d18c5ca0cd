Portlandite-CE
==============

Portlandite-CE is the joint frequency-offset and Doppler-tracking midamble estimator of a TD-SCDMA
high-speed-rail modem. Each 864-chip burst of two antennas is written into ping-pong burst buffers,
three lanes of complex multiply-accumulate correlate its midamble window against up to three cells'
inverse midambles, a vectoring CORDIC measures and tracks each cell's frequency offset, the burst is
derotated by the serving cell's offset in place and correlated again, and smoothed, phase-aligned
channel taps are served to the joint detector with a Doppler ramp per segment. The block is one flat
level, `portlandite`, on IHP SG13G2 with the yield-approved cell list, at 115 MHz, with seven SRAM
macros.

![Placed design](runs/layout.png)

The block is **not signed off**. The figures below name the run that gave them.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Clock | 115 MHz (8.695 ns) | see below | |
| Setup, slow corner, `clk` | WNS >= 0 | -0.455 ns after the tree and repair, estimated wires, RTL df1d45f | runs/03 |
| Hold | WNS >= 0 | met after repair (825 buffers), estimated wires | runs/03 |
| Clock insertion delay | 2.7 ns | 2.700 ns `clk`, 0.579 ns `axil_clk` (estimated wires) | runs/03 |
| First tap after a request | 8 cycles | 7 cycles | testbench, `tap_latency_cycles` |
| Three-cell burst, last chip in to last chip out | 77,600 cycles | 70,459 cycles | testbench, `burst_cycles` |
| Cells (without ABC buffers) | about 32,000, ceiling 64,000 | 79,302 at three lanes | runs/01 |
| Static IR drop | 3% per rail | not measured yet | |
| Banned cells | none in any view | none in the synthesized and floorplan netlists | `make check-banned` |
| Utilization | 53% | 53% of a 4.68 mm2 core by construction of the outline | runs/02 |

What is closed: the specification, reference model and the top-level testbench (14 of 14 items of
`signoff run --only lock,design,bench`), the restricted library and its banned-cell check, the
constraints of both modes, the floorplan, power grid and scan hooks, and a placed and clock-tree-built
design within about 5% of the period. What is open: routing, GDS and the full sign-off run, the mutant
bar, coverage, IR drop and the plan's size estimate. `signoff/pending` lists each miss with its figure.

## Tools

The project needs the sign-off command `signoff` (installed on the machine; its verdict SIGNOFF PASS is
the only sign-off), OpenROAD-flow-scripts in `$FLOW_HOME` with OpenROAD and Yosys (with `read_slang`),
the IHP SG13G2 PDK in `$PDK_ROOT`, Verilator and Icarus Verilog, KLayout's Python module, and Python 3
with NumPy and pytest.

## Use

| Command | What it does |
|---|---|
| `make ci` | The test command: model tests, case check, banned-cell fault, `signoff run --only lock,design,bench,coverage,mutants`, the flow through global placement with its checks, the floorplan check and its fault, and `signoff run --early` on the placed database. Prints `N passed, N failed`. |
| `make bench` | The testbench on the RTL through sign-off |
| `make synth`, `floorplan`, `place`, `cts`, `route`, `final` | Flow stages; each reruns only when its inputs' content changed |
| `make views` | GDS, LEF, Liberty (slow and fast), netlist, SPEF and SDC of the final database into `build/views/` |
| `make check-banned`, `check-clock-insertion`, `check-floorplan` | The project's own checks, each with a `-fault` target that shows it failing on a bad input |
| `make cases` | Regenerates the test cases from the reference model |

`build/` is a scratch folder and is never committed.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file, top `portlandite` |
| `tb/` | The self-checking top-level testbench, `tb/pending` |
| `model/` | Bit-accurate reference model and its tests |
| `tests/` | Case generator, generated cases in `tests/cases/`, fault cases of our own checks, CI driver |
| `flow/` | ORFS configuration, constraints by mode, restricted library, floorplan generator, hook scripts, checks |
| `signoff/` | Locked limits, the sign-off configuration and `pending` |
| `doc/` | Specification, interface, design review, verification, integration notes |
| `runs/` | Run records and the layout picture |
