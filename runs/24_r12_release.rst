r12: closing run of release 1.1
===============================

r12 is ``make signoff RECORD=1`` in the clean clone of trial e11 at c6370f3, six threads. It adds a
second pass to the timing ECO, stage ``eco2`` (``flow/scripts/eco2.tcl``), for the two misses of r11
(runs/23). Its verdict is **SIGNOFF PASS**, with 30 checks passed, and every own check and the views'
checks passed.

How the run was built
---------------------

The clone is the one in which e11 was built at edc2f4f. Between edc2f4f and c6370f3 no input of a stage
up to the first ECO changed: the commits in between touch the second ECO, the stage script's stage
table, the pending list and documents. ``flow/stage_hash.py`` therefore kept restricted views,
synthesis, floorplan, placement, tree, route, final and the first ECO from e11 ("inputs unchanged"),
and ran ``eco2``, the own checks, sign-off and the views at c6370f3. The layout up to the first ECO is
e11's and therefore r11's, which repeated global route of trial g11 exactly. No stage was rebuilt from an
empty folder in this run. Its stages belong to one commit in this sense: every kept stage's inputs are
byte-identical at c6370f3 to those it was built from.

Three earlier starts of the same command stopped in ``eco2`` or were stopped, and each fix was
committed before the next start:

- at ad8a981, ``insert_buffer`` stopped with EST-0104 (inconsistent parasitics state), because the
  fillers were removed after the parasitics were estimated and left the supply nets' parasitics
  invalid. The first ECO never met this, since its ``repair_design`` estimates those nets again. A test
  on e11's database showed that with the fillers removed first ``insert_buffer`` and ``repair_timing``
  run (fad8d3d);
- at fad8d3d, the start was stopped by hand after a few minutes, to empty the pending list first
  (56ca32d), since sign-off fails a row under which nothing fails;
- at 56ca32d, the hold repair stopped with RSZ-3009: the buf_8 on ``turned_value[17]`` was held
  (dont_touch) and was the only load of its driver, so the repair had no load to delay on a scan path.
  The drive buffers are now released before the hold repair (c6370f3).

The second ECO
--------------

Sign-off's ``slack`` and ``electrical`` checks on e11's database (run e11_check, ``--only
parasitics,slack,electrical``) failed as r11's had: setup -0.092 ns on the same endpoint
(``u_rotate.value_q[15]`` to ``product_qs_high[18]``), and ``fanout13131/X`` at 642.6 fF against 600 fF.
That net was not routed again by the first ECO. Sign-off's extraction before the first ECO put it at
589 fF (2% under the limit), and the wires that the ECO routed beside it added the rest as coupling.

The second pass reads sign-off's extraction of the first pass's routed result. It finds the pins within
10% of a slew or capacitance limit by reading the slow SPEF a second time with its capacitance raised
by 1/0.9 in the C_UNIT line, and gives each such net a buf_8 at the driver. Then it repairs setup and
hold as the first pass does, by sizing, pin swaps and cloning only, and routes the changed nets again
with every other wire and non-default rule kept. In r12:

