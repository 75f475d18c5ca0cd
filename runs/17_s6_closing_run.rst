s6: closing run at 0d93dca
==========================

s6 is ``make signoff RECORD=1`` in a clean clone at 0d93dca, six threads, with no stage carried over.
That commit differs from s5's only in the ECO, which releases the non-default rules before it routes,
and in the pending rows. Synthesis, floorplan, placement, the tree and the routed database came out
the same as s5's, and the ECO the same as trial e5's, so its figures repeat e5's exactly.

Verdict
-------

.. code-block:: text

   SIGNOFF OPEN portlandite (not signed off): 25 passed; open: mutants, rtl, slack, clocks,
   electrical; not applicable: frozen, rebuilt, levels, record

Every failing item is under a pending row. Routing, LVS, parasitics and DRC passed, so no trunk net of
``clk`` was left open this time. ``--record`` wrote ``runs/signoff.csv`` (17 figures), which was
committed from this run until s7 replaced it.

.. list-table::
   :header-rows: 1

   * - Figure
     - s5
     - s6
   * - Setup, func slow
     - +0.004 ns
     - +0.055 ns
   * - Hold, slow / typical / fast
     - -0.076 / -0.042 / -0.147 ns
     - +0.064 / -0.017 / -0.105 ns
   * - Opens (routing, LVS)
     - 7 trunk nets
     - none
   * - DRC
     - 20 minimum-area
     - clean
   * - Clock pin slew, typical
     - 487 ps (47 pins)
     - 482 ps (46 pins)
   * - Slew / capacitance misses, slow
     - 36 / 27
     - 32 / 26
   * - Own clock insertion check, slow
     - 2.921 ns
     - 3.289 ns
   * - Port registers from the mean arrival
     - 0.36 ns
     - 0.36 ns
   * - Power, IR drop
     - 108.0 mW, 0.12%
     - 108.2 mW, 0.12%

The project's own checks passed except the clock insertion check. The banned-cell check passed on the
six netlists and the GDS, the scan chains flushed, the four-state check and the lockstep run passed, and
utilization was 52.9%. The views and their three checks passed.

What is still open
------------------

All remaining misses sit in the extrapolator's table. The hold misses are scan inputs between entries
whose gated branches differ by up to 0.65 ns, the clock slew misses are on the same leaves, and the
latest insertion is on the table too. It reads 3.29 ns against s5's 2.92 ns. s5's figure came from an
extraction with seven trunk nets in pieces, whose partial parasitics read low, but the difference was
not traced further. The ECO stripped and routed again 116 of the table's leaf nets after its hold
repair had judged them (runs/16). The slew and capacitance misses are long nets round the west
column and SRAM outputs. The ``rtl`` and ``mutants`` rows are the sign-off command's, since it cannot
read the RTL's arrays.
