Releases
========

Release 1.1
-----------

Release 1.1 of Portlandite-CE is commit c6370f3 and the database of run r12, built by
``make signoff RECORD=1`` in a clean clone at that commit. The clone had built trial e11 at edc2f4f,
and the stage script kept the stages up to the first timing ECO, whose inputs are byte-identical at
c6370f3. The second ECO pass, the own checks, the sign-off run and the views ran at c6370f3. The block
is signed off: the verdict of r12 is SIGNOFF PASS, with 30 checks passed, none open and the pending list
empty. The release run, ``signoff run signoff/portlandite.toml --release`` on r12's database, ended
SIGNOFF PASS with 31 checks passed, ``record`` among them (runs/24).

Against release 1.0 it carries the RTL with packed arrays, which sign-off's ``rtl`` and ``mutants``
checks read, the bench run ``threshold``, a first ECO that keeps the clock roots' spacing rules, and a
second ECO pass on sign-off's extraction of the first pass's result. ``rtl`` proves the final netlist
equal to the RTL with ``scan_en`` and ``test_mode`` low; the lockstep simulation is kept beside it.
``mutants`` catches 27 of 30 and 18 of 20, and its prover shows two more of each draw equivalent.

The first closing run of this release, r11 at 989a4d4, was stopped in its DRC after setup had missed
by 0.089 ns on one endpoint and one pin had read 638 fF against 600 fF. The second ECO pass repairs both
(runs/24).

Figures
~~~~~~~

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (r10)
     - Release 1.1 (r12)
   * - Verdict
     - SIGNOFF OPEN, 28 passed
     - SIGNOFF PASS, 30 passed
   * - Setup, func, slow / typical / fast
     - +0.087 / +1.88 / +2.75 ns
     - +0.208 / +1.92 / +2.76 ns
   * - Hold, func, slow / typical / fast
     - +0.095 / +0.070 / +0.045 ns
     - +0.082 / +0.087 / +0.060 ns
   * - ``clk`` insertion, slow corner, worst flop
     - 2.681 ns (limit 2.7 ns)
     - 2.532 ns
   * - Port registers from the mean clock arrival
     - 0.31 ns (limit 0.5 ns)
     - 0.22 ns
   * - Clock pin slew, typical corner
     - 63 ps (limit 150 ps)
     - 73 ps
   * - Slew, capacitance and fanout misses
     - none at any corner
     - none at any corner
   * - Static IR drop, VDD / VSS
     - 0.12% / 0.10% (1.49 / 1.15 mV)
     - 0.11% / 0.12% (1.31 / 1.41 mV)
   * - DRC, LVS, antennas, opens
     - clean
     - clean
   * - Standard cells, utilization
     - 107,079 cells, 52.9%
     - 106,871 cells, 52.9%
   * - Die
     - 2,609.28 by 2,007.18 um
     - 2,609.28 by 2,007.18 um
   * - Power, workload
     - 107.7 mW
     - 109.2 mW
   * - Testbench, coverage
     - 15 of 15 items, 97.9% lines, 97.0% branches
     - 16 of 16 items, 97.9% lines, 96.9% branches
   * - Gate-level simulation
     - 22 of 22 items
     - 24 of 24 items
   * - ``rtl`` check
     - error (``$mem_v2``)
     - 6 of 6 items passed
   * - Mutants, full / control draw
     - 23 of 30 / 16 of 20
     - 27 of 30 / 18 of 20

Closed and open
~~~~~~~~~~~~~~~

Closed: every check of the sign-off command, and every own check: function and coverage, the
restricted library, the constraints of both modes, the floorplan, the power grid and IR drop, scan,
both clock trees with their insertion and slew, setup and hold at every corner, routing, DRC, LVS and
antennas, the slew and capacitance limits, equivalence of the final netlist with synthesis and with
the RTL, and the hand-off views with their checks. Left out by the checks themselves: sign-off's DRC
does not check density at this size, ``rtl`` and ``equiv`` compare only with ``scan_en`` and
``test_mode`` low, and scan capture is timed by neither mode. The views are described in the
integration notes.