.. code-block:: text

   ECO2: 15 pins within 10% of a slew or capacitance limit on sign-off's wires
   worst slack max -0.272          (the ECO's own timer on sign-off's SPEF; sign-off read -0.092)
   worst slack min 0.048
   ECO2: 6 nets within 10% of a limit given a buf_8      (fanout13131's net among them)
   setup: 2 instances sized up, pins swapped on 3        worst slack max 0.094
   hold: 3 hold buffers                                  worst slack min 0.050
   ECO2: 9 instances added, 28 nets to route again
   ECO2: non-default rules released on 0 nets
   detailed route: 0 violations; one round of antenna repair, then 0 antenna violations

The pass took 57 minutes, most of it in the detailed router's two passes over the whole design.

Sign-off
--------

.. code-block:: text

   PASS  lock, design (14), size (2), structure (7), equiv (6), bench (16), placement (3),
         crossings (5), coverage (3), antenna (1), grid (7), parasitics (3), electrical (19),
         slack (39), corners (12), macros (11), exceptions (3), constrained (19), clocks (16),
         sdc (21), routing (6), lvs (11), power (4), rtl (6), gatesim (24), mutants (2), ir (2),
         drc (3), goals (5), faults (1)
   N/A   frozen, rebuilt, levels; record (17 figures written to runs/signoff.csv, not compared)
   SIGNOFF PASS portlandite: 30 passed; not applicable: frozen, rebuilt, levels, record

The check took 5,935 s to its last result, DRC, which runs the kit's extra rules in single-threaded
pieces; the longest piece ran for over 80 minutes beside the other checks. ``rtl`` proves the final
netlist equal to the RTL with ``scan_en`` and ``test_mode`` low. ``mutants`` caught 27 of 30 and 18 of
20, with 2 more of each draw proved equivalent by its prover; the survivors are mutants 0, 4 and 14 of
the full draw and 91 and 100 of the control draw. Density was not checked by sign-off's DRC (its note).

Own checks, from ``build/portlandite/signoff_summary.txt``: banned cells, clock insertion (``clk``
1.003 to 2.532 ns, latest ``u_tap_extrapolator.g_entry[4].turned_value[0]``; ``axil_clk`` 1.866 to
1.879 ns), scan (8 chains, 11,385 flops, 25,984 shifts at 40 ns), utilization (0.5292; 106,871 standard
cells, 1,738,859 um2), four-state (1,199 edges, none unknown), lockstep, the views and their three
checks: all pass.

Against release 1.0 and r11
---------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (r10)
     - r11
     - Release 1.1 (r12)
   * - Setup, func, slow / typical / fast
     - +0.087 / +1.88 / +2.75 ns
     - -0.089 (one endpoint) / +1.92 / +2.76 ns
     - +0.208 / +1.92 / +2.76 ns
   * - Setup, shift, slow
     - +28.0 ns
     - +27.9 ns
     - +27.9 ns
   * - Hold, func, slow / typical / fast
     - +0.095 / +0.070 / +0.045 ns
     - +0.080 / +0.080 / +0.046 ns
     - +0.082 / +0.087 / +0.060 ns
   * - Capacitance, slew, fanout misses
     - none
     - one pin, 638 fF against 600 fF
     - none (worst 54 fF against 64 and 0.530 ns against 0.595, at SRAM pins)
   * - Own clock insertion check, ``clk`` / ``axil_clk``
     - 2.681 / 1.874 ns
     - 2.544 / 1.882 ns
     - 2.532 / 1.879 ns
   * - Port registers from the mean clock arrival, ``clk``
     - 0.31 ns
     - not read
     - 0.22 ns
   * - Clock pin slew, typical corner
     - 63 ps
     - not read
     - 73 ps
   * - Static IR drop, VDD / VSS
     - 0.12% / 0.10%
     - 0.12% (VDD)
     - 0.11% / 0.12% (1.31 / 1.41 mV)
   * - Standard cells in the final layout, area
     - 107,079, 1,737,125 um2
     - 106,856, 1,738,627 um2
     - 106,871, 1,738,859 um2
   * - Wire length
     - 6,104,890 um
     - not recorded
     - 6,043,300 um
   * - Power, workload
     - 107.7 mW
     - not read
     - 109.2 mW
   * - ``rtl`` check
     - error (``$mem_v2``)
     - 6 of 6 items passed
     - 6 of 6 items passed
   * - Mutants, full / control draw
     - 23 of 30 / 16 of 20
     - 26 of 30 / 18 of 20
     - 27 of 30 / 18 of 20
   * - Testbench, gate-level
     - 15 of 15, 22 of 22
     - 15 of 15, 22 of 22
     - 16 of 16, 24 of 24 (with run ``threshold``)
   * - Verdict
     - SIGNOFF OPEN (28 passed)
     - none (stopped in DRC)
     - SIGNOFF PASS (30 passed)

The ``clk`` insertion of r12 (2.532 ns) is e11's less 1 ps: the second ECO did not touch the tree. Its
margin comes from the new placement and the first ECO's kept spacing rules, not from a change to the
tree above the clock gates, which runs/23 traces and which was not changed.

Release run
-----------

The release run, ``signoff run signoff/portlandite.toml --release -j 8`` on r12's database with its own
``--out``, started after the recording run and ended **SIGNOFF PASS** with 31 checks passed (not
applicable: frozen, rebuilt, levels), in 3,020 s to its last check (IR drop). ``record`` passed 19 of 19 items,
comparing the run's figures with those that r12 wrote into ``runs/signoff.csv``. Its DRC took 2,152 s
and its mutant check drew the same result (27 of 30, 18 of 20).
