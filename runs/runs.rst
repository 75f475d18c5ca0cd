Runs
====

One row for each run that decided something. Setup and hold are at the slow corner with the functional
constraints. Rows before routing come from OpenSTA on the run's database with wires estimated from
placement (at global route, from the repair's own report on global-route wires), and routed rows from ``signoff run`` on extracted parasitics. Area is standard-cell area
without fill. ``runs/layout.png`` is rendered by ``flow/layout_picture.py`` from the DEF of the routed
database of r12, release 1.1, after both passes of its ECO, with the standard cells shaded by unit.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold WNS (ns)
     - Overflow
     - DRC
     - Cell area (um2)
     - Record
   * - Trial synthesis, 3 to 5 lanes
     - 9c7c9ef
     - synthesis
     -
     -
     -
     -
     -
     - 1,108,646 to 1,336,179
     - 01
   * - Plan outline, four lanes
     - 9c7c9ef
     - detailed placement failed (DPL-0036)
     - -6.87
     - -2,862
     - -0.49
     -
     -
     - 1,219,901 (synthesis)
     - 02
   * - Measured outline, four lanes
     - 9c7c9ef
     - global route
     -
     -
     -
     - 876
     -
     - 1,592,010 (placement)
     - 02
   * - r2, measured outline, three lanes
     - df1d45f
     - clock tree and repair
     - -0.455
     - -68.0
     - met
     -
     -
     -
     - 03
   * - r3, measured outline
     - 1b6dcaf
     - clock tree and repair
     - -0.47
     - -2.70
     - -0.03 (fast)
     -
     -
     - 1,677,295
     - 04
   * - r4, measured outline, shallower tree
     - 8d926e4
     - clock tree and repair
     - -0.19
     - -0.45
     - +0.05 (fast)
     -
     -
     - 1,673,314
     - 05
   * - r5, outline sized for 53%
     - 8d926e4
     - clock tree and repair
     - -0.45
     - -9.74
     - +0.05 (fast)
     -
     -
     -
     - 06
   * - r5, global route
     - 8d926e4
     - global route, stopped with overflow
     -
     -
     -
     - 3,055 gcells after 25 extra iterations
     -
     -
     - 08
   * - s2, blocked pockets, split table read
     - f2e374b
     - clock tree and repair
     - +0.01
     - 0.00
     - +0.05 (fast)
     -
     -
     -
     - 09
   * - s2, global route
     - f2e374b
     - global route, no repair
     - -2.51
     - -277.7
     - -0.57
     - 0 after 18 extra iterations
     -
     -
     - 09
   * - s2, routed
     - f2e374b
     - GDS and sign-off run
     - -4.76
     - -485.9
     - -0.99
     - 0
     - 0 after detailed route
     - 1,706,327
     - 10
   * - s3, repair at global route
     - f2e374b
     - GDS and sign-off run
     - -1.63
     - -40.2
     - -1.26
     - 0
     - 0
     - 1,716,856
     - 11
   * - e3, ECO trial on s3
     - f2e374b
     - ECO, routed, partial sign-off
     - -1.49
     - -49.8
     - -0.14
     - 0
     - 0
     -
     - 11
   * - s4, clock buffer moves and ECO
     - f2e374b
     - GDS, ECO and sign-off run (OPEN)
     - -1.06
     - -7.6
     - -0.13
     - 3 handed to detailed route
     - 0
     - 1,745,476
     - 12
   * - t1, stock tree on the frozen outline
     - f2e374b
     - global route
     - -0.148
     - -0.9
     -
     - 1
     -
     -
     - 14
   * - t2, our clock trunk on the frozen outline
     - f2e374b
     - global route
     - +0.005
     - 0.0
     -
     - 0
     -
     -
     - 14
   * - s5, closing run at 7e60e8e
     - f2e374b
     - GDS, ECO and sign-off run (FAIL)
     - +0.004
     - 0.0
     - -0.076
     - 0
     - 20 minimum-area, on 7 nets opened by the ECO
     - 1,737,919
     - 15
   * - g1, gated leaves regrouped, from s5's placement
     - f2e374b
     - global route
     - -0.71
     - -5.1
     -
     - 3
     -
     -
     - 16
   * - e6, ECO stripping only rewired pins' nets, on s5's routed database
     - f2e374b
     - ECO and sign-off timing checks only
     - +0.095
     - 0.0
     - +0.092
     -
     - not run
     -
     - 16
   * - s6, closing run at 0d93dca
     - f2e374b
     - GDS, ECO and sign-off run (OPEN)
     - +0.055
     - 0.0
     - +0.064
     - 0
     - clean
     - 1,737,936
     - 17
   * - s7, closing run (stages at f63cb19, sign-off at c47d88f)
     - f2e374b
     - GDS, ECO and sign-off run (OPEN)
     - +0.086
     - 0.0
     - +0.096
     - 0
     - clean
     - 1,736,686
     - 18
   * - e7, ECO with a buf_8 at each detoured net's driver, on s5's routed database
     - f2e374b
     - ECO and sign-off timing checks only
     -
     -
     - -0.065
     -
     - not run
     -
     - 18
   * - t1, t2, ECO with buffers for nets over a limit on routed wires, on s7's routed database (4 and 6 threads)
     - f2e374b
     - ECO and sign-off timing and electrical checks only
     - +0.087
     - 0.0
     - +0.095
     - 0
     - not run
     -
     - 19
   * - s8, closing run at 87732ea
     - f2e374b
     - GDS, ECO and sign-off run (OPEN)
     - +0.086
     - 0.0
     - +0.096
     - 0
     - clean
     - 1,736,686
     - 20
   * - s9, closing run at 3d9c567
     - f2e374b
     - GDS, ECO and sign-off run (OPEN, only tool rows)
     - +0.087
     - 0.0
     - +0.095
     - 0
     - clean
     - 1,737,125
     - 20
   * - r10, release 1.0 at 751e3e9
     - f2e374b
     - GDS, ECO and sign-off run (OPEN, only tool rows); release run
     - +0.087
     - 0.0
     - +0.095
     - 0
     - clean
     - 1,737,125
     - 21
   * - r11, closing run at 989a4d4 (packed arrays)
     - 989a4d4
     - GDS, ECO and sign-off run (stopped in DRC; slack and electrical failed)
     - -0.089
     - -0.089
     - +0.080
     - 0
     - not finished
     - 1,738,627
     - 23
   * - e11, r11's layout with the ECO of edc2f4f
     - 989a4d4
     - ECO and final stage (stopped before sign-off)
     -
     -
     -
     -
     -
     -
     - 23
   * - e11_check, sign-off on e11's database (slack and electrical)
     - 989a4d4
     - extraction, slack and electrical only
     - -0.092
     - -0.092
     - +0.082
     -
     -
     -
     - 24
   * - r12, release 1.1 at c6370f3 (second ECO pass)
     - 989a4d4
     - GDS, both ECO passes and sign-off run (PASS); release run
     - +0.208
     - 0.0
     - +0.082
     - 0
     - clean
     - 1,738,859
     - 24
   * - r13, rebuild of release 1.1 at c6370f3 on a new machine
     - 989a4d4
     - GDS, both ECO passes; sign-off extraction and slack only (PASS); clock phase report
     - +0.208
     -
     - +0.082
     - 0
     - clean (detailed route)
     -
     - 25
