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

![Routed design of run r11 (commit 989a4d4, the RTL of release 1.1) after its timing ECO, standard cells shaded by unit](runs/layout.png)

Release 1.0 is commit 751e3e9, built by run r10: `make signoff RECORD=1` from a clean clone at that
commit, with no stage carried over. It covers every stage to a routed GDS, the timing ECO, the
project's own checks, `signoff run` in both modes (`func`, `shift`) at the slow, typical and fast
corners, and the hand-off views with their checks (runs/21). The block is **not signed off**. The
verdict is **SIGNOFF OPEN**, with 28 checks passed. The two open checks, `mutants` and `rtl`, are
limits of the sign-off command on this RTL, and their pending rows start with 'tool:'. The release run
(`signoff run --release` on r10's database) ended SIGNOFF FAIL with 29 checks passed, and the only items that failed are the same two rows,
since a release run admits nothing open. Setup and hold are met in both modes at
every corner, the clock and electrical checks pass, and routing, DRC, LVS, antennas and IR drop are
clean. Every one of the project's own checks passes.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup, func, slow / typical / fast | 0 ns | +0.087 / +1.88 / +2.75 ns | r10, sign-off |
| Setup, shift, slow corner | 0 ns | +28.0 ns | r10, sign-off |
| Hold, func, slow / typical / fast | 0 ns | +0.095 / +0.070 / +0.045 ns | r10, sign-off |
| Hold, shift, slow / typical / fast | 0 ns | +0.244 / +0.120 / +0.045 ns | r10, sign-off |
| Clock insertion delay, slow corner | 2.7 ns | 2.681 ns worst flop (`clk`); 1.874 ns (`axil_clk`) | r10, `make check-clock-insertion` on the final extraction scaled by 1.12 |
| Port registers from the mean clock arrival | 0.5 ns | 0.31 ns (`clk`), 0.004 ns (`axil_clk`) | r10, sign-off |
| Clock pin slew, typical corner | 150 ps | 63 ps | r10, sign-off |
| Slew, capacitance, fanout misses, every corner | none | none (worst 0.519 ns against 0.595, 62.8 fF against 64, at SRAM pins) | r10, sign-off |
| Opens, shorts | none | none | r10, sign-off `routing` and `lvs` |
| Static IR drop per rail | 3% | 0.12% (1.49 mV) | r10, sign-off |
| DRC, antennas | clean | clean | r10, sign-off |
| Banned cells | none in any view | none in the synthesized, scan-inserted, placed, post-tree, routed and final netlists, the GDS and the hand-off views | r10, `make check-banned` and `check-views-banned` |
| Scan chains | flush | 8 chains, 11,385 flops, 25,984 shifts at 40 ns on the final netlist | r10, `make check-scan` |
| Final netlist against the RTL | equal | equal in six testbench runs at every `clk` edge | r10, `make check-rtl-lockstep` |
| Cells | planned about 82,000, ceiling 164,000 | 82,359 logic cells after synthesis; 107,079 in the final layout | r10, sign-off |
| Die | at most 5,237,300 um2, aspect 1.295 to 1.305 | 5,237,295 um2, 1.300 | r10, sign-off |
| Utilization, cells and macros over the core | 53% | 52.9% | r10, `make check-utilization` |
| First tap after a request | 8 cycles | 7 cycles | r10, sign-off bench |
| Three-cell burst, last chip in to last chip out | 77,600 cycles | 70,460 cycles | r10, sign-off bench |
| Testbench, coverage | 90% lines and branches | 15 of 15 items; 97.9% lines, 97.0% branches | r10, sign-off |
| Gate-level simulation | every run from four starts | 22 of 22 on the synthesized and final netlists | r10, sign-off |
| Mutants caught | 26 of 30, 14 of 20 | 23 of 30, 16 of 20; six of the seven survivors proved equal by our own proofs, the seventh argued | r10, sign-off; `make check-mutant-proofs` |
| Hand-off views | LEF and GDS alike; Liberty within 2% | LEF 2,609.28 x 2,007.18 um, 285 pins; Liberty within 2% at all three corners | r10, `make check-views-lef`, `check-views-liberty` |
| Power, workload | | 107.7 mW | r10, sign-off |

What is closed in release 1.0: the specification and reference model, the testbench and its
coverage, the restricted library and the banned-cell check, the constraints of both modes, the frozen
floorplan, the power grid and IR drop, eight scan chains that flush on the routed netlist, the clock
trunk with both clocks balanced and the port registers at the mean arrival, the gated trees, clock
insertion and clock slew, setup and hold at every corner, routing, DRC, LVS and antennas, equivalence
of the final netlist with synthesis, the slew and capacitance limits, and the hand-off views with their
own checks. What is open: the `rtl` check and the mutant bar of the full draw. For `rtl`, the lockstep
simulation of the RTL and the final netlist stands in. For `mutants`, our own proofs of six survivors
stood in at that release, and the seventh was argued. The `clk` insertion passes with 19 ps to spare,
and runs/21 traces that margin.

## Toward release 1.1

Main carries the RTL of release 1.1. Every unpacked array of the RTL is now a packed array, and the
CORDICs' arctangent tables are constant tables, so `read_slang` gives the sign-off command registers
where it gave memories. Nothing else in the RTL changed. Sign-off's `rtl` check passed on this RTL
against the final database of s9 (release 1.0's layout, checksum for checksum), and its `mutants`
check passed (runs/22). Synthesis numbers the bits of the former arrays the other way round, so the
netlist is not 1.0's (173,204 cells against 173,438, the same 11,385 flops).

Run r11 is `make signoff RECORD=1` from a clean clone at 989a4d4, which holds that RTL (runs/23).
It ended without a verdict: its DRC, which runs the kit's extra rules at this size, was still running when the run was stopped at the session's end, after every other check had reported, and two of those failed (slack and electrical), so the verdict can only be SIGNOFF FAIL. Sign-off's `rtl` check passed (the final netlist is proved equal to the RTL with
`scan_en` and `test_mode` low) and so did `mutants`, but setup misses by 0.089 ns on one endpoint
at the slow corner and one pin is at 638 fF against the capacitance limit of 600 fF. Both come after
the timing ECO, which estimates its new nets from placement, and a second ECO pass on sign-off's
extraction was not run. Every own check passed, and the views passed their checks. Release 1.1 was therefore not cut, and release 1.0 stays the release of record.

| Figure | Release 1.0 (r10) | r11 |
|---|---|---|
| Setup, func, slow / typical / fast | +0.087 / +1.88 / +2.75 ns | -0.089 (one endpoint) / +1.92 / +2.76 ns |
| Hold, func, slow / typical / fast | +0.095 / +0.070 / +0.045 ns | +0.080 / +0.080 / +0.046 ns |
| Capacitance misses | none | one pin, 638 fF against 600 fF |
| Clock insertion, `clk` worst flop (limit 2.7 ns) | 2.681 ns | 2.544 ns |
| Static IR drop, VDD | 0.12% | 0.12% |
| Cells in the final layout, utilization | 107,079, 52.9% | 106,856, 52.9% |
| `rtl` check | error (`$mem_v2`) | 6 of 6 items passed |
| Mutants, full / control draw | 23 of 30 / 16 of 20 (FAIL) | 26 of 30 / 18 of 20, four proved equal (PASS) |
| Testbench, gate-level | 15 of 15, 22 of 22 | 15 of 15, 22 of 22 |

Main also carries changes made after 989a4d4, none of them in the RTL. Case and bench run `threshold`
give the frequency estimator's products taps of power 25, 34 and 65 with THRESHOLD at 25, so mutant
29 (`product[3]` stuck at 0) is caught and the mutant check catches 27 of 30 and 18 of 20 (16 bench
items). Only the own mutant proofs that survivors still need are kept (mutants 0 and 14). The ECO
keeps the tree builder's double-spacing rules on the clock roots that it does not route again.
Trial e11 ran that ECO on the same routed database and read 2.533 ns of `clk` insertion against
r11's 2.544 ns. Sign-off's `slack` and `electrical` checks on e11's database (run e11_check) failed
as r11's did: setup -0.092 ns on the same endpoint, and fanout13131/X at 642.6 fF. A second ECO pass,
stage `eco2` (`flow/scripts/eco2.tcl`), now follows the first: sign-off extracts the first pass's
routed result, and the pass gives a buf_8 to every pin within 10% of a slew or capacitance limit on
those wires and repairs setup and hold by sizing, pin swaps and cloning. `signoff/pending` is empty,
since the closing run r12 at this commit is to judge both misses with that pass in place; a miss
that r12 still shows goes back into it with r12's figures.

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