Release 1.0
-----------

Release 1.0 of Portlandite-CE is commit 751e3e9 and the database of run r10, built by
``make signoff RECORD=1`` from a clean clone at that commit with no stage carried over. The block is
not signed off. The sign-off verdict of r10 is SIGNOFF OPEN, with 28 checks passed and two open:
``mutants`` and ``rtl``. Both rows of the pending list start with 'tool:', because the sign-off command
cannot judge them on this RTL. The release run, ``signoff run signoff/portlandite.toml --release`` on
r10's database, ended SIGNOFF FAIL with 29 checks passed. A release run admits nothing open, and
the only items that failed are those two rows.

In the release run, ``rtl`` stopped with an error, because ``read_slang`` leaves ``$mem_v2`` cells and
``read_verilog`` fails at ``rtl/cmac_lane.sv`` line 305. ``mutants`` failed its full draw at 23 of 30
(76.7%, at least 85% needed). Every other check passed, including ``record``, which compared the run's
figures with those recorded by r10. Sign-off's DRC does not run the kit's extra rules or the density
rules at this size, so density was not checked.

The open rows
~~~~~~~~~~~~~

The ``rtl`` check compares the final netlist with the RTL formally. It reads the RTL with
``read_slang``, which turns the RTL's unpacked arrays into memories that the check does not model, and
its ``read_verilog`` fallback stops at a SystemVerilog cast. ``make check-rtl-lockstep`` stands in: it
drives the RTL and the final netlist side by side through six testbench runs and compares every output
at every ``clk`` edge, in functional mode. It passed on r10. It is a two-state simulation, not a proof.

The ``mutants`` check catches 23 of the 30 mutants of the full draw, where 26 are needed, and 16 of the
20 control mutants, where 14 are needed. Its prover cannot read the same arrays, so it cannot set aside
survivors that change no output. At this release ``make check-mutant-proofs`` proved six of the seven
survivors equal to the RTL at every output, and the seventh (``derot_write_word[0]`` in the correlator)
was argued in the verification document, not proved. With the six set aside, 23 of 24 are caught.

Figures
~~~~~~~

.. list-table::
   :header-rows: 1

   * - Figure
     - Run r10
   * - Setup, func, slow / typical / fast
     - +0.087 / +1.88 / +2.75 ns
   * - Hold, func, slow / typical / fast
     - +0.095 / +0.070 / +0.045 ns
   * - ``clk`` insertion, slow corner, worst flop
     - 2.681 ns (limit 2.7 ns)
   * - Port registers from the mean clock arrival
     - 0.31 ns (limit 0.5 ns)
   * - Clock pin slew, typical corner
     - 63 ps (limit 150 ps)
   * - Slew, capacitance and fanout misses
     - none at any corner
   * - Static IR drop, VDD / VSS
     - 0.12% / 0.10% (1.49 / 1.15 mV)
   * - DRC, LVS, antennas, opens
     - clean
   * - Standard cells, utilization
     - 107,079 cells, 52.9%
   * - Die
     - 2,609.28 by 2,007.18 um
   * - Power, workload
     - 107.7 mW
   * - Testbench, coverage
     - 15 of 15 items, 97.9% lines, 97.0% branches
   * - Gate-level simulation
     - 22 of 22 items
   * - Mutants, full / control draw
     - 23 of 30 / 16 of 20

Closed and open
~~~~~~~~~~~~~~~

Closed: function and coverage, the restricted library, the constraints of both modes, the floorplan,
the power grid and IR drop, scan, both clock trees with their insertion and slew, setup and hold at
every corner, routing, DRC, LVS and antennas, the slew and capacitance limits, equivalence of the final
netlist with synthesis, and the hand-off views with their checks. Open: the ``rtl`` and ``mutants``
rows above. The ``clk`` insertion margin is 19 ps, and the integration notes give its cause.

The views are written by ``make views`` (part of ``make signoff``) into the build folder and are
described in the integration notes.
