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
| Setup, `clk`, slow corner, func | 0 ns | -0.19 ns (TNS -0.45 ns) after the tree and repair, wires estimated | r4, runs/05 |
| Setup, `axil_clk`, slow corner | 0 ns | +0.19 ns, wires estimated | r4, runs/05 |
| Hold, slow and fast corners, func | 0 ns | +0.06 ns and +0.05 ns, wires estimated | r4, runs/05 |
| Setup and hold, shift, slow corner | 0 ns | +27.6 ns and +0.12 ns, wires estimated | r4, runs/05 |
| Clock insertion delay, slow corner | 2.7 ns | 2.35 ns `clk`, 0.43 ns `axil_clk`, wires estimated | r4, runs/05 |
| First tap after a request | 8 cycles | 7 cycles | testbench, `tap_latency_cycles` |
| Three-cell burst, last chip in to last chip out | 77,600 cycles | 70,460 cycles | testbench, `burst_cycles` |
| Static IR drop per rail | 3% | not measured (nothing routed yet) | |
| Banned cells | none in any view | none in the synthesized, scan-inserted, placed and post-CTS netlists; routed netlist and GDS not built yet | r4, `make check-banned` |
| Cells without ABC buffers | about 32,000, ceiling 64,000 | 82,076 at three lanes | r4, runs/01 |
| Utilization of the core | 53% | 56.7% after the tree on the 4.68 mm2 outline; the outline is now sized for 53% | runs/05, runs/02 |
| Testbench, coverage | 90% lines and branches | 14 of 14 items; 97.6% lines, 96.7% branches | `make bench` |
| Mutants caught | 26 of 30, 14 of 20 | 22 of 30, 16 of 20 | `signoff/pending` |

The figures come from commit 8d926e4 (r4) for the layout and from the current commit for the testbench.
No figure rests on extracted parasitics, because nothing has been routed.

What is closed: the specification and reference model, the top-level testbench (14 of 14 items of
`signoff run --only lock,design,bench`, coverage above 90%), the restricted library and its banned-cell
check, the constraints of both modes, the floorplan, power grid and scan hooks, eight scan chains that
shift correctly in simulation, and a placed design with its clock trees within 2.2% of the period at the
slow corner. What is open: routing, GDS, the hand-off views and the full sign-off run, IR drop, the
mutant bar, balancing the two clock trees and tapping the SRAM clocks early, and the plan's size
estimate. `signoff/pending` lists each miss with its figure.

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
