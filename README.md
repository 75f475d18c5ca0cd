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

![Routed design of run r12 (commit c6370f3, release 1.1) after both passes of its timing ECO, standard cells shaded by unit](runs/layout.png)

Release 1.1 is commit c6370f3, built by run r12: `make signoff RECORD=1` in a clean clone at that
commit. The clone had built trial e11 at edc2f4f, and the stage script kept its stages up to the first
timing ECO, whose inputs are byte-identical at c6370f3; the second ECO pass, the project's own checks,
`signoff run` and the views ran at c6370f3 (runs/24). The run covers every stage to a routed GDS, both
ECO passes, the project's own checks, `signoff run` in both modes (`func`, `shift`) at the slow,
typical and fast corners, and the hand-off views with their checks. The block is **signed off**: the
verdict of r12 is **SIGNOFF PASS**, with 30 checks passed and none open. The release run (`signoff run --release` on r12's database) ended SIGNOFF PASS with 31 checks passed, `record` among them. Every one
of the project's own checks passes.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup, func, slow / typical / fast | 0 ns | +0.208 / +1.92 / +2.76 ns | r12, sign-off |
| Setup, shift, slow corner | 0 ns | +27.9 ns | r12, sign-off |
| Hold, func, slow / typical / fast | 0 ns | +0.082 / +0.087 / +0.060 ns | r12, sign-off |
| Hold, shift, slow / typical / fast | 0 ns | +0.082 / +0.087 / +0.060 ns | r12, sign-off |
| Clock insertion delay, slow corner | 2.7 ns | 2.532 ns worst flop (`clk`); 1.879 ns (`axil_clk`) | r12, `make check-clock-insertion` on the final extraction scaled by 1.12 |
| Port registers from the mean clock arrival | 0.5 ns | 0.22 ns (`clk`), 0.007 ns (`axil_clk`) | r12, sign-off |
| Clock pin slew, typical corner | 150 ps | 73 ps | r12, sign-off |
| Slew, capacitance, fanout misses, every corner | none | none (worst 0.530 ns against 0.595, 54 fF against 64, at SRAM pins) | r12, sign-off |
| Opens, shorts | none | none | r12, sign-off `routing` and `lvs` |
| Static IR drop per rail | 3% | 0.12% (VSS, 1.41 mV); 0.11% (VDD, 1.31 mV) | r12, sign-off |
| DRC, antennas | clean | clean (sign-off's DRC does not check density) | r12, sign-off |
| Final netlist against the RTL | equal | proved equal with `scan_en` and `test_mode` low; equal in six testbench runs at every `clk` edge | r12, sign-off `rtl`; `make check-rtl-lockstep` |
| Banned cells | none in any view | none in the synthesized, scan-inserted, placed, post-tree, routed and final netlists, the GDS and the hand-off views | r12, `make check-banned` and `check-views-banned` |
| Scan chains | flush | 8 chains, 11,385 flops, 25,984 shifts at 40 ns on the final netlist | r12, `make check-scan` |
| Cells | planned about 82,000, ceiling 164,000 | 82,255 cells after synthesis, buffers and ties aside; 106,871 in the final layout | r12, sign-off; `make check-utilization` |
| Die | at most 5,237,300 um2, aspect 1.295 to 1.305 | 5,237,295 um2, 1.300 | r12, sign-off |
| Utilization, cells and macros over the core | 53% | 52.9% | r12, `make check-utilization` |
| First tap after a request | 8 cycles | 7 cycles | r12, sign-off bench |
| Three-cell burst, last chip in to last chip out | 77,600 cycles | 70,460 cycles | r12, sign-off bench |
| Testbench, coverage | 90% lines and branches | 16 of 16 items; 97.9% lines, 96.9% branches | r12, sign-off |
| Gate-level simulation | every run from four starts | 24 of 24 on the synthesized and final netlists | r12, sign-off |
| Mutants caught | 85% of the full draw, 70% of the control draw | 27 of 30 (90%), 18 of 20 (90%), two more of each proved equivalent | r12, sign-off |
| Hand-off views | LEF and GDS alike; Liberty within 2% | LEF 2,609.28 x 2,007.18 um, 285 pins; Liberty within 2% at all three corners | r12, `make check-views-lef`, `check-views-liberty` |
| Power, workload | | 109.2 mW | r12, sign-off |

## Release 1.0 against release 1.1

Release 1.0 is commit 751e3e9, built by run r10 from an empty folder (runs/21). Its verdict was
SIGNOFF OPEN with 28 checks passed: sign-off's `rtl` check could not read its RTL, whose unpacked
arrays `read_slang` turned into memories, and the `mutants` check's prover could not set aside
survivors for the same reason. Release 1.1 writes every unpacked array of the RTL as a packed array
and the CORDICs' arctangent tables as constant tables, so both checks read the design (runs/22);
nothing else in the RTL changed. Its first closing run, r11 at 989a4d4, was stopped in its DRC with
setup 0.089 ns short on one endpoint and one pin at 638 fF against 600, both after the timing ECO
(runs/23). r12 adds a second ECO pass, stage `eco2`, on sign-off's extraction of the first pass's
routed result, which gave a buf_8 to six nets within 10% of a limit and sized two cells (runs/24).
Since 989a4d4 the bench also has the run `threshold`, which catches a stuck product bit of the
frequency estimator (mutant 29), and the first ECO keeps the tree builder's double-spacing rules on the
clock roots that it does not route again.

| Figure | Release 1.0 (r10) | Release 1.1 (r12) |
|---|---|---|
| Verdict | SIGNOFF OPEN, 28 passed (`rtl`, `mutants` open) | SIGNOFF PASS, 30 passed |
| Setup, func, slow / typical / fast | +0.087 / +1.88 / +2.75 ns | +0.208 / +1.92 / +2.76 ns |
| Hold, func, slow / typical / fast | +0.095 / +0.070 / +0.045 ns | +0.082 / +0.087 / +0.060 ns |
| Clock insertion, `clk` worst flop (limit 2.7 ns) | 2.681 ns | 2.532 ns |
| Port registers from the mean arrival, `clk` | 0.31 ns | 0.22 ns |
| Static IR drop, VDD / VSS | 0.12% / 0.10% | 0.11% / 0.12% |
| Cells in the final layout, area | 107,079, 1,737,125 um2 | 106,871, 1,738,859 um2 |
| Wire length | 6,104,890 um | 6,043,300 um |
| Power, workload | 107.7 mW | 109.2 mW |
| `rtl` check | error (`$mem_v2`) | 6 of 6 items passed |
| Mutants, full / control draw | 23 of 30 / 16 of 20 | 27 of 30 / 18 of 20 |
| Testbench, gate-level | 15 of 15, 22 of 22 | 16 of 16, 24 of 24 |

## Outline

The outline was fixed at RTL freeze by `flow/floorplan.py --cell-area 1745480 --extrapolator-area
240000`, from the area of s4 after its timing ECO (1,745,480 um2 of standard cells, 980,334 um2 of
macros) at 53% utilization of cells and macros over the core. It is one of the specification's goals.

| | Die (um) | Core (um) | Core area | Aspect |
|---|---|---|---|---|
| Frozen outline | 2,609.28 x 2,007.18 | 2,589.12 x 1,984.50 | 5.14 mm2 | 1.300 |
| Goal | at most 5,237,300 um2 | | | 1.295 to 1.305 |

The first synthesis at three lanes counted 82,359 logic cells without ABC buffers, which is the planned
size of the specification since freeze. The requirements estimated about 32,000, and the cell ceiling
is twice the planned size, 164,000. The outline is 1.7 times the plan's 3.0 mm2 for that reason
(runs/01, runs/02).

## Tools

The project needs the sign-off command `signoff` (installed on the machine; its verdict SIGNOFF PASS is
the only sign-off), OpenROAD-flow-scripts in `$FLOW_HOME` with OpenROAD and Yosys (with `read_slang`),
the IHP SG13G2 PDK in `$PDK_ROOT`, Verilator and Icarus Verilog, KLayout's Python module, and Python 3
with NumPy and pytest.

In release 1.0 the sign-off command's `rtl` check could not read the RTL: `read_slang` left the table
arrays as memories that it does not model, and its `read_verilog` fallback stopped at a SystemVerilog
cast. The project's `make check-rtl-lockstep` stood in for it: six short testbench runs drive the RTL
and `6_final.v` side by side, in functional mode, and every output port is compared at every `clk`
edge (the derotated stream's data only while `drt_valid` is high, and `scan_out` not at all, since the
RTL ties it low). It is zero-delay and two-state, so it proves nothing about timing or unknown values,
and it is a simulation, not a proof. The same limit held for the `mutants` check, whose prover could
not set aside survivors that change no output, and `make check-mutant-proofs` stood in with proofs of
six of the seven survivors. On the RTL after 1.0 both checks read the design themselves. The lockstep
check is kept beside `rtl`. Of the mutant proofs, only the two that sign-off's prover does not replace
are kept, for a stuck bit in stage 1 of the phasor CORDIC and for the read address of the AXI4-Lite
slave (mutants 0 and 14 of the current draw).

## Use

| Command | What it does |
|---|---|
| `make ci` | The test command: model tests, case check, banned-cell fault, the four-state check, the mutant proofs and their fault, `signoff run --only lock,design,bench,coverage,mutants` (beside the rest), the flow through global placement with its checks, the floorplan check and its fault, and `signoff run --early` on the placed database. Prints `N passed, N failed`. |
| `make bench` | The testbench on the RTL through sign-off |
| `make synth`, `floorplan`, `place`, `cts`, `route`, `final`, `eco`, `eco2` | Flow stages; each reruns only when its inputs' content changed. `eco` repairs the routed database against sign-off's own extraction, and `eco2` repairs the result once more against sign-off's extraction of it |
| `make signoff` | Every stage from a clean checkout, the project's own checks, `signoff run`, and the views with their checks; `RECORD=1` records the figures in `runs/signoff.csv` |
| `make views` | The hand-off views of the final database into `build/portlandite/views/`: GDS with fill, LEF abstract, Liberty at the slow, typical and fast corners, final and scan-inserted netlists, SPEF at each corner, and the SDC of both modes (see the integration notes) |
| `make check-banned`, `check-clock-insertion`, `check-scan`, `check-xprop`, `check-utilization`, `check-rtl-lockstep`, `check-floorplan`, `check-mutant-proofs`, `check-views-banned`, `check-views-lef`, `check-views-liberty` | The project's own checks, each with a `-fault` target that shows it failing on a bad input. `check-rtl-lockstep` runs six short bench runs on the RTL and `6_final.v` side by side and compares every output port at every `clk` edge |
| `make cases` | Regenerates the test cases from the reference model |

The restricted library is built by `flow/restrict_library.py` from the kit's Liberty, and
`flow/check_banned_cells.py` checks a netlist or GDS against it. Both are part of the hand-off, and the
views' own README names them.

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
