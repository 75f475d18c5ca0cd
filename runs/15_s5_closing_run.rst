s5: the closing run
===================

Run ``s5`` is ``make signoff RECORD=1`` with 6 threads in one clean clone at commit 7e60e8e, with no
stage carried over. It is the first full run on the frozen outline, with the kit's parasitics
(runs/13), our clock trunk and tap balance (runs/14) and the delayed ``axil_clk``. The RTL is that of
f2e374b. The flow took 2 h 22 min from the clone to the ECO's GDS, of which global route took 18 min
and detailed route 53 min.

Clock tree
----------

The trunk found 16 taps and 9 trunk buffers. The tap balance added 17 buf_4 at seven taps, the SRAM
clock pins were moved up their chains to lead their capture registers by 0.43 to 0.62 ns, and 13 buf_2
delay ``axil_clk``. Repair after the tree inserted 1,221 hold buffers (1,336 endpoints), against 347 in
t2, which had no tap balance, and 1,143 in s4.

On the final extraction, with sign-off's slow-corner scale:

.. list-table::
   :header-rows: 1

   * - Region (``clk``)
     - Sinks
     - Min (ns)
     - Mean (ns)
     - Max (ns)
     - Depth
   * - Centre, north half
     - 2,908
     - 1.198
     - 1.675
     - 2.214
     - 8 to 13
   * - Centre, south half
     - 3,952
     - 0.793
     - 1.527
     - 2.212
     - 5 to 13
   * - East channel
     - 2,329
     - 1.189
     - 1.618
     - 2.693
     - 8 to 11
   * - North-east
     - 562
     - 0.796
     - 1.407
     - 1.804
     - 5 to 10
   * - South-east
     - 1,065
     - 0.800
     - 1.763
     - 2.921
     - 5 to 11
   * - West channels
     - 483
     - 0.898
     - 1.638
     - 1.719
     - 5 to 11

The minimum of each region is an SRAM clock pin, moved early on purpose. ``axil_clk`` reaches its 93
registers at 1.863 to 1.871 ns, against a ``clk`` mean of 1.605 ns. The routed tree reads faster than
its placement estimate after the tree (mean 1.92 ns), which the balance of ``axil_clk`` was aimed at. We
did not trace the difference.

The own insertion check fails at 2.921 ns against 2.7 ns, at
``u_tap_extrapolator.g_entry[0].turned_value[2]``. The late sinks are the extrapolator's table entries,
32 flops behind each clock gate. The gate (sg13g2_slgcp_1, the only gate size allowed) takes about
0.47 ns, and the gated trees' nets run up to 0.6 pF because the entry's flops are spread over the east
channel, so these sinks are about 1.2 ns behind the free registers of their tap. In t2's routed
database the same branch read 3.17 ns.

Route and ECO
-------------

Global route ended with no overflow, and its repair took setup from -3.16 ns to +0.002 ns. Detailed
route ended with no violation. Sign-off's extraction of the routed database read setup -1.094 ns
(TNS -12.0 ns) and hold -0.503 ns, against -6.51 and -1.19 ns in s4. The ECO found no rebuffer chain,
repaired setup to +0.063 ns and hold to +0.050 ns on its estimate, added 586 cells and routed 2,569 nets
again, with two rounds of antenna repair. The flow's own extraction of the result, scaled as sign-off
scales it, read setup -0.079 ns (2 endpoints, at ``u_buf0_ant0`` A_WEN) and hold -0.122 ns.

The design holds 107,255 standard cells (1,737,919 um2), 52.9% of the core with the macros.

Sign-off
--------

The verdict was ``SIGNOFF FAIL portlandite (not signed off): 21 passed; failed: routing, drc, lvs,
parasitics, record; open: mutants, rtl, slack, clocks, electrical``. Setup is met at every corner in
both modes (+0.004 ns at the slow corner in ``func``), the port registers are within 0.36 ns of the mean
clock arrival, antennas, IR drop (0.12%, 1.46 mV), equivalence, gate-level simulation (20 of 20), coverage, the bench, the SDC
checks and the die goals passed. What failed:

.. list-table::
   :header-rows: 1

   * - Check
     - s5
     - s4
   * - routing, lvs, parasitics
     - 7 trunk nets of ``clk`` open
     - clean
   * - drc
     - 20 minimum-area violations (M4.d, M5.d) on those nets
     - clean
   * - slack (hold, slow / typical / fast)
     - -0.076 / -0.042 / -0.147 ns
     - -0.13 / -0.13 / -0.17 ns
   * - slack (setup, func slow)
     - met, +0.004 ns
     - -1.06 ns
   * - clocks
     - clock pin slew 487 ps on 47 pins
     - 443 ps, and port registers 2.15 ns from the mean
   * - electrical (slew, capacitance at slow)
     - 36, 27
     - 74, 81
   * - mutants
     - 23 of 30, 16 of 20
     - 23 of 30, 16 of 20
   * - record, rtl
     - open
     - open

The seven open nets are trunk nets with the ``clock_trunk`` rule (``clktrunk_16_out`` to
``clktrunk_20_out``, ``clktrunk_22_out``, ``clktrunk_23_out``), in up to five pieces, with 20 Min_Area
violations on them. Sign-off's extraction of the routed database before the ECO had every one of them
whole, and none of them was among the 2,569 nets that the ECO stripped, so the ECO's detailed route
broke them while routing others. The hold misses at the typical and fast corners are scan paths
between the extrapolator's table entries, whose gated branches are up to 1.2 ns apart, and the slow
one is ``scan_in[7]``. The release run (``signoff run --release``) on the same database also failed,
with 22 checks passed. Its DRC passed, because at this size it leaves out the kit's extra rules. ``--record`` did write ``runs/signoff.csv`` in the run's checkout (17 figures, hold
-0.147 ns, setup +0.004 ns), although the verdict was FAIL; an earlier reading of this run said
that it had not, and the pending row for the record that followed from it stood over a check that
passes with ``--record``. That file was not committed, since the run is not the closing one.

ECO trial e5
------------

To find the cause of the opens, the ECO was run again on s5's routed database with every non-default
rule taken off before its global and detailed route (279 nets carried one).
Its repair was the same as s5's (setup +0.063 ns and hold +0.050 ns estimated,
586 cells added). In an extraction of its result all seven trunk nets were whole, each in one piece,
where the same count on s5's sign-off extraction gives ``clktrunk_17_out`` in 4 pieces and
``clktrunk_22_out`` in 2. The ECO now does this.

``signoff run`` on e5's database (its final reports and GDS made by the flow's final targets at
ea9e7d0, the rest from s5, so its stages belong to two commits) ended ``SIGNOFF FAIL: 22 passed;
failed: routing, lvs, parasitics; open: mutants, rtl, slack, clocks, electrical, record``. The three
failures are only the pending rows written for s5's opens, under which nothing fails any more: routing,
LVS and parasitics are clean, and DRC passed. Setup is met at every corner, hold at the slow corner,
and hold misses -0.017 ns at typical (2 endpoints) and -0.105 ns at fast (26), on scan inputs of the
table entries. 32 slew and 26 capacitance misses and the clock pin slew (482 ps, 46 pins) remain.

Own checks
----------

Banned cells (on the synthesized, scan-inserted, placed, post-tree, routed and final netlists and the
GDS), scan shift (8 chains, 11,385 flops, 25,984 shifts at 40 ns), utilization (0.529), the four-state
check and the lockstep check (six runs, every ``clk`` edge) passed. Clock insertion failed as above.
The views were written from sign-off's extraction, and their own checks passed: no banned cell in
the final and scan-inserted netlists or the GDS, the LEF's size (2,609.28 by 2,007.18 um) and 285 pins
equal to the GDS's, and the Liberty port timing within 1.1% of the routed design's at all three
corners.
